Slot-A hit write per head, and far clock sinks in groups
========================================================

Reason: the sign-off run ``full_refill`` (record Slot-B refill decision from
registered bank codes) fails setup by 0.254 ns on 41 endpoints and clock
slew on 13 pins. Its worst setup line (``timing/func/slow_1p08V_125C``)::

   -0.253756  u_ready_lists.g_head[4].u_next_gate.u_cell/GATE
              from u_ready_lists.g_head[27].low_field[1]$_DFFE_PP_/Q

All 41 failing endpoints, and 99 of the 107 under 0.3 ns, start at a head's
``low_field``: 22 (32 under 0.3 ns) at the next gates' enables, 10 (30) at
the word gates' enables, 5 (20) at the scheduler's ``droppable`` and 4 (17)
at its ``eligible`` registers. The path selects the hit head's word over 32
chains (``sg13g2_a22oi_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_2``: 2.5 ns),
tests its state for ``STATE_DISABLED`` in the context pipe
(``context_disabled``), which decides slot A's write (``slot_a_write``), and
broadcasts that to every head's ``hit_write``, its clock-gate enables and
its readiness select.

The clocks check's worst line::

   slew/func/typ_1p20V_25C: 197.7 ps (at most 150),
   u_ready_lists.g_head[29].next_field[2]$_DFFE_PP_/CLK; 13 of 8594 pins over

On that database the pin's net (``clknet_3_3_0_u_ready_lists.g_head[29]
.next_clk``, ``sg13g2_buf_16`` at (1630, 198) um) reached two registers
171 um away and a leaf buffer 414 um away, ``clock_leaf_buffer_43`` at
(1918, 327) um, which the far-sink step of ``flow/cts_post.tcl`` had put at
the centre of all far sinks of its net: registers at x 2026 to 2040 um and
one at x 1676 um, on both sides of it.

Changes
-------

``rtl/context_pipe.sv``, ``rtl/ready_lists.sv``, ``rtl/xhci_sched.sv``
(``d71c5b0``): the context pipe gives slot A's write decision for both
states (``slot_a_write_state``: bit 0 for an enabled context, bit 1 for a
disabled one, which only a register write changes), and each head's
``hit_write`` takes the bit for its own state, so the decision waits for no
select over the chains. ``slot_a_write`` is now taken from the forwarded
word; it is used only where no head is hit, and the C4 word is then the
forwarded word. The per-head decision relies on a hit naming one head at
most; an assertion in ``rtl/ready_lists.sv`` holds the hit vector one-hot or
zero. On a copy whose hit vector also set chain 0 with chain 1 it failed 4
of 16 bench runs (``park_revive``, ``same_endpoint``, ``collisions``,
``registers``). The first form used ``$onehot0``, which the slang front end
of ``make four-state`` and ``make rtl-equiv`` does not support (CI failed
there on ``d71c5b0``); ``07c99a3`` writes it as plain logic, and synthesis,
which leaves assertions out, gives the same netlist byte for byte.

``rtl/intake_fifo.sv`` (``d71c5b0``): the write pointer's Gray register
holds only the bits below the top one, and the lap flop sends the top bit,
which equals it. Synthesis had kept one flop for both under either name
(``write_lap`` on the build of ``full_tie``, ``write_gray`` on that of
``full_refill``); the crossing list now names ``write_gray`` and
``write_lap``, each of which always exists.

``flow/cts_post.tcl`` (``584ff8a``): registers more than ``CTS_LEAF_REACH``
(200 um) from their clock buffer are grouped, each group within
``CTS_LEAF_GROUP`` (100 um) of its farthest member, and each group gets an
``sg13g2_buf_8`` at its centre. Three forms of the step ran on the placement
of this build (``d71c5b0``), through the tree and global routing at 3 or 4
threads; the figures are the global route's estimate at the typical corner
over the 8,594 register clock pins (a probe script, not a sign-off check; on
the global route of ``full_refill`` it reads 0.290 ns where sign-off read
197.7 ps after routing):

============================================  =======  ==========  ================  ============
far-sink step                                 buffers  worst slew  pins over 150 ps  latest clock
============================================  =======  ==========  ================  ============
one buffer at the centre of all far sinks     201      0.390 ns    50                1.728 ns
groups, buffers 200 um apart from the driver  366      0.155 ns    3                 1.870 ns
groups, one buffer at each group's centre     260      0.122 ns    0                 1.664 ns
============================================  =======  ==========  ================  ============

The hops (``261525f``) added latency and no slew margin, and were taken out
again (``584ff8a``).

Checks on the RTL
-----------------

``signoff run --only lock,design,bench,coverage,mutants`` on ``d71c5b0``:
bench 16 of 16, coverage and mutants pass (27 of 30; survivors 1, 16 and 29,
where 29 is the unreset ``stale_completion`` of tracker 3 that was
survivor 28 of the earlier draw); the bench's figures are unchanged (event
rate 99.52%, burst rate 99.57%, 7,409 cycles, ERDY latency 8 cycles).
``make seeds``: minimum 99.24% and median 99.71% for both rates, as before.
FIFO depths 8 to 24 pass. ``make rtl-equiv`` was not run: it matches
registers and needs no invariant, and the two forms differ where the hit
vector has two bits set.

Build
-----

Flow of ``584ff8a``, RTL of ``d71c5b0`` (the netlist of ``07c99a3`` is the
same), 8 threads. The placement and synthesis of this build ran before the
flow change, which starts at the tree.

=====================================  ============================  ============================
figure                                 full_refill (eface34)         this build
=====================================  ============================  ============================
placed WNS, TNS (placed_timing.tcl)    -1.36 ns, -40.8 ns            -1.33 ns, -557.6 ns
worst placed endpoint                  --                            head 29's ``next_bank_field``
global route, functional view          -0.41 ns, TNS -12.50 ns       -0.44 ns, TNS -3.52 ns
global-route overflow                  0                             0
=====================================  ============================  ============================

At global route the heads' word no longer leads. The worst families of the
functional view (global route's estimate, a probe script) are
``pick_bank`` from ``pick_chain`` (-0.44 ns, 3 endpoints), the trackers'
``next_tag`` from ``lookup_tag`` (-0.30 ns, 14) and the scheduler's
``s2_grant`` from ``action_pending`` (-0.28 ns); a head's ``low_field``
appears only as a data input, from ``hit_vector`` (-0.095 ns).

Route, closure stage and sign-off
---------------------------------

``make final`` then the closure stage, 8 threads:

==================  ==================================================================
stage               result
==================  ==================================================================
global route        overflow 0; 407 antenna nets before the repair, 3 after it
detailed route      0 violations after 30.8 minutes; 63 antenna nets after it
closure stage       functional view at the slow corner -0.137 ns extracted, +0.154 ns
                    after setup repair (0.3 ns asked in hand, 7 endpoints short of
                    it); 237 cells added, 109 resized, 47 of them moved: 0.49% of
                    80,914 standard cells
closure route       0 violations; antenna nets 63, then 3, then 0 in three rounds
==================  ==================================================================

The closure stage stopped twice before it ended. With the build's global
route overflow-free, its incremental route of 507 nets ended with
congestion (GRT-0115, allowed), and the detailed route after the diodes of
the first antenna round stopped with DRT-0352 ("Input route guides are
congested"), as it had on the build of ``1304acb``. The repair's own global
route saves its guides marked congested (the router's source:
``is_congested_ && !allow_congestion_``); ``grt::set_allow_congestion 1``
before the repair did not change that. ``b9532db`` makes the marked guides
again unmarked after each repair: 1,829 guides in round 1 and 114 in round
2, whose routes ended with 0 violations.

Sign-off run ``full_hitwrite`` (``signoff run signoff/xhci_sched.toml -j 12
--record``, on the closed database of this build)::

   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row xhci_sched:slack: remove the row
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.52137 ns (at most 0.5),
         u_ready_lists.g_head[29].next_field[3]$_DFFE_PP_/CLK at 2.161, mean 1.64; 1 of 445 port registers over
   SIGNOFF FAIL xhci_sched (not signed off): 27 passed; failed: slack; open: clocks

=====================================  ==============================  ==============================
figure                                 full_refill                     full_hitwrite
=====================================  ==============================  ==============================
setup, slow corner                     -0.254 ns (41 endpoints)        +0.201 ns (``s2_grant``)
endpoints under 0.3 ns at 7.8 ns       107                             11
hold, worst corner                     +0.031 ns                       +0.050 ns (fast)
clock slew, typical corner             197.7 ps (13 pins over)         88.5 ps
port-register skew, ``core_clk``       0.234 ns                        0.521 ns (1 of 445 over 0.5)
``core_clk`` insertion, slow           2.922 ns (3.068 derated)        2.329 ns (2.445 derated)
power                                  74.5 mW                         74.4 mW
=====================================  ==============================  ==============================

Every other check passes: routing, LVS, DRC deck, antennas, electrical,
equivalence, RTL match, gate-level bench, crossings (with ``write_gray``
and ``write_lap``), IR drop, grid, structure and the rest. The insertion
delay is ``make insertion-delay`` on the closed database; its own port-skew
measure reads 0.585 ns at the same register (arrivals without sign-off's
clock latency settings), and the endpoint count is a probe of the same
database with sign-off's three SPEF files. The record check wrote its
figures, as ``--record`` asks; a run that is not signed off does not renew
``runs/signoff.csv`` in the repository.

The late register is one of head 29's next-gate registers, whose gated
subtree spreads over about 1,000 um. Its clock goes through four buffers
below the gate (``clkbuf_0``, ``clkbuf_2_0_0``, ``clkbuf_3_1__f`` and the
group buffer ``clock_leaf_buffer_220``), the second of them reached over a
long wire (0.45 ns at the slow corner). Hanging the gates by latency after
the far-sink groups instead of before (a trial on the same placement, 3
threads) gave the same tree at global route (port skew 0.612 ns by the
global route's estimate, the same as this build's): the gate's mean arrival
is within its tolerance, and the late register is one branch of it.

Port-register move and the signed-off run
-----------------------------------------

``56d1096`` adds a step to the closure stage (``ECO_PORT_SKEW_AIM``, 0.35 ns
in ``make close``, off in the 7.5 ns revision): a port register later than
the mean port-register clock by more than the aim gets its clock buffer
moved onto the input net of the buffer that drove it. On this build it
moved one buffer::

   ECO port skew: u_ready_lists.g_head[29].next_field[3]$_DFFE_PP_/CLK 0.620 ns after the mean of 1.650 ns;
   clock_leaf_buffer_220 moved from clknet_3_1__leaf_u_ready_lists.g_head\[29\].next_clk
   to clknet_2_0_0_u_ready_lists.g_head\[29\].next_clk

A first form made the move after the parasitics were read, and the next
timing update stopped with EST-0104 (inconsistent parasitics state); the
move now comes before them. The stage ran again from the same base
database (``make close``'s settings, 8 threads): functional view -0.137 ns
extracted, +0.154 ns after setup repair; 236 cells added, 109 resized, 47 of
them moved (0.48% of 80,914 standard cells); antenna nets 63, 3, then 0;
every route ended with 0 violations.

Sign-off run ``full_skew`` (``signoff run signoff/xhci_sched.toml -j 14
--record``), with the setup and clocks rows taken off ``signoff/pending``::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS xhci_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============================  ==============================
figure                                 full_hitwrite                   full_skew
=====================================  ==============================  ==============================
setup, slow corner                     +0.201 ns                       +0.194 ns (``s2_grant``)
endpoints under 0.3 ns at 7.8 ns       11                              12, none failing
hold, worst corner                     +0.050 ns (fast)                +0.050 ns (fast)
clock slew, typical corner             88.5 ps                         88.5 ps
port-register skew, ``core_clk``       0.521 ns (fails)                0.382 ns
port-register skew, ``link_clk``       --                              0.262 ns
``core_clk`` insertion, slow           2.329 ns (2.445 derated)        2.329 ns (2.445 derated)
power                                  74.4 mW                         74.4 mW
=====================================  ==============================  ==============================

``--record`` wrote this run's figures to ``runs/signoff.csv``. The own
checks on the same closed database: ``make insertion-delay`` passes at both
corners (``core_clk`` 2.329 ns, port skew 0.446 ns by its own measure at the
slow corner), ``make scan-shift-final`` shifts all 16 chains, ``make
power-sources`` matches the configuration's feed points. The endpoint count
is a probe with the run's three SPEF files.

Strict antenna deck
-------------------

``make antenna-strict`` on the closed GDS of ``full_hitwrite``, and again on
that of ``full_skew`` with the same result: 24 markers
on 6 gates, all first at Metal4, with metal ratios of 201 and 202 against
the limit of 200 (gates at (1134.64, 838.20), (1135.53, 836.60), (1538.52,
705.50), (1538.54, 703.99), (1148.09, 687.00) and (1148.97, 685.40) um). The
own check fails on them; the kit's deck and sign-off's antenna check pass.
A ratio up to 220 may stand (``signoff help closing``, ihp-sg13g2); the
six are listed, not repaired.
