Base route with shared tie cells
================================

This run takes the timing round's RTL (unchanged since ``2edcc4e``) to GDS
with ABC's delay script, which had routed globally with no overflow in run A
of the record Global route of the timing round but filled the freeze outline
to 53.6% at the floorplan, against the floorplan check's 52% +- 1.

Tie cells
---------

Synthesis leaves one tie cell of each kind, and the stock floorplan step
gave every load its own copy. In run A that was 7,117 tiehi and 1,516 tielo
cells, 62,655 um2 or 1.8% of the core, nearly all on the reset pins of
registers that have no reset::

   [INFO RSZ-0042] Inserted 1516 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 7117 tie sg13g2_tiehi instances.

The floorplan now skips that step (``SKIP_REPAIR_TIE_FANOUT``) and
``flow/tie_share.tcl`` gives each tie cell up to 8 standard-cell loads, the
Liberty fanout limit, taken in the order of their instance names so that the
bits of one register share one. SRAM pins and output ports keep a tie cell of
their own, as before, so that no tie net runs along a bank's edge::

   Tie sharing: 6761 sg13g2_tiehi loads in 846 cells of up to 8, 356 SRAM pins with their own; 1 sg13g2_tiehi cells before
   Tie sharing: 0 sg13g2_tielo loads in 0 cells of up to 8, 1500 SRAM pins with their own; 1 sg13g2_tielo cells before

On run A's synthesized netlist the starting utilization fell from 53.6% to
52.4%, and ``make check-floorplan``, the early sign-off run and the scan
flush pass on this run's placement.

Build
-----

One build from the committed flow of ``fc078ea`` at 8 threads, reusing run
A's synthesis (the same RTL, flow and settings). Slack is at the slow corner
in the functional mode with sign-off's maximum RC.

=========================================  ==========================
figure                                     this run
=========================================  ==========================
starting utilization (52% +- 1)            52.4%
WNS, TNS after placement                   -1.68, -193.4 ns
WNS, TNS after the tree's repair           -0.57, -6.8 ns
hold delay cells after the tree            353
overflow at global route                   0
WNS, TNS after the repair at global route  -0.92, -7.1 ns
hold at global route                       met (+0.05 ns)
design area at global route                2,125,317 um2 (60%)
=========================================  ==========================

Worst path of each family at global route (``scripts/path_families.tcl``):

=====================  ========  =====  ======
family                 slack     cells  wire
=====================  ========  =====  ======
S2 credit compare      -0.92 ns  24     1.4%
SRAM inputs            -0.12 ns  30     2.0%
slot A and B words     +0.19 ns  27     1.3%
C5 room counts         -0.10 ns  20     2.4%
ready-list heads       -0.10 ns  18     1.7%
patch registers        -0.32 ns  30     2.4%
trackers               -0.18 ns  26     0.8%
arbiter pick           +0.75 ns  17     1.4%
=====================  ========  =====  ======

Clock skew on the failing paths
-------------------------------

Of the 400 worst paths at global route, 73 fail, and on these the capture
clock arrives on average 0.35 ns before the launch clock (0.89 ns at worst).
Most start at the event arbiter's pick registers, which sit below the take
gate, the latest gated subtree (1.63 to 1.85 ns against 1.29 to 1.57 ns for
the free registers, placement estimate). The worst path::

   Startpoint: u_event_arbiter.opa_banks[3]$_DFF_P_
   Endpoint: u_burst_scheduler.s2_covered$_DFF_P_
             1.949    1.949   clock network delay (propagated)
             1.419    9.219   clock network delay (propagated)
                     -0.917   slack (VIOLATED)

The tree step moves a gate to a better tap only when that gains at least
``CTS_GATE_TOLERANCE`` (0.1 ns), so the three largest gated groups stayed
late::

   Clock gates: u_event_arbiter.u_take_gate.u_cell kept, registers +0.201 ns from the target, best tap clkbuf_0_clock_port_net_core_clk_regs -0.104 ns
   Clock gates: u_ready_lists.u_advance_gate.u_cell kept, registers +0.194 ns from the target, best tap clkbuf_2_2_0_clock_port_net_core_clk +0.142 ns
   Clock gates: u_burst_scheduler.u_advance_gate.u_cell kept, registers +0.246 ns from the target, best tap clkbuf_2_2_0_clock_port_net_core_clk_regs +0.158 ns

The S2 path itself runs from the pick through the context pipeline's
freeze, which arrives at about 4.8 ns after its buffer tree, then through
the grant to the host credits' next value and the compare against the
burst limit: about 4.7 ns of logic follow the freeze.

Detailed route
--------------

Detailed routing took 2 h 42 min at 8 threads: 40,001 violations after the
first round, 10 after the twentieth, then 412 antenna nets repaired and the
router's twenty rounds again, ending at 20 violations (7,460,258 um of wire,
666,921 vias). All 20 lie on five nets along the top edge of tracker 3, on
Metal4 and Via4 against its supply pins, as in run A (two) and the fourth
route (641)::

   violation type: Short
           srcs: net:VSS net:net34462
           bbox = (1698.1400, 274.5350) - (1698.3400, 276.0400) on Layer Metal4

The rounds after the antenna repair were slow: the stubborn-tile rounds ran
on one thread for 8 to 10 minutes each with 23 to 65 violations left.

Sign-off on the routed database
-------------------------------

``signoff run`` on ``6_final.odb`` of this build (a configuration that differs
from ``signoff/xhci_sched.toml`` only in the database's folder), every check
but the function group's bench, coverage and mutants and the DRC deck,
printed SIGNOFF FAIL with 19 checks passing and these failing::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.6741 ns, u_ready_lists.bulk_pointer[9]$_DFFE_PN0P_/Q to u_context_pipe.c5_at_least[9]$_DFF_PN0_/D; 245 of 17787 endpoints miss, by 32.74 ns in all
                      hold/func/slow_1p08V_125C: -0.059118 ns, u_context_pipe.queue_data[383]$_SDFFCE_PP0P_/Q to u_context_pipe.g_bank[2].u_bank.u_memory/A_DIN[47]; 5 of 17748 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.027017 ns, scan_in[10] to g_tracker[3].u_burst_tracker.store_data[42]$_DFFE_PP_/SCD; 6 of 17748 endpoints miss
   FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst u_context_pipe.g_bank[3].u_bank.u_memory/A_BM[30] 0.6843 ns (at most 0.5952)
                      port_buffers: 21 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   FAIL  antenna      8 nets break an antenna rule, worst tie_share_hi_83_net on Metal2 (ratio 267.56, at most 200.00)
   FAIL  routing      rules/Short/Metal4: 9; shorts: 4, all at tracker 3's top edge (y 274.7 to 276.4 um)
   FAIL  lvs          shorts: 3, the same nets

The clocks check passes (insertion, clock slew and port skew at every
corner), as do equivalence, the RTL match, structure, crossings, grid,
macros, placement, parasitics, corners, power (75.0 mW), IR drop and the
gate-level bench on the final netlist.

The tie net over the ratio joins two registers of different ports' FIFOs,
which the name order had put in one group; tie cells now serve one register
each (``a9e2640``). The scan ports have no buffer, because the chains are
stitched after the flow's port buffering; that is open.

Flow against sign-off
---------------------

The closure stage's own timing of this database (``eco/report.tcl``, the
design extracted with OpenRCX and its capacitance times 1.12, the functional
SDC) gives the same figures as sign-off:

===========================  ===============================  ===============================
figure                       flow (eco/report.tcl)            sign-off
===========================  ===============================  ===============================
setup, slow                  -0.674 ns, TNS -32.740 ns, 245   -0.6741 ns, TNS -32.74 ns, 245
hold, slow                   -0.059 ns, 5 endpoints           -0.059118 ns, 5 endpoints
hold, typical                -0.032 ns, 3 endpoints           -0.031741 ns, 3 endpoints
hold, fast                   -0.044 ns, 6 endpoints           -0.027017 ns, 6 endpoints
===========================  ===============================  ===============================

Setup read -0.92 ns at global route and -0.67 ns once extracted.

Own checks on the routed database
---------------------------------

``scripts/insertion_delay.tcl`` (the design extracted, with derates):
``core_clk`` arrives at 1.189 to 2.084 ns at the slow corner (2.188 ns
derated) against 3.0 ns, and its 445 port registers lie within 0.236 ns of
their mean (``link_clk`` 1.564 ns, 0.400 ns); 0.952 and 0.086 ns at the fast
corner. The scan flush of the routed netlist passes on all 16 chains, and the
supply feed points equal the sign-off configuration's.

Not run on this database: the DRC deck, and the function group's checks
(the RTL is that of the record Mutants).
