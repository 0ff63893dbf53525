Global route of the timing round
================================

This run takes the RTL of the timing round after the freeze and the flow of
this round to global route in one build:

* RTL: the S1 head snoop and the C3 row matches registered a cycle ahead (the
  record RTL round 5 after the freeze), the event arbiter's pick from
  registered requests (the record Event arbiter round), the trackers' store
  registers (the record SRAM inputs from registers at the pins, without the
  banks' head-entry registers, which were withdrawn), and the C1 rule that
  lets a read go to a bank whose queue is full (the record Workload on other
  seeds). The bench gives an event rate of 99.52%, a burst rate of 99.57% and
  an ERDY latency of 8 cycles.
* Flow: the estimates on sign-off's maximum RC, the slew margins, the mouths
  of every macro group cleared of rail stacks and Metal5 stripes 100 um inside
  their edges, soft blockages over the tracker channels and scan chains by
  clock subtree (the records Fourth route and Global route trials), and the
  clock tree built from its sinks (the record Second clock tree).

It was built twice from the same files, once with each of ABC's scripts,
because round 5's record had found that the area script deepened again the
paths that the RTL shortened. Run A used the delay script (``ABC_AREA`` 0,
6 threads to the floorplan, 4 after it) and run B the area script
(``ABC_AREA`` 1, 4 threads), both in scratch folders. Slack is at the slow
corner in the functional mode with sign-off's maximum RC.

Results
-------

=========================================  ====================  ====================
figure                                     A, delay script       B, area script
=========================================  ====================  ====================
cell area at the floorplan, with scan      1,128,069 um2         1,099,653 um2
starting utilization (52% +- 1)            53.6%, fails          52.8%
WNS, TNS after placement                   -1.36, -312.6 ns      -2.63, -919.9 ns
TNS after the tree's repair                -7.7 ns               -172.1 ns
hold delay cells after the tree            384                   515
overflow, first global route               0                     1,449
WNS, TNS after the repair at global route  -0.72, -3.0 ns        -1.37, -167.3 ns
hold at global route                       met (+0.04 ns)        met (+0.01 ns)
``core_clk`` at global route, slow         1.15 to 2.44 ns       1.22 to 2.99 ns
design area at global route                2,173,319 um2 (61%)   2,186,288 um2 (62%)
=========================================  ====================  ====================

Run A's worst paths at global route, by family (``scripts/path_families.tcl``):

=====================  ========  =====  ======
family                 slack     cells  wire
=====================  ========  =====  ======
S2 credit compare      -0.72 ns  21     0.8%
SRAM inputs            -0.16 ns  21     2.9%
slot A and B words     -0.04 ns  24     0.4%
C5 room counts         -0.15 ns  22     2.3%
ready-list heads       -0.05 ns  24     2.1%
patch registers        -0.04 ns  27     2.4%
trackers               -0.15 ns  22     0.8%
arbiter pick           +1.14 ns  17     1.7%
=====================  ========  =====  ======

Against the global-route trial A of the freeze RTL with the area script, the
families lost up to 24 cells on their worst paths (the C5 room counts kept 22),
and the S2 credit compare, the
family that no RTL change shortened, went from 45 cells and -1.01 ns to 21
cells and -0.72 ns.

Run B overflowed in the middle bank channels (x = 100 to 700 um, y = 800 to
1,200 um), vertical and horizontal alike, on nets of the read capture, the
write queues and the patches (``capture_data``, ``queue_data``,
``g_patch[*].word``). The router's demand was 1,137,768 against 974,568 in run
A, which used the same floorplan and grid.

Decision
--------

Run A is the first build whose global route is free of overflow and within
0.72 ns of the period, with 3 ns of TNS. It misses the starting utilization
by 0.6 points, because the delay script maps the round's RTL into 28,000 um2
more cells than the area script, in the outline fixed at RTL freeze. The flow
therefore keeps the area script, whose run B is neither routable nor near
timing, and the miss stands in ``signoff/pending`` (``placed_wns``) with run
A's figures as the best. Bringing run A under 53% needs about 21,000 um2 less
cell area, which is for the next round: among the round's own registers the
trackers' store copies and the arbiter's pair registers are the candidates, or
a mapping that keeps the delay script's depth on the deep families only.

Detailed routing of run A
-------------------------

Run A's global-route database was then routed in detail at 8 threads, with the
flow's 20 rounds. The violations after each round::

    38917  15047  13804  306  27  9  7  7  2  2  2  2  2  2  2  2  2  2  2  2

It took about 80 minutes and ended with two violations, both one Metal4 short
between ``net50950`` and VSS at x = 1,697.7 um, y = 274.5 to 276.0 um, on the
top edge of tracker 3, the same kind as the fourth route's 640 over the south
tracker pair. The antenna repair then found 396 nets over the ratio, and its reroute stood
at 11,814, 975, 792, 82 and 57 violations after its first five rounds when
this record was closed; its end, the fill, extraction and GDS are not in this
record.

What went unchecked
-------------------

Neither run was extracted or signed off, and run B was not routed in detail. The hold and
clock figures come from global-route estimates. The mutant draw of this RTL
and the workload on other seeds were checked on the RTL alone (records
Mutants and Workload on other seeds).
