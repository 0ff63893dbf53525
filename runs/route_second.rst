Second global route
===================

The first route (the record First route) left 509 of overflow at the east
mouths of the 80 um bank channels and across the south-east tracker channel.
Every net into a channel has to enter through its open ends, because no
vertical layer crosses an SRAM, so the mouths run out of horizontal tracks.
This run gave each bank and tracker channel 120 um (``MACRO_CHANNEL``). The
bank column then needs 1,490 of the core's 1,625 um. It also raised the
global router's adjustments back to 0.45 on Metal2, 0.35 on Metal3 and 0.10
above, since the 0.30, 0.20 and 0 of the first route crowded Metal2 at pin
access and left 60,490 violations after the first round of detailed routing.

The RTL is that of commit 611925a (timing round 4), run with the flow of
commit e9d8984 plus these two settings, through synthesis, floorplan,
placement, the tree and global routing on 8 threads with the ORFS target
``grt`` (about 35 minutes in all, 11 of them in global routing). The router's
summary::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          417072        222440           53.33%             0 /  0 /  0
    Metal3          596363        356338           59.75%             1 /  0 /  5
    Metal4          675348        217309           32.18%             0 /  0 /  0
    Metal5          666442        216797           32.53%             1 /  0 /  8
    Total          2355225       1012884           43.01%             2 /  0 / 13

.. list-table::
   :header-rows: 1

   * - figure
     - first route (dd4e308 RTL)
     - this run (611925a RTL)
   * - bank and tracker channels
     - 80 um
     - 120 um
   * - adjustments, Metal2 / Metal3 / above
     - 0.30 / 0.20 / 0
     - 0.45 / 0.35 / 0.10
   * - overflow after 5, 10 and 15 rounds
     - 1,338, 627 and 536 (the run before), 509 at the end
     - 1,233, 127 and 16, 13 at the end
   * - setup WNS / TNS after the tree (functional view, slow)
     - -1.80 / -837 ns
     - -1.18 / -23 ns
   * - hold repair cells
     - 509
     - 524
   * - ``core_clk`` latency at global route
     - 3.40 ns derated
     - 1.87 to 4.10 ns
   * - setup WNS / TNS at global route (both corners)
     - -3.80 / -2,521 ns
     - -4.87 / -837 ns
   * - hold WNS at global route
     - -0.33 ns
     - -0.46 ns

The map (``route_second_congestion.png``) shows the 13 overflowing gcells at
the east mouth of the channel of banks 4 and 5. A few more router rounds may
clear them, and the flow still stops the router after 15.

Global routing is now nearly clean, but timing at global route is not. The
latest ``core_clk`` arrival is 4.10 ns at the drain-patch registers of bank 3,
which sit behind one of the clock gates added in timing round 4, and the clock
skew of 2.2 ns then shows in the worst setup paths (``s2_exceeded`` at
-4.87 ns, the C3 merge at -4.5 ns) and in the hold misses on scan inputs of
the write queues. After the tree the same design read -1.18 ns with placement
estimates.

The flow takes the tree's double-spacing rule off every clock net before global
routing, which the first route's overflow called for. A second global route
of the same tree with the rules kept (a switch in a scratch copy of the hook,
not committed) ended with 1 of overflow, but the latest arrival rose to
4.86 ns and setup read -3.98 ns, so the rules are not the cause. Tracing that
arrival at global route shows where the time goes::

    core_clk root to the patch gate's clock input (11 stages)     2.45 ns
    g_patch[3].u_patch_gate (sg13g2_slgcp_1) GCLK                 2.68 ns
    clkbuf_0 of the gated clock (sg13g2_buf_16)                   3.63 ns
    clkbuf_2_3_0 of the gated clock                               4.49 ns
    clkbuf_3_7 of the gated clock, 7 loads                        4.86 ns

The weak gate drives the root buffer of its own subtree over a long net, and
the subtree's stages take about 0.9 ns each, which points at long wires below
the gate. The bank's drain-patch registers are spread between the bank channel
and the pipeline centre, since they take the C5 write and feed the C3 merge.
The next run should keep each patch gate's registers together or give its
subtree shorter wires, and route clock nets on the upper layers. Detailed
routing was not started, because timing is far from met at global route.
