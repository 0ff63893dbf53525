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
