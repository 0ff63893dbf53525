Port-register skew of link_clk
==============================

The three revisions of the RTL of ``562860f``, built with the clock-tree step
of ``3c172ee`` at 8 threads: ``make final`` and ``make close`` for the base,
``make eco`` for the 7.5 ns revision and ``make pause`` for the port-pause
revision, each run through its level's sign-off with ``--record``. Excerpts
are from the logs of the runs named here.

The tree step
-------------

``flow/cts_post.tcl`` hangs each clock gate on the tap whose latency brings
its registers nearest a target. On ``link_clk`` 736 of the 768 port registers
are FIFO entries behind 32 gates and 32 are ungated, so the target of
``link_clk`` is the mean arrival of its port registers
(``CTS_PORT_TARGET_CLOCKS``), and every port register still more than 0.1 ns
before that mean gets a chain of ``sg13g2_buf_2`` cells in front of it, or of
its gate. ``core_clk`` keeps the mean of its free registers as its target.
On the tree of this build, at the slow corner with the placement estimate::

    Clock gates: link_clk free registers 85, mean arrival 1.011 ns, 32 gates
    Clock gates: link_clk target the mean arrival of its 768 port registers, 1.395 ns
    Port delay: 3 registers of clknet_4_12_0_clock_port_net_link_clk_regs, 3 port registers 0.403 ns before the mean of 1.400 ns, 4 cells
    Port delay: chain 1 of 4 cells, its port registers +0.006 ns from the mean of 1.415 ns

One gate moved to another tap, and 17 chains of 2 to 4 cells (55 in all) went
in front of the 32 ungated port registers; each chain's registers ended within
0.042 ns of the mean, and no chain was sized again. ``make
clock-tree-report`` on the tree's database read the ``link_clk`` port
registers within 0.136 ns of their mean at the slow corner, 0.077 ns typical
and 0.047 ns fast, with the placement estimate.

Base
----

Detailed routing ended with 0 violations. ``make insertion-delay`` on the
flow's routed database, before the closure stage, with the extraction::

    ok   slow link_clk: 768 port registers, mean arrival 1.573 ns, furthest 0.282 ns from it (g_port[1].u_intake_fifo.g_entry[0].entry_word[0]$_DFF_P_/CLK), limit 0.500 ns

The furthest register is now a late FIFO entry, not an ungated one.
``make close`` changed 0.49% of the 78,309 standard cells (255 added, 93
resized, 33 of them moved), with setup +0.052 ns in its own view of the
functional mode after its repair. Its port-skew step moved no clock buffer and
no gate and added no delay cell on either clock, and the clock-sink step moved
one register. The closed database holds 78,435 standard cells.

``signoff run signoff/xhci_sched.toml -j 6 --record --out build/signoff/full``
printed SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record
not applicable), DRC in 3,022 s::

    pass port_skew/func/slow_1p08V_125C/link_clk: 0.30702 ns (at most 0.5), g_port[1].u_intake_fifo.g_entry[0].entry_word[0]$_DFF_P_/CLK at 1.85, mean 1.543; 0 of 768 port registers over
    pass port_skew/func/slow_1p08V_125C/core_clk: 0.21545 ns (at most 0.5), u_context_pipe.a3_payload[19]$_DFF_P_/CLK at 1.891, mean 1.676; 0 of 445 port registers over
    setup/func/slow_1p08V_125C 0.11646 ns (at least 0), u_event_arbiter.opa_valid$_DFFE_PN0P_/Q to u_context_pipe.g_patch[4].u_patch_gate.u_cell/GATE

Hold read +0.036 ns, IR drop 0.196% (VDD) and 0.149% (VSS) at 80.96 mW, and
the typical and fast corners' ``link_clk`` port skew 0.224 ns and 0.167 ns.
The run renewed the base's rows in ``runs/signoff.csv``.

The base's own checks passed on this build: ``make fifo-depths``,
``four-state``, ``seeds``, ``refill-bound``, ``hot-bank`` and
``mutant-proofs`` on the RTL, and ``make check-floorplan`` (starting
utilization 52.9%), ``scan-shift-final`` (16 chains), ``insertion-delay``
(every corner, ``link_clk`` 0.278 ns from the mean at the slow corner) and
``power-sources`` on the databases.

The stricter antenna deck passes on the closed base (``make antenna-strict``
with its GDS): 8 markers on 2 gates, every metal ratio at most 220.

7.5 ns revision
---------------

``make eco`` runs three rounds of the ECO stage from the closed base. The
second round ended at +0.059 ns in its own view, and a sign-off run of the
ECO level on its database (``-j 5 --record``, stopped once its slack check had
failed, rows not kept) read::

    fail setup/func/slow_1p08V_125C: -0.010075 ns (at least 0), u_context_pipe.init_done$_DFF_PN0_/Q to u_context_pipe.g_patch[4].u_patch_gate.u_cell/GATE; 1 of 19538 endpoints miss, by 0.01008 ns in all

The path runs through ``place29893``, which the second round had resized from
``sg13g2_buf_4`` to ``sg13g2_buf_8`` and timed on its global route. The
third round starts from an extraction of the second's routed database, with
0.1 ns in hand. The rounds, from their logs:

=========  ================================  ==========================  ===============
round      setup in its view, slow corner    changes                     route
=========  ================================  ==========================  ===============
first      +0.016 ns (0.05 ns in hand)       38 added, 4 resized, 2      0 violations
                                             moved; 34 long-net buffers
second     +0.059 ns (0.1 ns in hand)        46 added, 19 resized, 9     0 violations
                                             moved; 37 long-net buffers
third      +0.101 ns (0.1 ns in hand)        5 added (3 long-net         0 violations
                                             buffers)
=========  ================================  ==========================  ===============

The closed base holds 78,435 standard cells and the 7.5 ns revision 78,524.
``signoff run signoff/xhci_sched_eco.toml -j 5 --record --out
build/signoff/eco`` on the third round's database printed SIGNOFF PASS (30
passed; rebuilt, levels, faults and record not applicable), DRC in 3,305 s::

    setup_slack_ns=0.10067 hold_slack_ns=0.030165 power_mw=84.176 eco_changed_pct=0.15427

``link_clk`` port skew read 0.307 ns at the slow corner and ``core_clk``
0.215 ns, as on the base, IR drop 0.204% (VDD) and 0.153% (VSS), and clock
slew 98.7 ps at the typical corner. The run renewed the level's rows in
``runs/signoff.csv``. The level's own checks passed: ``make eco-grid`` (67,502
supply shapes equal), ``insertion-delay-eco``, ``eco-seeds`` (least 99.64%
events and 99.92% bursts on seeds 2 to 21) and ``antenna-strict`` (8 markers
on 2 gates, at most 220).

Port pause
----------

``make pause`` patched the 7.5 ns revision with 94 cells, and sign-off's
equiv check passed on the patched netlist (``make pause-equiv``). Its ECO
stage started from 78,618 standard cells, added 35 and resized 2, ended at
+0.100 ns in its view and routed with 0 violations.

``signoff run signoff/xhci_sched_pause.toml -j 5 --record --out
build/signoff/pause`` printed SIGNOFF PASS (30 passed; rebuilt, levels,
faults and record not applicable), DRC in 2,699 s::

    setup/func/slow_1p08V_125C 0.017206 ns (at least 0), u_context_pipe.c5_valid[0]$_DFF_PN0_/Q to u_burst_scheduler.eligible[7]$_DFF_PN0_/D
    setup_slack_ns=0.017206 hold_slack_ns=0.033774 power_mw=84.218 eco_changed_pct=0.15919

Sign-off's setup (+0.017 ns) is 0.083 ns under the stage's own view
(+0.100 ns), for the same reason as the second round above. ``link_clk`` port
skew read 0.307 ns at the slow corner and ``core_clk`` 0.216 ns, and IR drop
0.204% (VDD) and 0.153% (VSS). The run renewed the level's rows in
``runs/signoff.csv``. The level's own checks passed: ``make eco-limits``,
``check-floorplan-pause``, ``scan-shift-pause`` (16 chains with the four new
flops), ``insertion-delay-pause``, ``pause-seeds`` (least 99.64% events and
99.92% bursts), ``eco-grid`` against the 7.5 ns revision (67,502 supply
shapes equal) and ``antenna-strict`` (8 markers on 2 gates, at most 220).
