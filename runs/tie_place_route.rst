SRAM tie cells at their pins, and the estimate's wire capacitance
==================================================================

Build: RTL of ``c8f7562`` (credit compare per port) with the flow of
``bff5d94``, ``make final`` then ``make close``, 8 threads, on an empty
build folder; then ``signoff run signoff/xhci_sched.toml -j 10`` (every
check, the kit's DRC deck included) on the closed database, run name
``full_tie``.

Cause of the shorts at tracker 3's top edge
-------------------------------------------

The detailed route of the record Antenna repair at global route ended with 2
Metal4 shorts between ``VDD`` and ``tie_share_lo_608_net`` at x 1,690.94 um,
y 274.54 to 276.04 um. That tie cell drives only tracker 3's ``A_BIST_REN``,
a pin on the SRAM's bottom edge (x 1,678.4 um, y 211.68 um), but it was
placed above the SRAM at (1,677.6, 287.28) um, so its net crossed the SRAM
and came down on Metal4 at the top edge, where the SRAM's full-height
``VDD`` port lies (x 1,690.6 to 1,693.4 um). A survey of that database found
141 of the 1,856 SRAM tie cells on the far side of their macro from their
pin, 102 of tracker 3's and 39 of tracker 1's: the soft placement blockage
over each tracker channel (``flow/macro_place.tcl``) keeps global placement
out of the channel that the pins face.

Fix
---

``flow/tie_place.tcl``, sourced after global placement before the read
capture flops, puts each tie cell of an SRAM input in the first channel row
in front of its pin, where a tied input has no antenna diode; detailed
placement legalizes it there::

   SRAM tie cells: 1856 moved in front of their pins, farthest 295.2 um away before
   Read capture: 428 cells moved in front of their SRAM pins

After detailed placement no tie cell is on the far side of its macro, and
the farthest is 39.9 um from its pin (a survey script outside the
repository, run on ``3_place.odb``).

Flow
----

==================  ==================================================================
stage               result
==================  ==================================================================
placement           WNS -1.02 ns, TNS -143.1 ns (``make placed-timing``)
global route        overflow 0 after the first route, 1 track in one gcell after the
                    repairs' incremental routes; functional view -0.26 ns, TNS -1.49 ns
                    with the global route's estimate; 238 antenna nets to 2
detailed route      0 violations after 29.6 minutes (25 before the last round); 52
                    antenna nets after it
closure stage       29 minutes; setup -0.741 to -0.519 ns in its own view (10 passes),
                    hold -0.110 to +0.050 ns; 55, 2 and 0 antenna nets in three rounds;
                    its detailed route ends with 0 violations; 465 cells added (122
                    diodes, 198 delay cells), 349 resized, 1.35% of 77,491 cells
==================  ==================================================================

Sign-off (``full_tie``)
-----------------------

24 checks pass, the kit's DRC deck, antenna, routing, LVS and electrical
among them: the shorts at tracker 3's top edge and the SRAM input's slew
miss of the record Route of the late freeze select and second closure stage
are gone, and their pending rows failed only as rows with nothing under
them. What fails::

   FAIL  crossings    1 crossings with no [[crossing]] entry: g_port[2].u_intake_fifo.write_lap (link_clk)
                      to g_port[2].u_intake_fifo.u_write_pointer_sync.first_stage[3] (core_clk)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.60767 ns, u_ready_lists.g_head[18].next_field[5]$_DFFE_PP_/Q
                      to u_ready_lists.pick_index[9]$_DFF_P_/D; 223 of 17787 endpoints miss, by 57.49 ns in all
   FAIL  record       the figures of runs/signoff.csv are those of the record First sign-off run

Hold is met at every corner in both modes (worst +0.040 ns); power is
73.9 mW. The write pointer's top Gray bit always equals the lap flag, and
synthesis keeps one flop for both; on this build port 2's flop carries the
name ``write_lap``, so the crossing list now names it beside ``write_gray``
(``6029bee``).

With sign-off's parasitics 414 endpoints have less than 0.3 ns of slack.
The 223 failing endpoints form one family, the slot-B refill decision:
``last_read_row`` (64), the banks' address and enable pins (64), the ready
lists' ``waiting`` (32), the pipeline's ``queue_count`` and ``queue_head``
(26), the patch gates and patch flags (20), ``pick_index``, ``pick_chain``,
``pick_valid`` and ``pick_bank`` (9), ``read_last`` (5) and three head gates.
Every path runs from a head's ``next_field`` through the XOR that makes its
next bank (``sg13g2_xor2_1``, 0.61 ns), the look-up of that bank in
``refill_blocked``, the OR over the 32 chains that makes ``fresh_go``
(``sg13g2_nor4_2`` on 89 fF, 1.09 ns) and on into the refill select.

Global route against extraction
-------------------------------

The functional view at global route read -0.26 ns; the extraction of the
routed database read -0.741 ns before the closure stage, on paths of the same
family. A fit of each net's extracted capacitance (typical, ground and
coupling) against its routed length per layer, over the 38,652 nets longer
than 20 um of the closed database (``scripts/wire_layers.py``,
``scripts/rc_calibrate.py``)::

   layer     platform (setRC.tcl)   fitted       with a via term
   Metal2    0.169 fF/um            0.1655       0.1505
   Metal3    0.183 fF/um            0.1931       0.1854
   Metal4    0.166 fF/um            0.1731       0.1702
   Metal5    0.086 fF/um            0.2022       0.1982
   vias      none                   --           0.128 fF each
   length share: Metal2 23.1%, Metal3 35.8%, Metal4 22.3%, Metal5 18.8%

The platform's Metal5 value is less than half of what the extraction finds,
and the long nets of the refill decision run on Metal5. The flow now reads
the fitted values (``flow/layer_cap.tcl``, ``make rc-calibrate``) with the
slow corner's factor of 1.12 (``79931b1``). A trial of the closure stage's
setup repair on this build's routed database read -0.519 ns after 10 passes
and -0.456 ns after 40; the stage now runs 40 (``8fc5fe7``).

Not checked
-----------

The project's own checks on this closed database (insertion delay, port
skew, scan flush, feed points, floorplan) and the strict antenna deck on its
GDS were not run; the figures above replace none of those in the README. The
resistances of the estimate were not compared with the extraction.
