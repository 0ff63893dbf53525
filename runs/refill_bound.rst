Refill wait order
=================

A chain whose refill cannot go in its S2 cycle waits, and each bank keeps one
of the chains that wait on it as its candidate, chosen round-robin. In
section Refills the specification bounds the wait. While a chain waits, its
bank serves at most one retry of each other chain that waits on it. ``make
refill-bound`` checks that bound on the rotation run of the testbench with
events sent to idle contexts (variant c), where slot A reads a bank in nearly
every cycle and every grant rotates its chain and needs a refill.

Cause
-----

In the RTL of ``5d44cf2`` (unchanged up to ``a4948d1``) the candidates of all
eight banks were chosen from one retry pointer, which every retry set to the
chain after the one that went, whatever its bank. A retry from another bank
therefore moved the start of a bank's search. Say chains 8, 9 and 16 wait on
bank 0 and chain 8 has just gone from it. A retry of chain 20 from bank 4 sets
the pointer to 21, bank 0's search wraps round and finds chain 8 again as soon
as it waits again, and chain 9 is passed over. The monitor's first report on
seed 1 at 7.8 ns is that case::

    [37928000] %Error: refill_monitor.sv:129: Assertion failed in xhci_sched_tb.dut.u_ready_lists.u_refill_monitor...: refill monitor: chain 8 went twice from bank 0 (cycles 4781 and 4863) while chain 9 waited there from cycle 4699

Fix
---

``ready_lists`` now keeps one retry pointer per bank, and only a retry from
that bank moves it, to the chain after the one that went. Bank b's search
then passes every other chain that waits on b at most once before it reaches
a given waiting chain. The rest of the retry logic, the round-robin over banks
included, is unchanged.

Check
-----

``tests/refill_monitor.sv`` is bound into ``ready_lists`` and reads its
``waiting``, ``retry_sent``, ``retry_sent_chain``, ``retry_first`` and
``next_bank_hot``. For every wait, from the cycle a chain's ``waiting`` bit is
set to the cycle of its own retry, it counts the retries of each other chain
from the bank the chain waits on, and raises ``$error`` when one of them goes
twice. It also fails a retry of a chain that does not wait on that bank, a
wait that ends without its retry and a waiting chain whose bank changes. At
the end it prints the waits seen, the longest wait and the most retries of
its bank that one wait saw, and it fails a run with fewer than 100 waits.

``tests/refill_bound.py`` builds the bench once with the monitor and runs
``+test=rotation +rotation_variant=c`` on seeds 1 to 6 with the core periods
of ``design.json`` (7.8 ns) and ``eco/eco_design.json`` (7.5 ns), four runs at
a time. A run passes when the bench passes, which includes both rotation
rates at 99% or more, and the monitor prints ``REFILL PASS`` with no
``%Error`` line. The runner raises Verilator's error limit so that a failing
run still ends with its figures. ``make refill-bound NUM_CORES=4`` took 4 min
0 s, nearly all of it the Verilator build.

Results
-------

On a copy of the RTL of ``a4948d1`` (``make refill-bound
REFILL_ARGS="--rtl FOLDER"``) every one of the 12 runs fails, although the
bench's rates pass on all of them::

    7.8     1     99.48     99.44    367          1270            42          6  FAIL, see .../design_seed_1.log
    REFILL FAIL: 89 chains went twice from a bank during one wait, 0 other faults
    7.5     1     99.24     99.48    407          1703            60          7  FAIL, see .../eco_design_seed_1.log
    REFILL FAIL: 173 chains went twice from a bank during one wait, 0 other faults
    FAIL: 12 of 12 runs

With per-bank pointers every run passes::

    refill monitor: 363 waits ended, 0 still open at cycle 12206
    refill monitor: longest wait chain 30 on bank 0 from cycle 6374, 477 cycles
    PASS: no chain went twice from a bank while another waited on it, in 12 runs

The table gives each run before and after the fix. A wait is counted in
cycles, the retries are those of other chains from the waiting chain's bank
during one wait, and "one chain" is the most retries of a single other chain
during one wait, which the specification bounds at 1. The rates are the
rotation window's event and burst rates in percent.

======  ====  ===========  ===========  ==========  ==========  ==========  ==========  =============  =============
period  seed  longest      longest      retries     retries     one chain   one chain   rates          rates
(ns)          wait before  wait after   before      after       before      after       before         after
======  ====  ===========  ===========  ==========  ==========  ==========  ==========  =============  =============
7.8     1     1270         477          42          11          6           1           99.48, 99.44   99.64, 99.88
7.8     2     460          408          9           8           2           1           99.76, 99.96   99.92, 100.00
7.8     3     329          332          7           10          3           1           99.92, 100.00  99.80, 100.00
7.8     4     723          412          23          8           6           1           99.80, 100.00  99.88, 99.96
7.8     5     394          334          6           7           3           1           99.92, 100.00  99.92, 100.00
7.8     6     397          298          14          6           6           1           99.72, 99.96   100.04, 100.00
7.5     1     1703         463          60          14          7           1           99.24, 99.48   99.48, 99.84
7.5     2     824          294          22          7           3           1           99.80, 100.00  99.72, 99.96
7.5     3     334          335          8           8           3           1           99.76, 99.92   99.88, 100.00
7.5     4     979          310          31          8           8           1           99.88, 100.00  99.80, 99.92
7.5     5     423          318          9           7           3           1           99.72, 99.96   99.88, 99.96
7.5     6     329          369          13          4           3           1           99.88, 100.00  99.96, 99.96
======  ====  ===========  ===========  ==========  ==========  ==========  ==========  =============  =============

Each run saw 345 to 413 waits. The event rate can pass 100% because it counts
accepted doorbells as well as returned credits. The runs after the fix were
made on the RTL of ``a4948d1`` with only the retry pointers changed, and again
on the RTL of the record Refill candidates and area, which rewrites the queue
forwarding and the candidate search. Both gave the same figures on every run.
The monitor's floor was seen to fail once with ``+refill_min_waits=1000``
(``REFILL FAIL: only 363 waits seen, at least 1000 are needed``).

The monitor also checks each bank's candidate in every cycle against a search
of the chains that waited on the bank a cycle before, from the bank's pointer
(record Refill candidates and area). It passes on the present RTL and counts
582 wrong candidates in one run on a copy whose new waiting chains never
replace their bank's candidate, a fault that the order check alone missed.

What was not checked
--------------------

The specification bounds a wait in retries, not in cycles. Waits of up to 477
cycles remain after the fix, because a retry goes only in a cycle that the
fresh request leaves free and the ports are granted in nearly every cycle.
The order over banks (``retry_start``) is not checked by the monitor.
Variants a and b of the rotation run, the port-pause revision's RTL and the
netlists were not run with the monitor, and seeds beyond 6 were not run.
