Rebuild on the refill queue limit of two
========================================

The three revisions rebuilt from the RTL and flow of ``562860f`` (records
Event rate with one hot bank, and Refill candidates and area), at 8 threads:
``make final`` and ``make close`` for the base, ``make eco`` for the 7.5 ns
revision and ``make pause`` for the port-pause revision, each run through its
level's sign-off with ``--record``. Excerpts are from the logs of the runs
named here.

Base
----

``make final`` took 79 minutes from synthesis to the GDS, 30 of them in
detailed routing, beside other runs. The floorplan shares the SRAMs' tie
cells::

    Tie sharing: 7458 sg13g2_tiehi loads in 1087 cells of up to 8 by register, 356 SRAM pins in 100 cells, 0 output ports; 1 sg13g2_tiehi cells before
    Tie sharing: 0 sg13g2_tielo loads in 0 cells of up to 8 by register, 1500 SRAM pins in 192 cells, 0 output ports; 1 sg13g2_tielo cells before
    SRAM antennas: 1000 diodes at SRAM inputs, 292 on tie nets of SRAM inputs, 428 at gates that the SRAMs drive

``make check-floorplan`` passes every item (starting utilization 52.9%), and
``make placed-timing`` reads -1.38 ns (TNS -49.7 ns) before the clock tree.
Global routing ended with no overflow and repaired to -0.57 ns (TNS -4.1
ns) in the flow's view, and detailed routing with 0 violations, leaving 71
nets over the antenna ratio in OpenROAD's check for the closure stage.

Closure stage
~~~~~~~~~~~~~

``make close`` took 45 minutes. Its own view read setup +0.155 ns in the
functional mode after its repair and hold +0.050 ns at the fast corner, and it
changed 0.52% of the 78,329 standard cells (251 added, 112 resized, 46 of them
moved). Its port-skew step moved no ``core_clk`` buffer and one ``link_clk``
buffer, for a register later than the mean. The clock-sink step moved nothing.
The closed database holds 78,460 standard cells.

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/xhci_sched.toml -j 6 --record --out build/signoff/full``
printed SIGNOFF FAIL (28 passed), with every check but ``clocks`` passed, DRC
in 2,528 s among them. Setup read +0.143 ns (``queue_count[5]`` to bank 4's
patch gate), hold +0.015 ns, IR drop 0.20% on each rail at 80.9 mW. The run's
rows in ``runs/signoff.csv`` were not kept, since the run failed::

    FAIL  clocks       14 of 16 items passed, 427 s
            fail port_skew/func/slow_1p08V_125C/link_clk: 0.79433 ns (at most 0.5), g_port[0].u_intake_fifo.g_entry[4].entry_word[20]$_DFF_P_/CLK at 0.9151, mean 1.709; 262 of 768 port registers over
            fail port_skew/func/typ_1p20V_25C/link_clk: 0.59006 ns (at most 0.5), g_port[0].u_intake_fifo.g_entry[4].entry_word[20]$_DFF_P_/CLK at 0.5774, mean 1.167; 138 of 768 port registers over

``make insertion-delay`` reads the same at the slow and typical corners
(0.821 ns and 0.609 ns from the mean) and passes at the fast one (0.465 ns).

The early registers are port 0's FIFO entries. The tree step
(``flow/cts_post.tcl``) balances each clock gate against the mean of the
clock's free registers, 85 of them for ``link_clk`` with a mean of 1.011 ns,
and it found six of port 0's entry gates 0.41 to 0.45 ns late, so it moved
each onto the port buffer through one new buffer::

    Clock gates: g_port\[0\].u_intake_fifo.g_entry\[4\].u_gate.u_cell registers +0.407 ns from the target, moved to clock_port_buffer_link_clk (195 um, 1 buffers, -0.169 ns)

After routing, the rest of the tree's root (``clkbuf_0_clock_port_net_link_clk``,
0.564 pF) takes 0.834 ns, and the moved gates skip it::

     8    0.667    0.128    0.156    8.180 ^ clock_port_buffer_link_clk/X (sg13g2_buf_16)
     1    0.036    0.052    0.197    8.377 ^ clock_gate_buffer_9_0/X (sg13g2_buf_8)
     1    0.018    0.129    0.204    8.582 ^ g_port[0].u_intake_fifo.g_entry[4].u_gate.u_cell/GCLK (sg13g2_slgcp_1)

Nearly every ``link_clk`` register sits behind an entry gate, so the free
registers are a poor target for that clock, and the closure stage corrects
only registers later than the mean. The closure stage now also takes the
clock of a gate whose port registers are early from a later buffer of the
ungated tree, the nearest one within 0.15 ns of the arrival that the gate
needs and with room for a load. A dry run of that step on the closed database
(its moves printed, none made) chose a tap for each of the six gates::

    ECO port skew: g_port[0].u_intake_fifo.g_entry[4].entry_word[20]$_DFF_P_/CLK 0.862 ns before the mean of 1.822 ns; g_port\[0\].u_intake_fifo.g_entry\[4\].u_gate.u_cell moved from clock_gate_net_9_0 to clock_leaf_net_260 (1.417 ns, 257 um)
    ECO port skew: link_clk, 6 early gates given a later tap

``make close`` with that step (``b64b7e2``) ran again from the same routed
base, made the same repairs (0.52% changed), and moved the six gates as in the
dry run, five of them onto ``clock_leaf_net_262``. ``make insertion-delay`` on
the new closed database::

    FAIL slow link_clk: 768 port registers, mean arrival 1.905 ns, furthest 0.732 ns from it (g_port[1].u_intake_fifo.credit$_DFF_PN0_/CLK), limit 0.500 ns
    FAIL typ link_clk: 768 port registers, mean arrival 1.305 ns, furthest 0.505 ns from it (g_port[1].u_intake_fifo.credit$_DFF_PN0_/CLK), limit 0.500 ns
    ok   fast link_clk: 768 port registers, mean arrival 0.940 ns, furthest 0.358 ns from it (g_port[1].u_intake_fifo.credit$_DFF_PN0_/CLK), limit 0.500 ns

Sign-off on that database (run ``full`` again, ``-j 8``, rows not kept)
printed SIGNOFF FAIL (28 passed), setup +0.150 ns, hold +0.015 ns, DRC clean in
2,864 s, and read the same in
``clocks``, at the slow corner only, with 23 registers over where the first
run had 262; the typical corner now passes::

    fail port_skew/func/slow_1p08V_125C/link_clk: 0.69418 ns (at most 0.5), g_port[1].u_intake_fifo.credit$_DFF_PN0_/CLK at 1.173, mean 1.867; 23 of 768 port registers over

``make antenna-strict`` passes on this closed base as well (24 markers on 6
gates, every metal ratio at most 220).

Port 0's entries now come 0.86 ns later and land a little past the old mean,
which rises from 1.737 to 1.905 ns. The earliest port registers are now the
ungated ones, such as port 1's ``credit`` flag at 1.17 ns, which hang on
leaves of the tree's first levels, and the step moves gates only. So the
base of ``562860f`` is still not signed off on ``link_clk`` port skew. The
cause is in the tree step, which aims every gate at the mean of the 85 free
``link_clk`` registers (1.011 ns) while 736 of the 768 port registers sit
behind the 32 entry gates. The next attempt should aim the tree step's gates
and free leaves of ``link_clk`` at one target, the mean of its port registers,
and let the closure stage delay early free registers as well as early gates.
Neither was run in this session.

The project's stricter antenna deck passes on the closed base (``make
antenna-strict`` with its GDS): 24 markers on 6 gates, every metal ratio at
most 220. The two tie nets of bank 2 that read 222 on the build of
``d11d724`` now have a diode each.
