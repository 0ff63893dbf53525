Event arbiter round
===================

The placed setup report of commit ``67ef088`` at the slow corner, with
sign-off's maximum-RC view (capacitance times 1.12), had the arbiter's pick as
its worst family. Its worst path ran from the doorbell queue's count through
the count compare, a long wire, the round-robin choice and the select of the
bank one-hot, 17 logic cells and 12 buffers in all::

    u_event_arbiter.opa_banks[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)      7.16  9.22  -2.06 (VIOLATED)
    u_event_arbiter.opa_valid$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)     7.22  8.39  -1.17 (VIOLATED)
    u_event_arbiter.header_dropped$_DFF_PN0_/D (sg13g2_sdfrbpq_1)  7.17  8.28  -1.11 (VIOLATED)
    u_event_arbiter.opa_index[9]$_DFF_P_/D (sg13g2_sdfrbpq_2)      7.17  8.14  -0.97 (VIOLATED)

The choice found the lowest request above the last winner, or else the lowest
request, so each winner bit waited for two priority searches, and the operation
was decoded from the winner through chains of selects. We made the choice one
AND-OR term per source, with the sources ahead of each source taken from the
registered priority mask alone, and decoded every source to kind, index, bank
one-hot and drop flag before the choice (commit ``f799dea``). The update
queue's non-empty flag became a register (``6a3c5c7``). The first placement of
that RTL left the family at -0.895 ns, now from
``u_completion_intake.update_valid`` at (996, 1372) um to ``opa_banks`` at
(1024, 570) um, and showed that a head register we had added to the doorbell
queue missed by 1.05 ns, because it loads on the arbiter's pop, which comes
after the freeze.

The sources were placed far apart. In that placement the FIFOs' output valid
registers sat at x = 35 to 186 um, the doorbell queue's entries at x = 2,050 to
2,182 um, the update queue's count at (1252, 1373) um and the register block's
access flag at (855, 1383) um. In commit ``3dd677c`` the arbiter therefore
keeps each FIFO's, the doorbell queue's and the update queue's request in a
register of its own. Each one is loaded a cycle ahead from the source's push
and fill, or from a FIFO's two shown flags, and corrected for the pop in
flight, so it equals the flag that it copies in every cycle. The doorbell head
register was dropped again, and each queued doorbell now keeps its bank
one-hot.

The placement of 3dd677c left the family at -0.666 ns, from
``priority_mask[2]``, which the placer put at y = 1,319 to 1,410 um and x = 64
to 1,017 um, far from ``opa_banks`` at y = 318 to 726 um, and which takes
0.995 ns to drive its net. In commit ``1533e53`` a register for each pair of
sources says which of the two comes first, loaded from the winner at each
take, so each of these registers drives a single gate.

Results
-------

Each placement ran ``NUM_CORES=2 make place`` from its own synthesis (15, 18
and 20 minutes after synthesis), and was read with
``scripts/path_families.tcl`` (``STAGE=place``, family "arbiter pick") and
``report_checks -to`` the family's registers in the same view. Logic depth at
synthesis was read from the synthesized netlist with OpenSTA and ideal wires,
with buffers not counted. The figures of 67ef088 come from the report above,
whose placement was not repeated here, except the logic depth at synthesis,
which is from a synthesis of that commit.

=============================  =================  =================  =================  =================
figure                         67ef088            6a3c5c7            3dd677c            1533e53
=============================  =================  =================  =================  =================
family worst slack             -2.06 ns           -0.895 ns          -0.666 ns          +0.359 ns
cells on the worst path        17 logic, 12 buf   16 logic, 8 buf    13 logic, 4 buf    8 logic, 5 buf
start of the worst path        doorbell count     update_valid       priority_mask[2]   fifo_request[0]
failing family endpoints       12 or more         13                 11                 0
logic depth at synthesis       22                 18                 16                 not measured
doorbell queue's worst input   not in the report  -1.048 ns (head)   +0.344 ns          -0.218 ns
arbiter's priority registers   not in the report  -0.209 ns          +0.025 ns          -0.637 ns
design WNS                     -2.06 ns           -1.257 ns          -1.658 ns          -1.933 ns
design TNS                     not in the report  -537.6 ns          -709.5 ns          -826.3 ns
=============================  =================  =================  =================  =================

The family meets in 1533e53, by 0.359 ns at ``opa_index[8]``, and its worst
path is 13 cells against 29. In 3dd677c its failing endpoints were
``opa_banks`` (-0.41 to -0.67 ns), ``opa_index[9]`` (-0.23 ns),
``opa_kind[0]`` (-0.16 ns) and ``opa_index[10]`` (-0.04 ns), and its worst
paths by start were::

    priority_mask      -0.666 ns  13 logic, 4 buffers
    FIFO requests      -0.499 ns  13 logic, 5 buffers
    pipeline (freeze)  +0.190 ns  14 logic, 7 buffers
    doorbell request   +0.392 ns  15 logic, 4 buffers
    register block     +0.519 ns  14 logic, 4 buffers
    update request     +0.528 ns  15 logic, 4 buffers

In 1533e53 they are::

    FIFO requests      +0.359 ns   8 logic, 5 buffers
    doorbell request   +0.883 ns   7 logic, 5 buffers
    pipeline (freeze)  +1.137 ns  12 logic, 11 buffers
    priority registers +1.749 ns   9 logic, 4 buffers
    update request     +1.754 ns   8 logic, 4 buffers
    register block     +1.859 ns   8 logic, 4 buffers

Sign-off's function checks on 1533e53 (``signoff run signoff/xhci_sched.toml
--only lock,design,bench,coverage,mutants -j 2``, the checks of ``make
mutants``) passed::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: lines_percent=100.0 branches_percent=99.28 mutants_percent=86.67
             control_mutants_percent=100.0

The survivors are 1, 16, 18 and 28, as in the record Mutants.

Open
----

The take now misses where it loads registers. It starts at the arbiter's
``opa_banks``, passes the pipeline's freeze and ``opa_ready``, and enables the
42 priority registers (-0.637 ns, 13 logic cells and 12 buffers) and, through
the pop and the wire to the east edge, the doorbell queue's registers (-0.218
ns). In 3dd677c the six mask registers met by 0.025 ns and the
doorbell queue by 0.344 ns on the same kind of path. Loading the priority
registers through the arbiter's take clock gate, as its operation registers
are, would leave the take a single load there, and is the next step we know
of. It was not tried.

Synthesis does not keep the depth that the RTL gives. The flow maps with ABC's
area script (``ABC_AREA = 1``), which recovers area on paths that are shorter
than the longest one. The path from the FIFOs' output valid, whose RTL did not
change between ``f799dea`` and ``6a3c5c7``, had 14 logic cells at synthesis in
the first and 18 in the second.

Design WNS moved from -1.257 to -1.658 and -1.933 ns over the three
placements, in families that this round did not touch (in 1533e53 the S2
credit compare at -1.933 ns, the trackers at -1.342 ns and the SRAM inputs at
-1.073 ns), which is within the run-to-run spread of the record Timing round
5. Each RTL was placed once, so the family figures carry the same spread.

The arbiter and doorbell intake of ``f799dea`` were compared with those of
``67ef088`` in a random simulation of 400,000 cycles, and the arbiter of
``1533e53`` with that of ``3dd677c`` over 300,000 cycles, with every output
equal and an injected fault caught each time. These simulations are not kept
in the repository. The request registers of ``3dd677c`` were checked by the
bench alone. Every commit gives the bench's figures of before (99.29, 99.57,
8).