Route of the late freeze select and second closure stage
=========================================================

The late-select RTL (``08f5355``) was built with the flow of ``04e4552``
(``make route``, ``make final``, then ``make close``, 8 threads). Against the
record First closure stage this build has tie cells by register, buffers on
every scan port, the clock-gate rule at half the tolerance, no antenna repair
after detailed routing, and a closure stage with two fixes.

The first closure stage timed the nets it made or changed without
parasitics (EST-0027), so its own view read -0.261 ns while sign-off read
-1.168 ns. The stage now makes the global route's estimate the resizer's
source and reads the extracted parasitics back over it, so that only the
changed nets are estimated. A test of these two steps on the routed database
of the record Base route with shared tie cells read -0.674 ns with the
extraction, -0.917 ns with the global-route estimate alone, and -0.674 ns
again with the extraction read back.

OpenROAD counts each ``sg13g2_antennanp`` diode as a load of fanout 1, and
sign-off's fanout check leaves diodes out. On that same database OpenROAD
found 55 nets over the limit of 8 (``place37422`` at 16, 10 of them diodes),
where sign-off found none, and a trial of the fixed stage on it split them
with 75 buffers; its own view went from -0.674 to -0.799 ns across that
repair. The stage now reads standard-cell views that give the diode's pin a
fanout load of 0 (``eco/corners.tcl``), and found 7 nets to repair here.

Flow
----

=========================  =============================================
stage                      result
=========================  =============================================
placement                  52.3% starting utilization, WNS -1.08 ns, TNS -176.2 ns (``make placed-timing``)
clock tree                 after repair -0.71 ns, 282 hold cells
global route               0 overflow, -0.61 ns, TNS -4.11 ns, hold +0.05 ns, 60% utilization
detailed route             0 violations after 80 minutes, 414 antenna nets left to the closure stage
=========================  =============================================

The gate rule moved the take gate from +0.278 to +0.004 ns of the free
registers' mean arrival and the pipeline's advance gate from +0.284 to
+0.125 ns. The scheduler's advance gate stayed, +0.170 ns from the target,
as its best tap was later still. The capture gates of trackers 2 and 3,
whose registers came 0.17 ns early, moved to later taps. The tracker-3
top-edge shorts of the earlier routes did not appear.

The kit's DRC deck on this route's GDS (``signoff run ... --only drc`` on a
copy of the configuration that reads the base database) passes, 3 of 3
items, in 70 minutes.

Closure stage
-------------

Its own timing, slow corner::

   ECO in the functional mode:                  setup -0.994 ns, hold -0.024 ns
   ECO after setup repair, functional mode:     setup -0.290 ns
   ECO after hold repair:                                       hold  0.086 ns
   ECO: 851 nets to route again, 20 of them clock nets
   ECO antenna round 1: 414 nets over the ratio
   ECO antenna round 2: 17 nets over the ratio

The start's worst endpoint was the clock-gate enable of patch 7
(``u_context_pipe.g_patch[7].u_patch_gate``); the setup repair (261 cells
resized, 71 buffers, 94 pin swaps, 656 endpoints) left the pipeline's
``queue_count`` as the worst, at -0.290 ns with 20 endpoints failing in its
view.

The stage routed its 851 nets and the diodes of three antenna rounds (414,
17 and then no nets over the ratio), in 2 h 44 min at 8 threads. Its changes
against the routed base::

   ECO fill: 125730 of 130217 base fill cells in their place, 4515 new
   ECO changes: 943 cells added, 250 resized, 87 of them moved
   ECO changed share: 1.58% of 81022 standard cells

Of the added cells 809 are antenna diodes, 61 delay cells and 73 buffers.
The detailed route after the second antenna round ended with 16 violations
after its 20 rounds, 14 Metal4 shorts and 2 spacing violations, all in the
band from y 274.5 to 276.0 um where tracker 3's SRAM ends (its top edge at
276.04 um, facing the core): signal wires on Metal4 end on the SRAM's own
supply shapes along that edge. The same band held the violations of the
record Base route with shared tie cells; the base route of this build was
clean there, and only the stage's reroute brought them back.

Sign-off
--------

``signoff run signoff/xhci_sched.toml --only logic,layout,timing,lvs,gatesim``
on the closed database, 8 threads:

==============  =============================================  ==========================================
check           record First closure stage                     this build
==============  =============================================  ==========================================
setup, slow     -1.168 ns, 597 endpoints, TNS -276.1 ns        -0.454 ns, 20 of 17,788 endpoints, TNS -3.08 ns
hold            met at every corner in both modes              met at every corner in both modes
electrical      1 pin over capacitance, 16 scan ports          1 SRAM input 1.3 ps over its slew limit
antenna         none                                           none
routing         pass                                           8 Metal4 and 2 Via4 violations at tracker 3's top edge
LVS             pass                                           2 shorts to VDD and VSS there
==============  =============================================  ==========================================

The worst path runs from a ready-list head's ``next_field[6]``, clocked by
the head's next gate at 1.717 ns, to the pipeline's ``queue_count[13]``,
clocked at 1.498 ns, through 25 cells. The head flop drives 184 fF and the
``sg13g2_xnor2_1`` after it 69 fF over 7 loads, 1.04 ns on its own::

   4  184.4645  0.5991  0.7789  2.4955 ^ u_ready_lists.g_head[9].next_field[6]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
   7   69.5330  0.9370  1.0388  3.5343 ^ _130906_/Y (sg13g2_xnor2_1)
   ...
                                -0.4543   slack (VIOLATED)

The stage's own view after its setup repair read -0.290 ns with 20 endpoints
failing; sign-off reads 0.16 ns worse on the same 20 endpoints, the
difference between the global route's estimate of the changed nets and
their routed wires. The slew miss is bank 2's ``A_DIN[36]``, 0.5965 ns
against 0.5952 ns, in both modes.

Equivalence, the RTL match, structure, crossings, grid, macros, placement,
parasitics, corners, clocks, the SDC checks, power (74.5 mW), IR drop and
the gate-level bench pass. The own checks on the closed database pass:
``core_clk`` arrives by 1.243 to 1.960 ns at the slow corner (2.059 ns
derated) and ``link_clk`` by 1.086 to 1.444 ns, port registers lie within
0.227 and 0.231 ns of their clocks' mean arrival, the 16 scan chains of the
routed netlist shift, and the supply feed points equal the configuration's.

Reroute of the edge nets
------------------------

The four signal nets of those violations run from the logic above tracker 3
to the channel below it. ``net46970``, for one, leaves its ``sg13g2_buf_8``
on Metal3 just above the SRAM's edge, drops on Metal4 into the SRAM's outline
and runs on Metal5 over the SRAM's top band to pass its east end, so that its
Metal4 jog and Via4 meet the SRAM's Metal4 supply pins. ``make reroute``
(``eco/reroute.tcl``) took the four nets' wires off and routed them again on
the closed database, 8 threads, with a blockage in two forms:

=========================================  ===========================================
blockage                                   detailed route
=========================================  ===========================================
Metal4 and Via4 over y 274.0 to 276.0 um   22 violations after 4 rounds, 15 after 11, stopped
Metal4 and Via4 over the SRAM's outline    28 after 4 rounds, 22 after 7, stopped
=========================================  ===========================================

In both the router kept crossing the blockage, and the second form added
spacing violations with two other nets at the SRAM's west corner. Neither
was clean, so both were stopped and the closed database of the sign-off run
above was kept. The base route of this build had routed the same
connections clean, so the cause lies in what the closure stage added near
that edge, which was not yet examined.

On the flow's extraction of the closed database (``eco/extract.tcl``), a
count of the slow corner's setup endpoints by slack, with the query that
``make eco-report`` now prints, gives the size of the 7.5 ns revision::

   slow setup endpoints below 0.0 ns: 20
   slow setup endpoints below 0.1 ns: 34
   slow setup endpoints below 0.2 ns: 69
   slow setup endpoints below 0.3 ns: 194
   slow setup worst -0.454 ns

against 837 below 0.3 ns after the first closure stage.

What went unchecked
-------------------

The kit's DRC deck ran on the route's GDS and not on the closed GDS, and the
strict antenna deck on neither. Sign-off's bench, coverage and mutant checks
were not part of this run; they pass on the late-select RTL (record Late
freeze select in the scheduler). A trial of the fixed stage on the record
Base route with shared tie cells (without the diode views) was stopped
during its antenna rounds, so its route was never timed.
