RTL round 5 after the freeze
============================

The reason for this round is the setup section of the record First sign-off
run. Its worst family is the S2 credit compare (``s2_exceeded`` and
``s2_covered``, -3.91 and -3.39 ns), whose path runs from the completion
intake's host credits through the credit sum into the compare. Behind it come
the C3 and C4 words of slots A and B (-1.73 ns), the C5 room counts (-1.56 ns),
the ready-list heads (-1.39 ns), the patch gates (-1.37 ns) and the tracker's
next tag (-1.03 ns). Every change of the round keeps each port's behaviour
cycle for cycle and changes no stall or bypass, so the Murphi models stay as
they are.

Each tree was taken through placement from an empty flow folder with
``NUM_CORES=4 make placed-timing``. The worst path of each family was then read
from the same placed database and parasitics with our script
``scripts/placed_families.tcl``, which prints its slack, its cells and its
logic depth (the cells without the buffers that placement inserted)::

    RESULTS=build/flow/results/ihp-sg13g2/xhci_sched/base FLOW_HOME=/opt/orfs/flow \
        openroad -no_splash -exit -threads 4 scripts/placed_families.tcl

Landed
------

Two changes landed. The snoop of the operation in C3 against the 32 resident
heads is now compared a cycle earlier, from the C2 index and each head as it
will stand after that cycle, and registered (0300702). At placement the worst
path into the S2 compare had started at the C3 snoop index and run through
these 11-bit compares into S1's busy heads. The C3 merge now reads, for each
queue entry, a registered match with the captured row, worked out a cycle
ahead from the rows that the entry and the capture register will hold, so the
row compare leaves the C3 cycle.

The S2 compare itself is as it was at 0dc2c64. It was first moved onto host
credits kept as registered thresholds, with S1 shifting them by the return and
the grant in flight (53ae6f3). Synthesis then shared one threshold selector
among the heads of each port and put S1's head choice in front of it, so the
family went from 26 to 35 logic cells and from -1.48 to -3.85 ns, with 9,700
more cells. Two other forms were placed (trials 5b and 5c below) and neither
shortened the family, so 248da65 withdraws the change.

================================  ================  ================
family (worst path)               0dc2c64           landed RTL
================================  ================  ================
S2 compare registers              -1.48 ns, 26      -1.08 ns, 28
paths from the host credits       -0.45 ns, 23      -0.53 ns, 23
all S2 registers                  -1.95 ns, 22      -1.08 ns, 28
C3 and C4 words                   -1.23 ns, 20      -0.74 ns, 15
C5 room counts and matches        -1.25 ns, 11      -0.84 ns, 10
ready-list heads                  -0.60 ns, 18      -1.28 ns, 20
patch gates                       -0.99 ns, 17      -1.84 ns, 21
tracker                           -1.19 ns, 26      -2.03 ns, 21
arbiter (not in the report)       -4.10 ns, 18      -1.63 ns, 18
WNS, TNS                          -4.10, -488.5 ns  -2.57, -1,028.0 ns
cells after synthesis             135,428           136,954
================================  ================  ================

Each entry gives the slack and the logic depth. The landed RTL is 0300702
with 248da65 and the registered row matches. Its worst path into the S2
compare now starts at a write-queue count, one of the freeze's inputs. The C3
and C4 words lost 5 logic cells. The patch gates, the tracker and the arbiter
have the same RTL in both columns and moved by 0.8 to 2.5 ns, so a single
placement cannot rank changes of less than that. The target of
about -0.39 ns is missed.

Trials
------

=====  =========================================  ========  ==========  =======  =================
trial  RTL                                        WNS (ns)  TNS (ns)    cells    S2 family
=====  =========================================  ========  ==========  =======  =================
5a     53ae6f3 and 0300702                        -3.85     -844.0      145,164  -3.85 ns, 35
5b     thresholds shifted in written-out          -3.14     -954.4      144,924  -1.35 ns, 30
       stages, snoop, row matches, tracker
5c     compare in S2 from the thresholds, snoop,  -2.93     -1,257.1    137,486  no registers left
       row matches
=====  =========================================  ========  ==========  =======  =================

Trial 5b also rewrote the tracker's next tag, so that a completion is only
compared with ``next_tag`` and with the lowest free tag after it. The tracker's
worst path went from 26 to 38 logic cells, and the rewrite was dropped. In
trial 5c the compare became a select of two registered threshold bits in the
S2 cycle. The compare then fed the S2 remove decision and the lists in the
same cycle, and the C5 room counts went from 11 to 29 logic cells (-2.73 ns).
The worst path from the host credits (-1.86 ns) ends there too.

Synthesis
---------

The flow maps with ABC's area script (``ABC_AREA = 1``). It recovers area on
every path that is shorter than the longest one it sees without wires, so a
path that the RTL shortens comes out about as deep as the rest, as the tracker
did in trial 5b. The RTL of trial 5b was placed once more with
``ABC_AREA = 0`` in a copy of the flow configuration, which is not landed.

================================  ================  ================
figure                            ``ABC_AREA = 1``  ``ABC_AREA = 0``
================================  ================  ================
WNS, TNS                          -3.14, -954.4 ns  -2.82, -731.5 ns
cells after synthesis             144,924           127,912
S2 compare registers              -1.35 ns, 30      -0.77 ns, 19
C3 and C4 words                   -1.74 ns, 17      -0.31 ns, 18
C5 room counts and matches        -1.18 ns, 21      -0.30 ns, 16
ready-list heads                  -0.67 ns, 15      -0.72 ns, 13
patch gates                       -2.53 ns, 21      -1.71 ns, 16
tracker                           -2.41 ns, 38      -1.67 ns, 19
arbiter                           -2.28 ns, 15      -0.23 ns, 8
================================  ================  ================

Its worst path is bank 1's SRAM address (-2.82 ns), through the freeze and the
refill request.

Checks and what went unchecked
------------------------------

Each landed commit passes sign-off's bench check with the figures 99.29, 99.57
and 8, and ``make model`` passes. With the snoop change sign-off's coverage
and mutant checks gave 100% of lines, 99.29% of branches and 27 of 30 and 20
of 20 mutants. With the row matches they give 100%, 99.28%, 26 of 30 and 20 of
20. The draw moved, and the new survivor inverts the doorbell flag of tag 54
of tracker 0 (the specification, section Coverage and mutants). It needs a
better test in the testbench. Each form of the round was also simulated beside the
RTL of 0dc2c64 on all 12 bench runs, and every output was equal in every
cycle. That comparison is not part of the project. Nothing of this round was
routed or taken through sign-off's timing, gate-level, equivalence or hold
checks, so its effect on the routed -3.91 ns is unknown. The C5 room counts,
the ready-list heads, the patch gates and predicting the freeze a cycle ahead
were not changed.
