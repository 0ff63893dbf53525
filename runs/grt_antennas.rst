Antenna repair at global route
==============================

Build: RTL and flow of ``3a38196`` (credit compare per port), ``make final``
at 8 threads, through detailed routing and GDS; the closure stage had not
ended when this record was written.

Cause
-----

The closure stage of the record Route of the late freeze select and second
closure stage repaired 414 antenna nets at once after detailed routing; the
detailed route of that round started at 12,194 violations and the round
after it left 16 violations at the top edge of tracker 3's SRAM. Diodes
placed at global route are routed by the first detailed route instead.

Fix
---

``flow/global_route_repair.tcl`` ends with ``repair_antennas`` (3
iterations, 20% ratio margin) after its timing repair, keeping the database
before it as ``5_1_grt_before_antennas.odb``. Called on its own, the repair
left no global routes and the parasitics estimate after it stopped the stage
(EST-0005); the same happened with ``-diode_only`` (534, 24 and 5 diodes,
no jumpers). Inside ``global_route -start_incremental`` and
``-end_incremental`` the stage ends.

Report lines (``5_1_grt.log``)
------------------------------

::

   Global route antennas: 282 nets over the ratio before the repair
   [INFO GRT-0302] Inserted 147 jumpers for 133 nets.
   [INFO GRT-0015] Inserted 250 diodes.
   [INFO GRT-0302] Inserted 3 jumpers for 3 nets.
   [INFO GRT-0015] Inserted 3 diodes.
   Global route antennas: 0 nets over the ratio after the repair
   Total overflow 0 / 0 / 0, wirelength 8,178,004 um, 60% utilization

Timing
------

The stage's own report uses the flow's SDC, in which ``scan_en`` and
``test_mode`` are free: it reads WNS -1.70 ns and TNS -1,344 ns before the
antenna repair, and -1.70 ns, TNS -1,537 ns and hold -0.16 ns after it. Its
worst endpoints are scan-enable pins (``SCE``) and resets reached through
``test_mode``, which the functional and shift SDCs hold constant. With the
functional SDC and the placement estimate (capacitance times 1.12) the
database before the antenna repair reads WNS -1.17 ns and TNS -5.0 ns; the
worst endpoints are the outputs ``cpl_ready`` (-1.17 ns) and ``db_ready``
(-0.56 ns), then clock-gate enables of the drain patches and ready-list
heads (-0.48 to -0.01 ns). That figure is not the global-route estimate
and is not comparable with the -0.61 ns of the record Route of the late
freeze select and second closure stage.

Detailed route
--------------

The detailed route took 31.6 minutes and ended with 2 violations, both
Metal4 shorts between ``VDD`` and the tie net ``tie_share_lo_608_net`` at
x 1,690.94 um, y 274.54 to 276.04 um (``5_route_drc.rpt``): the top edge of
tracker 3's SRAM, where the closure stage of the record Route of the late
freeze select and second closure stage left its 16 violations. The shorts
are therefore in the first detailed route at that spot, not only after a
closure stage's antenna reroute. After detailed routing 62 nets are over
the antenna ratio (65 pins), against 414 after the base route of that
record.

Not checked
-----------

The functional view with global-route parasitics, the hold miss after the
antenna repair by path, timing after routing, and the closure stage and
sign-off of this build.
