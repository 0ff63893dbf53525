Second clock tree
=================

The first sign-off run (the record First sign-off run) found ``core_clk`` at
3.57 ns at the slow corner (3.75 ns with derates) against the limit of 3.0 ns,
656 ps of clock slew at the bank-3 drain-patch registers at the typical corner
against 150 ps, and two port registers 15 ps outside the 0.5 ns skew window.
This pass rebuilds the tree from its sinks. The RTL is that of commit 611925a
(frozen) and the placement is the one of commit af6c2f3, copied with its
timestamps. The tree step ran twice with the ORFS target ``do-cts`` at 4
threads, each followed by global routing (``do-5_1_grt``, 4 threads): the
first tree run with the flow of commit 042e630 (15 minutes), and the second
with the flow of commit b2425e9 (23 minutes), which adds the fanout split
described under Global route.

Figures come from ``scripts/clock_tree_report.tcl``, one corner a session,
with parasitics estimated from placement on sign-off's RC view (capacitance
times 1.12 at the slow corner, 0.88 at the fast one) and clock wires on Metal4
and Metal5. The flow of commit af6c2f3 was run on the same placement for the
figures before (``do-cts`` at 2 threads, 15 minutes).

Cause
-----

We read the tree of the flow before the change on today's placement, with the
report's estimates. Four things made it late.

* The tree builder balances every gated subtree against the free registers
  with chains of delay buffers, up to the latest subtree (51 delay buffers).
  The register tree starts behind four of them, 0.59 ns at the slow corner, so
  every free register is about as late as the latest gated one::

      delaybuf_43_core_clk/A      (1002.7, 1493.1)   0.247 ns   slew 360 ps
      delaybuf_44_core_clk/A      (1031.0, 1330.6)   0.485 ns
      delaybuf_45_core_clk/A      (1058.9, 1168.0)   0.608 ns
      delaybuf_46_core_clk/A      (1086.7, 1005.5)   0.722 ns
      clkbuf_regs_0_core_clk/A    (1105.0,  839.2)   0.836 ns

  ``-delay_buffer_derate 0`` did not stop them: a trial with it still put in
  100 delay buffers.

* The clock port's driver reaches the first tree buffers over 1,166 um of
  wire (0.25 to 0.30 ns, 360 to 390 ps of slew), and the trunk has a buffer
  every 200 um, sized by the platform's clock wire, which has Metal2's
  resistance (2.5 ohm/um) although the router gives clock nets Metal4 and
  Metal5 (0.63 and 0.68 ohm/um). The register tree takes 10 stages of about
  0.12 ns, from 0.84 to 2.01 ns.

* A few leaf buffers drive a register far outside their cluster: the
  pipeline's ``install_chain[3]`` sees 462 ps of slew at the slow corner, and
  a leaf of 794 um feeds ``store_data_p[18]`` at 325 ps.

* The tree builder grouped the clock gates four to a leaf over up to 1,569 um.

The tree builder also moves each clock gate to the centre of its registers,
but only when the gate hangs on a clock's root net. Once a buffer stands at
the clock port, it no longer does: a trial tree left the scheduler's gate 909
um from its subtree's first buffer (0.69 ns, 791 ps of slew), and the
pipeline's advance gate 706 um. The hook therefore moves the gates itself.

Fix
---

The tree is now built in three steps, by the hooks ``flow/cts_pre.tcl`` and
``flow/cts_post.tcl`` and the settings of the Clock tree section of
``flow/config.mk``.

* Before the tree: clock wires are estimated with Metal4 and Metal5, each
  clock port gets an ``sg13g2_buf_16`` at its pin, every clock gate is moved
  to the centre of its registers, where its subtree's first buffer will
  stand, and the gates' own tree takes at most four gates within 100 um to a
  leaf. The trunk has a buffer every 400 um.
* After the tree: the delay buffers are taken out, and each gate whose
  registers miss the free registers' mean arrival by more than 0.1 ns is
  hung on the tree buffer whose latency, plus a buffer every 500 um, brings
  them nearest to it (straight on the buffer's net within 100 um). A leaf
  sink more than 200 um from its leaf buffer gets a buffer of its own, and in
  the second tree run a tree net with more than 8 loads is split behind
  buffers of 8.
* The SRAM clock pins follow the new tree at 1.35 ns, the early end of the
  registers, as 2.2 ns was on the old tree.

The first tree run printed::

    Clock gates: 121 moved to the centre of their registers
    [INFO CTS-0037] Total number of delay buffers: 46
    Delay buffers: 46 removed
    Clock gates: core_clk free registers 3298, mean arrival 1.474 ns, 89 gates
    Clock gates: link_clk free registers 85, mean arrival 0.891 ns, 32 gates
    SRAM clocks: u_context_pipe.g_bank[0].u_bank.u_memory/A_CLK at 1.43 ns
    SRAM clocks: g_tracker[3].u_burst_tracker.u_command_ram/A_CLK at 1.31 ns

39 of the 121 gates moved to another tap, 82 stayed where the tree builder
hung them, and 85 leaf nets had far sinks. Of the gates that stayed, most
(ready-list heads and bank capture gates) are 0.1 to 0.2 ns late with no
earlier buffer near them.

Trial trees on the same placement, before any repair (slow corner, the free
registers' range and the latest register). The last three had the port
buffers and the leaf buffers, and the last one differs from the tree runs only
in its SRAM target of 2.2 ns:

.. list-table::
   :header-rows: 1

   * - tree
     - free registers (ns)
     - latest register (ns)
     - clock slew at the typical corner
   * - the builder's balancing, clock wires on Metal4 and Metal5, gate clusters within 100 um
     - 2.31 to 2.70
     - 2.75
     - 406 ps, 7 pins over 150 ps
   * - delay buffers out, gates hung by target, buffer every 200 um
     - 1.66 to 2.07 (mean 1.81)
     - 2.47
     - --
   * - the same, buffer every 400 um
     - 1.33 to 1.77 (mean 1.49)
     - 2.45
     - --
   * - and gates at the centre of their registers
     - 1.25 to 1.71
     - 1.81
     - 124 ps

Results
-------

After the tree and its repair (``4_cts.odb``), before and after (the second
tree run; the first differs by at most 0.05 ns in these figures):

.. list-table::
   :header-rows: 1

   * - figure
     - flow of af6c2f3
     - second tree run
   * - ``core_clk`` slow, min / mean / max (ns)
     - 1.58 / 2.21 / 2.55
     - 1.25 / 1.50 / 1.82
   * - ``core_clk`` slow, latest with derates (ns)
     - 2.68
     - 1.91
   * - ``core_clk`` typical, min / mean / max (ns)
     - 1.00 / 1.39 / 1.68
     - 0.80 / 0.97 / 1.18
   * - ``core_clk`` fast, min / mean / max (ns)
     - 0.67 / 0.93 / 1.19
     - 0.54 / 0.67 / 0.85
   * - ``link_clk`` slow, min / mean / max (ns)
     - 1.29 / 1.36 / 1.44
     - 0.85 / 1.09 / 1.33
   * - ``link_clk`` typical / fast, max (ns)
     - 0.90 / 0.61
     - 0.86 / 0.58
   * - free ``core_clk`` registers, slow (ns)
     - 2.14 to 2.53
     - 1.25 to 1.71
   * - bank-3 patch subtree, slow: gate, registers (ns)
     - 1.37, 2.38 to 2.48
     - 0.91, 1.53 to 1.68
   * - pipeline advance subtree (424 registers), slow (ns)
     - 1.05, 2.03 to 2.55
     - 0.59, 1.44 to 1.75
   * - burst scheduler advance subtree (169 registers), slow (ns)
     - 1.37, 2.13 to 2.18
     - 0.75, 1.51 to 1.72
   * - SRAM clock pins, slow (ns)
     - 1.58 to 1.80
     - 1.25 to 1.37
   * - clock slew, typical (worst pin)
     - 406 ps, 7 pins over 150 ps
     - 124 ps, none over
   * - clock slew, slow (worst pin)
     - 462 ps, 10 pins over 150 ps
     - 158 ps, 3 pins over
   * - port skew ``core_clk``, slow / typical / fast (ns)
     - 0.42 / 0.25 / 0.16
     - 0.27 / 0.16 / 0.09
   * - port skew ``link_clk``, slow / typical / fast (ns)
     - 0.08 / 0.06 / 0.05
     - 0.27 / 0.19 / 0.14
   * - clock nets with more than 8 loads
     - 0
     - 0 (2 of 32 in the first tree run)
   * - setup before / after repair, functional view, slow: TNS (ns)
     - -1,082 / -191
     - -790 / -88
   * - setup after repair, WNS (ns)
     - -2.17
     - -1.82
   * - hold endpoints found, delay cells added
     - 749, 709
     - 517, 358
   * - design area
     - 2,133,769 um2
     - 2,122,670 um2

The flow's own latency report at the end of the repair (both corners in one
session)::

    Clock core_clk
       0.56         network latency g_tracker[3].u_burst_tracker.u_command_ram/A_CLK
               0.97 network latency u_burst_scheduler.store_data_p[9]$_DFFE_PP_/CLK
    worst slack max -1.83
    worst slack min 0.05

The ``link_clk`` port registers spread more than before (0.27 ns against
0.08 ns), because the FIFO entries are gated and their registers come 0.2 to
0.4 ns after the free link registers, which the tree builder had padded with
delay buffers to match. It stays within the window of 0.5 ns at every corner.

Global route
------------

Both tree runs went through the flow's global routing and its repair
(``do-5_1_grt``, 4 threads, 57 and 56 minutes). The same placement was routed with the
flow of af6c2f3 in the build of that commit, which gives the figures before.
The router ended with 423 of overflow after 15 rounds (433 before), with
Metal4 and Metal5 at 33.6% and 34.7% of their tracks (33.9% and 34.9%
before). The flow's own report at the end of the stage, functional view, both
corners in one session::

    Clock core_clk
       1.22         network latency u_context_pipe.a3_hold_word[41]$_DFFE_PP_/CLK
               3.35 network latency u_ready_lists.g_head[16].tail_field[10]$_DFF_P_/CLK
    Clock link_clk
       0.82         network latency g_port[0].u_intake_fifo.g_entry[3].entry_word[5]$_DFF_P_/CLK
               1.43 network latency g_port[3].u_intake_fifo.g_entry[6].entry_word[9]$_DFF_P_/CLK
    worst slack max -4.35
    worst slack min -0.45
    tns max -1485.59

.. list-table::
   :header-rows: 1

   * - at global route, slow corner
     - flow of af6c2f3
     - first tree run
     - second tree run
   * - ``core_clk`` latency (ns)
     - 1.60 to 4.43
     - 1.22 to 3.35
     - 1.22 to 2.37
   * - ``core_clk`` latency, fast corner (ns)
     - --
     - 0.58 to 2.36
     - 0.58 to 1.33
   * - ``link_clk`` latency (ns)
     - 1.24 to 1.54
     - 0.82 to 1.43
     - 0.82 to 1.43
   * - setup WNS / TNS, functional view (ns)
     - -4.54 / -1,025
     - -4.35 / -1,486
     - -4.64 / -428
   * - hold WNS, functional / flow view (ns)
     - -0.91 / -1.13
     - -0.45 / -0.94
     - -0.85 / -0.85
   * - overflow after 15 rounds
     - 433
     - 423
     - 434

In the first tree run the latest registers are five of ready-list head 16,
behind one leaf net whose slew reads 2.81 ns in that session. The build of af6c2f3 shows the same at
head 17 (2.74 ns) and at a leaf of the register tree (2.90 ns, the 4.43 ns
above). Both are leaf nets after the repair's incremental routes, and were not
traced further. Setup TNS at global route is worse than before while WNS is
better; the worst paths are the S2 credit compares in both, and the cause of
the TNS difference was not traced.

The same session flagged two clock nets with 32 loads against the fanout
limit of 8: the first buffers of the pipeline's and the scheduler's advance
subtrees, whose H-trees collapsed to one level with a buffer every 400 um. The
post-tree hook now splits any tree net with more than 8 loads behind buffers of
8. The second tree run has no clock net with more than 8 loads (counted on
its database from both clock ports). At its global route the latest register
is ``g_patch[7].word[23]`` at 2.37 ns, and the flow's list of slew misses
holds no clock pin::

    Clock core_clk
       1.22         network latency u_context_pipe.a3_hold_word[41]$_DFFE_PP_/CLK
               2.37 network latency u_context_pipe.g_patch[7].word[23]$_DFFE_PP_/CLK
    worst slack max -4.64
    worst slack min -0.85
    tns max -427.88

What failed or went unchecked
-----------------------------

* No detailed route, extraction or sign-off run was made of this tree, so the
  routed insertion delay, typical-corner clock slew and port skew that
  sign-off judges are not known. The figures above are estimates from
  placement and the flow's own report at global route.
* In the first tree run the latest register at global route (3.35 ns, head
  16) sits behind a leaf net whose slew reads 2.81 ns after the repair's
  incremental routes. That net, and the same kind of net in the build before,
  were not traced, and the second tree run did not show it.
* A separate session that read the global route's guides gave much lower
  latencies (``core_clk`` at most 1.39 ns at the slow corner), but the guides
  are written before the repair at global route and the session warned of
  missing routes, so those figures are not used.
* The gates of the ready-list heads and the bank capture registers stay 0.1
  to 0.2 ns after the free registers. Their subtrees take about 0.6 ns below
  the gate, and no buffer early enough stands near them. Cloning the widest
  gates towards their registers was not tried, since the netlist would then
  hold clock-gate latches that the RTL does not.
* Setup TNS at global route moved from -1,025 ns before to -1,486 ns in the
  first tree run and -428 ns in the second, and WNS from -4.54 to -4.35 and
  -4.64 ns, on the same RTL paths (the S2 credit compares). The spread was not
  traced, and the worst paths are the RTL's own.
* Hold at global route misses by 0.85 ns in the second tree run (0.91 ns
  before) at the data inputs of the trackers' SRAMs (``A_DIN[12]`` of
  tracker 3, then tracker 2), which the repair there left. Whether the new
  hang point of the SRAM clocks at 1.35 ns plays a part was not traced.
* ``-delay_buffer_derate 0`` on ``clock_tree_synthesis`` left the tree
  builder's delay buffers in place (100 of them in a trial). The hook removes
  them by their ``delaybuf_`` names, which depends on the tool's naming.
