SRAM inputs from registers at the pins
======================================

The first sign-off run found the SRAM inputs of the eight banks and four
trackers the second-worst setup family (-2.62 ns at bank 3's ``A_DIN[39]``,
whose slew was 4.3 ns) and the source of most slew and capacitance misses. At
placement the worst of them were ``A_WEN``, ``A_ADDR`` and ``A_MEN`` of the
banks, about 30 cells from ``u_event_arbiter.opa_valid`` through the read and
drain decision. The data and mask came from the write queues through the queue
head mux, which the placer put in the pipeline centre, 700 to 850 um from the
pins. The tracker data and address came from one store register in the
scheduler, shared by four trackers 1.3 mm apart.

Changes
-------

Each bank now registers, at its pins, the entry at its queue head and the one
behind it, as this cycle's writes leave them, together with which of the two
is at the head in the next cycle (``use_second`` after a drain, ``use_head``
otherwise, neither during the sweep). ``A_DIN`` and ``A_BM`` are one AND-OR
gate from these registers, with no other input. The queue, its drains and the
patch are unchanged, and no operation moves by a cycle, so the pipeline model
and the reference model were not changed or rerun. The bench gives the figures
of the freeze (event rate 99.29%, burst rate 99.57%, 7,423 cycles, ERDY
latency 8) after every commit.

Each tracker registers the scheduler's command while S2 grants on its port, and
its own lowest free tag and ``store_valid`` in every cycle. ``A_DIN`` and
``A_WEN`` come straight from these registers.

Three runs on the way decided the final form:

* ``57dba1a``, synthesis only (its placement was stopped): overlaying every C5
  write on both head entries (``7561d85``) took synthesis to 62,839 logic
  cells, against 56,065 at the freeze. A head entry changes only in an empty
  queue or a queue of one, and then takes the first C5 write to its bank,
  which ``6c196ce`` uses, and it synthesizes to 60,373.
* ``6c196ce``: the four trackers' copies loaded the same command in every
  cycle, and synthesis merged them into one register in tracker 3, which drove
  tracker 3's ``A_DIN[43]`` from 770 um and trackers 0 and 1 as well. The copy
  now loads only while S2 grants on its port (``4bdcfb8``).
* ``4bdcfb8``: ``A_DIN`` of the banks fell to -0.17 ns (+2.20 ns at the
  freeze, 8 threads). The path ran from ``init_done`` to the sweep gates of
  768 pins through twelve placement buffers. Both choice registers are now
  low during the sweep and give its zero data and full mask, so the gate is
  gone (``fb3a2c4``).

What was left out
-----------------

``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN`` of the banks still come from
the read and drain decision of their own cycle. A read in cycle t needs the
freeze of cycle t, which C4's writes of cycle t-1 decide (the C5 room counts),
and the refill and slot-A requests of cycle t. Registering the decision a
cycle ahead would need the freeze predicted a cycle ahead. Letting a bank act
on a prediction and cancel it on the freeze would move drains in frozen
cycles, and the freeze relies on every bank draining while frozen, so that
needs a change to the pipeline model and its proof, which we did not make.
The drain row behind ``A_ADDR`` now comes from the bank's registers.

The trackers' ``A_MEN``, ``A_REN`` and the lookup side of ``A_ADDR`` still
come from the completion intake's word register (``lookup_tag``,
``word_valid``, ``word_port``, ``word_credit_return``, ``lookup_ring_empty``)
through one to four gates. A copy in each tracker would be loaded from
``cpl_data`` and so be one more port register, in the tracker corners, under
the port-register skew limit that the first sign-off run already missed. It
was not made.

Registers behind each SRAM input
--------------------------------

Instance names of the synthesized netlist, for a placement script that puts
them in front of their pins. ``b`` is 0 to 7 and ``p`` is 0 to 3.

================================  ======================================================================
pins                              driven by
================================  ======================================================================
bank ``A_DIN[47:0]``              ``u_context_pipe.g_bank[b].u_bank.entry_data*`` (two entries) and
                                  ``u_context_pipe.g_bank[b].u_bank.use_head``, ``use_second``, one
                                  AND-OR gate
bank ``A_BM`` outside [41:31]     ``u_context_pipe.g_bank[b].u_bank.entry_link*``, ``use_head``,
                                  ``use_second``, one gate (bits 41 to 31 are tied high)
bank ``A_ADDR[7:0]``              the read and drain decision over ``u_context_pipe.sweep_row*``,
                                  ``u_event_arbiter.opa_index*`` or the ready lists' refill index,
                                  and ``u_context_pipe.g_bank[b].u_bank.entry_row*`` with the choices
bank ``A_MEN``, ``A_WEN``,        the read and drain decision (``u_event_arbiter.opa_valid``,
``A_REN``                         ``opa_banks``, ``u_context_pipe.queue_count``, ``c5_at_least``,
                                  the refill request, ``init_done``)
tracker ``A_DIN[45:0]``           ``g_tracker[p].u_burst_tracker.store_data*`` (bits 63 to 46 are
                                  tied low)
tracker ``A_WEN``                 ``g_tracker[p].u_burst_tracker.store_valid``
tracker ``A_ADDR[5:0]``           ``g_tracker[p].u_burst_tracker.store_tag*`` or
                                  ``u_completion_intake.lookup_tag*``, selected by ``store_valid``
tracker ``A_MEN``, ``A_REN``      ``store_valid`` and the completion word registers
================================  ======================================================================

Results
-------

Both databases were placed with ``NUM_CORES=3 make place``, the freeze RTL
from commit ``67ef088`` in a separate work folder and the new RTL at
``fb3a2c4``, on the same flow. Slack is the slow corner with ideal clocks and
sign-off's maximum-RC capacitance (``ODB=... STAGE=place openroad -exit
scripts/path_families.tcl``), and the distances and slews come from ``ODB=...
SPEF= LIMIT_UM=100 openroad -exit scripts/sram_inputs.tcl``. The pin classes
were split out of the same query. The 8-thread database of the record
Placement with the write-queue registers fixed at the bank pins, placer
alone, gives figures
within 0.1 ns and 15 um of the 3-thread one (SRAM inputs -1.614 ns, longest
826.1 um, worst slew 0.660 ns)::

    before  SRAM inputs  -1.692  30 cells  8.371 ns cell  0.355 ns wire
    after   SRAM inputs  -1.807  30 cells  9.696 ns cell  0.140 ns wire
    before  longest_um 839.8  worst_slew_ns 0.655  (bank 1 A_MEN <- place42154 sg13g2_buf_16)
    after   longest_um 914.1  worst_slew_ns 0.568  (bank 0 A_DIN[6] <- place56732 sg13g2_buf_16)

=========================================  ====================  ====================
figure                                     before (``67ef088``)  after (``fb3a2c4``)
=========================================  ====================  ====================
gates and flops at synthesis, no buffers   56,065 and 8,045      60,965 and 9,135
starting utilization                       52.0%                 55.2%
WNS, TNS                                   -3.08 ns, -813.9 ns   -2.54 ns, -2,090.9 ns
SRAM inputs, worst path and its depth      -1.69 ns, 30 cells    -1.81 ns, 30 cells
bank ``A_DIN``, ``A_BM``                   +1.96 ns, +2.10 ns    +3.53 ns, +4.26 ns
bank ``A_ADDR``, ``A_MEN``                 -1.51 ns, -1.14 ns    -1.81 ns, -1.30 ns
bank ``A_WEN``, ``A_REN``                  -1.69 ns, -0.11 ns    -1.27 ns, -1.12 ns
tracker inputs, worst                      +2.40 ns (``A_MEN``)  +2.79 ns (``A_MEN``)
longest driver to pin                      839.8 um              914.1 um
worst slew at an SRAM input                0.655 ns              0.568 ns
bank data and mask pins beyond 100 um      215 of 680            324 of 680
bank address and enable pins beyond 100 um 77 of 88              77 of 88
tracker pins beyond 100 um                 118 of 220            19 of 220
=========================================  ====================  ====================

The data and mask pins gained 1.6 to 2.2 ns, and their worst slew fell from
0.655 to 0.568 ns. Most tracker inputs are now driven from within 100 um. The
family's worst path is still the bank address and enables, whose design did
not change, and it moved by 0.12 ns, well within the spread between
placements. The new registers add 26 failing endpoints: ``use_head`` and ``use_second`` of every bank, which
take the drain decision like ``A_WEN`` (-1.08 ns, against -1.27 ns at
``A_WEN``), and ten ``store_data`` bits of the trackers (-0.15 ns), because
the command's select from the 32 head words now runs to the tracker corners.

The bank data pins are farther from their drivers than before. The placer
pulls the head-entry registers and their gate toward the queue logic in the
pipeline centre, and a ``sg13g2_buf_16`` then drives the pin, up to 914 um
away. These distances shrink only once a placement script puts the registers
of the table above at their pins, which this run does not do.

Most of the rise in TNS is in the ready-list heads (1,215 endpoints, -1,382.8
ns, against 1,081 and -265.1 ns before), which the change does not touch. Two
earlier placements of nearly the same RTL gave a TNS of -671.7 ns
(``6c196ce``) and -2,180.5 ns (``4bdcfb8``).

At ``fb3a2c4`` sign-off's mutant check caught 26 of 30 and 20 of 20, with the
survivors 1, 16, 18 and 28 of the record Mutants, and coverage was 100% of
lines and 99.30% of branches (``signoff run ... --only
lock,design,bench,coverage,mutants -j 3``). After the merge with the RTL of
the S1 snoop matches (``0e369f5``) the same check gave the same counts and
survivors, and coverage of 100% and 99.30%.

Not checked
-----------

The run stops at placement. No clock tree, hold repair, routing or sign-off
run was made on this RTL. Once the new registers sit at the data and mask
pins, those pins need the hold delay of the plan's section SRAM input hold,
which placement does not show. The pipeline model and the reference model were not
rerun, since no cycle moved, and sign-off's equivalence, gate-level and size
checks did not run.

Withdrawn
---------

With the outline of the RTL freeze fixed, the head-entry registers of the
banks took the starting utilization from 52.0% to 55.2% (55.4% with the rest
of the round), against the specification's 52%. Their bank data and mask pins
already had 2 ns of slack before them, and the bank address and enables, the
family's worst paths, are unchanged by them. The bank commits (``7561d85``,
``6c196ce``, ``fb3a2c4``) were reverted in the merge of the round, and the
trackers' store registers stay.
