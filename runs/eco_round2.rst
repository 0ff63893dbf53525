Second timing ECO round
=======================

The second round of the 7.5 ns revision starts again from the signed-off
base, the closed database of ``56d1096`` (sign-off run ``full_skew``), since
the first round lost slack (the record First timing ECO round). It ran
``make eco ECO_VARIANT=eco2`` (8 threads) with the ECO stage of ``033b011``:
fresh guides for the incremental route, then a buffer at the output of each
weak driver of a long net on the failing paths, then ``repair_timing`` with
0.05 ns of setup in hand, hold repair and the incremental route. Its
database was timed by ``make eco-report`` and signed off in the run
``eco_r2``.

Cause and fix
-------------

On the start, the worst path (``action_pending`` to ``s2_grant``, -0.097 ns
at 7.5 ns) spent 0.74 ns in an ``sg13g2_a22oi_1`` driving 64 fF with a
0.86 ns edge and 0.51 ns in an ``sg13g2_o21ai_1`` driving 56 fF. In the
first round ``repair_timing`` buffered neither net; its pin swaps and upsized
loads added capacitance to those stages and made the path 0.09 ns worse once
routed. The stage now reads sign-off's path report (fields fanout, cap and
slew) for every endpoint under the setup margin at the slow corner, and
gives each stage whose driver sees more than 0.03 pF with an output edge over
0.3 ns an ``sg13g2_buf_8`` at the driver's output pin, which takes over all of
the net's loads. On this start that was 46 drivers, such as::

    ECO long net: _114553_/Y (sg13g2_a22oi_1) drove 0.064 pF with a 0.859 ns edge; eco_long_net_1 takes its 1 loads
    ECO long net: _171866_/Y (sg13g2_o21ai_1) drove 0.056 pF with a 0.550 ns edge; eco_long_net_2 takes its 1 loads
    ECO long net: u_ready_lists.hit_vector[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) drove 0.158 pF with a 0.992 ns edge; eco_long_net_3 takes its 8 loads
    ECO long net: place39887/X (sg13g2_buf_2) drove 0.256 pF with a 0.663 ns edge; eco_long_net_23 takes its 8 loads

Round
-----

======================================  ============================================
step                                    result (the stage's own view, slow corner)
======================================  ============================================
functional mode at the start            -0.097 ns
46 buffers on long nets                 +0.051 ns
``repair_timing -setup``, 0.05 ns in    nothing left to repair
hand
hold repair                             1 delay cell (``sg13g2_dlygate4sd3_1``);
                                        +0.050 ns at the fast corner
incremental route                       94 nets routed again, no clock net; the
                                        detailed route ended with 0 violations
antennas                                0 nets over the ratio
changes                                 47 cells added, 0 resized, 0 moved:
                                        0.06% of 81,052 standard cells (limit 4%)
======================================  ============================================

After the round
---------------

With the extraction that sign-off makes (``make eco-report``, functional
mode):

==============================  ===========================  ===========================
figure                          start                        after the round
==============================  ===========================  ===========================
setup, slow corner              -0.097 ns, 10 endpoints      +0.030 ns, none failing
                                (TNS -0.370 ns)
setup, typical / fast           +2.024 / +2.787 ns           +2.024 / +2.787 ns
hold, slow / typical / fast     +0.113 / +0.076 / +0.050 ns  +0.113 / +0.076 / +0.050 ns
endpoints under 0.3 ns (slow)   475                          364
shift mode                      setup +4.470 ns, hold        unchanged
                                +0.050 ns
==============================  ===========================  ===========================

Slack at the start's failing endpoints and at the round's worst, slow
corner, extracted (ns)::

    endpoint                                             start    after
    u_burst_scheduler.s2_grant/D                         -0.097   +0.264
    u_burst_scheduler.s2_covered/D                       -0.083   +0.212
    u_context_pipe.g_bank[0] SRAM A_WEN                  -0.039   +0.493
    u_ready_lists.g_head[0].u_next_gate GATE             -0.038   +1.029
    u_burst_scheduler.s2_exceeded/D                      -0.028   +0.262
    u_burst_scheduler.bulk_pointer[5]/D                  -0.024   +0.181
    u_ready_lists.g_head[24].u_next_gate GATE            +0.077   +0.030

The round's worst endpoint, head 24's next gate, lost 0.047 ns; every
failing endpoint of the start gained. The next endpoints after it are
``a3_hold_word[16]`` (+0.052 ns), ``c5_at_least[12]`` (+0.053 ns) and head
26's next gate (+0.053 ns).

The project's own checks on the round's database: ``make eco-limits`` and
``make eco-grid`` (67,502 supply shapes equal to the base's) pass; ``make
insertion-delay-eco`` passes at the three corners with the base's figures
(``core_clk`` 1.201 to 2.329 ns at the slow corner, port registers at most
0.446 ns from their mean; ``link_clk`` 1.140 to 1.536 ns).

Sign-off of the round
---------------------

``signoff run signoff/xhci_sched_eco.toml -D variant=eco2 -j 8 --out
build/signoff/eco_r2`` passed every check but ``record``, since
``runs/signoff.csv`` had no row for the level yet (30 passed; rebuilt,
levels and faults not applicable)::

    error run: runs/signoff.csv has no row for xhci_sched_eco: run once with --record, and commit it
    figures: ... power_mw=77.49 period_ns=7.5 setup_slack_ns=0.029708 hold_slack_ns=0.05015
    timed_endpoints=39991 ... max_delays_ns=7.5 eco_changed_pct=0.057987

==============================  ===============================================================
check                           result at sign-off (``eco_r2``)
==============================  ===============================================================
setup, slow corner              +0.0297 ns, ``a4_kind[2]`` to head 24's next gate
hold                            +0.0502 ns (fast corner), +0.076 ns (typical), +0.113 ns (slow)
clock slew, typical             88.5 ps (limit 150 ps)
port-register skew, slow        0.382 ns on ``core_clk``, 0.262 ns on ``link_clk`` (limit 0.5)
frozen                          7 of 7: logic, pins, pin order, outline, clock tree, TopMetal1
equiv                           6 of 6, against the base's synthesized netlist
drc, lvs, routing, antenna      pass
static drop                     VDD 2.37 mV (0.197%), VSS 1.76 mV (0.147%) at 77.5 mW
goals                           7 of 7, ``eco_changed_pct`` 0.058 (at most 4)
==============================  ===============================================================

The flow's extracted view and sign-off agree: +0.030 against +0.0297 ns.
A second run on the same database with ``--record`` (``--out
build/signoff/eco_r2_record``) printed SIGNOFF PASS (30 passed; rebuilt,
levels, faults and record not applicable) with the same figures, and added
the level's rows to ``runs/signoff.csv``.

What went unchecked
-------------------

- The buffers' choice of drivers counts every stage of a path under the
  margin; buffers on stages off the worst paths were not judged one by one.
- Hold is met with the base's margin (+0.050 ns at the fast corner); the
  round added one delay cell.
