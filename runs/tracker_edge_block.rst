Metal4 obstruction over the tracker SRAMs
=========================================

Cause
-----

Three detailed routes left Metal4 shorts to ``VDD`` or ``VSS`` at the top
edge of tracker 3's SRAM, all between x 1,687 and 1,697 um and y 274.5 and
276.04 um: the tie net of ``A_BIST_REN`` (record Antenna repair at global
route), the net of the hold buffer ``hold46055`` on the build of
``1304acb`` (from (1,711.68, 287.28) um above the SRAM to a buffer at
(1,889.76, 196.56) um in the channel below it), and a tracker net on the
first build of the refill decision's RTL. The SRAM's abstract obstructs
Metal4 in strips with open tracks between them, so the global router counts
Metal4 capacity across the macro; at x 393 to 424 um of the SRAM its
``VDD`` and ``VSS`` strips and obstruction strips leave only 0.26 um gaps,
and a ``VDD`` strap on Metal5 runs along the SRAM's top edge (y 275.34 to
276.54 um). A net given a vertical crossing there has no legal track.

Fix
---

``flow/sram_route_block.tcl``, sourced before global routing, obstructs
Metal4 over each of the four tracker SRAMs, so nets between the core and
the channel behind a tracker go round its ends, as the channels are
planned. The banks are left as they were: no short was seen at their edges.

Trial
-----

The clock-tree database of the build of ``1304acb`` (RTL ``c8f7562``, flow
with the fitted wire capacitance) was routed again with the obstruction, 3
threads for the global route and 7 for the detailed route, in a build
folder of its own:

==========================  ============================  ============================
figure                      without (build of 1304acb)    with the obstruction
==========================  ============================  ============================
first global route          overflow 0                    overflow 0
functional view at GRT      -0.92 ns, TNS -88.24 ns       -0.92 ns, TNS -88.24 ns
detailed route              2 Metal4 shorts to VSS        0 violations (26 before the
                            at tracker 3's top edge       last round), 35 minutes
antenna nets after it       71                            68
==========================  ============================  ============================

Not checked
-----------

One build only; the closure stage and sign-off of this trial were not run,
and the build of the refill decision's RTL that the README reports was
routed without the obstruction (its base route ended clean).
