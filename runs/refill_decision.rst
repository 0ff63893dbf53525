Slot-B refill decision from registered bank codes
==================================================

Reason: the sign-off run ``full_tie`` (record SRAM tie cells at their pins,
and the estimate's wire capacitance) fails setup by 0.608 ns on 223
endpoints, all of the slot-B refill decision; its worst line::

   setup/func/slow_1p08V_125C: -0.60767 ns, u_ready_lists.g_head[18].next_field[5]$_DFFE_PP_/Q
   to u_ready_lists.pick_index[9]$_DFF_P_/D; 223 of 17787 endpoints miss

The path (``timing/func/slow_1p08V_125C/setup.rpt``) starts at a head's next
field, makes its next bank with an ``sg13g2_xor2_1`` (0.61 ns), looks the
bank up in ``refill_blocked`` (``sg13g2_or4_2``, 0.39 ns), then ORs the 32
chains into ``fresh_go`` (``sg13g2_nor4_2`` on 89 fF, 1.09 ns) and goes on
through ``pick_sent`` into the refill select: 21 cells from the head's flop
to ``pick_index``, buffers included.

Change
------

``rtl/ready_lists.sv``: each head keeps its next bank as a one-hot code
(``next_bank_field``, 8 flops per chain) that loads with its next field.
``fresh_open`` becomes an AND-OR of the code with ``refill_blocked``, and
``fresh_banks`` an OR of the selected chains' codes, so the decision starts
from registers. The function is kept: the code is loaded on the same gated
clock as the next field, from the same source, so it always equals the
decode of the next field.

The first form (``e509822``) decoded the code from ``next_load``, after the
per-chain select of the next field's source. Its build read -0.80 ns at
global route on the new flops' inputs (``u_ready_lists.g_head[17]
.next_bank_field[1]``), the decode now behind the late select. The second
form (``eface34``) decodes each source once (slot A's index, the installed
word) and selects the codes per chain as the next field is selected.

Checks
------

Sign-off's bench (16 of 16), coverage and mutant checks pass on both forms
(``signoff run --only lock,design,bench,coverage,mutants``), with 27 of 30
mutants caught (survivors 1, 16 and 28) against 26 before; the bench's
figures are unchanged (event rate 99.52%, burst rate 99.57%, ERDY latency 8
cycles). The workload on seeds 2 to 21 (``make seeds``) reads minimum
99.24% and median 99.71% for both rates on both forms, as before the change. ``make
rtl-equiv`` does not apply, as the change adds registers; the proof of the
final netlist against this RTL is sign-off's equivalence and RTL checks,
not yet run on a build of it.

Build
-----

Flow of ``8fc5fe7`` (the fitted wire capacitance), 8 threads, in a build
folder of its own; the other column is the build of ``1304acb`` with the
RTL of ``c8f7562`` and the same flow:

=====================================  =======================  =======================
figure                                 c8f7562 RTL              second form
=====================================  =======================  =======================
synthesized cells (``synth_stat``)     119,705                  123,589
placed WNS, TNS (make placed-timing)   -1.29 ns, -116.3 ns      -1.36 ns, -40.8 ns
global route, functional view          -0.92 ns, TNS -88.24 ns  -0.41 ns, TNS -12.50 ns
worst endpoint at global route         bank 5 ``A_ADDR[3]``     head 8's next gate
=====================================  =======================  =======================

At global route the refill decision no longer leads: the worst endpoints
are the heads' clock-gate enables (-0.41 to -0.26 ns) and ``pick_bank[2]``
(-0.32 ns).

Route, closure stage and sign-off
---------------------------------

The same build went on with ``make final`` and ``make close`` (8 threads),
without the tracker obstruction of the record Metal4 obstruction over the
tracker SRAMs:

==================  ==================================================================
stage               result
==================  ==================================================================
global route        overflow 0 after the first route; 410 antenna nets to 0
detailed route      0 violations after 29.2 minutes; 68 antenna nets after it
closure stage       setup -0.524 to -0.118 ns in its own view (functional mode, 40
                    passes), hold -0.008 to +0.025 ns; 73, 5 and 0 antenna nets in
                    three rounds; its detailed route ends with 0 violations; 292 cells
                    added (143 diodes, 76 delay cells), 109 resized, 0.57% of 81,301
==================  ==================================================================

``signoff run signoff/xhci_sched.toml -j 14`` on the closed database, run
name ``full_refill``::

   OPEN  slack        setup/func/slow_1p08V_125C: -0.25376 ns, u_ready_lists.g_head[27].low_field[1]$_DFFE_PP_/Q
                      to u_ready_lists.g_head[4].u_next_gate.u_cell/GATE; 41 of 18299 endpoints miss, by 4.805 ns in all
   FAIL  clocks       slew/func/typ_1p20V_25C: 197.7 ps (at most 150), u_ready_lists.g_head[29].next_field[2]$_DFFE_PP_/CLK;
                      13 of 8594 pins over (the same in the shift mode)
   FAIL  crossings    g_port*.u_intake_fifo.write_lap: matches no crossing that an earlier entry has not taken

Every other check that ran passes: routing, LVS, antenna, electrical, hold
at every corner in both modes, equivalence and the RTL match (so the final
netlist is proved equal to this RTL), structure, gate-level bench, power,
IR drop (74.5 mW), grid, macros, corners, parasitics, the SDC checks and
the kit's DRC deck (2,219 s); the record check fails against the figures
of the record First sign-off run in ``runs/signoff.csv``. Setup went
from -0.608 ns on 223 endpoints (``full_tie``) to -0.254 ns on 41; the
worst paths now end at the heads' next-gate enables, through the OR over
the chains of the selected head's word. The next gates' subtrees carry 8
more flops each, and 13 of their clock pins have 197.7 ps of slew at the
typical corner against 150 ps. In this build synthesis named the shared
Gray-bit and lap flop ``write_gray`` on every port, so the crossing list's
``write_lap`` matched nothing; the list now names ``write_gray`` alone, and
``--only crossings`` passes on this database.

With sign-off's parasitics 107 endpoints have less than 0.3 ns of slack
(41 failing), against 414 on the closed database of ``full_tie``.

The project's own checks on the closed database pass: ``core_clk`` arrives
by 1.232 to 2.922 ns at the slow corner (3.068 ns derated, latest a drain
patch's word flop) and ``link_clk`` by 0.891 to 1.462 ns; port registers lie
within 0.234 ns (core) and 0.409 ns (link) of their mean arrival; the 16
scan chains of the routed netlist shift; the feed points equal the
configuration's; the floorplan check passes.

Not checked
-----------

The logic depth of the refill family after the change; the strict
antenna deck on this GDS.
