Credit compare per port and list tails per chain
================================================

The S2 credit compare had two paths of about the same depth. The record Late
freeze select in the scheduler found the worst at placement from the S2
chain through the grant length, the subtraction and saturation of the host
credits, the host credit select by ``s2_granting``, 32 compares and the port
and chosen selects into ``s2_covered`` and ``s2_exceeded``. The same path is
the worst of the synthesized netlist of ``29a46ca`` (18 logic cells). The
placement of ``29a46ca`` below has the other one worst (-0.32 ns), from
``s2_valid`` through ``s2_granting``, which sets both the port room ahead of
the port's choice and the credits that the compares take.

In the synthesized netlist the worst paths into the C5 room counts and the
ready-list heads both started at a list pointer, whose flop drove 106 to 161
loads, and ran from its select of a chain's tail state into the append link.
At placement the worst C5 path started at the S2 remove decision and took the
tail after the S2 action through the pointer's select (-1.08 ns).

Both changes below keep every register and its next-state function, so no
cycle changes and the models and the bench's expectations stay as they are.
The S2 change landed. The lists change was placed and then withdrawn.

S2 credit compare
-----------------

The change (``0c56278``) rests on the device limit being at most 16. For any
count of 9 bits, the limit is below or at the count saturated at 255 exactly
when it is below or at the count itself, and a count that wraps below zero
reads as 481 or more, which saturates to 255, so both forms pass. The compare
therefore needs only the low five bits of the next credits and whether a
higher bit is set. The completion intake now gives the sum before saturation
(``host_sum``) and the credits that the current word returns
(``return_credits``), and keeps ``host_granted`` inside for the host credits.
For the port that S2 grants, a grant of the device length takes
``s2_device_length`` from the sum's low bits with its borrow, and a grant of
the port's own credits leaves their high bits and the return. The compare is
then made once per port, on the limit of the port's choice, in place of 32
compares ahead of the choice.

A first form, which was synthesized but not placed, kept the 32 compares on
the five-bit counts. At synthesis it took the worst path from 18 to 15 logic
cells and its slack without wires from 0.07 to 1.55 ns, against 16 cells and
1.11 ns for the landed form, which makes the compare after the port's choice.
A Yosys run of the two units alone (``synth`` and ``abc`` with the slow
library) gives the cost:

===================================  =======  ============
scheduler and completion intake      cells    area (um2)
===================================  =======  ============
``29a46ca``                          5,634    72,034
32 compares on five-bit counts       5,922    74,715
one compare per port (``0c56278``)   5,157    67,266
===================================  =======  ============

List tails
----------

The lists change (``d21c36c``) compared each chain's tail with the install
index and decoded each chain's tail bank before the list pointers select a
chain, so that the pointers selected one bit or three in place of 11. The
Yosys run above maps ``ready_lists`` to 18,258 cells with it against 18,230
without. In the synthesized netlist without wires it took the worst C5 path
from 0.01 to 0.40 ns of slack and the worst head path from -0.17 to +0.47 ns.
At placement it gained nothing, because the worst placed paths of both
families meet none of the rewritten logic, and the starting utilization rose
by 0.4 points. ``90fe425`` withdraws it.

Checks
------

``make rtl-equiv EQUIV_REVISION=29a46ca`` runs with no list of unmatched
signals, since every signal that keeps its name keeps its value in every
cycle. On ``0c56278`` (with one comment of the completion intake in its
earlier wording)::

   registers 498
     Of those cells 34165 are proven and 0 are unproven.
   PASS: RTL equivalent to 29a46ca

on ``d21c36c``::

   registers 498
     Of those cells 34158 are proven and 0 are unproven.
   PASS: RTL equivalent to 29a46ca

and on ``90fe425``, after the withdrawal::

   registers 498
     Of those cells 34165 are proven and 0 are unproven.
   PASS: RTL equivalent to 29a46ca

Each check was seen to fail on a broken copy, which was then reverted. With
the granted port's high flag taken without the borrow, it left the four bits
of ``port_exceeded`` unproven (34,161 of 34,165). With each chain's tail bank
decoded from ``tail_index`` in place of the tail after the S2 action, it left
the 64 bits of ``list_tail_banks`` unproven (34,094 of 34,158). Both runs
ended with ``FAIL: equivalence not proven against 29a46ca (yosys status 1)``.

``make bench`` passes 16 of 16 runs after each change and after the
withdrawal, with event rate 99.52%, burst rate 99.57%, 7,409 cycles and ERDY
latency 8 each time, as on ``29a46ca``. The tracker region of the mutant
proofs instantiates the completion intake, so it takes the new ports, and
``make mutant-proofs`` on ``d21c36c`` ends every one of its eight checks as
expected (mutants 1, 27, 4 and 17 proved, counterexamples for mutant 16 and
the three reachable ones).

Placement
---------

Each RTL was synthesized afresh and placed with the committed flow at 4
threads, then read with ``scripts/path_families.tcl`` (slack and cells of
each family's worst path) and ``scripts/placed_families.tcl`` (logic cells,
without placement buffers), slow corner with sign-off's maximum RC.

=====================  ===================  ===================  ===================
figure                 ``29a46ca``          ``0c56278``          ``d21c36c``
=====================  ===================  ===================  ===================
starting utilization   52.3%                52.4%                52.8%
WNS, TNS               -1.08, -176.2 ns     -0.98, -136.6 ns     -0.75, -30.8 ns
S2 credit compare      -0.32 ns, 23 (18)    -0.13 ns, 20 (15)    +0.42 ns, 21 (15)
C5 room counts         -1.08 ns, 24 (18)    -0.08 ns, 19 (14)    -0.30 ns, 22 (15)
ready-list heads       -0.82 ns, 20 (14)    -0.03 ns, 16 (12)    -0.46 ns, 22 (10)
SRAM inputs            -0.77 ns, 22         -0.98 ns, 28         -0.49 ns, 21
slot A and B words     -0.31 ns, 26 (16)    -0.34 ns, 25 (16)    +0.04 ns, 20 (13)
patch registers        -0.67 ns, 23 (14)    -0.68 ns, 25 (15)    -0.04 ns, 21 (13)
trackers               -0.36 ns, 25 (16)    -0.82 ns, 19 (12)    +0.05 ns, 24 (14)
arbiter pick           +1.14 ns, 14         +0.87 ns, 17         +0.69 ns, 13
=====================  ===================  ===================  ===================

Each entry gives the slack, the cells of the path and, in parentheses, its
logic cells. ``29a46ca`` placed exactly as the late-select RTL did with the
flow of ``cf7d5b8`` (WNS -1.08 ns, TNS -176.2 ns). Placed standard cells
cover 1,231,107 um2, 1,219,306 um2 and 1,253,460 um2, and all three
placements pass ``make check-floorplan`` (52% +- 1).

The S2 compare gained 0.19 and 0.74 ns in the two placements with the
change, and its worst path lost three logic cells in both. That path still
starts at ``s2_valid``. The families that neither change touches moved by up
to 0.87 ns between these placements (the trackers), and earlier placements of
one RTL moved by up to 0.8 ns, so the logic depth is the steadier figure.

The C5 room counts and the ready-list heads were best with the S2 change
alone. With the lists change the C5 room counts end at ``c5_hits_b3``
(-0.30 ns), from ``s2_grant`` through the remove decision, the tail after the
S2 action and its compare with a stage index, which the change left as it
was. The worst head path runs from ``a4_kind``, slot A's operation at C4, to
a head's ``index_field``, a register that depends on neither the tail compare
nor the tail bank, and 12 of its 22 cells are placement buffers. In the flat
synthesis the lists change took the logic outside the buffers from 944,066
to 955,213 um2 (56,236 to 57,219 cells), with 97 more ``sg13g2_mux2_1`` and
358 fewer ``sg13g2_a21oi_1``, as ABC's delay script mapped the netlist
differently. A synthesis of ``29a46ca`` with one blank line added to a
comment gave the same netlist figures as ``29a46ca``, so the change and not
the run caused the difference.

What went unchecked
-------------------

None of the three RTLs was routed, and the figures above are from detailed
placement only. The C5 path into ``c5_hits_b3`` takes the S2 remove decision
ahead of the tail compares. Taking the remove after them would need the
compares made for both the head and the tail of each list (32 more 11-bit
compares), which we did not do. Sign-off's coverage and mutant checks were not
run on this RTL.
