Runs
====

One row per run that decided something. Timing is at the slow corner with the
functional constraints. A dash means the stage was not reached or the figure
does not apply. Each name links to its record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - result
   * - `bench_queue_depth <bench_queue_depth.rst>`_
     - 94a74dd, 78a3eca
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - event rate 96.67% with two-entry queues, 99.24% with three
   * - `seeds <seeds.rst>`_
     - 0dc2c64, 2edcc4e
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - event rate 98.67% to 99.81% on seeds 2 to 21, two seeds under 99%; 99.24% to 99.90% on 2edcc4e, none under
   * - `mutants <mutants.rst>`_
     - 78a3eca to c8f7562
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - 21 to 26 of 30 mutants caught (26 needed), 25 on 2edcc4e, whose survivors 1, 4, 17 and 27 are proved equal to the original, 25 on ae87198 and 26 on c8f7562 after a credits case with host counts whose bit 1 is clear
   * - `synth_first <synth_first.rst>`_
     - 8b10f6c
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,341,000 um2 cells
     - logic_cells 54,593, 8,242 flops
   * - `place_first <place_first.rst>`_
     - 8b10f6c
     - detailed placement
     - -4.44
     - -8,114
     - -0.58
     - --
     - --
     - 57.5% utilization
     - RTL paths from S2 into the heads miss by up to 4.4 ns
   * - `place_depth8 <place_depth8.rst>`_
     - 541f357
     - detailed placement
     - -3.84
     - -3,998
     - --
     - --
     - --
     - 52.0% starting utilization
     - logic_cells 62,124; C4 forwarding paths miss by up to 3.8 ns
   * - `place_round3 <place_round3.rst>`_
     - dd4e308
     - detailed placement
     - -2.24
     - -1,481
     - --
     - --
     - --
     - 52.0% starting utilization
     - logic_cells 60,437; S2 remove decision into the heads misses by 2.2 ns
   * - `place_round4 <place_round4.rst>`_
     - 611925a
     - detailed placement
     - -1.22
     - -165
     - --
     - --
     - --
     - 52.0% starting utilization
     - logic_cells 64,229; head paths meet, short families miss by up to 1.2 ns
   * - `cts_first <cts_first.rst>`_
     - dd4e308 RTL, flow of the commit that adds this record
     - clock tree and repair
     - -1.80
     - -837
     - -0.031 (fast)
     - --
     - --
     - 60% utilization
     - insertion delay 2.77 ns, SRAM clocks at 2.2 ns, 15 hold cells at SRAM inputs
   * - `route_first <route_first.rst>`_
     - dd4e308 RTL, flow of the commit that adds this record
     - global route (detailed routing not finished when recorded)
     - -3.80
     - -2,521
     - -0.33
     - 509 after 15 rounds
     - 60,490 after the first round
     - 61% utilization
     - overflow at the channel mouths, 396 slew misses, insertion delay 3.40 ns at global route
   * - `route_second <route_second.rst>`_
     - 611925a RTL, flow of e9d8984 with 120 um channels
     - global route
     - -4.87
     - -837
     - -0.46
     - 13 after 15 rounds
     - --
     - 60% utilization
     - channel mouths clear; clock latency 4.10 ns at global route
   * - `place_round5 <place_round5.rst>`_
     - 0f6c9d6 plus trial RTL (not landed)
     - detailed placement
     - -1.00 to -2.45
     - -118 to -449
     - --
     - --
     - --
     - 52.0% starting utilization
     - no gain beyond run-to-run spread; not landed
   * - `route_third <route_third.rst>`_
     - 611925a RTL, flow of d5a5c21
     - GDS
     - -2.58 at global route
     - -91 at global route
     - -0.61 at global route
     - 37 after 15 rounds
     - 0 after 8 rounds
     - 60% utilization
     - repair at global route, clocks on Metal4 and Metal5; clean detailed route in 78 minutes
   * - `signoff_first <signoff_first.rst>`_
     - 611925a RTL, flow and configuration of aeea0f9
     - sign-off
     - -3.91
     - -662.5
     - -0.27 (fast)
     - --
     - routing check passes
     - 56.0% placed utilization
     - SIGNOFF FAIL on slack, electrical, clocks and antenna (listed as pending after the run); logic, DRC, LVS, crossings, power and IR pass
   * - `event_arbiter_round <event_arbiter_round.rst>`_
     - 6a3c5c7, 3dd677c, 1533e53
     - detailed placement
     - -1.26, -1.66, -1.93
     - -538, -710, -826
     - --
     - --
     - --
     - 52.0% starting utilization
     - arbiter pick from -2.06 to +0.36 ns, 29 to 13 cells on its worst path; the take into the new priority registers misses by 0.64 ns
   * - `cts_second <cts_second.rst>`_
     - 611925a RTL, placement of af6c2f3, flow of 042e630 and b2425e9
     - global route of both trees
     - -1.82 after the tree, -4.64 at global route (b2425e9)
     - -88 after the tree, -428 at global route (b2425e9)
     - met after the tree, -0.85 at global route (b2425e9)
     - 434 after 15 rounds (b2425e9)
     - --
     - 60% utilization
     - ``core_clk`` 1.25 to 1.82 ns at the slow corner after the tree (1.91 ns derated), against 1.58 to 2.55 ns before; 1.22 to 2.37 ns at global route, against 1.60 to 4.43 ns; typical clock slew 124 ps; no delay chains
   * - `sram_inputs <sram_inputs.rst>`_
     - fb3a2c4 against 67ef088, 3 threads each
     - detailed placement
     - -2.54 (-3.08 before)
     - -2,091 (-814 before)
     - --
     - --
     - --
     - 55.2% starting utilization (52.0% before)
     - bank data and mask and tracker data from registers at the macros, +1.6 to +2.2 ns on bank data and mask; bank address and enables still miss by 1.8 ns; no placement script for the new registers
   * - `rtl_round5 <rtl_round5.rst>`_
     - 0dc2c64 to the commit that adds this record
     - detailed placement
     - -2.57 (-4.10 before)
     - -1,028 (-488 before)
     - --
     - --
     - --
     - 136,954 cells
     - snoop and C3 row matches registered; S2 compare withdrawn after three forms; no gain beyond run-to-run spread
   * - `eco_dry_run <eco_dry_run.rst>`_
     - 8e11d6d to d2a1f46
     - ECO scripts on ORFS's gcd and, up to detailed placement, on the global route of a test build of af6c2f3's flow
     - --
     - --
     - +0.050 (fast, placement estimates)
     - --
     - 0 on gcd
     - --
     - no figure of the design's routed database; eco-limits, eco-grid and antenna-strict each failed on a bad input
   * - `place_sram_registers <place_sram_registers.rst>`_
     - 611925a RTL, flow of af6c2f3, 4 threads
     - detailed placement
     - -5.90 (-3.11 without)
     - -3,184.5 (-557.5 without)
     - --
     - --
     - --
     - 1,357 write-queue registers fixed at the bank pins
     - dropped: the head-entry mux stayed in the pipeline centre, 847 um from the pin
   * - `route_fourth <route_fourth.rst>`_
     - 611925a RTL, flow of af6c2f3, 8 threads
     - detailed routing, stopped in round 13
     - -3.11 placed, -4.54 at global route
     - -557.5 placed, -1,025 at global route
     - -0.91 at global route
     - 433
     - 641 after round 9 and on
     - 61% utilization at global route
     - first run with the flow on sign-off's maximum RC; Metal4 shorts to the supplies over the south tracker pair, not converging
   * - `grt_trials <grt_trials.rst>`_
     - 611925a RTL, flow of a56210f to ac9da33, 4 threads
     - global route
     - -1.34
     - -124.4
     - -0.09
     - 444 (8 with the Metal5 stripes cut open 100 um inside the mouths)
     - --
     - 2,155,623 um2
     - slew margin 60, scan order by clock subtree, tracker blockages, mouths of every macro group cleared
   * - `grt_round5 <grt_round5.rst>`_
     - 2edcc4e (delay script), 7378fea (area script), 4 threads
     - global route
     - -0.72 (delay), -1.37 (area)
     - -3.0 (delay), -167.3 (area)
     - +0.04 (delay), +0.01 (area)
     - 0 (delay), 1,449 (area)
     - --
     - 53.6% (delay) and 52.8% (area) starting utilization
     - the round's RTL and flow; the delay script routes clean at global route but misses the utilization
   * - `base_route <base_route.rst>`_
     - 2edcc4e RTL, flow of fc078ea, 8 threads
     - GDS, then sign-off without the DRC deck and the function group
     - -0.92 at global route, -0.67 at sign-off
     - -7.1 at global route, -32.7 at sign-off (245 endpoints)
     - -0.06 slow, -0.03 fast at sign-off
     - 0
     - 20 after detailed routing, all at tracker 3's top edge
     - 52.4% starting utilization, 60% at global route
     - shared tie cells; flow and sign-off agree to 1 ps on setup; clocks pass; slack, electrical, antenna, routing and LVS fail
   * - `s2_late_select <s2_late_select.rst>`_
     - cd5c3f6, 3 threads
     - detailed placement
     - -1.23
     - -119.3
     - --
     - --
     - --
     - 52.3% starting utilization
     - the freeze selects last in the scheduler; S2 compare -0.73 to -0.49 ns placed, proved equal to the round's RTL
   * - `close_first <close_first.rst>`_
     - 2edcc4e RTL, flow of 9b32d2b, 8 threads
     - closure stage on the routed base, then sign-off without the DRC deck and the function group
     - -0.26 in the stage before routing, -1.17 at sign-off
     - -276.1 at sign-off (597 endpoints)
     - met at every corner
     - --
     - 0 after the stage's route; routing and LVS pass
     - 0.95% of standard cells changed
     - hold, antennas, routing and LVS fixed; setup worse, since new nets were timed without parasitics (EST-0027)
   * - `compare_and_tails <compare_and_tails.rst>`_
     - 0c56278 and d21c36c against 29a46ca, 4 threads each
     - detailed placement
     - -0.98 with 0c56278, -0.75 with d21c36c (-1.08 before)
     - -136.6, -30.8 (-176.2 before)
     - --
     - --
     - --
     - 52.4% and 52.8% starting utilization (52.3% before)
     - S2 credit compare once per port on the unsaturated sum, proved equal to 29a46ca, S2 compare -0.32 to -0.13 and +0.42 ns with 18 to 15 logic cells; per-chain list tails gained nothing placed for 0.4 points of utilization and were withdrawn
   * - `close_second <close_second.rst>`_
     - 08f5355 RTL, flow of 04e4552, 8 threads
     - route, closure stage, then sign-off without the DRC deck and the function group
     - -0.61 at global route, -0.29 in the stage before routing, -0.454 at sign-off
     - -3.08 at sign-off (20 endpoints)
     - met at every corner
     - 0
     - 0 after the base route; 16 at tracker 3's top edge after the stage's last reroute, routing and LVS fail there
     - 1.58% of standard cells changed (809 of 943 added cells are antenna diodes)
     - the stage's global-route parasitics for changed nets and diode-free fanout counts took setup from -1.168 to -0.454 ns; the kit's DRC deck passes on the route's GDS
   * - `grt_antennas <grt_antennas.rst>`_
     - 3a38196, 8 threads
     - global and detailed route
     - -1.70 in the flow's SDC; -1.17 functional with the placement estimate
     - -1,537 in the flow's SDC; -5.0 functional with the placement estimate
     - -0.16 in the flow's SDC after the antenna repair
     - 0
     - 2 Metal4 shorts to VDD at tracker 3's top edge
     - 60% utilization
     - 282 antenna nets repaired to 0 at global route (253 diodes, 150 jumpers) inside an incremental route; 62 antenna nets after detailed routing against 414 before
   * - `tie_place_route <tie_place_route.rst>`_
     - c8f7562 RTL, bff5d94 flow, 8 threads
     - closure stage and full sign-off (full_tie)
     - -0.608 at sign-off; -0.26 at global route, -0.741 extracted before the closure stage
     - -57.49 at sign-off, 223 endpoints
     - +0.040
     - 0
     - 0 after detailed routing and after the closure stage; the kit's DRC deck clean
     - 60% utilization
     - tie cells at their SRAM pins: routing, LVS and electrical pass; the estimate's Metal5 capacitance 0.086 against 0.202 fF/um extracted
   * - `refill_decision <refill_decision.rst>`_
     - e509822, eface34 RTL, 8fc5fe7 flow, 8 threads
     - global route
     - -0.41 at global route (functional view), against -0.92 for the RTL before
     - -12.50 at global route, against -88.24
     - --
     - 0
     - --
     - 123,589 synthesized cells
     - registered one-hot next-bank codes take the slot-B refill decision off the worst paths at global route
   * - `tracker_edge_block <tracker_edge_block.rst>`_
     - 1304acb database, flow with flow/sram_route_block.tcl, 3 and 7 threads
     - global and detailed route
     - -0.92 at global route, unchanged
     - -88.24 at global route, unchanged
     - --
     - 0
     - 0 after detailed routing, against 2 Metal4 shorts at tracker 3's top edge without the obstruction
     - --
     - Metal4 obstructed over the four tracker SRAMs
   * - `refill_decision <refill_decision.rst>`_ (route)
     - eface34 RTL, 8fc5fe7 flow, 8 threads
     - closure stage and full sign-off (full_refill)
     - -0.254 at sign-off (41 endpoints); -0.41 at global route; -0.524 extracted before the closure stage
     - -4.81 at sign-off
     - met
     - 0
     - 0 after detailed routing and after the closure stage
     - 0.57% of standard cells changed by the closure stage
     - the refill decision leaves the worst paths; 13 clock pins of the heads' next-gate subtrees over the 150 ps slew limit
   * - `hit_write_clock_groups <hit_write_clock_groups.rst>`_
     - d71c5b0 RTL, 584ff8a flow, closure stage of b9532db (full_hitwrite) and of 56d1096 (full_skew), 8 threads
     - closure stage and full sign-off
     - +0.194 at sign-off (full_skew), +0.201 (full_hitwrite); -0.44 at global route; -0.137 extracted before the closure stage
     - 0 at sign-off; -3.52 at global route
     - met (+0.050 fast)
     - 0
     - 0 after detailed routing and after the closure stage
     - 0.49% of standard cells changed by the closure stage
     - SIGNOFF PASS on full_skew (setup +0.194 ns, port skew 0.382 ns); on full_hitwrite setup +0.201 ns and port skew 0.521 ns on one register before the closure stage's port-register move; clock slew 88.5 ps with far clock sinks in groups
   * - `eco_round1 <eco_round1.rst>`_
     - closed database of 56d1096, ECO stage of 91218ce, 8 threads
     - first timing ECO round at 7.5 ns and sign-off (eco_r1, stopped in its DRC check)
     - -0.188 after the round (sign-off -0.18822), -0.097 at its start
     - -0.629 after, -0.370 at the start
     - met (+0.051 fast)
     - congestion in the incremental route (allowed)
     - not judged (sign-off stopped in drc)
     - 0.10% of standard cells changed (20 added, 40 resized, 21 moved)
     - lost slack and stopped: repair_timing's pin swaps and upsized loads slowed the worst path by 0.09 ns; every other sign-off check that ended passed
   * - `eco_round2 <eco_round2.rst>`_
     - closed database of 56d1096, ECO stage of 033b011, 8 threads (make eco ECO_VARIANT=eco2)
     - second timing ECO round at 7.5 ns and full sign-off (eco_r2)
     - +0.0297 at sign-off, +0.030 extracted in the flow; -0.097 at its start
     - 0
     - met (+0.050 fast)
     - congestion in the incremental route (allowed)
     - 0 after the ECO's detailed route; kit deck passes at sign-off
     - 0.06% of standard cells changed (47 added)
     - every sign-off check passed but record (the level had no row in runs/signoff.csv); 46 buffers on weak drivers of long nets
   * - `grt_correlation <grt_correlation.rst>`_
     - closed database of 56d1096 (run full_skew), probe of this record, 4 threads
     - global route of a routed database, estimate against extraction
     - -0.269 estimated, +0.194 extracted; +0.290 with the capacitance times 0.811
     - -3.67 estimated, 0 extracted
     - --
     - --
     - --
     - --
     - the global route's pessimism is capacitance on guides 23% longer than the routed wires, not resistance; not applied to the flow
