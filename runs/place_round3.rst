Placement after timing round 3
==============================

Commit dd4e308 was taken through synthesis and placement with
``make placed-timing NUM_CORES=8`` (19 minutes), and sign-off's size check read
the synthesized netlist::

    figures: synth_cells=127800 logic_cells=60437 registers=8011
    wns max -2.24
    tns max -1481.2
    u_ready_lists.g_head[4].next_field[0]$_DFFE_PP_/D    7.18    9.43   -2.24 (VIOLATED)

The die is 2,185.92 x 1,640.52 um at 52.0% starting utilization. An earlier
run of the same RTL at six threads gave the same WNS and TNS.

The round moved every compare that the C4 forwarding used to make in its own
cycle one cycle earlier. The C5 write's index is matched against the stage
indices as the pipeline advances, and the match vectors are registered. The
C5 bank and the slot-A bank travel as one-hot vectors, and the freeze compares
queue room against thresholds instead of counting the writes it needs. Each
operation kind gives its own readiness to the append decision, each port has
its own remove decision, and the heads' chain indices moved behind the
``next`` clock gate, which took about 700 flops off the freeze multiplexers.
Two clock gates were added, one for the pipeline's stage registers and one for
the arbiter's slot-A register. The bench gives the same figures as before
(event rate 99.29%, burst rate 99.57%, ERDY latency 8 cycles).

.. list-table::
   :header-rows: 1

   * - figure
     - depth 8 before the round (541f357)
     - this run (dd4e308)
   * - logic_cells
     - 62,124
     - 60,437
   * - flops
     - 7,964
     - 8,011
   * - WNS (ns)
     - -3.84
     - -2.24
   * - TNS (ns)
     - -3,998
     - -1,481
   * - clock gates
     - 109
     - 111

The worst paths now start at the S2 burst length and run through the remove
decision (the length compared with the port's host credits, about 2.2 ns) into
the append decision and the heads' ``next`` fields. Next come the S1 choice
(S2 length, credits and sequence, -1.9 to -1.3 ns), the C5 match registers at
the end of the late write index (-1.7 to -1.5 ns), the C3 merge into the base
and hold words (-1.5 to -1.1 ns) and the eligibility flags (-1.0 ns). The
target of about -0.39 ns at placement is still missed, so the placed WNS stays
in the pending list.
