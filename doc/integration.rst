xhci_sched integration notes
============================

The ``xhci_sched`` block is delivered to the chip as a hard macro of 2,207.04 x
1,655.64 um, with its origin at the lower-left corner of the die. It holds the
scheduler's standard cells and its twelve SRAMs, runs on ``core_clk`` and
``link_clk``, and takes its supplies on TopMetal1. The chip routes over it only
on TopMetal2. Two revisions are handed off: the base, signed off with
``core_clk`` at 7.8 ns, and the ECO revision at 7.5 ns, which keeps the outline,
pins, macros, power grid and clock tree of the base.

The figures and generated tables here are those of the build of the RTL of
``d11d724``, whose three revisions were signed off and whose views were made
and read back. The present build (the RTL of ``562860f`` with the clock-tree
step and three ECO rounds of the record Port-register skew of link_clk) is
signed off at its levels as the README gives, but its views and these tables
have not been made from it, so a hand-off of it needs ``make views``,
``views-eco``, ``views-pause`` and ``integration-tables`` first.

The base of ``d11d724`` was signed off in run ``full``, and its figures here
come from that closed database unless a run record is named. The
section Base and ECO revisions gives the 7.5 ns revision built on the same
RTL (run ``eco``), and the section Port-pause revision the port-pause revision
built from it (run ``pause``); the run record Rebuild on the per-bank retry
RTL holds all three. The tables under Pins,
Supply pins, Scan and Antenna areas are generated from a database by ``make
integration-tables`` (``scripts/pin_dump.tcl`` and ``scripts/pins.py``), and
the generated file names the database it read.

Hand-off views
--------------

``make views`` writes the views of the base into ``build/views/base`` and
reads each one back with the tool that consumes it; ``make views-eco`` does
the same for the ECO revision into ``build/views/eco``, with ``core_clk`` at
7.5 ns in the SDCs and in the read-back. Their sessions are independent
where they can be, so ``make -j2 views NUM_CORES=1`` runs two at once.
``VIEWS_ODB`` and ``VIEWS_GDS`` name another database and GDS, and ``VIEWS``
its folder. The logs and the files of the read-back go beside it, in
``build/views/base_work`` and ``build/views/eco_work``. Any miss fails the
target at the end. Every read-back passed on the signed-off base (the closed
database of run ``full``) and on the ECO revision's database (run ``eco``).

==========================  ====================================  ============================================
view                        written by                            read back by
==========================  ====================================  ============================================
``xhci_sched.gds``          the flow's final GDS, copied          KLayout: one top cell ``xhci_sched`` that
                                                                  spans exactly the LEF's outline, every LEF
                                                                  pin drawn over its rectangle and labelled
                                                                  (``scripts/views_gds.py``)
``xhci_sched.lef``          ``write_abstract_lef                  OpenROAD against the database: outline,
                            -bloat_occupied_layers``, then the    every port with its direction, use, layer
                            pins' antenna areas                   and shapes, pins on the edges, antenna areas,
                                                                  blockages (``scripts/views_check.tcl``)
``xhci_sched_slow.lib``,    ``write_timing_model``, one corner    OpenROAD with the LEF: the same pins and
``_typical.lib``,           per session, from the functional      directions, supplies as pg_pins, a
``_fast.lib``               SDC without ``set_driving_cell``,     clock-to-output arc on every output, and
                            VDD and VSS made pg_pins              the block timed in a small top at each
                                                                  corner, slow later than typical later than
                                                                  fast
``xhci_sched.v``,           ``write_verilog``, without and with   OpenSTA links both, and every instance of
``xhci_sched_power.v``      supply connections                    the second has VDD and VSS on their nets
``xhci_sched_slow.spef``    OpenRCX, the capacitance scaled by    OpenSTA with the netlist: every driver
and the others              1.12 (slow), 1.0 (typical) and 0.88   annotated
                            (fast), as sign-off does
``xhci_sched_func.sdc``,    ``write_sdc`` after the committed     OpenSTA: the file sources nothing, creates
``xhci_sched_shift.sdc``    constraints were read with the        both clocks, leaves nothing unconstrained
                            built tree and the parasitics of      and times the netlist as the committed
                            all three corners                     constraints do
==========================  ====================================  ============================================

The netlist without supplies leaves out fill and decap cells, which have no
signal pin, and suits timing and simulation. It keeps the antenna diodes
(``sg13g2_antennanp``), because the SPEF names their pins on the nets they
guard: with the diodes left out, as the flow's own netlist does, OpenSTA found
151 drivers of the signed-off base only partly annotated from each corner's
SPEF. The netlist with supplies keeps every instance, because decaps and
diodes are devices that a layout-versus-schematic run finds in the GDS.

The Liberty models are written one corner per session, since with several
corners loaded every model would take the slow corner's clock-to-output. In
the views of both revisions (``make views``, ``make views-eco``) the rising
clock-to-output of ``burst_valid`` at the smallest load and input slew reads
2.406 ns in the slow model, 1.549 ns in the typical one and 1.066 ns in the
fast one, so each model carries its own corner's delays. Their
SDC has no driving cell, because ``write_timing_model`` would count the
clock port's driver into every arc. ``write_timing_model`` gives VDD and VSS as
plain inputs, so ``scripts/views_liberty.py`` turns them into the primary power
and ground pg_pins, with a voltage map at the corner's nominal voltage (1.08,
1.20 and 1.32 V).

The SDC's port budgets are set against the registers' mean clock arrival
(section Port budgets). The SDC is written in a session with all three corners
loaded, so that each budget's reference is the register whose clock arrives
nearest the mean at every corner, and ``write_sdc`` names that register's clock
pin. The written file therefore needs none of the sign-off helpers that chose
it. Each SDC holds the constraints of one mode as the block was timed, drivers
and loads included. The read-back times the netlist at the three corners with
the written SDC and with the committed constraints, and each worst and total
slack must agree within 5 ps plus 0.5% of its value, since a register a few
picoseconds from the first choice may be chosen afresh.

Each read-back was seen to fail once on a broken copy of its view. The copies
were made from views of the placement and clock-tree databases of the current
flow, with placement parasitics written as SPEF, since no routed database
existed yet.

====================  ==============================================  ==============================================
view                  broken copy                                     what the read-back printed
====================  ==============================================  ==============================================
LEF                   ``burst_data[0]`` moved 6 um in from the east   ``burst_data[0]`` has other shapes than in
                      edge                                            the database, and lies off the edges
Liberty               pin ``cpl_ready`` removed from the slow model   LEF pin ``cpl_ready`` is missing from the
                                                                      model, and has no clock-to-output arc
GDS                   the label ``reg_ack`` removed                   no label ``reg_ack`` on its pin rectangles
SDC                   a ``source`` of the sign-off helpers added      the SDC sources a file outside the hand-off
SDC                   ``create_clock`` of ``core_clk`` removed        no clock ``core_clk``, and check_setup
                                                                      reports the endpoints it leaves
SDC                   the register port's output delays raised from   setup WNS differs from the committed
                      3.9 to 5.9 ns                                   constraints' at the typical and fast corners
SPEF                  one loaded net removed                          one loaded driver has no parasitics
netlist with          one VDD connection removed                      one instance fewer has VDD on net VDD, and the
supplies                                                              unbroken netlist of these databases fails as
                                                                      well, since their placement buffers are not
                                                                      yet connected to the supplies
====================  ==============================================  ==============================================

Outline and layers
------------------

=======================  ==========================================================
item                     value
=======================  ==========================================================
die                      2,207.04 x 1,655.64 um, origin at the lower-left corner
core                     2,176.32 x 1,625.40 um, inset 15.36 x 15.12 um
signal routing inside    Metal1 to Metal5
power grid inside        Metal1 rails, Metal5 stripes, TopMetal1 stripes
blocked in the LEF       Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1, each
                         over the whole block
free for the chip        TopMetal2 over the whole block
=======================  ==========================================================

The chip must not route on Metal1 to TopMetal1 over the block. TopMetal2 may
carry the chip's supply straps and signals. The supply straps must land on the
block's TopMetal1 stripes at the rows given under Supply pins.

Pins
----

Signal pins sit on the die edge, 1.0 um deep and 0.2 um wide, on Metal3 along
the west and east edges and on Metal2 along the north and south edges. The
link headers are on the west edge with port 0 at the north, the transfer
engine, completions and doorbells on the east edge at mid-height, the register
port, clocks and resets on the north edge and the scan ports on the south
edge. Positions are the pin centres, along the edge from the die's origin.

.. include:: integration_tables.rst
   :start-after: .. pins begin
   :end-before: .. pins end

Clocks
------

==============  ==========  ==========  ======================================
clock           base        ECO         source
==============  ==========  ==========  ======================================
``core_clk``    7.8 ns      7.5 ns      north edge, from the chip's core clock
``link_clk``    8.0 ns      8.0 ns      north edge, from the link layers
==============  ==========  ==========  ======================================

The two clocks are asynchronous, and every path between them inside the block
is a Gray pointer into a two-flop synchronizer or FIFO data read once the
synchronized pointer shows it. The block's constraints bound those paths to one
core period with ``set_max_delay -ignore_clock_latency`` and no hold check. In
scan shift both clocks run at 40 ns.

The insertion delay, from the clock pin to the registers, is at most 3.0 ns on
both clocks, so that the block balances with the link layers, the transfer
engine and the ring manager on the same clocks. The SRAM clock pins are hung on
the tree at the early end of the registers (the specification, section Clock
tree). ``make insertion-delay`` measures the signed-off base at the slow,
typical and fast corners, on its extraction with sign-off's capacitance scale
(1.12, 1.0, 0.88) and without the derates for on-chip variation; the derated
latest arrival at the slow corner is 2.568 ns on ``core_clk`` and 1.537 ns on
``link_clk``. The port-register mean is the arrival that the port budgets count
from (section Port budgets). The ECO revisions keep the tree; their own figures
are in the section Base and ECO revisions.

==============  ================  ================  ================  ================
clock           figure            slow              typical           fast
==============  ================  ================  ================  ================
``core_clk``    earliest to       1.177 to          0.762 to          0.525 to
                latest register   2.446 ns          1.654 ns          1.176 ns
``core_clk``    port registers,   1.684 ns          1.122 ns          0.798 ns
                mean arrival
``core_clk``    port registers,   0.389 ns          0.250 ns          0.178 ns
                furthest from
                the mean
``link_clk``    earliest to       1.194 to          0.775 to          0.528 to
                latest register   1.464 ns          0.984 ns          0.706 ns
``link_clk``    port registers,   1.355 ns          0.899 ns          0.630 ns
                mean arrival
``link_clk``    port registers,   0.160 ns          0.124 ns          0.102 ns
                furthest from
                the mean
==============  ================  ================  ================  ================

On the database of the first complete pass (the run record First sign-off
run), ``core_clk`` reached its registers at 1.909 to 3.567 ns at the slow
corner, over the 3.0 ns limit; the tree was rebuilt from its sinks since (the
run records First clock tree, Second clock tree, and Slot-A hit write per
head, and far clock sinks in groups).

Port budgets
------------

Every budget below is a share of the period of the port's clock, set with
``set_input_delay`` and ``set_output_delay`` in the block's SDC. The outside
delay counts from the mean clock arrival at the block's registers: each delay
names the register whose clock arrives nearest that mean as its reference pin.
The chip must therefore launch and capture at the ports with its clock at the
block's mean insertion delay. Every minimum delay is zero, every input is
driven by ``sg13g2_buf_4`` and every output drives 20 fF.

======================================  ============  =======  ========  ========  ========  ========
ports                                   clock         share    outside,  inside,   outside,  inside,
                                                      outside  base      base      ECO       ECO
======================================  ============  =======  ========  ========  ========  ========
``hdr<p>_valid``, ``hdr<p>_data``,      ``link_clk``  45%      3.60 ns   4.40 ns   3.60 ns   4.40 ns
``hdr<p>_credit``
``burst_*``, ``cpl_*``, ``db_*``        ``core_clk``  40%      3.12 ns   4.68 ns   3.00 ns   4.50 ns
``reg_*``                               ``core_clk``  50%      3.90 ns   3.90 ns   3.75 ns   3.75 ns
``scan_in``, ``scan_out`` of chains     ``link_clk``  50%      4.00 ns   4.00 ns   4.00 ns   4.00 ns
0 and 1, functional mode
``scan_in``, ``scan_out`` of chains     ``core_clk``  50%      3.90 ns   3.90 ns   3.75 ns   3.75 ns
2 to 15, functional mode
``scan_in``, ``scan_out``, shift mode   both, 40 ns   50%      20 ns     20 ns     20 ns     20 ns
======================================  ============  =======  ========  ========  ========  ========

The resets have no port budget. Each is bounded from its pin to the first
stage of every synchronizer by one core period (7.8 ns, 7.5 ns after the ECO)
with ``set_max_delay -ignore_clock_latency``, and has no hold check, because
it is asynchronous. ``scan_en`` and ``test_mode`` are held constant in each
mode, 0 in the functional mode and 1 in shift.

The inside figures leave out the setup uncertainty of 3% of the period, which
comes off the block's share as well. Chains 0 and 1 are timed on ``link_clk``
and chains 2 to 15 on ``core_clk`` in the functional mode.

Resets
------

Both resets are active low and asserted asynchronously at the pin. Inside, each
domain samples its reset through a chain of plain flops (``reset_sync``), so a
reset takes effect and is released at a clock edge of that domain. With
``test_mode`` = 1 the chains are bypassed and the pins drive the internal
resets directly.

================  ============  ======  ================================================
pin               domain        stages  what it resets
================  ============  ======  ================================================
``core_rst_n``    ``core_clk``  2       contexts (by the initialization sweep), ready
                                        lists, scheduler, trackers, intakes, registers
``link_rst_n``    ``core_clk``  2       the core half of the four intake FIFOs: read
                                        pointers and write-pointer synchronizers
``link_rst_n``    ``link_clk``  3       the link half: write pointers, read-pointer
                                        synchronizers, returned pointers, credit flops
================  ============  ======  ================================================

Both clocks must run while a reset is asserted, and a reset must stay low for
at least four cycles of the slower clock so that both domains see it. The
link domain asserts one stage after the core domain, so the core side stops
reading the FIFOs before the write pointers move.

A reset of one domain alone leaves the other domain running. The ports behave
as follows while it is in effect (the interface specification, section Reset
of one domain).

===========  ===========================================  ===========================================
port         ``core_rst_n`` alone, to the end of the       ``link_rst_n`` alone
             sweep
===========  ===========================================  ===========================================
``hdr<p>``   headers are written and held, credits stay   ``hdr<p>_credit`` low apart from the restart,
             exact, nothing is read                        the FIFOs are empty after release
``burst``    ``burst_valid`` low                          commands go on
``cpl``      ``cpl_ready`` low                            completions go on
``db``       ``db_ready`` low                             doorbells go on
``reg``      no ``reg_ack``, and a request is served      accesses go on
             after the sweep
===========  ===========================================  ===========================================

A core reset starts the initialization sweep, which writes every one of the
2,048 contexts as disabled, all eight banks in parallel, in 256 core cycles
(about 2.0 us at 7.8 ns). No core port accepts a transfer until it ends. A
header held in a FIFO across a core reset is processed after the sweep against
a disabled context. The transfer engine must be reset with ``core_rst_n``, since
the block drops a completion whose tag is free and expects none for a burst
issued before the reset.

A link reset empties both halves of the four FIFOs and keeps every context,
list, tag, credit and counter. The link layer must reset its credit count to
zero with the same pin and ignore credits that appear between the fall of
``link_rst_n`` and its link-domain assertion. Once both halves are released,
the block returns ``FIFO_DEPTH`` credits (8) on each port, one per link cycle.

Scan
----

The block has 16 scan chains of scan flops (``sg13g2_sdfrbpq_1``), stitched by
the flow after global placement, with no compression. Each chain lies in one
clock domain: chains 0 and 1 hold the ``link_clk`` flops and chains 2 to 15 the
``core_clk`` flops. No chain ends on the first stage of a synchronizer.

==============  ========================================================================
port            use
==============  ========================================================================
``scan_en``     1 shifts every chain, and it is also the test enable of every clock gate
                (``sg13g2_slgcp_1``), so gated flops shift
``test_mode``   1 in every test mode, so that the resets come straight from their pins
``scan_in``     chain inputs, bit n into chain n
``scan_out``    chain outputs, bit n from the last flop of chain n
==============  ========================================================================

On the signed-off base (the closed database), each ``scan_out`` pin has a
buffer of its own (``scan_out_buffer_<n>``, ``sg13g2_buf_4``), added by
the stitching script, so the chip's load on ``scan_out`` is isolated from
the functional nets of the chain's last flop; the constraints assume 20 fF.

The shift mode has both clocks at 40 ns (25 MHz) with ``scan_en`` =
``test_mode`` = 1. The constraints time the functional and the shift modes, and
no capture mode is timed. A shift of every chain is simulated on the routed
netlist by ``make scan-shift-final``. The chains of the database that the
tables were generated from are these.

.. include:: integration_tables.rst
   :start-after: .. scan begin
   :end-before: .. scan end

Supply pins
-----------

VDD and VSS are vertical TopMetal1 stripes across the whole height of the
block, and they are the block's only supply pins. The SRAMs' array supply
(``VDDARRAY!``) is joined to VDD inside the block. The chip feeds the stripes
with horizontal TopMetal2 straps, one VDD and one VSS strap each 75.6 um. A
strap must cross every stripe of its net at the rows below, where the block's
static drop was computed.

.. include:: integration_tables.rst
   :start-after: .. supply begin
   :end-before: .. supply end

The static drop is held to 3% of the 1.2 V supply per rail, 36 mV, for the
block and the chip's grid together, because their drops add. Fed only at
those crossings, sign-off measured the block's own share below, on the
workload run's activity at the typical corner: on the database of the first
complete pass (the run record First sign-off run) and on the signed-off base
(run ``full``). The rest of the 36 mV is the chip's, from its supply pads
to the strap crossings.

========  ==============================  ==============================  ==========================
rail      block, first complete pass      block, signed-off base          left for the chip's grid
                                          (``full``)                      (signed-off base)
========  ==============================  ==============================  ==========================
VDD       2.41 mV (0.20%) at 75.2 mW      2.70 mV (0.23%) at 81.0 mW      33.3 mV
VSS       1.60 mV (0.13%) at 75.2 mW      2.11 mV (0.18%) at 81.0 mW      33.9 mV
========  ==============================  ==============================  ==========================

Antenna areas
-------------

Each signal pin of the LEF gives the antenna areas that the chip's antenna
check needs. ``ANTENNAGATEAREA`` is the total gate area of the cell inputs on
the pin's net inside the block, and ``ANTENNADIFFAREA`` the diffusion area of
its driver and of any antenna diode on it, both given on the pin's layer.
``ANTENNAPARTIALMETALAREA`` is the area of the block's own routed wire on that
net, layer by layer, with the vias left out. ``scripts/pins.py`` takes the gate
and diffusion areas from the cell and SRAM LEFs and the wire from the
database. The table sums the wire over the layers.

.. include:: integration_tables.rst
   :start-after: .. antenna begin
   :end-before: .. antenna end

Base and ECO revisions
----------------------

The ECO revision is made from the signed-off base database by two scripted
rounds of buffering, sizing and local placement (``make eco``, the run
records First timing ECO round, Second timing ECO round and Rebuild on the
per-bank retry RTL), and is proved equivalent to the base netlist and signed
off at its own level (``xhci_sched_eco``, run ``eco``). The table gives what
changes for the chip.

================================  ==================  ==========================================
item                              base                ECO
================================  ==================  ==========================================
``core_clk`` period               7.8 ns              7.5 ns
``core_clk`` setup uncertainty    0.234 ns            0.225 ns
``link_clk``                      8.0 ns              8.0 ns
crossing and reset bounds         7.8 ns              7.5 ns
``burst``, ``cpl``, ``db``        3.12 ns outside     3.00 ns outside
``reg``                           3.90 ns outside     3.75 ns outside
SRAM read margin (the             1.59 ns             1.30 ns
specification, section SRAM
read path)
outline, pins, macros, power      the base's          unchanged, and sign-off's frozen check
grid, clock tree                                      passes; the LEF differs from the base's only
                                                      in the antenna areas of a few pins
standard cells                    the base's          129 added, 29 resized, 13 moved in two
                                                      rounds: 0.206% by sign-off's count
                                                      (at most 4%)
function                          the base's          the same netlist function, proved
                                                      equivalent to the base
insertion delay, port-register    as in the section   within 2 ps at the slow corner
means                             Clocks              (``make insertion-delay-eco``: latest
                                                      register 2.446 ns, port-register means
                                                      1.684 ns and 1.355 ns)
setup, slow corner                +0.2488 ns          +0.1025 ns
hold, every corner                +0.0287 ns          +0.0506 ns
block drop, VDD / VSS             2.70 / 2.11 mV      2.81 / 2.20 mV at 83.9 mW
                                  at 81.0 mW
views that change                 --                  GDS, netlists, Liberty, SPEF and SDC
sign-off                          SIGNOFF PASS, run   SIGNOFF PASS, run ``eco``
                                  ``full``
================================  ==================  ==========================================

The ECO revision's views come from ``make views-eco``, read with its
constraints (``core_clk`` at 7.5 ns); every read-back passed on the database
of run ``eco``.

Port-pause revision
-------------------

The third revision adds the ``PORT_PAUSE`` register (the interface
specification, Port pause). It is made from the 7.5 ns revision's routed
database by a netlist patch written at nets found by register name
(``eco/pause_patch.tcl``): four scan flops on ungated ``core_clk`` leaves of
the register block, their write decode, a read select into
``reg_rdata[3:0]`` and a mask gate at the input of each of the scheduler's 64
S0 eligible and droppable registers. The ECO stage then repairs the paths that
the new cells touch and routes them (``make pause``). The patched netlist is
proved equivalent to the synthesized netlist of the patched RTL before it is
placed, and the routed revision is signed off at its own level
(``xhci_sched_pause``).

For the chip, the change is a register and its timing. Software can stop a
root port's burst commands in one write. After the acknowledge of the write
that sets a port's bit, at most three of that port's commands are still
transferred, and after the acknowledge of the clearing write the port's next
command is offered three cycles later at the earliest. The pins, their order,
the outline, the macros, the power grid and the clock tree are those of the
7.5 ns revision, so the LEF abstract does not change. The Liberty models,
SPEF, netlists and GDS change, and come from ``make views-pause``. Every read-back passed
on the database of run ``pause``, and its LEF abstract is byte for byte that
of ``make views-eco``.

The base was built without spare cells, so no change on these steppings can be
metal-only: every functional ECO adds cells and takes every layer, as this one
does.

================================  ======================  ==========================================
item                              7.5 ns revision         port pause
================================  ======================  ==========================================
``core_clk`` period and budgets   7.5 ns                  the same
registers                         as the specification    ``PORT_PAUSE`` at 0x068 added
                                  gives them
outline, pins, macros, power      the base's              unchanged, so the LEF abstract is the same;
grid, clock tree                                          the four new flops are new clock sinks
standard cells                    79,905                  a patch of 94, then 14 added by the ECO
                                                          stage, none resized or moved: 0.126%
                                                          by sign-off's count (at most 1%)
insertion delay, port-register    as in the section       latest register the same, ``core_clk``
means                             Clocks                  port-register mean 3 ps later at the slow
                                                          corner (``make insertion-delay-pause``)
setup, slow corner                +0.1025 ns              +0.0945 ns
hold, every corner                +0.0506 ns              +0.0506 ns
block drop, VDD / VSS             2.81 / 2.20 mV          2.81 / 2.20 mV at 84.0 mW
                                  at 83.9 mW
scan chains                       16                      16, the new flops one each in core chains
                                                          4, 8, 13 and 15 (607 or 608 flops a core
                                                          chain)
views that change                 --                      GDS, netlists, Liberty, SPEF and SDC
sign-off                          SIGNOFF PASS, run       SIGNOFF PASS, run ``pause``
                                  ``eco``
================================  ======================  ==========================================
