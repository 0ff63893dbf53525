First closure stage
===================

``make close`` ran on the routed database of the record Base route with
shared tie cells (flow of ``9b32d2b``, 8 threads, 2 h 6 min). It extracts the
design as sign-off does, repairs slew, capacitance and fanout, then setup in
the functional mode with 0.3 ns in hand, then hold at every corner, routes
again the nets it touched and the five nets of the start's routing
violations, and repairs antennas in up to three rounds.

Its own timing before the incremental route, slow corner::

   ECO in the functional mode:                  setup -0.674 ns, hold -0.059 ns
   ECO after setup repair, functional mode:     setup -0.261 ns, hold -0.059 ns
   ECO after hold repair:                                       hold  0.061 ns
   ECO: 1200 nets to route again, 16 of them clock nets
   ECO antenna round 1: 19 nets over the ratio
   ECO antenna round 2: 3 nets over the ratio
   ECO antenna round 3: 1 nets over the ratio
   ECO changes: 200 cells added, 388 resized, 170 of them moved
   ECO changed share: 0.95% of 79600 standard cells

The detailed route ended clean after each round, and the last antenna check
found no net over the ratio.

Sign-off
--------

``signoff run signoff/xhci_sched.toml`` on the closed database, every check
but the DRC deck and the function group's bench, coverage and mutants:

==============  =========================================  ==========================================
check           before (base route)                        after the closure stage
==============  =========================================  ==========================================
setup, slow     -0.674 ns, 245 endpoints, TNS -32.74 ns    -1.168 ns, 597 endpoints, TNS -276.1 ns
hold            -0.059, -0.032, -0.027 ns                  met at every corner in both modes
electrical      2 SRAM slews, 21 scan ports unbuffered     1 pin over capacitance, 16 scan ports
antenna         8 nets                                     none
routing         13 shorts at tracker 3's edge              pass
LVS             3 shorts                                   pass
clocks          pass                                       pass
==============  =========================================  ==========================================

Equivalence, the RTL match, structure, crossings, grid, macros, placement,
parasitics, corners, power, IR drop and the gate-level bench pass. Own checks
on the closed database: ``core_clk`` arrives by 2.086 ns at the slow corner
(2.190 ns derated), port skew 0.239 ns (``link_clk`` 0.403 ns), the scan
flush passes and the feed points equal the configuration's.

Setup got worse
---------------

The stage's own timing read -0.261 ns after its setup repair, and sign-off
reads -1.168 ns. The worst path now runs through a fanout buffer that the
stage's slew and fanout repair put in, a ``sg13g2_buf_1`` driving eight loads
and 288 fF::

   8  288.3784    1.8166    1.3343    4.5086 ^ fanout46163/X (sg13g2_buf_1)
   8   49.7674    0.7390    1.2363    5.7449 v _125572_/Y (sg13g2_nand2_1)
   ...
                                       -1.1680   slack (VIOLATED)

The resizer timed every net that it made or changed without parasitics::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The start's nets carry the extracted parasitics, but a new net has none, so
the repairs saw new buffers as unloaded: they chose ``sg13g2_buf_1`` for 55
fanout repairs and judged the paths through them 0.9 ns too kindly. The stage
is therefore stopped as it stands and its result is not the base; the
database that the base sign-off reads is this one until a better closure
replaces it. The fix is to give changed nets parasitics from the incremental
global route in the stage (``estimate_parasitics -global_routing`` after the
edits, with the start's extracted values kept for untouched nets) and to
re-time after the route before accepting a round. Not run yet.

Margin
------

Endpoints under the margin at the slow corner in the functional mode on the
closed database (``eco/extract.tcl`` and ``find_timing_paths``): 597 below
0 ns, 642 below 0.1 ns, 707 below 0.2 ns and 837 below 0.3 ns.

Not run: the DRC deck, the strict antenna deck, the function group's checks
(RTL of the record Mutants), and the hand-off views on this database.
