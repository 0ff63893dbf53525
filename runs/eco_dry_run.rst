ECO dry runs
============

The ECO scripts (``eco/``) were written while the routed base database was
being rebuilt, so they were first run on smaller inputs: ORFS's ``gcd``
example for ihp-sg13g2, routed in a scratch folder on 4 threads, and a copy of
the ``5_1_grt.odb`` (globally routed, no detailed wires) of a test build of
the flow of ``af6c2f3`` with the RTL of ``611925a``. That build's detailed
route was stopped at 641 violations after 13 rounds, so no routed base
database was made. None of these figures is a sign-off figure of the design.

ECO configuration and constraints
---------------------------------

``signoff validate`` passes on ``signoff/xhci_sched_eco.toml`` and on the
limits file. A trial file that includes the limits file stops with::

    SIGNOFF ERROR: signoff/_probe.toml: timing.max_delay_ns is already set, to another value, by an included file

With ``CORE_PERIOD`` unset, each of the three SDCs, read in OpenROAD on the
floorplan database, writes the same constraints (``write_sdc``) as before the
change, apart from the date line. With ``CORE_PERIOD=7.5`` they write a 7.5 ns
``core_clk``, 0.225 ns of setup uncertainty and 7.5 ns bounds on the
crossings and resets. ``signoff run --early`` on the test build's ``3_place.odb``
passed lock, sdc, constrained and exceptions at both levels, with
``max_delays_ns=7.5`` for ``xhci_sched_eco`` and 7.8 for ``xhci_sched``.

``make eco-limits`` passes on the committed file and failed on each bad copy:

==========================================  ==================================================
change in the copy                          what the check printed
==========================================  ==================================================
``link_clk`` setup uncertainty 0.2          ``timing.clock[1].uncertainty_ns[1]: 0.2, expected 0.24``
``core_clk`` left at 7.8 ns                 ``timing.clock[0].period_ns: 7.8, expected 7.5``
``cells`` 70000, rate goals at 98           ``cells: 70000, expected 62000`` and both goals
``CORE_PERIOD`` 7.8 in both modes           ``mode func: CORE_PERIOD is '7.8', expected 7.5``
power workload at ``+period_ns=7.8``        ``power.workload: ... expected 'test=workload +period_ns=7.5'``
==========================================  ==================================================

``signoff run --only lock,design,bench`` on the ECO level passed (16 of 16
bench items, the same figures as the base). Sign-off's power check wants the
workload's core clock within 1% of the mode's period, so the ECO level's
workload passes ``+period_ns=7.5`` ahead of the 7.8 ns that sign-off appends.
The bench binary of that run, started by hand with ``+test=workload
+period_ns=7.5 +period_ns=7.8``, ran at 7.5 ns (its reset ended at 55.2 us
against 57.7 us at 7.8 ns) and passed::

    FIGURE event_rate_pct 99.19
    FIGURE burst_rate_pct 99.76
    FIGURE cycles 7384
    BENCH PASS

ECO stage on gcd
----------------

To give the stage something to repair, the gcd constraints got 0.3 ns of hold
uncertainty and a 0.25 ns slew limit. Its routed database was extracted by
``eco/extract.tcl`` and run through ``eco/close.tcl`` with the ORFS ``run``
target, then ``do-6_report do-gds``. A first trial stopped at
``filler_placement``, which takes the cell list as one argument, and a second
at ``check_placement``: ``filler_placement`` fills over fill cells that are
already placed, so the base's fill is no longer put back before it but
matched to the new fill by master and place afterwards.

With the forced hold round set to a 0.25 ns floor (1,188 of 1,509 base fill
cells back in their places)::

    ECO after hold repair:
      fast: setup 1.180 ns, hold 0.089 ns
    ECO hold round 1: 35 endpoints below 250.0 ps
    ECO hold round 4: 0 endpoints below 250.0 ps
    ECO changes: 88 cells added, 10 resized, 10 of them moved

=====================================  ==========  ==========================
figure (extracted)                     start       after the ECO and routing
=====================================  ==========  ==========================
hold, fast corner                      -0.100 ns   +0.264 ns
setup, slow corner                     -0.820 ns   -1.086 ns
pins over the slew limit               57          0
detailed-route violations              --          0 after the fourth round
=====================================  ==========  ==========================

The 0.25 ns floor was set to exercise the insertion and upsizing of delay
cells, and it cost setup: the slow corner went from -0.393 ns after the hold
repair to -0.922 ns after the forced rounds. A throwaway sign-off
configuration for gcd with the ECO level's ``[frozen]`` table and goal
formula printed ``cells_added=88 cells_removed=0 cells_resized=10
cells_moved=10``, the script's own counts, so sign-off counts no fill cell;
frozen passed (logic, pins, pin order, outline, clock tree, TopMetal1 and
TopVia1 unchanged).

Own checks
----------

``make eco-grid`` (``eco/supply_wires.tcl``) found the 1,048 supply shapes of
gcd's ECO database equal to the base's, and failed on a copy with one VDD
shape removed::

    supply-wires: missing VDD TopMetal2 1260 144800 184980 147000
    FAIL: 1 supply shapes of the base missing, 0 added, of 1048

On the test build's ``5_1_grt.odb`` compared with itself, which shows only
that it runs at full size, it read 69,598 supply shapes in 1.7 minutes.

``make antenna-strict`` (``eco/antenna_strict.py``) passed on gcd's ECO GDS in
16 s and failed on ``tests/cases/antenna_plate.py``'s inverter with a
50 x 50 um Metal1 plate on its input::

    antenna-strict: gate at (0.72, 0.96) um, first Ant.b_Metal1, metal ratio 10341
    FAIL: 14 antenna markers on 2 gates in build/trial/antenna_plate.gds

Repairs on the test build's global route
----------------------------------------

The repairs of ``eco/close.tcl`` ran on the copy of ``5_1_grt.odb``
with parasitics estimated from placement, up to detailed placement and
without routing (4 threads, 6.7 minutes). The first trial of the SRAM diode
step added 1,859 diodes, one at each SRAM input that had none, which are the
tied ones; it now acts only where an input's net changed. A second trial
showed bank 4's ``A_DIN[4]`` still at 0.64 ns against its 0.60 ns limit
after ``repair_design``, and the stage now puts a buffer in front of each
input left over its limit.

==============================  ==========  ====================
figure (placement estimates)    start       after the repairs
==============================  ==========  ====================
standard cells (class CORE)     95,334      --
hold, fast corner               -0.054 ns   +0.050 ns
hold, slow corner               -0.135 ns   +0.137 ns
setup, slow corner              -2.266 ns   -2.266 ns
hold buffers                    --          113
slew buffers at SRAM inputs     --          3
SRAM diodes moved               --          4
==============================  ==========  ====================

Not run here: extraction, routing and the antenna rounds on the design, and
any sign-off check of it. Those wait for the routed base database.
