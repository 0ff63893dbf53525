Late freeze select in the scheduler
===================================

The record Base route with shared tie cells found the worst path at global
route from the event arbiter's pick to the S2 compare registers (-0.917 ns,
24 cells). The pick sets the context pipeline's freeze, which arrives at
about 4.8 ns after its buffer tree. The freeze gates the scheduler's grant
(``grant_valid``), the grant takes the host credits' next value, and about
4.7 ns of logic follow: the subtraction and saturation in the completion
intake, the compare of each chain's limit with the port's next credits, and
the chain and port selects ahead of ``s2_covered`` and ``s2_exceeded``.

Change
------

Outside a freeze the grant equals ``s2_granting``, a register. The
completion intake now gives each port's next credits both with the grant on
``grant_port`` (``host_granted``) and without it (``host_returned``), and
``s2_granting`` picks between them for the chain compares. The freeze only
selects last: at ``host_credits``, through ``grant_valid``, and at the S2
compare registers, whose frozen branch compares with the credits without
the grant. Every register loads the same value in every cycle as before.

A first form compared every chain's limit with both next values and let the
grant pick the finished results. It placed with the S2 compare at -0.529 ns
but took the starting utilization to 52.7%, for 64 more compares, and was
replaced by the form above.

Checks
------

``make rtl-equiv`` reads this RTL and the round's (``348ccc6``) with
read_slang, cuts the SRAMs out as shared ports, checks that both have the
same 498 registers and proves them equal with Yosys's equiv_make,
equiv_simple and equiv_induct::

   PASS: 33,941 of 33,941 proven

Six combinational signals of the scheduler (``covered_next``,
``exceeded_next`` and their port and chosen selects) keep their names but now
assume no freeze, so they are left out of the matching by the list in
``tests/cases/s2_late_select_unmatched.txt``; they differ only in a frozen
cycle, where nothing reads them, and without the list the check leaves those
64 bits unproven and fails. The check was seen to fail on a copy with
``s2_valid`` in place of ``s2_granting`` in the per-port select
(``s2_covered`` and ``s2_exceeded`` unproven).

Sign-off's bench check passes (16 of 16 runs), as do ``make test-model`` (103
passed) and ``make fifo-depths``. Sign-off's coverage and mutant checks give
1,155 of 1,155 lines, 422 of 425 branches, and 27 of 30 mutants caught (20 of
20 in control): mutants 4 and 17 were proved equal by sign-off this time,
and 1, 16 and 27 survive.

Placement
---------

The committed flow (ABC's delay script, shared tie cells) to detailed
placement at 3 threads, slow corner with sign-off's maximum RC:

=====================  ================  ==================
figure                 round's RTL       late freeze select
=====================  ================  ==================
starting utilization   52.4%             52.3%
WNS, TNS               -1.68, -193.4 ns  -1.23, -119.3 ns
S2 credit compare      -0.73 ns, 24      -0.49 ns, 22
SRAM inputs            -1.04 ns, 26      -1.13 ns, 24
slot A and B words     -0.49 ns, 23      -0.12 ns, 24
C5 room counts         -0.65 ns, 23      -1.06 ns, 27
ready-list heads       -1.68 ns, 23      -0.23 ns, 24
patch registers        -0.67 ns, 28      -0.89 ns, 26
trackers               -0.09 ns, 26      -0.77 ns, 25
arbiter pick           +0.60 ns, 13      +0.68 ns, 14
=====================  ================  ==================

The path from the pick to ``s2_covered`` now meets by 0.31 ns, and to
``host_credits`` by 0.65 ns; the worst S2 path starts at ``action_chain[3]``
and runs through the grant length, the credit sum, the per-port select and
the compare. The other families move by up to 0.8 ns between these two
placements, as they did between earlier placements of one RTL, so they are no
clean comparison. This RTL has not been routed: the record Base route with
shared tie cells is of the round's RTL.

Not run: ``make mutant-proofs`` on this RTL (stopped after it proved mutant 1
with the edited tracker miter, its other seven checks not run).

With the flow of ``cf7d5b8`` (tie cells by register, scan port buffers), the
same RTL placed at 4 threads gives a starting utilization of 52.3%, WNS
-1.08 ns (TNS -176.2 ns) with the C5 room counts worst, and the S2 compare at
-0.32 ns (23 cells); ``make check-floorplan``, the scan flush and the early
sign-off run pass on that placement.
