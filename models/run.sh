#!/bin/sh
# Checks the Murphi models with rumur: "run.sh" checks both, "run.sh variants" shows the faults the
# design switches guard against.
set -u

models=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$models/.." && pwd)/build/models
threads=4
limit=300
mkdir -p "$out"

fail=0

# check NAME SOURCE EXPECT RUMUR_OPTIONS...
# EXPECT is "pass", or an extended regular expression for the error the verifier must report.
check() {
    name=$1
    source=$2
    expect=$3
    shift 3

    if ! command -v rumur >/dev/null 2>&1; then
        echo "FAIL $name: rumur not found"
        fail=1
        return
    fi
    if ! rumur --threads "$threads" "$@" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur could not generate the verifier (see $out/$name.rumur.log)"
        fail=1
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        echo "FAIL $name: the verifier did not compile (see $out/$name.cc.log)"
        fail=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: no verdict within $limit s"
        fail=1
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            echo "PASS $name: $states states in $seconds s"
        else
            echo "FAIL $name: $(grep -m 1 -E 'failed|deadlock|error' "$out/$name.log")"
            echo "     trace in $out/$name.log"
            fail=1
        fi
    else
        if [ "$status" -ne 0 ] && grep -q -E "$expect" "$out/$name.log"; then
            echo "PASS $name: $(grep -m 1 -E "$expect" "$out/$name.log" | sed 's/^[[:space:]]*//') after $states states in $seconds s"
        else
            echo "FAIL $name: expected \"$expect\", got: $(grep -m 1 -E 'failed|deadlock|error|No error' "$out/$name.log")"
            fail=1
        fi
    fi
}

# variant NAME SOURCE EXPECT SED_SCRIPT RUMUR_OPTIONS...
variant() {
    name=$1
    source=$2
    expect=$3
    script=$4
    shift 4
    sed "$script" "$source" > "$out/$name.m"
    if cmp -s "$source" "$out/$name.m"; then
        echo "FAIL $name: the switch was not found in $source"
        fail=1
        return
    fi
    saved=$threads
    threads=1
    check "$name" "$out/$name.m" "$expect" "$@"
    threads=$saved
}

case "${1:-check}" in
check)
    check flow_control "$models/flow_control.m" pass --deadlock-detection stuck
    check context_pipe "$models/context_pipe.m" pass
    ;;
variants)
    # One thread makes the search breadth first, so each trace is a shortest one and repeats exactly.
    variant flow_control_no_doorbell_flags "$models/flow_control.m" 'invariant "no doorbell is lost" failed' \
        's/^  DOORBELL_FLAGS: true;/  DOORBELL_FLAGS: false;/' --deadlock-detection stuck
    variant context_pipe_no_patch "$models/context_pipe.m" 'reads a stale value at C4|every context reads its true value' \
        's/^  PATCH: true;/  PATCH: false;/'
    variant context_pipe_no_freeze "$models/context_pipe.m" 'every context reads its true value|take effect out of order|stale value' \
        's/^  FREEZE: true;/  FREEZE: false;/'
    variant context_pipe_no_hold "$models/context_pipe.m" 'another read in the capture register|stale value' \
        's/^  HOLD: true;/  HOLD: false;/'
    variant context_pipe_no_slot_a_wait "$models/context_pipe.m" 'queue overflow' \
        's/^  SLOT_A_WAIT: true;/  SLOT_A_WAIT: false;/'
    # At the model's size no refill asks for a bank whose drain is needed while its queue is under the
    # refill limit, so the guard is seen to act only with slot B let up to a full queue.
    variant context_pipe_no_drain_guard "$models/context_pipe.m" 'queue overflow' \
        's/^  DRAIN_GUARD: true;/  DRAIN_GUARD: false;/; s/^  REFILL_QUEUE_LIMIT: 3;/  REFILL_QUEUE_LIMIT: QUEUE_DEPTH;/; s/^  REFILL_QUEUE_LIMIT_BUSY: 2;/  REFILL_QUEUE_LIMIT_BUSY: QUEUE_DEPTH;/'
    variant context_pipe_no_snoop_skip "$models/context_pipe.m" 'reads a stale value at C4|head register differs' \
        's/^  SNOOP_SKIP: true;/  SNOOP_SKIP: false;/'
    ;;
*)
    echo "usage: $0 [check|variants]"
    exit 2
    ;;
esac

exit $fail
