Port pause, first round
=======================

The port-pause revision (``xhci_sched_pause``) is a functional ECO on the
routed database of the 7.5 ns revision. ``make pause`` patches that database
by hand (``eco/pause_patch.tcl``), proves the patched netlist equivalent to
the synthesized netlist of the patched RTL with sign-off's equiv check, and
runs the ECO stage (``eco/close.tcl``) on it. Everything below comes from the
build of commit ``5547bb2`` at 8 threads, and the sign-off run
``pause_try1`` on its database.

Where the mask goes
-------------------

The plan allows the mask at the S0 registers' inputs or outputs. On the
7.5 ns revision (its sign-off extraction, slow corner, functional mode) the
worst paths were:

=============================================  ===========  ============
path                                           eligible     droppable
=============================================  ===========  ============
through the S0 register's output into S1       +1.166 ns    +0.802 ns
into the S0 register's input                   +0.432 ns    +0.492 ns
=============================================  ===========  ============

The ``PORT_PAUSE`` flops must sit on register-block leaves of ``core_clk``
(x 950 to 1,250 um, y 1,400 to 1,640 um), while the S0 registers lie at
y 760 to 850 um across x 1,160 to 1,910 um, so the pause nets run 600 to
1,500 um. At the outputs the pause path would add that distance to the S1
paths, whose least room is 0.80 ns. At the inputs the pause path ends at the
register itself, and only the mask gate is added to the input paths. The
mask therefore went to the inputs, so S1 sees a pause one step later than
the review assumed. The interface specification's bound (3 commands) and
resume cycle (a + 3) follow from that. A first draft with the mask at the
outputs had given 2 and a + 2, and the bench written from that draft failed on
the RTL with the mask at the inputs exactly there ("command number 3 ... at
most 2", "offered in cycle 3929, not 3928").

Patch
-----

``eco/pause_patch.tcl`` finds every net by register name and adds 94 cells:

=========================================  =====  ===============================
cells                                      count  purpose
=========================================  =====  ===============================
``sg13g2_sdfrbpq_1``                       4      ``port_pause[3:0]``
``sg13g2_mux2_1``                          4      write enable
``sg13g2_nor4_1``, ``nor3_1``, ``and3_1``,  6      address 0x068, write and read
``and4_1``, ``and2_1``, ``nor2b_1``               decode
``sg13g2_a21o_1``                          4      read select into ``reg_rdata[3:0]``
``sg13g2_nor2b_1``                         64     mask at each S0 input
``sg13g2_buf_2``                           8      two drivers of the masks a bit
``sg13g2_buf_1``                           4      scan outputs of the new flops
=========================================  =====  ===============================

The flops hang on the ungated leaves ``clknet_leaf_221``, ``204``, ``193``
and ``188`` of the register block, four sinks each before. Their reset and
scan-enable nets are those of a reset register on the same leaf. Each joins
one of the core chains of 555 flops (chains 8, 13, 6 and 7), after the member
nearest to it, so the core chains hold 555 or 556 flops. Sign-off's equiv
check proved the patched, unplaced netlist equal to the patched synthesis
(6 of 6 items, 36 s). The same patch on the base's clock-tree database had
passed the check too, before the 7.5 ns revision was rebuilt.

The first placement put each mask gate at the centre of its register, the
register's driver and the pause buffer, which pulled the gates hundreds of
microns from their registers. The ECO stage then found 34 mask and driver
nets with 1.0 to 1.4 ns edges and the functional mode at -1.859 ns before
repair. That run was stopped before routing. The script now places a mask
gate between its register and that register's old driver only (at most
58.5 um from the register after legalization).

ECO stage
---------

================================================  ===========  ===========
slow corner, functional mode                      setup        hold (fast)
================================================  ===========  ===========
7.5 ns revision, sign-off                         +0.0297 ns   +0.050 ns
patched and placed, global-route estimate for     +0.039 ns    +0.050 ns
the new nets, extraction for the rest
after 4 buffers on long nets                      +0.052 ns
after setup and hold repair                       +0.052 ns    +0.050 ns
routed, sign-off (``pause_try1``)                 +0.0463 ns   +0.0497 ns
================================================  ===========  ===========

``repair_design`` added 6 buffers and the long-net step 4. Setup and hold
repair changed nothing else. The incremental route ended with 0 violations
after 5 passes, and no net broke the antenna ratio. 126,820 of the 127,105
fill cells kept their place and name. Sign-off counts 104 cells added and none
removed, resized or moved: 0.128% of the 81,099 standard cells, against the
goal of 1%.

On the routed revision (own extraction, slow corner) the worst input path of
an S0 register reads +0.213 ns (``eligible``) and +0.300 ns
(``droppable``), against +0.432 and +0.492 ns before. The worst path through
a ``port_pause`` flop has +4.283 ns. The revision's worst setup paths are the
7.5 ns revision's (``u_context_pipe`` bank addresses and ``a3_hold_word``,
+0.046 to +0.061 ns).

Sign-off run ``pause_try1`` passed 30 checks and failed ``record`` only,
since ``runs/signoff.csv`` had no rows for the level yet. Its own checks:
``make check-floorplan-pause`` (after the fix below), ``scan-shift-pause``
(16 chains shift), ``insertion-delay-pause`` (``core_clk`` 1.202 to
2.329 ns slow, port skew 0.445 ns), ``eco-grid`` (67,502 supply shapes
equal) and ``antenna-strict`` (the same 6 gates at ratios 201 and 202).

``make check-floorplan-pause`` first failed "no register without scan (367)":
the check counted every cell whose name begins ``sg13g2_dl`` as a latch,
which takes in the routed database's ``sg13g2_dlygate*`` delay cells. It now
counts ``sg13g2_dl[hl]*`` latches only.

``make eco-limits`` holds the pause configuration to the limits file with
its own design file and netlist (``--design eco/pause_design.json --synth``
the patched synthesis). A copy with ``max_delay_ns = 7.8`` failed with
"timing.max_delay_ns: 7.8, expected 7.5", and a copy naming ``design.json``
failed with "design: 'design.json', expected 'eco/pause_design.json'".

Not checked
-----------

- No test patterns were generated for the new logic. The scan flush shows
  the new flops shift, and sign-off times their chain links in shift mode
  (hold +0.0498 ns at the fast corner).
- The planted faults of the bench ran on RTL copies, not on the patched
  netlist. The netlist rests on the equiv check and on gate-level simulation
  of every bench run (sign-off's gatesim, 24 of 24).
- The workload on seeds 2 to 21 at 7.5 ns (``make pause-seeds``) gives a
  least burst rate of 98.91% on seed 4, under the 99% bar. The released
  RTL on the same bench at 7.5 ns gives the same 20 lines, so the miss is
  the 7.5 ns period's and not the pause logic's. It is listed as open.
