Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
   * - 78a3eca
     - 21 of 30
     - 15 of 20
   * - 9637a2a
     - 23 of 30
     - 15 of 20
   * - 541f357
     - 24 of 30
     - 17 of 20

The second round added doorbells on resident heads that wait for host credits,
refills that lose their bank to slot A, a bulk list in one bank and random
events on heads being granted. It caught mutants 25 and 30.

Of the seven survivors, five were traced through the mutated netlist and judged
unreachable from the ports. Mutant 16 drops a bit of the head-hit OR, which
matters only if one context were resident in two chains at once. Mutant 17
changes the refill pick only when nothing waits. Mutants 1 and 28 remove the
reset of a tracker flop whose effect is masked for the one cycle in which it
differs. Mutant 12 clocks one FIFO entry on the falling edge, which zero-delay
simulation with settled inputs cannot see. These arguments were not proved by
a tool, so they remain survivors. Mutant 4 delays the retry of one waiting
refill chain and mutant 29 lowers one bank's queue room. Both change only order
and rate, and are the subject of the next tests.

The run on commit 541f357 (``FIFO_DEPTH`` 8, the timing round of 29a7e63 and
the retry-order and control-turn tests of 924d74f) also measured the bench and
coverage::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    figures: bench_event_rate_pct=99.29 bench_burst_rate_pct=99.57
             bench_erdy_latency_cycles=8

Lines and branches are covered at 99.8% and 99.0%. The draw changed with the
timing round, so the survivors are now 1, 16, 17, 26, 28 and 29. Mutant 26
removes the mask of the head-hit vector when S2 moves that head, which the S1
skips make unreachable. The mutant bar stays on the pending list.

The run on commit 472b00a strengthened four runs without adding one. The
same_endpoint run holds a refill on a hot bank while no other chain waits,
collisions appends into every chain in the cycle in which its only head is
granted and removed under an NRDY, credits adds a stale ring-empty completion
on every port, a doorbell swept across the cycle of a ring-empty update and
two ports with different host credits, and registers reads the resident head
of all 32 chains. Each new check was seen to fail on a hand-made fault in a
scratch copy of the RTL. Mutant 26 turned out to be reachable after all and is
now caught by collisions, and control mutant 93 by credits::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_event_rate_pct=99.29 bench_burst_rate_pct=99.57
             bench_erdy_latency_cycles=8 lines_percent=100.0
             branches_percent=99.25 mutants_percent=86.67
             control_mutants_percent=100.0

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
   * - dd4e308 (timing round 3)
     - 25 of 30
     - 17 of 20
   * - 472b00a
     - 26 of 30
     - 20 of 20
   * - 611925a (timing round 4)
     - 25 of 30
     - 20 of 20
   * - 0f6c9d6
     - 26 of 30
     - 20 of 20

Survivors 1, 16, 17 and 28 remain. The plan's section on the verification
runs gives the reasons we know of, none of them proved by the tool. The bench
takes 3.3 s for all twelve runs.

Timing round 4 moved the draw, and its new mutant 3 inverts bit 7 of the tail
index from which an append links. No run built a chain of three, the only case
in which the link goes through the SRAM word of a tail that is neither the
resident head nor a refill. The park_revive run now builds chains of three on
all eight lists, checks that every endpoint is granted exactly once with the
packets it asked for and that the chains of a list take turns, and catches
it. The new checks were seen to fail on hand-made faults (a tail bit inverted,
the bulk chain pointer held, host credits ignored, a grant that keeps its
head). Survivors 1, 16, 18 (the former 17) and 28 remain, with coverage at
100% of lines and 99.27% of branches.

Formal checks of the survivors
------------------------------

No test can show the four survivors at the ports, so we checked them with
formal tools instead. ``make mutant-proofs`` (``tests/mutant_proofs.py``)
writes each mutant as a change to a copy of its module, the way sign-off's
list describes it, and runs SymbiYosys. It also runs two mutants that are
reachable, where the check must find a counterexample, so every run shows
that it can fail.

The tracker mutants are checked as a miter. One copy of the completion
intake, a tracker at the mutant's port and the register block holds the
original tracker, and a second copy holds the mutant. Both get the same
inputs, and the other trackers' outputs are inputs too. The tracker SRAM sees
the same inputs in both copies for as long as their outputs agree, so one
free read word serves both. Clock gates and asynchronous resets are modelled
as they are, on a global clock. The core clock toggles in every step, and
every input, the reset included, changes only in the step in which the clock
rises. That is the reset assumption, since ``reset_sync`` asserts and
releases ``core_reset_n`` right after a core clock edge and holds it for
whole cycles. Both copies start with every flop at zero and in reset over the
first rising edge, and from then on every output of the region is compared
in every step, reset cycles included. The PDR engine of ``yosys-abc`` gives
the verdict.

The ready-list mutants change one expression and add no register. The check
keeps ``ready_lists`` as it is, computes the mutated expression beside the
original one from the same registers and asserts that the two agree, which
makes the modules equal cycle for cycle if it holds in every reachable state.
For the refill search every other register is cut to a free value in every
cycle, so the proof covers whatever the rest of the design gives it. For the
head-hit OR every register is cut, the heads and the hit vector included.
k-induction with yices, four steps deep, gives the verdict.

``make mutant-proofs`` on commit d70e6a7, whose RTL and testbench are those
of 71e59fc::

    mutant 1         tracker  read_pending      proved          expected proved          589 s
    mutant 28        tracker  stale_completion  proved          expected proved          524 s
    reachable mutant tracker  free_count        counterexample  expected counterexample  12 s
    mutant 18        lists    pick_same         proved          expected proved          5 s
    reachable mutant lists    pick_other        counterexample  expected counterexample  6 s
    mutant 16        lists    head_hit_word     counterexample  expected counterexample  5 s
    PASS: every check ended as expected

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 1
     - ``read_pending`` of tracker 1 never reset
     - equal to the original under the reset assumption
   * - 28
     - ``stale_completion`` of tracker 3 never reset
     - equal to the original under the reset assumption
   * - 18
     - chain 0 left out of the wrap-around part of ``pick_same``
     - equal to the original
   * - 16
     - bit 12 of the OR into ``head_hit_word`` stuck at 0 in chain 12's term
     - stays a survivor
   * - reachable
     - ``free_count`` of a tracker never reset
     - counterexample, the mutant's count stays 0 after the first reset while
       the original's is 64
   * - reachable
     - chain 0 left out of the wrap-around part of ``pick_other``
     - counterexample, chain 15 is retried and leaves chain 0 waiting, which
       the mutated search then does not find

The search of mutant 18 starts at the pointer, which is a waiting chain while
``pick_valid`` is set and chain 0 otherwise, so it never needs to wrap
around. Mutant 16 differs only when chain 12 and a lower chain hit one slot-A
operation, and the check finds exactly that once the heads are free. Two
hits need one context resident in two chains. What rules that out is the
chain links in the SRAM words, the ``listed`` bit and the refill addresses
together, across ``context_pipe``, the banks and ``ready_lists``, which no
check of one module can hold, so mutant 16 stays a survivor.

Sign-off's own proofs do not decide any of the four, so its figures stay as
they were. Its mutant check on the same commit (the command of ``make
mutants`` with ``-j 2``), whose testbench differs from 0f6c9d6 by one printed
line, gave::

    PASS  bench        16 of 16 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  mutants      2 of 2 items passed, 694 s
            note: survivor 1 (all): rtl/burst_tracker.sv:159: g_tracker[1].u_burst_tracker.read_pending is never reset
            note: survivor 16 (all): rtl/ready_lists.sv:163: bit 12 of the value after 'head_hit_word = head_hit_word | head_word[c];' stuck at 0 [...]
            note: survivor 18 (all): rtl/ready_lists.sv:503: u_ready_lists.waiting[0] stuck at 0 as the condition of 'if (mask[c]) begin' [...]
            note: survivor 28 (all): rtl/burst_tracker.sv:159: g_tracker[3].u_burst_tracker.stale_completion is never reset

That is 26 of 30 and 20 of 20, with 100% of lines and 99.27% of branches
covered, as before.

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
     - proved equal by make mutant-proofs
   * - 71e59fc
     - 26 of 30
     - 20 of 20
     - 1, 18 and 28

The proofs were not run on the netlists, and they stop at the region around
each module. The tracker region's other inputs, such as ``alloc`` and the
other trackers' results, are free in every step, reset cycles included, which
the design never does, so the proofs cover more than the design can do.

Integrated RTL after the freeze
-------------------------------

Commit ``2edcc4e`` joins the fifth RTL round (the S1 head snoop and the C3 row
matches registered a cycle ahead), the event arbiter round, the trackers'
store registers and the C1 rule that lets a read go to a bank whose queue is
full. The changes moved the draw. Sign-off's mutant check on it, ``signoff run
signoff/xhci_sched.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/signoff/mutants``, gave::

    PASS  bench        16 of 16 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 202 s
    FAIL  mutants      1 of 2 items passed, 555 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 1 (all): rtl/burst_tracker.sv:183: g_tracker[1].u_burst_tracker.read_pending is never reset
            note: survivor 4 (all): rtl/sync_2ff.sv:14: g_port[2].u_intake_fifo.u_read_pointer_sync.data_out is never reset
            note: survivor 16 (all): rtl/ready_lists.sv:165: bit 12 of the value after 'head_hit_word = head_hit_word | head_word[c];' stuck at 0 [...]
            note: survivor 17 (all): rtl/ready_lists.sv:525: u_ready_lists.waiting[0] stuck at 0 as the condition of 'if (mask[c]) begin' [...]
            note: survivor 27 (all): rtl/burst_tracker.sv:183: g_tracker[3].u_burst_tracker.stale_completion is never reset
    figures: bench_event_rate_pct=99.52 bench_burst_rate_pct=99.57 bench_cycles=7409 bench_erdy_latency_cycles=8

The control draw gave 20 of 20, with mutant 107 proved equivalent by
sign-off, and coverage was 100% of lines (1,148 of 1,148) and 99.29% of
branches (417 of 420). Four survivors are those of the earlier draws under new
numbers: 1, 16, 17 (formerly 18) and 27 (formerly 28). The mutant that
inverted the doorbell flag of tag 54 of tracker 0, which survived on
``353a0b1``, is not drawn on this RTL.

The new survivor, mutant 4, removes the reset of the second stage of the
synchronizer that takes port 2's read pointer into the link domain. In a link
reset the stage loads the first stage, which the reset holds at its reset
value, at the next link edge. Until then its only reader, ``credit_due``, is
held low by ``read_side_running_link``, which the same reset clears, and the
credit register and returned pointer are held in reset. The link half's reset
lasts whole link cycles, because ``reset_sync`` asserts and releases it at its
own clock edges, so the stage is back at its reset value before the reset
ends. No port shows the mutant, and no run was added for it. Sign-off's own proof of each of the five survivors ran under a
CPU limit of 20 s and left an empty log, so none was decided.

Doorbell flags of every tag
---------------------------

The survivor on ``353a0b1`` showed that no run checked the doorbell flag of
tag 54, so we added a check of every flag to the credits run, although this
draw no longer holds that mutant. Each port gets 64 contexts of one packet each, whose
bursts take all 64 tags, and every tag then completes with ring empty. In the
first round no doorbell comes after the grants, and ``work`` must be cleared
on all 256 contexts. In the second round one doorbell to an invalid target
follows the grants, which marks every allocated tag, and ``work`` must stay set
on all of them. The credits run grew to 34,152 cycles. In a scratch copy of the
RTL, the flag of tag 54 inverted at the lookup failed the first round on every
port::

    BENCH FAIL [credits] t=147900000 cycle 18961: doorbell flags, round 0: port 0 context 1639 has work 1 after a ring-empty completion with 0 doorbells since its grant

and the flag of tag 54 held at zero failed the second round on every port::

    BENCH FAIL [credits] t=229761000 cycle 29456: doorbell flags, round 1: port 0 context 1639 has work 0 after a ring-empty completion with 1 doorbells since its grant

Sign-off's mutant check on ``c34dd7b``, by the same command with ``-j 2`` and
the miss on the pending list, gave the same draw, survivors and coverage::

    PASS  bench        16 of 16 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 219 s
    OPEN  mutants      1 of 2 items passed, 741 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
    figures: bench_event_rate_pct=99.52 bench_burst_rate_pct=99.57 bench_cycles=7409 bench_erdy_latency_cycles=8
    SIGNOFF PARTIAL xhci_sched (not signed off): 4 passed; open: mutants; [...]

Lines stay at 100% and branches at 99.29%, with the same three branches
uncovered, and the twelve runs took 4.4 s of simulation (``rtl_simulation_s``)
against 4.0 s before.

Formal checks on the new draw
-----------------------------

``make mutant-proofs`` now follows this draw. The tracker region takes the
trackers' store registers (``store_select`` and ``store_command``) and the
completion intake's ``update_push`` and ``update_more``. A new check holds
mutant 4. One intake FIFO at ``FIFO_DEPTH`` 8 sits with both synchronizers of
``link_rst_n`` as in ``xhci_sched`` in the functional mode, an original and a
mutated copy get the same inputs, and every output is compared in every step
from a start of zeros. Both clocks, the reset pin and every other input are
free in every step, so the two clocks take any phase and ratio, and the only
reset rule is the one the synchronizers make. The four FIFOs are copies of
one module with the same parameters, so one region serves port 2. Its control
removes the reset of ``read_lap``, and the check finds a link reset after the
read pointer has wrapped, after which the mutant's ``read_next_shown`` stays
high where the original's falls. ``make mutant-proofs`` on ``87e621c``, whose RTL is
that of ``2edcc4e``, took 1,127 s on one thread::

    mutant 1         tracker  read_pending      proved          expected proved          434 s
    mutant 27        tracker  stale_completion  proved          expected proved          532 s
    reachable mutant tracker  free_count        counterexample  expected counterexample  9 s
    mutant 4         fifo     read_pointer_sync proved          expected proved          83 s
    reachable mutant fifo     read_lap          counterexample  expected counterexample  52 s
    mutant 17        lists    pick_same         proved          expected proved          4 s
    reachable mutant lists    pick_other        counterexample  expected counterexample  4 s
    mutant 16        lists    head_hit_word     counterexample  expected counterexample  4 s
    PASS: every check ended as expected

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 1
     - ``read_pending`` of tracker 1 never reset
     - equal to the original under the reset assumption
   * - 27
     - ``stale_completion`` of tracker 3 never reset
     - equal to the original under the reset assumption
   * - 4
     - ``data_out`` of port 2's read-pointer synchronizer never reset
     - equal to the original, with both clocks and the reset pin free
   * - 17
     - chain 0 left out of the wrap-around part of ``pick_same``
     - equal to the original
   * - 16
     - bit 12 of the OR into ``head_hit_word`` stuck at 0 in chain 12's term
     - stays a survivor
   * - reachable
     - ``read_lap`` of an intake FIFO never reset
     - counterexample, a link reset after the read pointer has wrapped leaves
       the mutant's ``read_next_shown`` high while the original's falls

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
     - proved equal by make mutant-proofs
   * - 2edcc4e
     - 25 of 30
     - 20 of 20
     - 1, 4, 17 and 27

The bar of 26 of 30 is missed by one mutant, and no test can catch any of the
five survivors as far as we know, so the miss stands in ``signoff/pending``
with the figure and the proofs above, marked as one that sign-off's own proof
cannot decide on this design. The proofs were not run on the netlists. The
FIFO region's inputs are free in every step, which covers more than the link
layer and the arbiter can do, and the tracker region keeps the limits given
above.

Credit compare per port
-----------------------

The S2 credit compare of ``0c56278`` (record Credit compare per port and list
tails per chain) moved the draw. Sign-off's mutant check on an exported copy
of ``ae87198``, ``signoff run signoff/xhci_sched.toml --only
design,bench,coverage,mutants``, gave::

    PASS  bench        16 of 16 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 80 s
    FAIL  mutants      1 of 2 items passed, 214 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [...]
            note: survivor 1 (all): rtl/burst_tracker.sv:183: g_tracker[1].u_burst_tracker.read_pending is never reset
            note: survivor 4 (all): rtl/burst_scheduler.sv:160: u_burst_scheduler.host_sum_p[1] stuck at 1 in 'if (!(s2_granting && s2_port == 2'(p))) begin', in the logic of u_burst_scheduler.next_low [...]
            note: survivor 16 (all): rtl/ready_lists.sv:165: bit 12 of the value after 'head_hit_word = head_hit_word | head_word[c];' stuck at 0 [...]
            note: survivor 18 (all): rtl/ready_lists.sv:525: u_ready_lists.waiting[0] stuck at 0 as the condition of 'if (mask[c]) begin' [...]
            note: survivor 28 (all): rtl/burst_tracker.sv:183: g_tracker[3].u_burst_tracker.stale_completion is never reset

Mutant 4 sets bit 1 of port 0's next host credits whenever S2 does not grant
on the port. S1 then reads 4 credits as 6, judges a head with a limit of 5 or
6 as covered, and S2 grants the whole limit over the port's credits. That
shows only on a grant whose host credits have bit 1 clear and lie one or two
below the head's limit, and as the survival shows no run had one. The credits
case had 3 and then 5 credits against a limit of 8, and the credits run 1 and
2 against 6. The other survivors, 1, 16, 18 and 28, make the same changes as
1, 16, 17 and 27 of the draw above, and mutant 5, which removes the reset of
port 2's read-pointer synchronizer (mutant 4 of the draw above), is now
proved equivalent by sign-off itself.

The credits case (``model/gen_cases.py``) now begins with a head on every
port whose limit is 6 or 7 (device credits 6 or 7, maximum burst 8) and a
host-credit return of 4 or 5. The reference model expects one burst of 4 or 5
packets and, after 2 more credits, a second of 2, with the head removed and
no host credit left. The bench also holds every burst command's length to the
host credits returned and used on its port. With sign-off's mutated netlist
of the run above and ``+signoff_mutant=4``, the credits run fails at the new
section's first grant::

    BENCH FAIL [credits] t=4676000 cycle 600: burst 0000090000611800 overspends host credits of port 0 (at most 4)
    BENCH FAIL [credits] t=4676000 cycle 600: burst 0000090000611800 (ctx 772 len 6 seq 0) fits no state of the context (host 0..4)

A scratch copy of the RTL with the same bit forced by hand fails the same way,
and passes the credits case as it was before. The same netlist without a
mutant passes the new case. ``make mutants`` on ``c8f7562`` then gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 196 s
            note: survivor 1 (all): rtl/burst_tracker.sv:183: g_tracker[1].u_burst_tracker.read_pending is never reset
            note: survivor 16 (all): rtl/ready_lists.sv:165: bit 12 of the value after 'head_hit_word = head_hit_word | head_word[c];' stuck at 0 [...]
            note: survivor 18 (all): rtl/ready_lists.sv:525: u_ready_lists.waiting[0] stuck at 0 as the condition of 'if (mask[c]) begin' [...]
            note: survivor 28 (all): rtl/burst_tracker.sv:183: g_tracker[3].u_burst_tracker.stale_completion is never reset
    figures: bench_event_rate_pct=99.52 bench_burst_rate_pct=99.57 bench_cycles=7409 bench_erdy_latency_cycles=8

Mutant 4 is caught by ``test=credits,case=credits.hex``, which makes 26 of 30
(86.67%) and 20 of 20 in control logic. Lines stay at 100% and branches at
99.30%. The credits run grew from 34,152 to 34,576 cycles, and the workload's
figures did not change.

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
   * - ae87198
     - 25 of 30
     - 20 of 20
   * - c8f7562
     - 26 of 30
     - 20 of 20

``make mutant-proofs`` names the survivors by the numbers of the draw above.
It was last run on ``d21c36c``, which holds the same scheduler and completion
intake, and proved mutants 1, 27 and 17 there (1, 28 and 18 here). It was not
run again on this RTL.

Mutant proofs on the RTL of d71c5b0
-----------------------------------

The RTL of ``d71c5b0`` added an assertion to ``ready_lists`` that the hit
vector is one-hot or zero. The ready-list checks of ``make mutant-proofs``
copy the module whole and cut every register but those of the checked logic
to a free value, so the copy carried that assertion into states that the
design never reaches. In a clean clone of ``6ed1cd9`` the check of former
mutant 17 (``pick_same``) then ended with a counterexample in its base case
at the module's assertion (``ready_lists_check.sv:531``), and so did the
check of the reachable ``pick_other`` mutant, which thus passed as expected
without its own assertion having failed.

Now the ready-list checks leave the module's own assertions out of their copy
(each becomes an empty statement on its line; the bench evaluates them in
simulation), and a counterexample counts only where it fails the check's own
assertion: the miter's file for the tracker and FIFO checks, the line that
the check wrote for the ready-list checks. With the module's assertion left
in (a scratch copy of the script), both pick checks end as
``other-assertion`` and the run fails::

    mutant 17        lists    pick_same         other-assertion expected proved          2 s
    reachable mutant lists    pick_other        other-assertion expected counterexample  2 s
    mutant 16        lists    head_hit_word     counterexample  expected counterexample  1 s
    FAIL: mutant 17 (pick_same): other-assertion, expected proved, see /tmp/mp_bad/lists_pick_same/sby.log
    FAIL: reachable mutant (pick_other): other-assertion, expected counterexample, see /tmp/mp_bad/lists_pick_other/sby.log

The checks now name the mutants by sign-off's draw on the RTL of
``d71c5b0`` (run ``full_skew``), whose survivors are 1 (tracker 1's
``read_pending`` never reset), 16 (bit 12 of the head-hit OR) and 29 (tracker
3's ``stale_completion`` never reset); ``read_pointer_sync`` and
``pick_same`` keep their checks as former mutants 4 and 17 of earlier draws.

Mutant 16 drops bit 12 of the hits OR-ed in ahead of chain 12's term, so it
differs from the original only with two chains hit at once, which the
module's assertion rules out. A new check assumes that assertion and proves
mutant 16 equal to the original under it; a control mutant that drops bit 12
of chain 0's own word, which differs with chain 0 alone hit, gives a
counterexample under the same assumption, so the assumption leaves the check
able to fail. The assertion itself is evaluated by the bench and proved by no
check here, so mutant 16 stays a survivor: equal to the original where the
hit vector is one-hot or zero, which no proof holds.

``make mutant-proofs`` on the RTL of ``d71c5b0`` (this script, one thread,
beside a flow run)::

    mutant 1          tracker  read_pending           proved          expected proved          211 s
    mutant 29         tracker  stale_completion       proved          expected proved          359 s
    reachable mutant  tracker  free_count             counterexample  expected counterexample  6 s
    former mutant 4   fifo     read_pointer_sync      proved          expected proved          36 s
    reachable mutant  fifo     read_lap               counterexample  expected counterexample  37 s
    former mutant 17  lists    pick_same              proved          expected proved          3 s
    reachable mutant  lists    pick_other             counterexample  expected counterexample  3 s
    mutant 16         lists    head_hit_word          counterexample  expected counterexample  2 s
    mutant 16         lists    head_hit_word_one_hot  proved          expected proved          3 s
    control mutant    lists    head_hit_word_chain_0  counterexample  expected counterexample  2 s
    PASS: every check ended as expected

Sign-off's own mutant check still counts 1, 16 and 29 as survivors (27 of
30); the proofs above do not change its figures.

Refill candidates per bank
--------------------------

Commit ``5d44cf2`` replaced the refill retry. Every bank now keeps one of the
chains that wait on it as a candidate, the write queues have four entries, a
refill stays off a queue of three writes, and slot A waits for a drain that
the C5 writes need. The ``pick_same`` and ``pick_other`` search is gone, and
the draw moved. Sign-off's mutant check on the checkout of ``4ad543d`` (the
RTL of ``5d44cf2`` and the bench of ``24e9540``, whose workload run has the
rotation traffic), ``signoff run signoff/xhci_sched.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/mutants_new/run_final``,
gave::

    PASS  bench        16 of 16 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 557 s
            note: survivor 1 (all): rtl/burst_tracker.sv:183: g_tracker[1].u_burst_tracker.read_pending is never reset
            note: survivor 6 (all): rtl/sync_2ff.sv:14: g_port[2].u_intake_fifo.u_read_pointer_sync.data_out is never reset
            note: survivor 15 (all): rtl/ready_lists.sv:177: bit 12 of the value after 'head_hit_word = head_hit_word | head_word[c];' stuck at 0 [...]
            note: survivor 26 (all): rtl/burst_tracker.sv:183: g_tracker[3].u_burst_tracker.stale_completion is never reset
    figures: bench_event_rate_pct=99.86 bench_burst_rate_pct=99.95 bench_cycles=18621 bench_erdy_latency_cycles=8

That is 26 of 30 (86.67%) and 20 of 20 in control logic, where sign-off
proved control mutant 107 equivalent. An exported copy of the same commit gave
the same draw and survivors. The four survivors make the changes of survivors
of earlier draws, none of which shows at a port, so the bench was left as it
is.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - handling
   * - 1
     - ``read_pending`` of tracker 1 never reset
     - proved equal under the reset assumption
   * - 6
     - ``data_out`` of port 2's read-pointer synchronizer never reset
     - proved equal with both clocks and the reset pin free (sign-off's own
       proof left it undecided in this run)
   * - 15
     - bit 12 of the OR into ``head_hit_word`` stuck at 0 in chain 12's term
     - equal where the hit vector is one-hot or zero, stays open
   * - 26
     - ``stale_completion`` of tracker 3 never reset
     - proved equal under the reset assumption

Coverage fell to 99.83% of lines (1,192 of 1,194) and 99.08% of branches (432
of 436). The new miss is ``rtl/ready_lists.sv:289``, the branch in which an
append links to the tail that slot B installs as a head in the same cycle.
The runs reached it on earlier RTL (1,194 of 1,194 lines on the working copy
below) but on no run of ``5d44cf2``. No run was added for it, so a mutant in
that branch would survive, and it stays listed here as a weakness of the
bench. The twelve runs took 5.95 s of simulation.

A first run of the same command, on the working copy just before
``5d44cf2`` whose refills still stayed off a queue of two writes, drew
differently. Its survivor 30 sticks chain 23's state test in the hit write
(``rtl/ready_lists.sv:348``) at the enabled case, so that a disabled head hit
by an event or a ring-empty completion loads slot A's word and its readiness
follows slot A's rule. That line is unchanged in ``5d44cf2``, so ``make
mutant-proofs`` keeps a check of it as former mutant 30. Its survivor 7, the
select of queue entry 0 of bank 6 stuck on for the head write-back, is not
drawn on ``5d44cf2``, and our own Verilator build of ``5d44cf2`` with that
fault put in by hand fails the workload run.

Formal checks on the refill candidates
--------------------------------------

``make mutant-proofs`` no longer checks ``pick_same`` and ``pick_other``, and
names the survivors by the draw above. For former mutant 30, slot A's word and
its write states come from ``context_pipe``, so the copy of ``ready_lists``
sits in the whole design. Every register is cut to a free value in every step,
except the hit vector, the hit flag and the check's own, which load through
the lists' clock gate with the clock modelled as it is. The check computes
chain 23's enables and readiness with the mutated test and asserts that the
readiness agrees, that any register whose enable differs would load what it
already holds, and that a hit on the chain sets the hit flag. A disabled head
keeps its word for every kind but a register write, and a register write
opens the write in both, so the mutant loads the head's own word whenever the
hit names one head. Without the one-hot assumption the check finds two heads
hit at once. A control mutant that selects the disabled case for every head
gives a counterexample under the same assumption, where an enabled head
misses an event's update. Former mutant 30 thus stays where mutant 15 is,
equal only under the module's own assertion.

``make mutant-proofs`` (the script with ``--out build/mutants_new/proofs``) on
the checkout of ``4ad543d`` took 1,133 s on one thread beside a flow run::

    mutant 1          tracker  read_pending             proved          expected proved          374 s
    mutant 26         tracker  stale_completion         proved          expected proved          592 s
    reachable mutant  tracker  free_count               counterexample  expected counterexample  9 s
    mutant 6          fifo     read_pointer_sync        proved          expected proved          51 s
    reachable mutant  fifo     read_lap                 counterexample  expected counterexample  51 s
    mutant 15         lists    head_hit_word            counterexample  expected counterexample  5 s
    mutant 15         lists    head_hit_word_one_hot    proved          expected proved          5 s
    control mutant    lists    head_hit_word_chain_0    counterexample  expected counterexample  4 s
    former mutant 30  core     hit_write_state          counterexample  expected counterexample  11 s
    former mutant 30  core     hit_write_state_one_hot  proved          expected proved          11 s
    control mutant    core     hit_write_state_stuck_1  counterexample  expected counterexample  12 s
    PASS: every check ended as expected

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
     - proved equal by make mutant-proofs
     - open
   * - 5d44cf2
     - 26 of 30
     - 20 of 20
     - 1, 6 and 26
     - 15

Sign-off's own figures do not change with these proofs. The proofs were not
run on the netlists, and the cut registers are free in every step, which
covers more than the design can do.

Write-back and refill in bank 6
-------------------------------

``make mutants`` on ``7ec172c`` passed with survivors 1, 17, 24 and 29, of
which 24 is new::

    24,all,survived,,"rtl/context_pipe.sv:601: 'ring_slot(queue_head[b], 3'(queue_count[b]) + c5_rank[k]) == QUEUE_INDEX'(e)' stuck at 1 in 'c5_enqueue[b][k] && ring_slot(queue_head[b], 3'(queue_count[b]) + c5_rank[k]) == QUEUE_INDEX'(e)', in the logic of u_context_pipe.entry_match"

The line is the registered match of each queue entry with the captured row
(the plan, sections Write queues and patches and Forwarding). Sign-off mutates
one bit of one operator in the design as Yosys reads it, with the loops
unrolled, and its mutated netlist shows which compare it took: bank 6, entry 0
and write port 1, the write-back of a head that leaves. Whenever a write-back
enters bank 6's queue, entry 0 then takes the write-back's row match instead
of its own. C3 misses a write only when entry 0 holds the newest write to the
captured row and a write-back to another row enters the queue in the capture
cycle.

We put the same fault into a copy of the RTL by hand. All twelve runs pass on
it, and a scratch copy that merged the C3 word both ways found no cycle in any
run in which the two differ. A copy with the compare stuck for every bank,
entry and port already fails the same_endpoint run at line 113 of its case
file, so only the single term of the draw escaped.

Such a meeting comes with every rotation in one bank. The rotated head's
write-back is at C5 in the cycle after the grant, and the refill of the
chain's next context is at C2 in that cycle. If slot A's write to that next
context reaches C5 in the same cycle, it enters the queue ahead of the
write-back, and only its entry's match carries it into the installed head.
The same_endpoint run now ends with this case (``queued_write_refill``). Two
control endpoints of port 0 in bank 6 share one chain, and port 0 gets one
host credit a round, so the head is granted and rotated. A doorbell to the
other endpoint is sent two cycles before the host credit. The bench checks
that the head's burst follows the doorbell's acceptance by 6 cycles, which is
when the two writes meet, and then reads the new head and compares it with its
scoreboard and with the doorbell's stream. A write takes the entry given by
the number of earlier writes to its bank, modulo 4. Zero to three doorbells
to an idle context in bank 6 precede each meeting, so the eight rounds put the
doorbell's write in each entry twice, whatever the count of writes a round
makes.

On the copy with the fault the run fails in round 4, and again in round 7::

    BENCH FAIL [same_endpoint] t=165567000 cycle 21226: queued write before a refill, round 4: context 1769 reads {st2 l1 p0 c1 mb0 cr29 str6d02 nx1736 w1 sq2}
    BENCH FAIL [same_endpoint] t=165567000 cycle 21226: queued write before a refill, round 4: context 1769 {st2 l1 p0 c1 mb0 cr29 str6d02 nx1736 w1 sq2} should be listed with stream 6d04
    BENCH FAIL [same_endpoint] t=165707000 cycle 21245: burst 00001b40841a7700 (ctx 1769 len 1 seq 2) fits no state of the context (host 0..1)

Sign-off's mutated netlist with ``+signoff_mutant=24`` fails with the same
lines in the same cycle, and passes with no mutant on. That netlist came from
a later ``make mutants`` on a working copy whose ``ready_lists`` differed from
``7ec172c`` in the refill search. With the doorbell sent three cycles before
the host credit in a scratch copy of the bench, the premise check fails in
every round::

    BENCH FAIL [same_endpoint] t=162977000 cycle 20894: bench: queued write before a refill, round 0: burst 7 cycles after the doorbell, not 6

All runs below were Verilator builds of the RTL of ``7ec172c`` (our build
command of ``tests/workload_seeds.py``) at 7.8 ns and seed 1 unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - bench of 7ec172c
     - with the new case
   * - the twelve runs of ``design.json``
     - 12 pass
     - 12 pass
   * - the twelve runs, mutant 24 by hand
     - 12 pass
     - same_endpoint fails, 11 pass
   * - same_endpoint, seeds 1 to 6 at 7.8 and 7.5 ns
     - not run
     - RTL passes, mutant 24 fails in round 4
   * - same_endpoint cycles
     - 20,668
     - 21,546

The case adds 878 cycles to the same_endpoint run, about 0.05 s of
simulation. The same_endpoint run of the port-pause level, with the bench and
RTL patched by ``eco/pause_bench.patch`` and ``eco/pause_rtl.patch``, passes
at 7.5 ns with the new case. We did not run ``make mutants``, coverage or
sign-off's gate-level runs on this bench, so sign-off's figures for it are
still to come.

Refill candidates with per-bank pointers
----------------------------------------

The draw moves with each change of the RTL. On the RTL of ``3c14dc4``, whose
queue entries had clock gates, ``make mutants`` with the bench that holds the
case above caught 27 of 30, with survivors 1, 16 and 28. Its queue entries
load through multiplexers again in ``d11d724``, and on that RTL the same
command gave::

    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 243 s
            note: survivor 1 (all): rtl/burst_tracker.sv:183: g_tracker[1].u_burst_tracker.read_pending is never reset
            note: survivor 6 (all): rtl/sync_2ff.sv:14: g_port[2].u_intake_fifo.u_read_pointer_sync.data_out is never reset
            note: survivor 15 (all): rtl/ready_lists.sv:177: bit 12 of the value after 'head_hit_word = head_hit_word | head_word[c];' stuck at 0 [...]
            note: survivor 26 (all): rtl/burst_tracker.sv:183: g_tracker[3].u_burst_tracker.stale_completion is never reset

That is 26 of 30 (86.67%) and 20 of 20 in control logic, with lines at 99.84%
(1,270 of 1,272) and branches at 99.10% (441 of 445). The survivors are those
of the draw of ``5d44cf2``, and ``make mutant-proofs`` names them as before.

``make mutant-proofs`` on ``d11d724`` took 1,602 s on one thread beside a
flow run::

    mutant 1          tracker  read_pending             proved          expected proved          726 s
    mutant 26         tracker  stale_completion         proved          expected proved          644 s
    reachable mutant  tracker  free_count               counterexample  expected counterexample  10 s
    mutant 6          fifo     read_pointer_sync        proved          expected proved          79 s
    reachable mutant  fifo     read_lap                 counterexample  expected counterexample  71 s
    mutant 15         lists    head_hit_word            counterexample  expected counterexample  5 s
    mutant 15         lists    head_hit_word_one_hot    proved          expected proved          6 s
    control mutant    lists    head_hit_word_chain_0    counterexample  expected counterexample  5 s
    former mutant 30  core     hit_write_state          counterexample  expected counterexample  17 s
    former mutant 30  core     hit_write_state_one_hot  proved          expected proved          17 s
    control mutant    core     hit_write_state_stuck_1  counterexample  expected counterexample  14 s
    PASS: every check ended as expected

Refill queue limit of two
-------------------------

The change that keeps refills off a queue of two writes while slot A holds an
operation, and takes a register write's word from the staging word at C4,
moved the draw again. ``make mutants`` on the RTL of ``562860f`` gave::

    PASS  bench        16 of 16 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 152 s
            note: survivor 1 (all): rtl/burst_tracker.sv:183: g_tracker[1].u_burst_tracker.read_pending is never reset
            note: survivor 15 (all): rtl/ready_lists.sv:177: bit 12 of the value after 'head_hit_word = head_hit_word | head_word[c];' stuck at 0 [...]
            note: survivor 25 (all): rtl/burst_tracker.sv:183: g_tracker[3].u_burst_tracker.stale_completion is never reset

That is 27 of 30 (90%) and 20 of 20 in control logic, with lines at 99.84%
(1,269 of 1,271) and branches at 99.09% (437 of 441). The synchronizer
mutant of the earlier draw is not drawn this time. ``make mutant-proofs``
keeps its proof and now names it former mutant 6, and the tracker's
``stale_completion`` mutant is number 25 of this draw.

``make mutant-proofs`` on ``562860f``, on one thread beside a flow run::

    mutant 1          tracker  read_pending             proved          expected proved          269 s
    mutant 25         tracker  stale_completion         proved          expected proved          358 s
    reachable mutant  tracker  free_count               counterexample  expected counterexample  4 s
    former mutant 6   fifo     read_pointer_sync        proved          expected proved          25 s
    reachable mutant  fifo     read_lap                 counterexample  expected counterexample  33 s
    mutant 15         lists    head_hit_word            counterexample  expected counterexample  2 s
    mutant 15         lists    head_hit_word_one_hot    proved          expected proved          2 s
    control mutant    lists    head_hit_word_chain_0    counterexample  expected counterexample  3 s
    former mutant 30  core     hit_write_state          counterexample  expected counterexample  8 s
    former mutant 30  core     hit_write_state_one_hot  proved          expected proved          8 s
    control mutant    core     hit_write_state_stuck_1  counterexample  expected counterexample  7 s
    PASS: every check ended as expected
