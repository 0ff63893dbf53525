Placement after timing round 4
==============================

Commit 611925a was taken through synthesis and placement with
``make placed-timing NUM_CORES=4`` (25 minutes), and sign-off's size check read
the synthesized netlist::

    figures: synth_cells=135416 logic_cells=64229 registers=8045
    wns max -1.22
    tns max -165.3
    g_port[3].u_intake_fifo.read_data[12]$_DFFE_PP_/D       7.20    8.42   -1.22 (VIOLATED)
    u_burst_scheduler.s2_device_length[0]$_DFF_P_/D         7.14    8.33   -1.19 (VIOLATED)
    u_burst_scheduler.s2_credits[4]$_DFF_P_/D               7.14    8.22   -1.08 (VIOLATED)
    u_event_arbiter.opa_banks[5]$_DFF_P_/D                  7.15    8.18   -1.02 (VIOLATED)

The die is 2,207.04 x 1,655.64 um at 52.0% starting utilization. The run
repeats the round's last trial run exactly (same WNS and TNS at the same
thread count).

The round took the S2 remove decision off its cycle. S1 now compares each
head's device limit with the host credits that S2 will see, which the
completion intake gives as the value its register loads next, and registers
two bits for the chosen head. The remove decision comes last in the list
occupancy, each list's tail is matched and decoded ahead of the list select,
the S1 port choice and the freeze are each worked out for both outcomes of a
late signal and selected last, and a registered count of C5 writes per bank
replaces the count the freeze made in its own cycle. Ten clock gates were
added for registers that the freeze holds and for the drain patches. The bench
gives the same figures as before.

.. list-table::
   :header-rows: 1

   * - figure
     - round 3 (dd4e308, 8 threads)
     - round 4 (611925a, 4 threads)
   * - logic_cells
     - 60,437
     - 64,229
   * - flops
     - 8,011
     - 8,045
   * - WNS (ns)
     - -2.24
     - -1.22
   * - TNS (ns)
     - -1,481
     - -165
   * - failing core_clk endpoints
     - 2,065
     - 456
   * - clock gates
     - 111
     - 121

The head families (``next`` and tail fields, C5 matches, drain patches) now
meet timing. What misses is spread over short families: the FIFO pop into the
arbiter's source round-robin (-1.22 ns, a family that moves by up to 0.8 ns
with placement), the S1 choice from the 11-bit snoop compares into the busy
heads (-1.19 ns), the bank address and enables behind ``init_done`` and the
freeze (-0.95 ns), the tracker's next tag (-0.86 ns) and the C3 merge (-0.65
ns). The next steps are to register the snoop matches from the C2 index, to
give S1 a next-credit value without the freeze, and to register the arbiter's
requests or a one-hot winner. The target of about -0.39 ns is still missed,
and logic cells rose by 6% to 64,229, above the 62,000 that sign-off reports as
planned and within its bar of 93,000.
