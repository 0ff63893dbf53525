First clock tree
================

Commit dd4e308 with the flow changes of this pass, which were not committed
when it ran: the SRAM clock hooks, the post-tree repair, the tree settings in
``flow/config.mk`` and the east routing gap of the tracker pairs. The run took
the round-3 netlist through floorplan, placement and the tree on 8 threads with
the ORFS steps ``do-floorplan``, ``do-place`` and ``do-cts`` (11.7 minutes of
placement and 12.9 of tree and repair). Timing below is from the functional
constraints of sign-off, one corner per session, with parasitics estimated
from placement (``scripts/corner_timing.tcl``).

Tree and SRAM clocks
--------------------

A trial tree on an earlier placement, with buffers every 100 um on the trunk,
reached 3.02 ns at a bank's ``A_CLK``, past the limit of 3.0 ns, because the
tree builder put the twelve SRAMs on its macro tree and balanced them against
the clock gates. Here the ``A_CLK`` pins come off before the tree is built
(``flow/sram_clock_detach.tcl``), and afterwards each one is hung on a tree
buffer through a chain of two or three buffers at most 500 um apart
(``flow/sram_clock_attach.tcl``)::

    SRAM clocks: u_context_pipe.g_bank[2].u_bank.u_memory/A_CLK at 2.16 ns
    SRAM clocks: u_context_pipe.g_bank[0].u_bank.u_memory/A_CLK at 2.25 ns

On the placement before the east gap, a first target of 1.6 to 1.9 ns kept
2.0 ns of slack on the read path, but the bank write enables lost setup one
for one, and the repair then stalled
for several hundred rounds on ``g_bank[3].u_bank.u_memory/A_WEN`` at
-1.60 ns, a path of 8 ns of logic from ``c5_valid`` in the RTL. At 2.2 ns
the read path keeps about 1.8 ns, and the data and mask inputs needed hold
cells only where their flops sit on late leaves.

Buffers every 200 um on the trunk (``CTS_BUF_DISTANCE``) took the latest
register from 3.04 to 2.56 ns on an earlier placement of the same design.
Leaves take at most 8 sinks (``CTS_CLUSTER_SIZE``), as the fanout limit of
8 holds on clock nets too.

Repair
------

``flow/post_cts.tcl`` reads the flow's constraints again against the built
tree and repairs setup with ``scan_en`` and ``test_mode`` held low, as the
functional mode holds them. Left free, they made 11,622 endpoints fail
instead of 2,270, nearly all of them scan enable pins timed at 7.8 ns. Each
endpoint gets 5 passes and 20% of the violating endpoints are worked on,
because the unbounded repair kept trying the same RTL path. Chains of more
than four rebuffers are taken out afterwards by name (44 here, for which
``remove_buffers`` reported 57 buffers removed, a difference that was not
traced), and hold is repaired at both corners with the test ports free again.

On that placement a first hold repair allowed setup to get worse, and one of
its 430 delay cells landed on the worst path (``action_chain[3]`` to
``s2_device_length[3]``) and cost it 0.62 ns. The repair now keeps setup, which
placed 509 delay cells and met every hold check with the 50 ps margin.

Results
-------

Insertion delay and port skew come from ``scripts/insertion_delay.tcl``
without the derates for on-chip variation (the derated latest arrival in
brackets). Port skew is the largest distance of a port register's clock
arrival from the mean of all port registers of its clock.

.. list-table::
   :header-rows: 1

   * - figure
     - trial tree (earlier placement)
     - this run, slow
     - this run, fast
   * - ``core_clk`` insertion delay (ns)
     - 2.13 to 3.02
     - 2.06 to 2.77 (2.91)
     - 1.06 to 1.58 (1.66)
   * - ``link_clk`` insertion delay (ns)
     - 1.85 to 2.23
     - 1.63 to 1.91 (2.00)
     - 0.83 to 1.09 (1.15)
   * - port skew, ``core_clk`` / ``link_clk`` (ns)
     - not measured
     - 0.244 / 0.155 (411 / 770 registers)
     - 0.219 / 0.218
   * - SRAM ``A_CLK`` (ns, derated)
     - up to 3.02
     - 2.16 to 2.25
     - --
   * - setup WNS / TNS (ns)
     - --
     - -1.801 / -836.6
     - met
   * - hold WNS / TNS (ns)
     - --
     - met
     - -0.031 / -0.4

The setup repair took the functional view from -3.63 ns and -2,597 ns over
2,087 endpoints to -1.81 ns and -859 ns over 1,270, with 473 cells sized up,
179 buffers added and 13 removed, for 0.3% of area. Taking out the 44
chained rebuffers then gave -1.77 ns and -825 ns. Hold repair found 511
endpoints and added 509 delay cells. Only 15 of them, on 12 pins, sit in
front of an SRAM input, against the 1,650 to 3,300 that the plan budgets
(the design review, finding R10), because the SRAMs are clocked no later
than most of the flops that drive them. The design area after the tree is 2,096,497 um2,
60% of the core, which leaves room for the timing ECO.

The insertion-delay script was seen to fail on two bad inputs, both on the
tree of the placement before the east gap. With ``LIMIT_NS=2.5`` it reported ``FAIL slow core_clk: insertion delay 1.764 to
2.836 ns`` and exited with 1. On a tree built with the SRAM clock pins left
detached it reported ``FAIL slow: 12 sinks without exactly one of core_clk and
link_clk`` and exited with 1.

The fast-corner hold misses are ``reg_rdata`` outputs, by up to 31 ps. The
flow repaired hold with both corners loaded in one session and a margin of
50 ps, and these outputs did not show there. The output budget counts from
the mean clock arrival, which a session with both corners may take from the
slow one. That cause is likely but was not checked.

What failed or went unchecked
-----------------------------

* Setup misses by about 1.8 ns at the slow corner. The worst paths are the
  RTL's (the S2 burst-length and credit logic, the head ``next`` fields, the
  clock gate enables of the heads and the bank write enables) and no sizing
  closes them.
* The clock gates sit at about 1.4 ns on the macro tree while their enables
  come from flops at 2.5 ns, so every gate enable loses about 1 ns against a
  plain flop endpoint.
* Insertion delay is read here from placement estimates. At global route it
  read 3.40 ns, derated, and the routed figure was not measured in this pass
  (the record First route).
