Rebuild on the per-bank retry RTL
=================================

The three revisions rebuilt from the RTL of ``d11d724`` (record Refill
candidates and area), at 8 threads on an empty build folder: ``make final``
and ``make close`` for the base, ``make eco`` for the 7.5 ns revision and
``make pause`` for the port-pause revision, each run through its level's
sign-off with ``--record``. Excerpts are from the logs of the runs named here.

Base
----

``make final`` (flow of ``9296c64``) took 64 minutes from synthesis to the
GDS, 35 of them in detailed routing. The placement is the one that ``make
check-floorplan`` and ``make placed-timing`` read on the same RTL (53.4%
starting utilization, -0.89 ns and TNS -115.8 ns before the clock tree).
Global routing ended with no overflow, and detailed routing with 0
violations.

First closure stage
~~~~~~~~~~~~~~~~~~~

``make close`` with the closure stage of ``9296c64`` moved 12 clock buffers
of ``core_clk`` up the tree for port-register skew. One of them,
``clkbuf_5_12_0_u_burst_scheduler.advance_clk``, moved twice, once for each
of two registers on its net, the second time onto the output net of the
scheduler's advance clock gate::

    ECO port skew: u_burst_scheduler.action_select[8]$_DFF_PN0_/CLK 0.365 ns after the mean of 1.767 ns;
      clkbuf_5_12_0_u_burst_scheduler.advance_clk moved from clock_fanout_net_275 to clknet_0_u_burst_scheduler.advance_clk
    ECO port skew: u_burst_scheduler.action_select[10]$_DFF_PN0_/CLK 0.365 ns after the mean of 1.767 ns;
      clkbuf_5_12_0_u_burst_scheduler.advance_clk moved from clknet_0_u_burst_scheduler.advance_clk to u_burst_scheduler.advance_clk

The stage's own view read setup -0.124 ns after its repair in the functional
mode and hold +0.050 ns. Sign-off on that closed database (run ``full``, whose
folder and rows the run below replaced) printed SIGNOFF FAIL, with ``slack``
and ``clocks`` failed::

    fail setup/func/slow_1p08V_125C: -0.46993 ns (at least 0), u_burst_scheduler.s2_credit_limited$_DFF_P_/Q
      to u_context_pipe.c5_at_least[30]$_DFF_PN0_/D; 71 of 19766 endpoints miss, by 8.144 ns in all
    fail hold/func/slow_1p08V_125C: -0.20292 ns (at least 0), u_burst_scheduler.skid_count[0]$_DFF_PN0_/Q
      to u_burst_scheduler.action_pending$_DFF_PN0_/D; 8 of 19727 endpoints miss, by 0.3548 ns in all
    fail port_skew/func/slow_1p08V_125C/core_clk: 1.0563 ns (at most 0.5),
      u_burst_scheduler.action_select[29]$_DFF_PN0_/CLK at 2.829, mean 1.773; 52 of 444 port registers over

Every other check passed, the kit's DRC deck among them (3,087 s). Both
timing paths start behind the clock gate, whose ``sg13g2_slgcp_1`` now drove
five buffers::

     5  157.0761    0.9828    0.9451    2.0921 ^ u_burst_scheduler.u_advance_gate.u_cell/GCLK (sg13g2_slgcp_1)
     4  137.5431    0.1067    0.3994    2.4915 ^ clkbuf_0_u_burst_scheduler.advance_clk/X (sg13g2_buf_16)

The stage's comment said that a buffer moves only onto a net that a buffer
drives, but the script checked only the driver of the buffer's own input.
Since ``b884a78`` it checks the driver of the net that the buffer moves onto,
and moves each buffer at most once a round.

Second closure stage
~~~~~~~~~~~~~~~~~~~~

``make close`` again, from the same routed database, with the stage of
``b884a78``::

    ECO port skew: core_clk, 515 port registers, 5 clock buffers moved up
    ECO in the functional mode:                  slow: setup -0.202 ns
    ECO after setup repair, functional mode:     slow: setup 0.307 ns
    ECO after hold repair:                       hold 0.050 ns at every corner
    ECO: 366 nets to route again, 4 of them clock nets
    ECO antenna round 1: 80 nets over the ratio
    ECO antenna round 2: 8 nets over the ratio
    ECO antenna round 3: 0 nets over the ratio
    ECO changes: 309 cells added, 59 resized, 23 of them moved
    ECO changed share: 0.49% of 79663 standard cells
    Clock sinks: 1776 leaf nets, 374 registers on branch nets
    Clock sinks: worst branch register slew 0.131 ns at the typical corner, 3 over 0.12 ns
    Clock sinks: 3 moved, 2 nets to route again

Run ``full`` (``signoff run signoff/xhci_sched.toml -j 6 --record``) on that
closed database::

    PASS  slack        39 of 39 items passed, 435 s
    PASS  clocks       16 of 16 items passed, 655 s
    PASS  lvs          11 of 11 items passed, 1210 s
    PASS  ir           2 of 2 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 3425 s
    SIGNOFF PASS xhci_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.2488 ns, hold +0.0287 ns, 121,240 synthesized cells, IR drop
0.23% (VDD 2.70 mV, VSS 2.11 mV) at 81.0 mW, and the bench at 99.86% events
and 99.95% bursts with an ERDY latency of 8 cycles. The base's own checks,
each run alone at one thread on the same build: ``make power-sources`` (the
feed points equal the configuration's), ``make scan-shift-final`` (16 chains
shift), ``make insertion-delay`` (``core_clk`` 1.177 to 2.446 ns, 2.568 ns
derated, ``link_clk`` up to 1.464 ns; port registers within 0.389 ns of
their mean for ``core_clk`` and 0.160 ns for ``link_clk``, slow corner),
``make check-floorplan`` (every check passes but the starting utilization,
53.4%, listed in ``signoff/pending``), ``make four-state``, ``make
fifo-depths``, ``make refill-bound``, ``make mutant-proofs`` (every check
ended as expected) and ``make seeds`` (events at least 99.71% and bursts at
least 99.92% on seeds 2 to 21).

7.5 ns revision
---------------

``make eco`` from that closed base, at 8 threads: two rounds of the ECO stage,
the second from the first round's routed database with 0.1 ns of setup in
hand::

    round 1  ECO in the functional mode:                slow: setup -0.042 ns
             ECO after setup repair, functional mode:   slow: setup 0.027 ns, hold 0.050 ns
             ECO antenna round 1: 0 nets over the ratio
             ECO changes: 80 cells added, 22 resized, 11 of them moved
    round 2  ECO in the functional mode:                slow: setup -0.016 ns
             ECO after setup repair, functional mode:   slow: setup 0.100 ns, hold 0.053 ns
             ECO antenna round 1: 2 nets over the ratio
             ECO antenna round 2: 0 nets over the ratio
             ECO changes: 49 cells added, 7 resized, 2 of them moved

Run ``eco`` (``signoff run signoff/xhci_sched_eco.toml -j 5 --record``)::

    PASS  slack        39 of 39 items passed, 435 s
    PASS  frozen       7 of 7 items passed, 461 s
    PASS  clocks       16 of 16 items passed, 766 s
    SIGNOFF PASS xhci_sched_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.1025 ns, hold +0.0506 ns, 0.202% of the base's cells changed,
IR drop 0.23% (VDD 2.81 mV, VSS 2.20 mV) at 83.9 mW, and the bench at 99.95%
events and 100% bursts at 7.5 ns. Own checks of the level, each alone at one
or two threads: ``make eco-limits`` and ``make eco-grid`` (67,502 supply
shapes equal) pass, ``make insertion-delay-eco`` passes (``core_clk`` up to
2.446 ns, port registers within 0.387 ns of their mean), ``make eco-seeds``
passes (events at least 99.68% and bursts at least 99.76% on seeds 2 to 21).
``make antenna-strict`` fails::

    antenna-strict: gate at (393.40, 1111.85) um, first Ant.b_Metal3, metal ratio 222, over the allowed ratio
    antenna-strict: gate at (393.40, 1113.66) um, first Ant.b_Metal3, metal ratio 222, over the allowed ratio
    FAIL: 2 of 12 gates with antenna markers in .../eco/6_final.gds have no readable metal ratio or one over 220

The other ten gates read ratios of 200 to 202. Both gates over 220 lie inside
bank 2's SRAM, 30 um above its bottom-edge pins at x 392 to 396 um (``A_CLK``,
``A_MEN`` and the BIST clock and enables); the database does not say which of
those pins' nets reaches them. The kit's antenna deck in sign-off passes, as
does OpenROAD's check in the ECO stage. This miss stays listed; no diode was
added for it in this build.

``make antenna-strict`` on the closed base's GDS and on the port-pause
revision's reads the same two gates at 222, so the base's route made them,
not the ECO rounds.

Port-pause revision
-------------------

``make pause`` at 8 threads from the 7.5 ns revision's routed database::

    pause patch: port_pause[0] on clknet_leaf_230_clock_port_net_core_clk_regs beside u_reg_block.parked_count\[10\]$_DFFE_PN0P_
    pause patch: 64 mask gates
    pause patch: core chains of 607 to 608 flops, candidates 4 8 11 13 15
    pause patch: 94 cells added (... sg13g2_nor2b_1 65, sg13g2_mux2_1 4, sg13g2_sdfrbpq_1 4 ...), 194 nets to route
    PASS  equiv        6 of 6 items passed, 53 s
    ECO in the functional mode:                slow: setup 0.103 ns, hold 0.051 ns
    ECO antenna round 1: 5 nets over the ratio
    ECO antenna round 2: 0 nets over the ratio
    ECO changes: 14 cells added, 0 resized, 0 of them moved

The four new flops went one each into core chains 4, 8, 13 and 15. Run
``pause`` (``signoff run signoff/xhci_sched_pause.toml -j 6 --record``)
printed SIGNOFF PASS (30 passed), with setup +0.0945 ns, hold +0.0506 ns, IR
drop 0.23% (VDD 2.81 mV, VSS 2.20 mV) at 84.0 mW and the bench at 99.95%
events and 100% bursts. Own checks: ``make eco-limits``, ``make
check-floorplan-pause`` (every check but the listed starting utilization),
``make scan-shift-pause`` (16 chains shift), ``make insertion-delay-pause``,
``make eco-grid`` against the 7.5 ns revision (67,502 supply shapes equal)
and ``make pause-seeds`` (events at least 99.68% and bursts at least 99.76%)
pass; ``make antenna-strict`` fails on the same two gates as above.

Share of changed cells
----------------------

The goals ``eco_changed_pct`` of the 7.5 ns and port-pause levels divided by
81,052 and 81,099 standard cells, counts of earlier builds. The first runs
``eco`` and ``pause`` above read 0.20234% and 0.12454% with those. The
divisors are now the counts of this build, taken by master class CORE on the
routed databases: 79,781 for the closed base and 79,905 for the 7.5 ns
revision (the port-pause revision has 80,006). Both levels' sign-off runs
were repeated with ``--record`` on the same databases:

    eco    SIGNOFF PASS xhci_sched_eco: 30 passed; eco_changed_pct=0.20556, DRC in 2,871 s
    pause  SIGNOFF PASS xhci_sched_pause: 30 passed; eco_changed_pct=0.1264, DRC in 2,821 s

Every other figure was the same as in the first runs (setup +0.10254 and
+0.0945 ns, hold +0.05055 and +0.050625 ns). ``runs/signoff.csv`` holds the
repeated runs' rows.

Hand-off views
--------------

``make views``, ``make views-eco`` and ``make views-pause`` wrote the views
of the three databases, and every read-back passed. The port-pause revision's
LEF abstract is byte for byte the 7.5 ns revision's. Read back on the base's
views with its constraints: functional setup +0.2488 ns at the slow corner,
hold +0.0287 ns at the fast corner.
