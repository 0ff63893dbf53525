Global route trials
===================

These trials ran beside the Fourth route, on the same RTL (commit 611925a)
and floorplan, in scratch folders at 4 threads, to find what keeps global
routing free of overflow and what closes the gap between placement and global
route. Every figure is at the slow corner with sign-off's maximum RC
(``scripts/path_families.tcl``).

Slew margin
-----------

The worst paths of the Fourth route after placement and at global route ran
through long nets with slews of 2 to 2.3 ns, which the repairs leave because
they are under the Liberty limit of 2.51 ns. With ``SLEW_MARGIN`` 60 the
repair after placement holds slews to 1.0 ns, and SRAM inputs to 40% of their
0.595 ns. From the Fourth route's global placement, the repair alone:

============================  ============  ==============
figure                        margin 0      margin 60
============================  ============  ==============
buffers inserted              139           724
WNS, TNS after placement      -3.11, -557.5 -2.06, -363.6
worst SRAM input slew         0.66 ns       0.41 ns
============================  ============  ==============

The margin at global route (``GRT_SLEW_MARGIN``) went from 20 to 60 with it.

Trial A
-------

Floorplan to global route with the slew margins, the rail stacks taken out of
the mouths of every macro group (both ends of the bank column and of each
tracker pair), soft blockages over the two tracker channels, and the scan
chains ordered by clock subtree (commit 67ef088). Against the Fourth route:

==================================  ==================  ==================
figure                              Fourth route        trial A
==================================  ==================  ==================
WNS, TNS after placement            -3.11, -557.5 ns    -2.91, -575.8 ns
WNS, TNS after the tree's repair    -2.19, -193.9 ns    -1.46, -74.4 ns
hold delay cells after the tree     709                 234
overflow, first global route        433                 444
WNS, TNS after the repair at        -4.54, -1,025 ns    -1.34, -124.4 ns
global route
hold WNS, TNS at global route       -0.91, -5.42 ns     -0.09, -0.18 ns
design area                         2,166,212 um2       2,155,623 um2
==================================  ==================  ==================

The scan order cut the hold repair after the tree by two thirds, and the slew
margin took 3.2 ns off the worst path at global route. The tracker channels
were clear, but the overflow was back at the bank column's east mouths (x =
600 to 700 um, y = 900 to 1,500 um), now all horizontal, on Metal3 (195) and
Metal5 (195).

At global route every family is logic-bound:

=====================  ========  =====  ======
family                 slack     cells  wire
=====================  ========  =====  ======
S2 credit compare      -1.01 ns  45     2.2%
SRAM inputs            -1.34 ns  43     6.3%
slot A and B words     -0.70 ns  30     6.6%
C5 room counts         -0.12 ns  22     1.7%
ready-list heads       -0.37 ns  35     2.1%
patch registers        -0.82 ns  39     2.4%
trackers               -0.65 ns  29     0.9%
=====================  ========  =====  ======

Metal5 stripes in the mouths
----------------------------

The Metal5 stripes run the whole width of the core in pairs every four rows,
and in a 100 um channel they take about a sixth of Metal5's horizontal tracks.
Outside the SRAMs they only tie the rails' stacks together. One global route
each on trial A's tree database, with the flow's adjustments and no repair:

==============================================  ========
grid in the mouths                              overflow
==============================================  ========
rail stacks out, 40 um inside the edges         444
and Metal5 stripes cut open, 40 um inside       31
and Metal5 stripes cut open, 100 um inside      8
==============================================  ========

``check_power_grid`` finds both supplies connected with the cuts 100 um
inside, and ``MOUTH_INSIDE`` is now 100. A trial that widened the bank
channels from 120 to 150 um was stopped: the column then takes 431 rows and
the core has 430.

What went unchecked
-------------------

The trials stopped at global route. Static IR drop with the cut stripes is not
measured yet; it is for the next sign-off run.
