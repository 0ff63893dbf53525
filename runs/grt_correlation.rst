Global-route correlation on the signed-off base
===============================================

Question: why the flow's timing at global route reads setup about 0.3 ns
worse than the extraction after routing (the record Slot-A hit write per
head, and far clock sinks in groups: -0.44 ns at global route, -0.137 ns
extracted at the start of the closure stage, two different databases).

Method
------

``make grt-correlation`` (``scripts/grt_correlation.tcl``, 4 threads) reads
one routed database, the closed base of ``56d1096`` that run ``full_skew``
signed off, takes its wires off in the session only, routes it globally
afresh with the flow's layers and adjustments, and times the slow corner with
the flow's global-route estimate (``estimate_parasitics -global_routing``,
the platform's resistances, the capacitances fitted to the extraction times
1.12). It then reads the slow-corner SPEF of the same database as sign-off
builds it (``eco/extract.tcl``, maximum RC) and times it again. For the 50
worst endpoints of each path group under the estimate, it splits the worst
path into cell and wire delay under both views; only endpoints whose worst
path starts at the same point under both views enter the averages. ``make
rc-resistance`` (``scripts/rc_resistance.py``) fits the extraction's wire
and via resistance per layer from the sum of each net's resistors against its
routed length per layer and via count.

Results
-------

Sign-off's routed length of this database is 7,296,250 um (``full_skew``,
``wire_length_um``); the global route of the probe gives 8,999,884 um
(GRT-0018), 1.23 times as much.

``make rc-resistance`` on the same database and its typical extraction
(40,252 nets over 20 um, residual within 1.3 ohm for 90% of them)::

    rc_resistance: layer      extraction     platform    ratio
    rc_resistance: Metal2       0.438 ohm/um     2.535 ohm/um     5.78
    rc_resistance: Metal3       0.441 ohm/um     1.543 ohm/um     3.50
    rc_resistance: Metal4       0.436 ohm/um     0.631 ohm/um     1.45
    rc_resistance: Metal5       0.440 ohm/um     0.684 ohm/um     1.56
    rc_resistance: via         20.087 ohm         2.000 ohm (Via1 to Via4) 0.10

.. list-table::
   :header-rows: 1

   * - estimate at global route
     - setup WNS, estimate
     - against the extraction (+0.194 ns)
     - per same path: cell, wire (ns)
     - wire capacitance of the paths' nets, estimate over extraction
   * - the flow's (platform resistances, fitted capacitance times 1.12)
     - -0.269 ns (TNS -3.67 ns)
     - -0.463 ns
     - +0.234, +0.046 (129 of 200 endpoints)
     - 1.12 (966 nets)
   * - resistances of make rc-resistance
     - -0.258 ns (TNS -3.11 ns)
     - -0.452 ns
     - +0.224, +0.002 (126 of 200)
     - 1.11 (985 nets)
   * - capacitance of Metal2 to Metal5 times 0.811 (routed over global-route length)
     - +0.290 ns
     - +0.096 ns
     - -0.002, +0.022 (119 of 200)
     - 0.91 (876 nets)

Worst endpoints under the flow's estimate (slack, cell and wire delay,
estimate / extracted)::

    g_tracker[3].u_burst_tracker.next_tag[4]$_DFFE_PN0P_/D       slack  -0.269 /   0.299  cell  6.905 /  6.402  wire  0.096 /  0.077  (worst path from another start)
    u_burst_scheduler.s2_covered$_DFF_P_/D                       slack  -0.219 /   0.208  cell  6.118 /  5.626  wire  0.067 /  0.062
    u_context_pipe.a4_base[18]$_DFF_P_/D                         slack  -0.211 /   0.474  cell  6.517 /  6.039  wire  0.343 /  0.156
    u_context_pipe.a3_hold_word[18]$_DFFE_PP_/D                  slack  -0.201 /   0.473  cell  6.508 /  6.040  wire  0.342 /  0.156

Reading
-------

On one database the flow's global-route estimate reads setup 0.463 ns worse
than sign-off's extraction. The platform's resistances are 3.5 to 5.8 times
the extraction's on Metal2 and Metal3, which doubles the wire delay of some
paths (``a4_base[18]``: 0.343 against 0.156 ns); with the fitted resistances
the wire delay of the same paths agrees to 2 ps, but setup moves by only
0.011 ns. The gap is cell delay, 0.23 ns a path, from load: the global route's
guides are 23% longer than the routed wires, and the capacitance per um is
fitted to routed length, so the worst paths' nets carry 12% more wire
capacitance than extracted. Scaling the capacitance of Metal2 to Metal5 by the
length ratio (0.811) takes the same database to +0.290 ns, 0.096 ns on the
optimistic side of the extraction, with cell delay per path within 2 ps. One
factor for all nets over-corrects the long nets, on which the guides' excess
is smaller: their capacitance then reads 9% under the extraction.

Not applied: the flow's estimate is unchanged, since a change would alter
the signed-off base, which the ECO revision is frozen against. A next base
build would fit the global-route stage's capacitance per um of guide length
(as ``make rc-calibrate`` fits it per um of routed length) and take the
fitted resistances. Not checked: hold, the fast and typical corners, the
placement and tree estimates, and databases other than the closed base.
