First timing ECO round
======================

The first round of the 7.5 ns revision: ``make eco`` (8 threads) on the
signed-off base, the closed database of ``56d1096`` (sign-off run
``full_skew``), with the ECO stage of ``91218ce`` and 0.05 ns of setup in
hand. Its database was timed by ``make eco-report`` and by a sign-off run of
the ECO level, ``eco_r1``, which was stopped during its DRC check to free the
cores for the second round. The round lost slack and was stopped; the next
round starts again from the base.

Start
-----

At 7.5 ns, with the extraction that sign-off makes (``make eco-report``,
functional mode):

==============================  ===========  ===========  ===========
figure                          slow         typical      fast
==============================  ===========  ===========  ===========
setup, worst                    -0.097 ns    +2.024 ns    +2.787 ns
setup, failing endpoints        10 (TNS      0            0
                                -0.370 ns)
hold, worst                     +0.113 ns    +0.076 ns    +0.050 ns
==============================  ===========  ===========  ===========

475 endpoints have less than 0.3 ns of setup slack at the slow corner. The
shift mode passes with 4.470 ns of setup and 0.050 ns of hold.

Two stops before the round
--------------------------

The ECO stage starts an incremental global route from the guides stored with
its start. On the closed database those guides no longer match a few cells
that the closure stage's detailed placements moved (its delay cells, then the
antenna diodes): the detailed route followed the cells, the guides did not.

1. The global-route estimate missed a pin on 13 nets (EST-0026), and
   ``repair_design`` stopped on the first of them::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place34146/X'
       and net 'net34146' at grid (1026000, 666000): found route to 1 pins, expected 2

   With those 13 nets held dont_touch it stopped on a fourteenth
   (``_036466_``, 5 of 6 pins), which the estimate had not flagged. In
   separate OpenROAD sessions, moving one of a net's cells by 0.48 um and
   back, disconnecting and connecting a pin, and ending and starting the
   incremental route did not give those nets a new route.

2. With no stored route loaded and the nets estimated from placement,
   ``repair_timing`` crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet``
   from a pin swap), since the router's callbacks were live with no route.

The stage now routes every net of its start globally again in a session of
its own (``eco/fresh_guides.tcl``: wires taken off in that session only,
``global_route`` with the stage's layers and adjustments, 20 seconds) and
replaces the stored guides with those before its incremental route:
80,864 nets, 786,089 guides. ``make close`` keeps the flow's own guides
(``ECO_FRESH_GUIDES=0``), so the base is built as signed off.

Round
-----

======================================  ============================================
step                                    result (the stage's own view, slow corner)
======================================  ============================================
functional mode at the start            -0.097 ns, 22 endpoints under 0 in the
                                        stage's view
``repair_timing -setup``, 0.05 ns in    18 buffers inserted, 49 cells resized, 28
hand, 100% of TNS, 40 passes            pin swaps; -0.155 ns, "Unable to repair
                                        all setup violations"
hold repair                             1 hold buffer; +0.050 ns at the fast corner
incremental route                       111 nets routed again (one a clock net, of a
                                        resized register); congestion reported
                                        (GRT-0115, allowed)
antennas                                1 net over the ratio, 0 after one repair
changes                                 20 cells added, 40 resized, 21 of them
                                        moved: 0.10% of 81,052 standard cells
======================================  ============================================

The repair's first 14 iterations took the worst slack in its own view from
-0.097 to -0.181 ns; it never came back to the start.

After the round
---------------

==============================  ===========================  ===========================
figure (slow corner)            start                        after the round
==============================  ===========================  ===========================
setup, ``make eco-report``      -0.097 ns, 10 endpoints      -0.188 ns, 12 endpoints
                                (TNS -0.370 ns)              (TNS -0.629 ns)
setup, sign-off (``eco_r1``)    --                           -0.18822 ns, 12 of 18,299
                                                             endpoints (TNS -0.6294 ns)
endpoints under 0.3 ns          475                          418
hold, fast corner               +0.050 ns                    +0.051 ns
==============================  ===========================  ===========================

The flow's extracted view and sign-off agree to the picosecond on this
database. The worst endpoints before and after::

    start                                              after the round
    u_burst_scheduler.s2_grant/D          -0.097       u_burst_scheduler.s2_grant/D          -0.188
    u_burst_scheduler.s2_covered/D        -0.083       u_burst_scheduler.s2_credits[1]/D     -0.119
    g_bank[0] SRAM A_WEN                  -0.039       u_burst_scheduler.s2_covered/D        -0.054
    g_head[0].u_next_gate GATE            -0.038       u_burst_scheduler.bulk_pointer[2]/D   -0.052
    u_burst_scheduler.s2_exceeded/D       -0.028       g_patch[5].u_patch_gate GATE          -0.049

The round mended the SRAM write enable, the head gates and ``s2_exceeded``,
and made ``s2_grant`` 0.091 ns worse. Its worst path, from
``action_pending`` to ``s2_grant``, before and after (cap in pF, times in
ns)::

    stage                       start: cap  edge   delay    after: cap  edge   delay
    _114549_/X  (and2_2)              0.037 0.116  0.237           0.043 0.134  0.240
    _114553_/Y  (a22oi_1)             0.064 0.859  0.738           0.070 0.934  0.802
    _114565_/Y  (a22oi_1)             0.026 0.427  0.632           0.026 0.444  0.667
    rebuffer47400/X                   buf_1, 0.116                 buf_8, 0.111
    data arrival                      8.796                        8.883

The repair upsized ``rebuffer47400`` from ``sg13g2_buf_1`` to ``_8``, and the
nets around it gained capacitance once routed again; the two weak
``sg13g2_a22oi_1`` stages slowed by 0.10 ns between them. The path's largest
cost, 0.74 ns in an ``sg13g2_a22oi_1`` driving 64 fF with a 0.86 ns edge, and
0.51 ns in an ``sg13g2_o21ai_1`` driving 56 fF, were left unbuffered.

Sign-off of the round
---------------------

``signoff run signoff/xhci_sched_eco.toml -j 8 --out build/signoff/eco_r1``
on the round's database: every check that ended passed except ``slack``
(setup above): lock, design, placement, bench (16 of 16), size, structure,
antenna, grid, crossings, macros, equiv (6 of 6, against the base's
synthesized netlist), parasitics, electrical, corners, coverage, clocks,
constrained, exceptions, sdc, frozen (7 of 7: logic, pins, pin order,
outline, clock tree and the TopMetal1 grid kept), gatesim, power, routing,
mutants, rtl, ir and lvs. The ``drc`` check was running when the run was
stopped, so the kit's deck was not judged on this GDS, and the run printed no
verdict.

The project's own checks on the round's database: ``make eco-limits`` and
``make eco-grid`` (67,502 supply shapes equal to the base's) pass; ``make
insertion-delay-eco`` passes at all three corners with the base's figures
(``core_clk`` 1.201 to 2.329 ns at the slow corner, port registers at most
0.445 ns from their mean). The strict antenna deck found the base's 24
markers on 6 gates, all first at Metal4 with metal ratios 201 and 202.

Strict antenna check
--------------------

The strict deck's check failed on any marker, so it failed on those six
gates, which the ECO does not touch and the base's sign-off passes. For this
kit, signoff's notes on closing say that a ratio up to 220 against the limit
of 200 may stand under this deck. ``eco/antenna_strict.py`` now lists every
marker and fails on a gate whose metal ratio is over
``ANTENNA_STRICT_ALLOWED`` (220), or whose ratio it can't read. On this
round's report it passes at 220, and it fails at 200::

    FAIL: 6 of 6 gates with antenna markers in .../eco/6_final.gds have no readable
    metal ratio or one over 200 (report .../antenna_strict_eco_r1/antenna.lyrdb)

Next
----

The second round starts again from the base. Before ``repair_timing``, each
stage of a path under the setup margin whose driver sees more than 30 fF
with an edge over 0.3 ns gets an ``sg13g2_buf_8`` at its output
(``ECO_LONG_NET_CAP``, ``ECO_LONG_NET_SLEW``). On the start, those are 46
stages, among them the two above.
