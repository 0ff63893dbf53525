Rebuild on the repaired RTL
===========================

The three revisions rebuilt from the RTL of ``5d44cf2`` (record Rotation
traffic), at 8 threads: ``make final`` and ``make close`` for the base, ``make
eco`` for the 7.5 ns revision and ``make pause`` for the port-pause revision,
each run through its level's sign-off with ``--record``. Excerpts are from the
logs of the runs named here.

Base
----

Run ``full_rotation`` (the closure stage's database, before the clock-sink
step) failed sign-off's ``clocks`` check in both modes::

    FAIL  clocks       14 of 16 items passed, 1167 s
        fail slew/func/typ_1p20V_25C: 214.97 ps (at most 150),
          u_context_pipe.queue_data[1263]$_SDFFCE_PP0P_/CLK; 1 of 9166 pins over
        fail slew/shift/typ_1p20V_25C: 214.97 ps (at most 150),
          u_context_pipe.queue_data[1263]$_SDFFCE_PP0P_/CLK; 1 of 9166 pins over

Every other register clock pin read under 80 ps. The register hung straight on
a level-7 branch net of the register tree, beside five leaf buffers. Read on
that database with sign-off's typical extraction::

    clknet_7_2__leaf_clock_port_net_core_clk_regs
      driver clkbuf_7_2__f_clock_port_net_core_clk_regs (sg13g2_buf_16) at (433, 60) um
      947.22 um of wire (Metal5 572, Metal4 202, Metal3 142, Metal2 32 um), 0.186 pF
      slew 0.201 to 0.216 ns at all six loads, 0.054 ns at the driver

The level-7 buffers stand along the SRAM row at the bottom edge, and the net
runs round an SRAM to its loads near y = 230 um. The buffers' inputs are not
held to the clock-pin limit; the register is. The clock-sink step
(``eco/clock_sinks.tcl``, the end of ``make close``) found 309 registers on
branch nets, one of them over its 0.12 ns aim, and moved it onto the nearest
leaf buffer of that net::

    Clock sinks: 1747 leaf nets, 309 registers on branch nets
    Clock sinks: worst branch register slew 0.215 ns at the typical corner, 1 over 0.12 ns
    Clock sinks: u_context_pipe.queue_data\[1263\]$_SDFFCE_PP0P_/CLK (0.215 ns) from
      clknet_7_2__leaf_clock_port_net_core_clk_regs (driver 188.1 um away) to
      clknet_leaf_714_clock_port_net_core_clk_regs (driver 34.3 um away)
    [INFO DRT-0199]   Number of violations = 0.
    Clock sinks antenna round 1: 0 nets over the ratio

Run ``full_sinks`` (``make signoff-base NUM_CORES=6 SIGNOFF_ARGS=--record``)
on that database::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 4434 s
    SIGNOFF PASS xhci_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.0557 ns, hold +0.0441 ns, worst register clock slew 76.7 ps,
port skew 0.373 ns, IR drop 0.29% (VDD 3.52 mV, VSS 2.30 mV) at 80.8 mW. Its
own checks (fifo-depths, four-state, seeds, mutant-proofs, check-floorplan,
scan-shift-final, insertion-delay, power-sources) passed; check-floorplan
prints the starting utilization OPEN, as listed in ``signoff/pending``.

7.5 ns revision, first round
----------------------------

One round of the ECO stage from the closed base (variant ``eco_first`` since
``8241d4b``): 66 cells added, 13 resized, 8 of them moved (0.10% of 86,067),
+0.015 ns at the slow corner in the stage's view, routed with 0 violations and
0 antenna nets. Its own checks passed (eco-limits, eco-grid with 67,502 supply
shapes equal, antenna-strict with 6 gates at ratios 200 to 202, insertion-delay-eco,
eco-seeds with events at least 99.60% and bursts at least 99.81%). Its sign-off
run failed ``slack`` and was stopped in its DRC check::

    fail setup/func/slow_1p08V_125C: -0.03559 ns (at least 0),
      u_context_pipe.init_done$_DFF_PN0_/Q to u_context_pipe.g_patch[0].u_patch_gate.u_cell/GATE;
      4 of 19443 endpoints miss, by 0.08637 ns in all

The worst path's longest stage::

    1   60.0855    1.0992    0.9611    5.1525 v _135043_/Y (sg13g2_nand4_1)

The round times the nets that it changes on their global routes and the rest
on the start's extraction, so the miss was not in its view. ``make eco`` now
runs a second round from the first round's routed database, with its
extraction.

Port pause on the first round
-----------------------------

``make pause`` on the first round's database: a patch of 94 cells, proved
equivalent to the patched RTL's netlist before placement, and an ECO stage of
21 cells added and 6 resized (+0.051 ns in its view). Its sign-off run failed
two checks and was stopped in its DRC check::

    fail fanout/func/slow_1p08V_125C: 1 pins over;
      worst clkbuf_leaf_211_clock_port_net_core_clk_regs/X 9 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.006628 ns (at least 0),
      u_event_arbiter.opa_banks[4]$_DFF_P_/Q to u_context_pipe.queue_count[4]$_DFF_PN0_/D

The patch had put ``port_pause[1]`` on the nearest free clock leaf, which
already drove 8 loads; it now takes only leaves with room for one more.

7.5 ns revision, second round
-----------------------------

``make eco`` since ``8241d4b`` runs the stage again from the first round's
routed database, with parasitics extracted from it. With 0.05 ns of setup in
hand it added 22 cells (19 ``sg13g2_buf_8`` on long nets, 3 ``sg13g2_buf_1``)
and resized 5, 2 of them moved (0.03% of 86,133), ended at +0.046 ns at the
slow corner in its view, and routed with 0 violations and 0 antenna nets. Its
sign-off run (``signoff run signoff/xhci_sched_eco.toml -j 6 --record``,
stopped in its DRC check) passed every check that ended but one::

    FAIL  slack        38 of 39 items passed, 530 s
        fail setup/func/slow_1p08V_125C: -0.002567 ns (at least 0),
          u_event_arbiter.opa_banks[4]$_DFF_P_/Q to u_context_pipe.queue_count[4]$_DFF_PN0_/D;
          1 of 19443 endpoints miss, by 0.002567 ns in all
    PASS  bench        16 of 16 items passed, 330 s
    PASS  frozen       7 of 7 items passed, 1039 s
    PASS  power        4 of 4 items passed, 1286 s

The bench at 7.5 ns read events 99.88% and bursts 99.96% (the lower of the
mixed and rotation phases), and ERDY latency 8 cycles. The path launches from
the event arbiter's gated take clock, 0.38 ns after the capture register's
clock, through 6.56 ns of logic, and its end register needs 0.345 ns of setup.
The stage's view read +0.046 ns where sign-off read -0.0026 ns, so the second
round now keeps 0.1 ns in hand (``ECO_SECOND_MARGIN``), and so does the
port-pause revision's ECO stage.

With 0.1 ns in hand (``ECO_SECOND_MARGIN``), the second round added 80 cells
and resized 14, 5 of them moved (0.11% of 86,133), ended at +0.103 ns at the
slow corner in its view, and routed with 0 violations and 0 antenna nets. In
its sign-off run ``eco_margin`` (``signoff run signoff/xhci_sched_eco.toml -j 6
--record``)::

    PASS  slack        39 of 39 items passed, 341 s
    PASS  frozen       7 of 7 items passed, 836 s
    PASS  routing      6 of 6 items passed, 1372 s

with setup +0.0327 ns at the slow corner and hold +0.0406 ns at the fast
corner in the functional mode: the stage's view was 0.07 ns over sign-off's
on this database.

The run ended with::

    PASS  drc          3 of 3 items passed, 5706 s
    SIGNOFF PASS xhci_sched_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with 0.227% of the base's cells changed by both rounds (146 added, 25
resized, 13 moved), the bench at 7.5 ns at 99.88% events and 99.96% bursts,
ERDY latency 8 cycles, and IR drop 0.30% (VDD 3.64 mV, VSS 2.38 mV) at
83.9 mW. The level's own checks passed: eco-limits, eco-grid (67,502 supply
shapes equal), antenna-strict (28 markers on 6 gates, every metal ratio at
most 220), insertion-delay-eco (``core_clk`` 2.269 ns, ``link_clk`` 1.486 ns
at the slow corner; port skew 0.248 and 0.378 ns) and eco-seeds (events at
least 99.60%, bursts at least 99.81% at 7.5 ns).

Port pause on the second round
------------------------------

``make pause`` on ``eco_margin``'s database: the same patch of 94 cells, with
the four flops on clock leaves that had room (leaves 213, 218, 212 and 208),
proved equivalent to the patched RTL's netlist before placement; its ECO
stage, with 0.1 ns in hand, added 22 cells and resized 8, 4 of them moved
(+0.103 ns in its view), and routed with 0 violations. In its sign-off run
``pause_margin`` setup read +0.0584 ns at the slow corner and hold +0.0401 ns
at the fast corner.

The run ended with::

    PASS  drc          3 of 3 items passed, 5431 s
    SIGNOFF PASS xhci_sched_pause: 30 passed

with 0.155% of the 7.5 ns revision's cells changed and IR drop 0.30%
(VDD 3.64 mV, VSS 2.38 mV) at 84.0 mW. The level's own checks passed:
check-floorplan-pause (the starting utilization OPEN, as listed),
scan-shift-pause (16 chains with the four new flops), insertion-delay-pause
(``core_clk`` 2.276 ns, ``link_clk`` 1.486 ns at the slow corner),
pause-seeds, eco-grid against the 7.5 ns revision and antenna-strict.
