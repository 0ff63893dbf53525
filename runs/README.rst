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
   * - `rtl_points <rtl_points.rst>`_, rtl_points_eco
     - 1dd065b, rebuilt by make all at 8 threads
     - sign-off's rtl check of both released levels
     - --
     - --
     - --
     - --
     - --
     - --
     - 22 of 29,022 points on random cycles: registers without reset that only load zero
   * - release_1_1
     - clean clone of 5547bb2, fast-forwarded to 70cfc88 before sign-off
     - make signoff NUM_CORES=8 SIGNOFF_ARGS=--release, all three levels
     - +0.19391, +0.029708, +0.046281
     - 0
     - +0.049963, +0.05015, +0.049746
     - 0
     - 0
     - --
     - exit 0 in 176 min; SIGNOFF PASS at each level with --release (30, 31, 31 passed); DEF files and netlists byte for byte those of this project's own build
   * - `pause_try1, pause_record <pause_round1.rst>`_
     - 5547bb2
     - port-pause revision, patch, ECO stage and route
     - +0.0463
     - 0
     - +0.0497
     - 0
     - 0
     - 1,393,964
     - 104 cells added (0.128%); pause_try1 passed 30 checks, failed record only (no rows yet)
   * - `rotation_traffic <rotation_traffic.rst>`_
     - 8c52a5e, trials, 5d44cf2
     - RTL bench, seeds 2 to 21
     - --
     - --
     - --
     - --
     - --
     - --
     - rotation traffic: 17 of 20 seeds under 99% on 8c52a5e at 7.8 ns; the repaired RTL at least 99.40% events and 99.88% bursts at 7.8 ns, 99.60% and 99.81% at 7.5 ns
   * - full_rotation
     - build inputs of 5d44cf2, make final and make close at 8 threads
     - base sign-off with --record
     - met
     - 0
     - met
     - 0
     - 0
     - --
     - clocks failed (one sink's slew 214.97 ps at the typical corner); the run was stopped in its DRC check, and every other check passed; its database is the closure stage's, the variant ``closure`` since d536b0b; starting utilization 56.3% (pending)
   * - clock-sink step
     - build inputs of 5d44cf2, d536b0b; make clock-sinks at 8 threads on the closure stage's database
     - base, incremental route
     - --
     - --
     - --
     - 0
     - 0
     - --
     - of 309 registers on branch nets of the clock tree, one over 0.12 ns of clock slew at the typical corner (``queue_data[1263]``, 0.215 ns) moved onto a leaf buffer; 2 nets routed again, 0 antenna nets
   * - full_sinks
     - build inputs of 5d44cf2, d536b0b; make close at 8 threads
     - base sign-off with --record (make signoff-base NUM_CORES=6)
     - +0.055713
     - 0
     - +0.044064
     - 0
     - 0
     - 1,528,140
     - SIGNOFF PASS (29 passed); worst register clock slew 76.7 ps at the typical corner, port skew 0.373 ns, IR drop 0.29%, 80.8 mW; own checks pass
   * - eco_first
     - build inputs of 5d44cf2, d536b0b; first round of make eco at 8 threads
     - 7.5 ns ECO stage and route, then ECO-level sign-off (stopped in DRC)
     - -0.03559 (sign-off; +0.015 in the stage's view before the route)
     - -0.086
     - --
     - 0
     - 0
     - --
     - 66 cells added, 13 resized, 8 of them moved (0.10% of 86,067); sign-off's slack check failed on 4 endpoints behind an sg13g2_nand4_1 with a 1.1 ns edge on a 60 fF net; every other finished check passed
   * - eco second round, 0.05 ns in hand
     - build inputs of 5d44cf2, 8241d4b; second round of make eco at 8 threads
     - 7.5 ns ECO stage and route, then ECO-level sign-off (stopped in DRC)
     - -0.002567 (sign-off; +0.046 in the stage's view)
     - -0.0026
     - met
     - 0
     - 0
     - --
     - 22 cells added, 5 resized, 2 of them moved; sign-off's slack check failed on one endpoint, every other check that ended passed; bench 99.88% events, 99.96% bursts at 7.5 ns (record `Rebuild on the repaired RTL <rebuild_rotation.rst>`_)
   * - eco_margin
     - build inputs of 5d44cf2, f218662; second round of make eco at 8 threads, 0.1 ns in hand
     - 7.5 ns ECO stage and route, ECO-level sign-off with --record
     - +0.032703
     - 0
     - +0.040645
     - 0
     - 0
     - --
     - SIGNOFF PASS (30 passed); 80 cells added, 14 resized, 5 of them moved in the round (0.11% of 86,133), +0.103 ns in the stage's view; 0.227% changed against the closed base in both rounds; bench 99.88% events, 99.96% bursts at 7.5 ns; own checks pass
   * - pause_margin
     - build inputs of 5d44cf2, f218662; make pause at 8 threads on eco_margin's database
     - port-pause patch and ECO stage (0.1 ns in hand), sign-off with --record
     - +0.05838
     - 0
     - +0.040056
     - 0
     - 0
     - --
     - patch of 94 cells with the four flops on leaves with room, ECO stage 22 added and 8 resized, 4 of them moved (+0.103 ns in its view); SIGNOFF PASS (30 passed), 0.155% changed against the 7.5 ns revision, IR drop 0.30% at 84.0 mW; own checks pass
   * - pause on eco_first
     - build inputs of 5d44cf2, d536b0b; make pause at 8 threads
     - port-pause patch and ECO stage, then sign-off (stopped in DRC)
     - -0.006628
     - -0.0066
     - --
     - 0
     - 0
     - --
     - patch of 94 cells, ECO stage 21 added and 6 resized; sign-off failed fanout (port_pause[1] put on a clock leaf that had 8 loads, 9 against 8) and setup on one endpoint; the patch now takes only leaves with room
   * - `refill_bound <refill_bound.rst>`_
     - a4948d1 and the per-bank pointers
     - RTL bench, rotation variant c, seeds 1 to 6 at 7.8 and 7.5 ns
     - --
     - --
     - --
     - --
     - --
     - --
     - on a4948d1 every run fails (a chain went twice from a bank during another's wait, up to 1,703-cycle waits); with per-bank pointers every run passes, longest wait 477 cycles, at most one retry of each other chain
   * - `refill_area <refill_area.rst>`_
     - a4948d1, trials, the chosen RTL
     - synthesis and floorplan of RTL copies; RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - starting utilization 56.2% with per-bank pointers, 52.7% with the rewritten queue forwarding and enqueue, the entry clock gates and one candidate search for all banks; three queue entries missed the rates on one seed in twenty at each period
   * - `hot_bank <hot_bank.rst>`_
     - d11d724, two fixes on copies, the chosen RTL
     - RTL bench, rotation variant d (one hot bank), seeds 1 to 64 at 7.8 and 7.5 ns, FIFO depths 8 and 24; placement of the arbiter fix
     - --
     - --
     - --
     - --
     - --
     - --
     - on d11d724 5 of 256 runs under 99% events (least 98.20%); hot banks last in the arbiter reached 99.28% but placed at -1.16 ns on the arbiter's operation register, so refills kept off a queue of two writes were chosen (least 99.24% events, 99.80% bursts); that limit failed the port-pause bench's pause_order in CI (refills of a list streamed alone waited), so it applies only while slot A holds an operation (least 99.24% events, 99.84% bursts)
   * - first closure of d11d724
     - RTL of d11d724, flow of 9296c64; make final and make close at 8 threads
     - base sign-off with --record (run full, replaced below)
     - -0.46993
     - -8.144
     - -0.20292
     - 0
     - 0
     - --
     - SIGNOFF FAIL: slack and clocks (port skew 1.056 ns); the closure stage moved one clock buffer twice, onto the output of the scheduler's advance clock gate (sg13g2_slgcp_1, 157 fF, 0.98 ns edge); every other check passed, DRC in 3,087 s (record `Rebuild on the per-bank retry RTL <rebuild_refill.rst>`_)
   * - full
     - RTL of d11d724, flow of b884a78; make close again at 8 threads
     - base sign-off with --record
     - +0.248842
     - 0
     - +0.028744
     - 0
     - 0
     - 1,420,080
     - SIGNOFF PASS (29 passed); closure stage 309 added, 59 resized, 23 moved (0.49%), 5 clock buffers moved up; IR drop 0.23% at 81.0 mW; own checks pass, starting utilization 53.4% (pending)
   * - eco
     - RTL of d11d724, flow of b884a78; make eco at 8 threads from full's database
     - 7.5 ns ECO stage in two rounds and route, ECO-level sign-off with --record
     - +0.10254
     - 0
     - +0.05055
     - 0
     - 0
     - 1,422,900
     - SIGNOFF PASS (30 passed); 129 added, 29 resized, 13 moved in both rounds, 0.206% changed against the closed base by sign-off's count (0.202% with the earlier divisor); bench 99.95% events, 100% bursts; own checks pass but antenna-strict (metal ratio 222 at two gates inside bank 2's SRAM)
   * - pause
     - RTL of d11d724, flow of b884a78; make pause at 8 threads on eco's database
     - port-pause patch and ECO stage (0.1 ns in hand), sign-off with --record
     - +0.0945
     - 0
     - +0.050625
     - 0
     - 0
     - 1,424,200
     - SIGNOFF PASS (30 passed); patch of 94 cells, ECO stage 14 added; 0.126% changed against the 7.5 ns revision's 79,905 cells; IR drop 0.23% at 84.0 mW; own checks pass but antenna-strict (the same two gates, also on the closed base); eco and pause were signed off again with the goals' divisors renewed to this build's counts
   * - full (562860f)
     - RTL and flow of 562860f; make final and make close at 8 threads
     - base sign-off with --record (rows not kept)
     - +0.142994
     - 0
     - +0.014941
     - 0
     - 0
     - 1,406,680
     - SIGNOFF FAIL (28 passed): clocks, link_clk port skew 0.794 ns at port 0's FIFO entries, whose gates the tree step put on the port buffer; every other check passed, DRC in 2,528 s; IR drop 0.20% at 80.9 mW; make antenna-strict passes on this closed base (record `Rebuild on the refill queue limit <rebuild_queue_limit.rst>`_)
   * - full (3c172ee)
     - RTL of 562860f, flow of 3c172ee; make final and make close at 8 threads
     - base sign-off with --record
     - +0.116464
     - 0
     - +0.035759
     - 0
     - 0
     - 1,405,700
     - SIGNOFF PASS (29 passed); link_clk port skew 0.307 ns at the slow corner after the tree step's delay chains in front of its 32 ungated port registers; closure stage 255 added, 93 resized, 33 moved (0.49%); IR drop 0.20% at 80.96 mW; own checks and antenna-strict pass (record `Port-register skew of link_clk <port_register_skew.rst>`_)
   * - eco, second round (3c172ee)
     - make eco's first two rounds at 8 threads from full (3c172ee)
     - ECO-level sign-off, stopped after slack failed (rows not kept)
     - -0.010075
     - --
     - --
     - 0
     - --
     - --
     - slack failed at one endpoint (init_done to bank 4's patch gate, through a buffer that the round had resized and timed on its global route), +0.059 ns in the round's own view; make eco now runs a third round
   * - eco (3a2aae5)
     - make eco at 8 threads (three rounds) from full (3c172ee)
     - ECO-level sign-off with --record
     - +0.10067
     - 0
     - +0.030165
     - 0
     - 0
     - 1,407,700
     - SIGNOFF PASS (30 passed); 0.154% of the closed base's 78,435 cells changed; IR drop 0.20% at 84.18 mW; own checks and antenna-strict pass
   * - pause (3a2aae5)
     - make pause at 8 threads on eco (3a2aae5)
     - port-pause patch and ECO stage (0.1 ns in hand), sign-off with --record
     - +0.017206
     - 0
     - +0.033774
     - 0
     - 0
     - 1,409,400
     - SIGNOFF PASS (30 passed); patch of 94 cells, ECO stage 35 added and 2 resized; 0.159% of the 7.5 ns revision's 78,524 cells; IR drop 0.20% at 84.22 mW; own checks and antenna-strict pass

Release 1.0
-----------

Release 1.0 is commit ``1dd065b``. Its figures are those of the README's
table, from the sign-off runs named here.

The base was signed off at 7.8 ns when ``signoff run signoff/xhci_sched.toml``
printed SIGNOFF PASS in the run ``full_skew`` on the closed database of
``56d1096``. That database was built from the RTL of ``d71c5b0`` with the flow,
closure stage and sign-off configuration of ``56d1096`` (``make final``, then
``make close``, at 8 threads). The 7.5 ns revision was signed off when
``signoff run signoff/xhci_sched_eco.toml --record`` printed SIGNOFF PASS (30
passed, with rebuilt, levels, faults and record not applicable) in the run
``eco_r2_record``. Its database is that of the record `Second timing ECO round
<eco_round2.rst>`_ (``make eco`` at 8 threads with the ECO stage of
``033b011``, from the base's closed database), and the run added the level's
rows to ``signoff.csv``. The run ``eco_r2`` before it, on the same database,
had passed every check but ``record``.

For the release, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ran in a
clean clone of ``96e3fb5`` with an empty build folder. It ran every stage, the
project's own checks and both levels' sign-off runs in 198 minutes, and ended
without a failure. ``make final`` and ``make close`` rebuilt the base's routed
and closed DEF files and netlists byte for byte, and ``make eco`` those of the
7.5 ns revision (the databases of the runs ``full_skew`` and
``eco_r2_record``). The GDS files differ in bytes and were not compared shape by
shape. The own checks fifo-depths, four-state, seeds, mutant-proofs,
check-floorplan, scan-shift-final, insertion-delay, power-sources, eco-limits,
eco-grid, antenna-strict and insertion-delay-eco passed.

In that run ``xhci_sched`` printed SIGNOFF PASS (29 passed, setup +0.19391 ns,
hold +0.049963 ns, 74.438 mW) with ``lock`` not applicable, because no copy of
the locked limits stood beside the clone. Once the copy was there, ``lock``
passed alone (``--only lock``), and a second ``signoff run
signoff/xhci_sched.toml --release`` of the same database printed SIGNOFF PASS
with 30 passed, lock included (run ``release_base`` in that clone).
``xhci_sched_eco`` printed SIGNOFF PASS (31 passed, lock included, setup
+0.029708 ns, hold +0.05015 ns, 77.49 mW, 0.058% of cells changed).
``make mutant-proofs`` of ``d3774fc`` passed in the same clone.

The commits after ``96e3fb5`` add probes, records and documents. Of the inputs
of a build they change only the Makefile (new targets) and
``eco/fresh_guides.tcl``, whose wire removal moved into ``eco/clear_wires.tcl``.
The guides that it gives on the closed base are byte for byte those of make
eco's run.

Figures behind the README's table
---------------------------------

The README gives one figure per target. These are the details that stood
beside them in earlier versions of that table.

* Setup: the base's worst path runs from ``action_pending`` to ``s2_grant``
  (+0.194 ns, ``full_skew``). The 7.5 ns revision's worst path runs from
  ``a4_kind[2]`` to head 24's next gate (+0.0297 ns, ``eco_r2``). Its
  database started at -0.097 ns and read -0.188 ns after the first round
  (``eco_r1``, `First timing ECO round <eco_round1.rst>`_).
* Changes of the 7.5 ns revision: 46 buffers and 1 delay cell added, none
  resized or moved, 0.06% of 81,052 standard cells (``eco_r2``). Sign-off's
  frozen check kept 7 of 7 items, and ``make eco-grid`` found 67,502 supply
  shapes equal.
* Equivalence of the 7.5 ns revision is proved against the base's synthesized
  netlist (``eco_r2``).
* Flow against sign-off: ``make eco-report`` read +0.030 ns against
  +0.0297 ns at sign-off (``eco_r2``), and -0.188 ns against -0.18822 ns on
  the first ECO round (``eco_r1``). On the base, the closure stage's view read
  +0.154 ns against +0.194 ns (``hit_write_clock_groups``).
* Endpoints under 0.3 ns of slack: 12 at 7.8 ns (``hit_write_clock_groups``),
  364 at 7.5 ns with none failing (``eco_r2``).
* Rates of the 7.5 ns revision in these runs and in ``release_1_1`` came from
  the bench at 7.8 ns, because the ECO level named ``design.json``, whose first
  clock sign-off gives every bench run; only its power workload ran at 7.5 ns.
  The ECO level names ``eco/eco_design.json`` (7.5 ns) from ``dd36283`` on.
  The base's mutant survivors were 1, 16 and 29 (`Mutants <mutants.rst>`_).
* Size: about 64,000 logic cells planned, 64,229 at the freeze
  (``signoff_first``), and 124,118 synthesized cells with buffers
  (``hit_write_clock_groups``).
* Outline: die 2,207.04 x 1,655.64 um (``base_route``), unchanged by the ECO.
* Static IR drop at 74.4 mW for the base (``full_skew``) and 77.5 mW for the
  7.5 ns revision (``eco_r2``).
* Insertion delay: ``core_clk`` 1.201 to 2.329 ns at the slow corner (2.445 ns
  derated) and ``link_clk`` 1.140 to 1.536 ns (``hit_write_clock_groups``),
  the same to 1 ps in the 7.5 ns revision (``make insertion-delay-eco``,
  ``eco_round2``).
* Strict antenna deck: 24 markers on 6 gates, the same gates in both revisions
  (``hit_write_clock_groups``, ``eco_round1``, ``eco_round2``).
* Hand-off views: the integration notes give the read-back of both revisions.

Closed work
-----------

The base and the 7.5 ns revision were closed through the following steps,
each with its record.

* The 7.5 ns revision (`First timing ECO round <eco_round1.rst>`_, `Second
  timing ECO round <eco_round2.rst>`_): from the signed-off base, a second
  round of 47 added cells (0.06% of 81,052 standard cells) met setup by
  +0.0297 ns and hold by +0.050 ns. Sign-off's frozen check keeps logic, pins,
  pin order, outline, clock tree and the TopMetal1 grid, and equivalence is
  proved against the base's synthesized netlist. The ECO stage starts its
  incremental route from the guides of a fresh global route of its start
  (``eco/fresh_guides.tcl``), since the closed database's guides miss the
  cells that the closure stage moved. It buffers weak drivers of long nets on
  the failing paths before its setup repair. ``make`` and ``make signoff``
  build and sign off both revisions.
* The first ECO round lost slack and was stopped. It stays as a record. The
  second round's worst endpoint, head 24's next gate, lost 0.047 ns (to
  +0.030 ns) while every failing endpoint gained.
* The hand-off views of both revisions (``make views``, ``make views-eco``):
  every read-back passes. The SPEF is fully annotated now that the plain
  netlist keeps the antenna diodes that the SPEF names (151 drivers were
  partly annotated without them). The integration notes give the pins,
  insertion delays at three corners, port budgets, supplies, drop and scan
  from the signed-off databases.
* ``make mutant-proofs`` passes on the RTL of ``d71c5b0`` (`Mutants
  <mutants.rst>`_, section Mutant proofs on the RTL of d71c5b0). The
  ready-list checks leave the module's own assertions out of their free-state
  copy, and a counterexample counts only at the check's own assertion. The
  pick checks had missed that since ``d71c5b0`` (seen to fail with the
  module's assertion left in).
* The base at 7.8 ns: SIGNOFF PASS in the run ``full_skew`` (commit
  ``56d1096``, `Slot-A hit write per head, and far clock sinks in groups
  <hit_write_clock_groups.rst>`_), with ``signoff/pending`` holding only the
  placed target, which sign-off does not judge. The project's own checks pass
  on the same database: ``make insertion-delay``, ``make scan-shift-final``
  (16 chains) and ``make power-sources``. The floorplan, four-state, FIFO and
  seeds checks pass on its RTL and placement.
* Slot A's write for a head hit is decided per head (``d71c5b0``). The heads'
  next-gate enables, at -0.254 ns on ``full_refill``, pass with the rest. The
  write pointer's top Gray bit is held in ``write_lap`` alone, so the crossing
  list names ``write_gray`` and ``write_lap`` on every build.
* Far clock sinks in groups (``584ff8a``): clock slew 88.5 ps against
  197.7 ps, and ``core_clk`` insertion 2.329 ns at the slow corner against
  2.922 ns.
* The closure stage's DRT-0352 stops: the guides that the antenna repair's own
  global route marks congested are made again unmarked (``b9532db``). The
  port register that the tree left 0.521 ns late gets its clock buffer one
  level up (``56d1096``).
* The specification, the interface specification and the review table with
  findings R1 to R11, cases C1 to C5 and B1. The specification gives the
  planned size by unit from a hierarchical synthesis (``make unit-cells``),
  about 64,000 logic cells, and says where the first estimate of 31,000 went
  wrong.
* Both Murphi models (``make model``: no error, 8,385,624 and 2,447,843
  states), and the Python reference model with its directed cases.
* The RTL with the timing round after the freeze (`RTL round 5 after the
  freeze <rtl_round5.rst>`_, `Event arbiter round <event_arbiter_round.rst>`_,
  `SRAM inputs from registers at the pins <sram_inputs.rst>`_), the C1 rule
  that took the workload over 99% on every seed (`Workload on other seeds
  <seeds.rst>`_), and the scheduler's late freeze select, proved equal to the
  round's RTL by ``make rtl-equiv`` (`Late freeze select in the scheduler
  <s2_late_select.rst>`_). The scheduler's credit compare per port is proved
  equal likewise (`Credit compare per port and list tails per chain
  <compare_and_tails.rst>`_). The testbench passes, and sign-off's mutant
  check catches 26 of 30 with the credits case that catches the compare's new
  mutant (`Mutants <mutants.rst>`_).
* The slot-B refill decision from registered one-hot bank codes (``eface34``,
  `Slot-B refill decision from registered bank codes <refill_decision.rst>`_):
  sign-off's bench, coverage and mutant checks pass (27 of 30), and the
  functional view at global route reads -0.41 ns (TNS -12.50 ns) against
  -0.92 ns (TNS -88.24 ns) for the RTL before with the same flow.
* The flow on sign-off's view: every estimate with the capacitance times 1.12,
  0.3 ns of setup margin in the repairs, slew margins, the channel mouths'
  grid, tracker channel blockages, scan chains by clock subtree, the clock tree
  built from its sinks, the outline of the freeze as numbers in the floorplan,
  ABC's delay script, tie cells shared within a register, buffers on every scan
  port, and antenna diodes counted as sign-off counts them (`Fourth route
  <route_fourth.rst>`_, `Global route trials <grt_trials.rst>`_, `Second clock
  tree <cts_second.rst>`_, `Global route of the timing round
  <grt_round5.rst>`_, `Base route with shared tie cells <base_route.rst>`_,
  `Route of the late freeze select and second closure stage
  <close_second.rst>`_).
* Flow-to-sign-off correlation: on the routed database of `Base route with
  shared tie cells <base_route.rst>`_ the flow's extracted timing and
  sign-off's agree on setup WNS, TNS and endpoint count and on slow and typical
  hold, and within 17 ps on fast hold.
* The clock tree: sign-off's clocks check passes on the closed database of
  ``full_skew``. ``core_clk`` arrives by 2.329 ns at the slow corner (2.445 ns
  derated, ``make insertion-delay``) and ``link_clk`` by 1.536 ns. Clock slew
  is 88.5 ps at the typical corner, and port skew 0.382 and 0.262 ns.
* Hold at every corner in both modes, routing, LVS, antennas, slew,
  capacitance, fanout and the scan ports' buffers on the closed database, and
  the kit's DRC deck on its GDS (`SRAM tie cells at their pins, and the
  estimate's wire capacitance <tie_place_route.rst>`_, run ``full_tie``). Each
  SRAM input's tie cell now stands in front of its pin
  (``flow/tie_place.tcl``). The tracker channels' blockage had put 141 of them
  on the far side of their macro and a tie net onto tracker 3's ``VDD``.
* The estimate's wire capacitance fitted to the extraction (``make
  rc-calibrate``, ``flow/layer_cap.tcl``).
* The ECO level at 7.5 ns (``signoff/xhci_sched_eco.toml``, ``make
  eco-limits``, seen to fail on five bad copies), the functional SDC's period
  from one place (``CORE_PERIOD``), and the ECO stage (``make close`` for the
  base at 7.8 ns, ``make eco`` for the 7.5 ns revision) with setup repair in
  the functional mode, the global route's parasitics for the nets it changes,
  and its report, grid and strict antenna checks.
* The hand-off views (``make views``) with their read-back, each seen to fail
  on a broken view, and the integration notes.
* The project's own checks, each seen to fail once on a bad input, and CI.

Open items in detail
--------------------

The README lists these with their best figure. ``signoff/pending`` holds the
placed target.

* Placed WNS misses its target of about -0.39 ns: -1.33 ns (TNS -557.6 ns) on
  the RTL of ``d71c5b0`` with the fitted capacitance, after three RTL rounds.
  The routed database meets setup by +0.194 ns.
* Correlation at global route: on the signed-off base itself the flow's
  global-route estimate reads setup -0.269 ns against +0.194 ns extracted
  (`Global-route correlation on the signed-off base <grt_correlation.rst>`_,
  ``make grt-correlation``). The cause is capacitance. The guides are 23%
  longer than the routed wires (9.00 against 7.30 m), while the capacitance per
  um is fitted to routed length. The platform's resistances (3.5 to 5.8 times
  the extraction's on Metal2 and Metal3, ``make rc-resistance``) move setup by
  0.011 ns only. With Metal2 to Metal5 capacitance times 0.811 the same
  database reads +0.290 ns (0.096 ns optimistic). This is not applied, since it
  would change the signed-off base. After routing, the closure stage's view
  (+0.154 ns) is within 0.1 ns of sign-off's.
* The strict antenna deck finds 6 gates over the ratio of 200 on the closed
  GDS (metal ratios 201 and 202 at Metal4, on the GDS of ``full_skew``, of
  ``full_hitwrite`` and of both ECO rounds), which the kit's deck and sign-off
  pass. They are listed, not repaired. ``make antenna-strict`` fails only over
  a ratio of 220, which sign-off's notes allow for this kit under that deck.
* The closure stage's incremental route ends with congestion (GRT-0115,
  allowed), as does make final's incremental route after its repairs at global
  route, whose first route had no overflow. The databases of make final, make
  close and the ECO keep one congestion marker of their last global route
  (``make congestion-markers``): one horizontal track over (capacity 19, usage
  20) in the gcell (590.4 1000.8)-(597.6 1008.0) um, in the channel between
  banks 3 and 2, 42.9 um above bank 3. The marker does not tell which of the
  incremental routes wrote it. Detailed routing leaves no violation there
  (sign-off's routing and DRC checks pass). Not repaired.
* Mutant survivors 1, 16 and 29 in sign-off's draw (27 of 30 caught). ``make
  mutant-proofs`` proves 1 and 29, the unreset tracker flags, equal to the
  original under the reset assumption. Mutant 16 (bit 12 of the head-hit OR)
  differs only with two chains hit, and is proved equal only under the one-hot
  hit vector that the RTL asserts and the bench evaluates, which no proof
  holds (`Mutants <mutants.rst>`_, section Mutant proofs on the RTL of d71c5b0).
* Sign-off's RTL check on both released levels notes "not a full proof: 22 of
  29022 compare points rest on 20000 random cycles", the trackers'
  ``store_data`` bits among them. They are registers without reset that only
  load zero, which synthesis keeps as flops, and no proof from matched start
  states decides them (`Undecided points of the RTL check <rtl_points.rst>`_).
  They rest on 64 random runs of 20,000 cycles, with no difference found.

Make targets
------------

The README names the main targets. The others, used by the records above:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make bench``
     - sign-off's bench check alone
   * - ``make mutant-proofs``
     - formal checks of the surviving mutants against their original modules,
       with mutants that each kind of check must catch (SymbiYosys, about 8
       minutes on one thread)
   * - ``make rtl-equiv``
     - equivalence of the checkout's RTL with a git revision's
       (``EQUIV_REVISION``) for a change that keeps every register: the same
       registers, next-state functions and SRAM inputs (Yosys, about 10 minutes
       on one thread)
   * - ``make seeds``
     - the workload run on seeds 2 to 21, with the minimum and median of both
       rates; fails under 99% (``SEEDS_ARGS=--trace`` names each lost cycle)
   * - ``make eco-seeds``
     - the same at the ECO level's 7.5 ns period (``eco/eco_design.json``)
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``final``
     - flow stages, each saving its database under ``build/flow``
   * - ``make placed-timing``
     - slow-corner setup of the placed database with the functional constraints
   * - ``make insertion-delay``, ``insertion-delay-eco``
     - insertion delay and port-register clock skew of the signed-off base (or
       ``INSERTION_ODB``), or of the ECO revision, at the slow, typical and fast
       corners
   * - ``make power-sources``
     - the supply feed points of the routed database against the sign-off
       configuration (after ``make final``)
   * - ``make scan-shift-final``
     - the scan flush of the routed netlist (after ``make final``)
   * - ``make unit-cells``
     - logic cells per top-level unit from a hierarchical synthesis, as the
       specification's planned size counts them
   * - ``make clock-tree-report``
     - arrivals per clock and gated subtree, clock slew and port skew of the
       tree database at the slow, typical and fast corners
   * - ``make grt-correlation``, ``rc-resistance``
     - setup of a routed database under the flow's global-route estimate against
       its extraction, path by path (``GRT_RESISTANCE``, ``GRT_CAP_SCALE`` try
       other wire values), and the extraction's wire and via resistance per
       layer against the platform's
   * - ``make congestion-markers``
     - the global-route congestion markers that a database keeps
       (``CONGESTION_ODB``, default the closed base), with the SRAMs beside
       each; fails on a database without them
   * - ``make readme-picture``
     - the layout picture of a database (``README_ODB``): macros, cell density
       and the pins on each edge
   * - ``make integration-tables``
     - the pin, supply and scan tables of the integration notes, from a database
   * - ``make eco-limits``
     - the ECO level's configuration against the locked limits: only the 7.5 ns
       period, its uncertainty, the crossing bound and the workload's period may
       differ
   * - ``make close``, ``clock-sinks``, ``reroute``
     - the base's closure stage at 7.8 ns on make final's database (a port
       register more than 0.35 ns late gets its clock buffer one level up the
       tree, then setup in the functional mode with 0.3 ns in hand, slew,
       capacitance, hold and antennas, and an incremental route), into the
       variant ``closure``; then its clock-sink step (``make clock-sinks``): a
       register on a branch net of the tree with a clock slew over 0.12 ns at
       the typical corner moves onto a leaf buffer of that net, into the
       database that the base sign-off reads; ``make reroute`` routes again the
       nets that its route left in violation at a macro's edge
   * - ``make eco``, ``eco-stage``, ``eco-report``, ``eco-grid``, ``antenna-strict``
     - the 7.5 ns ECO revision from the closed base, two rounds of the ECO stage
       (``eco-stage``: fresh guides, buffers on weak drivers of long nets, setup
       and hold repair, incremental route), the first into ``eco_first`` and the
       second from its routed database into ``eco``; its report, its
       supply-shape check against the base, and the kit's antenna deck with
       diodes counted only where they join (fails over a ratio of 220)
   * - ``make signoff-eco``
     - the ECO stage, its checks and the ECO level's sign-off run
   * - ``make pause``, ``pause-patch``, ``pause-equiv``, ``pause-synth``, ``pause-sources``
     - the port-pause revision: patched copies of the RTL, model and bench,
       their synthesis, the hand-written netlist patch, sign-off's equiv check
       on it before placement, and the ECO stage on the patched database
   * - ``make signoff-pause``, ``check-floorplan-pause``, ``scan-shift-pause``, ``insertion-delay-pause``, ``pause-model``, ``pause-bench``, ``pause-seeds``
     - the pause level's build, own checks and sign-off run, and its checks on
       the patched sources
   * - ``make signoff``
     - every stage to GDS, the closure stage, then the base's own checks and
       sign-off run beside ``make eco``, ``signoff-eco-level`` and
       ``signoff-pause`` (``SIGNOFF_ARGS=--record`` renews ``signoff.csv``);
       any miss fails it at the end
