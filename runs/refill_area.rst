Refill candidates and area
==========================

The throughput repair of ``5d44cf2`` (record Rotation traffic) left two
faults. Its retry candidates were chosen from one pointer shared by the eight
banks, so a chain that waited on a busy bank could be passed over by the same
other chains again and again (record Refill wait order). It also took the
starting utilization from 53.0% to 56.3% in the locked outline, against
52% +- 1. This record covers the RTL change that mends the first and brings
the second to 53.4%, made once and laid out once.

Cause of the area
-----------------

We synthesized copies of the RTL with the flow's own script and read the
starting utilization that the floorplan step prints. The same script with
every module kept showed where the area went between the RTL before the
repair (``ac54b4c``) and the repaired RTL with per-bank pointers, in um2
without buffers:

===============  ==========  ===========  ========
module           ``ac54b4c`` per-bank     change
===============  ==========  ===========  ========
context_pipe     376,545     346,011 [1]  -30,534
ready_lists      314,892     373,877      +58,985
===============  ==========  ===========  ========

[1] already with the queue rewrite below; with the RTL of ``5d44cf2`` the
context pipeline was about 75,000 um2 larger than before the repair.

In the context pipeline the fourth queue entry cost little as flops. Most of
its area was the forwarding, which applied the entries to the captured word
one after another in age order, each through a multiplexer by age, and the
enqueue, which chained one multiplexer per C5 write port in front of every
entry. In the ready lists each bank searched all 32 chains for its candidate
in every cycle and selected the candidate's row through a 32-way multiplexer.
The flow maps for delay, so these wide, deep selects grew well beyond their
size under an area mapping. With the modules synthesized alone, the rows
cost 45,000 um2 and the pointer compares 31,000 um2.

Fix
---

* Each bank has its own retry pointer, moved only when its own candidate
  goes.
* In a cycle at most one candidate goes and at most one chain starts to
  wait, so the next cycle searches the waiting chains for that one bank, and
  the new chain is compared with its bank's candidate. The other candidates
  hold, because a waiting chain's head does not change. The search starts
  from registers loaded with the retry: the chains from the bank's new
  pointer on, the chains whose head is in that bank, and the chain that
  starts to wait, whose bank comes with it. The chains from the pointer on
  and the wrap-around are searched side by side, and the one-hot pick selects
  the row without a decode.
* The queue forwarding takes the newest matching entry for the ``next`` field
  and the newest matching full write for the rest of the word, one-hot.
* Each queue entry takes its C5 write one-hot.

The four-entry queues stay. Three entries with per-bank pointers missed the
rates on the rotation traffic (below).

Trials
------

Starting utilization printed by the floorplan step for copies of the RTL,
each with the flow of ``a4948d1``:

==================================================  ===========
RTL                                                 utilization
==================================================  ===========
``ac54b4c``, before the repair                      53.0%
``5d44cf2`` with per-bank pointers                  56.2%
the same, ABC's delay target at 7.8 ns              56.2%
the same, ABC's area script                         55.8%
the same, three queue entries                       54.7%
forwarding one-hot                                  54.9%
forwarding one-hot, three queue entries             53.6%
forwarding and enqueue one-hot                      54.0%
the same, entry clock gates                         53.7%
the same, ABC's area script                         53.8%
entry clock gates, candidate rows one-hot           53.3%
one search for all banks                            52.7%
the search from registered inputs                   52.9%
the same without the entry clock gates              53.4%
the same, ABC's area script                         53.2%
==================================================  ===========

Two more one-hot selects, the new chain decoded in the search instead of
registered and each slot's C3 bank word picked from a decoded bank, made the
modules larger when synthesized alone and were dropped.

The flow's ABC script got a delay target of 0, since the platform reads the
period from a number in the constraints and ours computes it. A target of
7.8 ns changed nothing, because the target only steers ABC's buffering and
sizing and the flow removes the buffers before the floorplan.

Three queue entries with per-bank pointers, workload on seeds 2 to 21, least
rate of the event and burst rates:

=========================================  ========  ===============================
refill kept off a queue of                 period    result
=========================================  ========  ===============================
two writes or more                         7.8 ns    seed 8: 98.40% / 94.32%, failed
two writes or more                         7.5 ns    seed 11: 98.16% / 96.52%, failed
one write or more                          7.8 ns    seed 8: 99.52% / 98.72%, failed
one write or more                          7.5 ns    seed 2: 99.04% / 97.60%, failed
=========================================  ========  ===============================

Every failing seed ran variant c, with the events sent to idle contexts.

The search took two more builds to come off the worst path. Its first form
selected the searched bank's pointer and compared it with every chain in the
search cycle (``make placed-timing``)::

    u_ready_lists.retry_row[57]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.20    8.63   -1.43 (VIOLATED)

With the chains from the pointer on registered, the same endpoints read -3.87
ns. The path then began at ``search_bank``, which selected each chain's bank
bit through a buffer tree of 256 loads, and went through the wrap-around
choice and a long carry of the pick. We stopped both builds after their clock
tree. The third form registers each chain's bank bit and the new chain with
the retry and searches both halves side by side. Its placement reads -1.01 ns
(TNS -125.8 ns), at ``s2_grant`` of the scheduler as before the change, and
no retry register is among the worst paths.

========================================  ===========  ===========  ==========
search                                    utilization  placed WNS   placed TNS
========================================  ===========  ===========  ==========
pointer selected and compared             52.7%        -1.43 ns     -871.8 ns
chains from the pointer registered        52.8%        -3.87 ns     -410.2 ns
bank bits and new chain registered        52.9%        -1.01 ns     -125.8 ns
========================================  ===========  ===========  ==========

The utilization is the floorplan step's print. ``make check-floorplan`` on
the third build reads 53.0%, inside 52% +- 1.

That build also gave every queue entry its own clock gate, 32 gates that took
the place of the entries' load multiplexers. Its global route failed. The tree
builder gave each entry's gate a tree of its own over the 57 flops of the
entry, which sit beside their bank's logic, and the first global route left
196 overflow in Metal3 to Metal5 at the mouth of the bank column (x 590 um, y
965 to 1,065 um), where the congestion report names the entries' clock nets::

    Metal5          682673        216686           31.74%             5 /  0 / 181
    violation type: Horizontal congestion
        srcs: ... net:clknet_4_4__leaf_u_context_pipe.g_queue\[3\].g_entry\[2\].entry_clk ...

The gated entries also started 470 hold misses at global route (-0.99 ns at
``queue_data``, 387 hold buffers). After the antenna repair's diodes the
incremental route stopped with ``GRT-0232 Routing congestion too high``. We
took the gates out again (``d11d724``). ``make check-floorplan`` then reads
53.4%, over the target by 0.4%, and the miss stays on the pending list. That
build places at -0.89 ns (TNS -115.8 ns), at the C5 write counts of the
context pipeline.

Checks of the rewrite
---------------------

The forwarding and enqueue rewrite was proved equal to the context pipeline
of ``a4948d1`` with Yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``, 8,138 points proved). On a copy that takes the oldest
matching entry instead of the newest, the same script leaves 384 points
unproven and fails. The clock gates of the
entries were not part of a formal comparison. The bench, the seeds and the
four-state run cover them.

The one-hot rows were proved equal to the per-bank-pointer RTL with binary
rows, whose row of a bank without a candidate was masked to 0 for the proof.
That row only reaches the bank's address pins when the bank is not read for a
retry.

The single search changes the candidate registers only where the full search
would. Traces of the refill requests, candidates, rows and waiting chains in
every cycle were equal to those of the full search on twelve bench runs
(rotation variant c at 7.8 and 7.5 ns, the same-endpoint test and the workload
on seeds 3 to 11), and on four of them again after each of the two later
forms. ``make refill-bound`` now also checks, in every cycle, that
each bank's candidate is the first chain from its pointer among the chains
that waited on it a cycle before, and it fails a copy of the RTL in which a
new chain never replaces its bank's candidate.

Not checked
-----------

The Murphi model keeps the full search of every bank in every cycle, so it
checks the candidate order and not the single search.

Fifth attempt: SRAM tie cells and the register write word
----------------------------------------------------------

A breakdown of the floorplan database of ``d11d724`` by cell type gave the
starting utilization of 53.42% as 21.73% SRAMs, 16.75% scan flops (9,328),
0.61% tie cells (2,956) and the rest logic. Each SRAM input tied off had its
own tie cell, 1,856 of them, 0.38% of the core. Two registers carried data that
is already held elsewhere. The arbiter registered the staging word of the
register block with each operation (48 flops), and C2 to C4 carried it as
part of a 48-bit payload. The register port takes no access while a context
command is in the pipeline, so the staging word holds still until the command
is done, and C4 can take it straight from the register block.

The change shares a tie cell among up to eight tied inputs of one SRAM that
lie within 40 um along its pin edge (``TIE_SRAM_SPAN``), which is the two
BIST inputs of four data bits on a bank. The tie cell goes in front of the
middle of its pins, and ``flow/sram_antenna.tcl`` gives each such net one
diode there. The
arbiter's ``opa_wdata`` is gone, and the payload of C2 to C4 keeps only the
event fields (26 bits).

The floorplan step's print, and the sum of ``make check-floorplan`` (cells and
macros over the core of ``2_floorplan.odb``), each on a synthesis with the
flow's own script. The first two rows read that sum with a short OpenROAD
script, the last with ``make check-floorplan`` itself:

=============================================  ==================  =============
build                                          floorplan print     cells/core
=============================================  ==================  =============
``d11d724``                                    53.4%               53.42%
tie cells shared at the SRAMs, word from the   52.9%               52.91%
staging register
the same with refills kept off a queue of two  52.9%               52.8%
the same, that limit only while slot A holds   --                  52.9%
an operation (``562860f``)
=============================================  ==================  =============

The SRAM tie cells fell from 1,856 to 292 (100 tiehi, 192 tielo), and the
flops from 9,328 to 9,214. ``make check-floorplan`` on the build of
``562860f`` passes every item, the starting utilization at 52.9%. Its
placement reads -1.38 ns (TNS -49.7 ns, ``make placed-timing``), at the
scheduler's S2 credits, where that of ``828eafe`` read -0.90 ns (TNS -249.5
ns) at the C5 write counts.
