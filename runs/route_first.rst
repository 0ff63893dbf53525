First route
===========

Commit dd4e308 with the flow changes of this pass, which were not committed
when it ran. The database is the one of the record First clock tree, routed
with the ORFS steps ``do-5_1_grt``, ``do-5_2_route``, ``do-5_3_fillcell``,
``do-finish`` and ``do-gds`` on 8 threads.

Global routing
--------------

No vertical routing layer crosses an SRAM. Metal2 to Metal4 are blocked over
the macros and Metal5 runs east to west, so every net into a bank or tracker
channel must enter at an open end of its channel. The first global route, with
the placement's adjustments (0.65 on Metal2, 0.5 on Metal3 and 0.15 above),
still had 15,072 of overflow in 8,875 gcells after 15 rounds, 8,119 of them
gcells of no capacity, which means wires drawn straight across a macro::

    violation type: Horizontal congestion
        srcs: net:net50989
        comment: capacity:0 usage:1 overflow:1

The congestion map showed three causes. Nets of the south-east tracker pair
crossed tracker 3, because the pair stood flush with the east edge of the core
and its channel opened only to the west. Nets from the column's east side into
every bank channel crossed the banks. And the channel mouths ran out of
horizontal tracks.

The fixes were taken one at a time, each judged from the map. The maps of try 1
and of this run are ``route_first_congestion_try1.png`` and
``route_first_congestion.png``, with the overflowing gcells in red over the
cell density (``scripts/layout_picture.py`` with the router's congestion
report).

.. list-table::
   :header-rows: 1

   * - global route
     - change
     - overflow (gcells) after 15 rounds
   * - try 1
     - placement's adjustments
     - 15,072 (8,875)
   * - try 2
     - 0.45, 0.35 and 0.1 for this stage only
     - 6,487 (4,691)
   * - try 3
     - 0.30, 0.20 and 0 for this stage only
     - 3,601 (1,351), across tracker 3
   * - try 4
     - trackers 100 um off the east edge (new floorplan and placement)
     - 536 (436), at the channel mouths
   * - this run
     - clock nets without the tree's double-spacing rule
     - 509 (427), at the channel mouths and in 3 columns across tracker 3

In try 4 the overflow rose again after round 20 (7,203 at round 25), and the
router then began to drop the clock nets' non-default rules one net for each
further 20 rounds. The flow therefore stops the router after 15 rounds with
``-allow_congestion`` and takes the rules off the 255 clock nets that had
one before it starts. The flow's own incremental calls after the route have no
``-allow_congestion`` and stopped the stage with GRT-0116, so the hook adds
the flag to them.

Antenna repair at global route found 519 violations, added 370 jumpers and
495 diodes, and then rerouted the changed nets through the congested grid::

    #4  grt::GlobalRouter::updateDirtyRoutes(bool) ()
    #5  grt::GlobalRouter::repairAntennas(odb::dbMTerm*, int, float, bool, bool, int) ()

Its first round had not ended after 17 minutes, so it was stopped, and the
flow now repairs antennas once after detailed routing instead. The diodes at
the SRAM boundary (1,000 at SRAM inputs and 428 at the gates that the SRAMs
drive) are placed before global routing as before. This run went
on to detailed routing with the overflow above, against the plan of routing
only a clean global route, so that this pass finds every remaining miss. The
cause that is left is the channel height. The bank channels are 80 um, and the
plan allows up to 111 um.

The router's own summary of this run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          507189        286603           56.51%             0 /  2 / 86
    Metal3          696398        427572           61.40%             3 /  0 / 227
    Metal4          767676        201930           26.30%             1 /  2 / 28
    Metal5          761277        179666           23.60%             3 /  0 / 168
    Total          2732540       1095771           40.10%             7 /  4 / 509

Timing at global route
----------------------

The post-route hook (``flow/global_route_post.tcl``) times the design with
global-route parasitics and both corners loaded, in the functional view.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement estimate, slow)
     - at global route (both corners)
   * - setup WNS / TNS (ns)
     - -1.80 / -837
     - -3.80 / -2,521
   * - hold WNS / TNS (ns)
     - met at slow, -0.031 / -0.4 at fast
     - -0.33 / -15.1
   * - ``core_clk`` latest arrival (ns, derated)
     - 2.91
     - 3.40
   * - slew, capacitance and fanout misses
     - --
     - 396, 9 and 42
   * - design area
     - 2,096,497 um2 (60%)
     - 2,104,270 um2 (61%)

Setup is 2 ns worse than after the tree, against about 0.6 ns expected, and
the worst path now ends at ``g_tracker[1].u_burst_tracker.next_tag[0]``
(13.77 ns). Nets that leave the channels detour around the macros, and the
global route's estimate prices those detours. The hold misses are scan inputs
(``SCD``) of the write queue flops, where the clock arrivals moved apart by
up to 0.3 ns with the clock wires' estimate. The slew misses are mostly SRAM
data inputs (limit 0.6 ns, up to 2.05 ns) at the end of long nets, because the
global-route repair of ORFS is off (``SKIP_INCREMENTAL_REPAIR``) and nothing
repaired slew after the tree. The fanout misses count the antenna diodes that
the SRAM hook adds, which sign-off leaves aside. Timing was far from met, and
the design was routed anyway, since this pass is meant to find every miss.

Detailed routing
----------------

Detailed routing runs on 8 threads, stops after 30 rounds, repairs antennas
once and is followed by fill (``sg13g2_fill_1`` to ``_8``, no decap), the
final report with extraction, and the GDS. Its first round took 32 minutes and
left 60,490 violations, most of them on Metal2::

    [INFO DRT-0199]   Number of violations = 60490.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0   9593      0    259      0    476      0    253
    Short                0    117  23041    146   7509     32    919    112   2443

That is far more than a router clears in a few rounds. The global route's
Metal2 adjustment of 0.30, taken to remove overflow, leaves Metal2 crowded at
pin access, which the adjustment of 0.65 was chosen to avoid. The later rounds,
fill, the final report and the GDS were still running when this record was
written, so the final DRC and antenna counts, the routed timing and the
insertion delay on extracted parasitics are not in it. The layout picture
of the routed design is made afterwards with ``$PYTHON_EXE
scripts/layout_picture.py build/flow/results/ihp-sg13g2/xhci_sched/base/6_final.odb
runs/route_first.png``.

What failed or went unchecked
-----------------------------

* The global route was not clean. 509 of overflow went to detailed routing,
  and its first round left 60,490 violations.
  The cause is the 80 um bank channels and the south-east tracker channel.
  The next placement needs taller channels (the plan allows 111 um) or soft
  blockages at the channel mouths, and then a clean global route.
* Slew and capacitance after global routing are not repaired. The flow needs
  ``repair_design`` at global route (a post-route hook, or the stock repair
  with its timing repair bounded) before the next detailed route.
* Antenna repair at global route was turned off because its reroute did not
  end. Only the one round after detailed routing remains.
* Insertion delay read 3.40 ns (derated) at global route, over the limit of
  3.0 ns. The routed figure comes from ``make insertion-delay``.
