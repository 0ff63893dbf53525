Undecided points of the RTL check
=================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register, from matching start states. On both released levels it passes with
the note that 22 compare points are not proved. The run ``rtl_points``
(``signoff run signoff/xhci_sched.toml --only rtl --out build/signoff/rtl_points
-j 4`` on commit ``1dd065b``, with the closed database that ``make all`` had
just rebuilt from that commit's RTL, flow and constraints) reads::

   PASS  rtl          7 of 7 items passed, 190 s
           note: not a full proof: 22 of 29022 compare points rest on 20000 random cycles
           (g_tracker[0].u_burst_tracker.store_data[6], ...)
   registers: 8794 of 8816 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles

The run ``rtl_points_eco`` (``signoff/xhci_sched_eco.toml``, the ECO
revision's database of the same ``make all``) gives the same note and a
``points.txt`` equal line for line::

   undecided registers g_tracker[0].u_burst_tracker.store_data[6]
   undecided registers g_tracker[0].u_burst_tracker.store_data[7]
   undecided registers g_tracker[1].u_burst_tracker.store_data[7]
   undecided registers g_tracker[2].u_burst_tracker.store_data[6]
   undecided registers u_burst_scheduler.burst_data[46]
   ...
   undecided registers u_burst_scheduler.burst_data[63]

Cause
-----

Each of the 22 points is a register without reset that is only ever loaded
with zero. ``burst_data[63:46]`` is the reserved field of the command output
register, loaded from ``command`` (18 zero bits) or from the skid buffer's
second entry, whose reserved bits are zero in the same way. ``store_data[7:6]``
of tracker p is the command's port field, and the tracker loads it only while
S2 grants on port p (``store_select_p``), so it always loads the number p. That
is zero in both bits for tracker 0, in bit 7 for tracker 1 and in bit 6 for
tracker 2. Until its first load each register holds its power-up value, which
the RTL leaves undefined.

Synthesis keeps these 22 as flops whose next state is their own output ANDed
with the inverse of the load (an ``sg13g2_and2_1`` into an ``sg13g2_sdfrbpq_1``
with ``RESET_B`` tied high in the final netlist). Such a flop keeps its
power-up value until the first load and is zero from then on. That agrees with
the RTL in every cycle, since the RTL's undefined value matches either.

A proof from matching start states can't show it. The RTL register is a
constant zero (an undefined start may be taken as zero, and zero is all it
loads), so the flop has no RTL register to share a start state with, and the
flop equals zero only from a start in which it is zero. The equality is
inductive but does not hold in every start state, so the check leaves it to
the random runs, which start from reset and found no difference. This is a
limit of a register-by-register proof and not a functional difference. The
same structure that loads one is proved, as are the zero-loaded registers that
synthesis removed outright:

===============================================  ============  ==============================  ==========
registers                                        loaded value  final netlist                   verdict
===============================================  ============  ==============================  ==========
``burst_data[63:46]``                            0             18 flops, output AND not load   undecided
``store_data[7:6]`` of trackers 0 to 2 (4 bits)  0             4 flops, output AND not load    undecided
``store_data[7:6]`` of trackers 1 to 3 (4 bits)  1             4 flops, output OR load         proved
``store_data[63:46]`` of every tracker           0             tied low, no flop               proved
``skid_second[63:46]``                           0             no flop                         proved
===============================================  ============  ==============================  ==========

The check's solver step was handed 8,460 compare outputs (``rtl/abc.aig``) and
proved every one of them. ``rtl/abc.rest.aig`` keeps no gate and
``rtl/abc.cases`` no counterexample, so the 22 were not left over by the
solver but never paired. The layout has no part in it. The run
``rtl_points_equiv`` (``--only equiv`` on the same database) proves the final
netlist equal to the synthesized netlist in full (8,594 of 8,594 registers,
2,856 of 2,856 macro inputs, an empty ``points.txt``), and the synthesized
netlist already holds the 22 flops in this form.

Fix
---

For a later stepping the points become proofs if no flop holds a constant bit.
The scheduler registers ``burst_data[45:0]`` and ``skid_second[45:0]`` and
drives the reserved field with zero, and each tracker registers
``store_data[45:8]`` and ``[5:0]`` and writes its own port number (a parameter
of the generate loop) and zero into ``A_DIN[7:6]`` and ``A_DIN[63:46]``. Both
designs then hold constants, the form in which the 90 tied bits above are
proved today. Nothing reads the stored port field back (the lookup returns
bits 18 to 8 only), and the interface specification (Burst commands) gives
the reserved field as zero. The one visible change is that ``burst_data[63:46]``
reads zero before the first command instead of its power-up value.

Every such change alters the released RTL or netlist, and the check has no
setting that turns these points into proofs, so the two released levels keep
them on the random runs. The port-pause revision could take the change only by
going beyond its own scope (the plan, Late change: port pause). Its RTL patch
would reach the output register and the trackers' store, and its netlist patch
would remove 22 flops and 22 AND gates. The flops are ``core_clk`` sinks, while
that level's frozen clock tree excepts only the four new ``PORT_PAUSE`` flops.
They also sit in four core chains of 555 flops (14, 4, 3 and 1 of them), so the
chains would differ by up to 14 and need restitching. Left as it is, the pause
level shows the same 22 points, since its synthesized netlist keeps the same
flops.

Not checked
-----------

The pairing explanation is read from the check's outputs in its folder
(``points.txt``, ``abc.aig``, ``abc.rest.aig``, ``abc.cases``, the read
scripts) and from the split between the zero and one bits, not from the
check's source. No RTL or synthesis change was built, so no run shows the
fixed form proved. A reset to zero on these bits, the other way to give the
flops a defined start, was not tried. The pause level's ``rtl`` check was not
run, since its database was not built.
