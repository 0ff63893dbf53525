# ORFS configuration of xhci_sched on ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = xhci_sched
export DESIGN_NICKNAME = xhci_sched
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base

DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json || echo FAILED)
ifneq ($(filter FAILED,$(DESIGN_FILES)),)
$(error config.mk: cannot read the RTL file list from $(PROJECT_ROOT)/design.json)
endif
ifeq ($(strip $(DESIGN_FILES)),)
$(error config.mk: $(PROJECT_ROOT)/design.json lists no RTL files)
endif
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Macros and corners
SRAM_NAMES = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# The flow reads run-time copies of some Liberty views (flow/library_copy.py). The SRAM views give A_DOUT a
# max_capacitance of 6.4e-14 in pF, which stops the resizer (RSZ-0169), and the copies read 0.064 pF. The standard-cell
# views count each antenna diode as a load of fanout 1, where sign-off's fanout check leaves diodes out: with the
# diodes that flow/sram_antenna.tcl puts beside the SRAM pins, OpenROAD counted 55 nets over the limit of 8 on the
# base route's routed database where sign-off counted none, and its repairs split such nets with buffers. The copies
# give the diode's pin a fanout load of 0.
LIB_COPIES = $(PROJECT_ROOT)/build/flow/platform
LIB_COPY = python3 $(PROJECT_ROOT)/flow/library_copy.py
LIB_COPY_STATUS := $(shell for view in $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib); do $(LIB_COPY) sram $$view $(LIB_COPIES)/$$(basename $$view) >&2 || echo FAILED; done; for corner in slow_1p08V_125C fast_1p32V_m40C; do $(LIB_COPY) diode $(SRAM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(LIB_COPIES)/sg13g2_stdcell_$${corner}_diode.lib >&2 || echo FAILED; done)
ifneq ($(filter FAILED,$(LIB_COPY_STATUS)),)
$(error config.mk: flow/library_copy.py could not write the run-time Liberty copies)
endif
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(LIB_COPIES)/$(name)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES = $(LIB_COPIES)/sg13g2_stdcell_slow_1p08V_125C_diode.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(LIB_COPIES)/sg13g2_stdcell_fast_1p32V_m40C_diode.lib \
                        $(foreach name,$(SRAM_NAMES),$(LIB_COPIES)/$(name)_fast_1p32V_m55C.lib)
export CORNERS = slow fast
# Synthesis maps against the slow corner, where the design is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics of sign-off's slow corner (maximum RC) for every estimate in the flow
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# ABC's delay script. It shortened the deep families of round 5's RTL (the S2 compare from 30 to 19 cells, the tracker
# from 38 to 19; the record RTL round 5 after the freeze) and routed globally with no overflow at -0.72 ns, where the
# area script left 1,449 overflow in the bank channels and -1.37 ns (the record Global route of the timing round). Its
# netlist fits the outline at 52.4% starting utilization once tie cells are shared (flow/tie_share.tcl).
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The floorplan hook sets the outline of the RTL freeze and checks that the FIFO band, the bank column, the centre and
# a tracker fit across it. CORE_UTILIZATION_TARGET is the starting utilization that the outline was sized for.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export DIE_WIDTH = 2207.04
export DIE_HEIGHT = 1655.64
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_post.tcl
# Tie cells are shared by up to 8 loads (flow/tie_share.tcl) in place of the stock copy for every load.
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_FANOUT = 8
# Eight tied inputs of a bank SRAM, its A_BIST_DIN and A_BIST_BM of four bits, lie within 40 um.
export TIE_SRAM_SPAN = 40
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT = 0.75
export FIFO_INSTANCE_PATTERN = *u_intake_fifo*
export FIFO_BAND_DENSITY = 0.60
export MACRO_HALO = 20
export MACRO_HALO_PINS = 10
# Every net into a bank or tracker channel enters at its open ends, and at 80 um the mouths ran out of tracks (the
# records First route and Second global route).
export MACRO_CHANNEL = 120
export CENTRE_WIDTH = 100
export EAST_PORT_SPAN = 340
# Global routing overflowed across the south-east trackers while their channel opened only to the west.
export TRACKER_EAST_GAP = 100
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_channel_mouths.tcl
export MOUTH_INSIDE = 100
export MOUTH_OUTSIDE = 30
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.60
# Repairs hold slews to 40% of the Liberty limit of 2.51 ns (1.0 ns), and SRAM inputs to 40% of theirs, so that a
# long net gets buffers before the detours of global routing stretch it.
export SLEW_MARGIN = 60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_post.tcl
export TIE_PLACE_TCL = $(PROJECT_ROOT)/flow/tie_place.tcl
export CAPTURE_PLACE_TCL = $(PROJECT_ROOT)/flow/capture_place.tcl
export SCAN_STITCH_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_LINK_CHAINS = 2

# Clock tree
# The fanout limit of 8 holds on the clock nets too, so leaves take at most 8 sinks. The tree is estimated with the
# clock layers' wires (flow/cts_pre.tcl), on which a buffer every 400 um brought the free registers' mean arrival
# from 1.85 to 1.49 ns at the slow corner against 200 um, on one placement. The tree builder pads every branch with
# delay buffers up to its latest gated subtree, whatever -delay_buffer_derate says (0.8 ns at the register tree's
# root in the record First sign-off run), so flow/cts_post.tcl takes them out and hangs each gate at its target.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $(CTS_BUF_DISTANCE) -delay_buffer_derate 0
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export SRAM_CLOCK_DETACH_TCL = $(PROJECT_ROOT)/flow/sram_clock_detach.tcl
export CTS_PORT_BUFFER = sg13g2_buf_16
# The clock gates are the sinks of the tree builder's macro tree, at most 4 to a leaf buffer and within 100 um.
export CTS_GATE_CLUSTER_SIZE = 4
export CTS_GATE_CLUSTER_DIAMETER = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
# A gate whose registers miss their clock's target by more than 0.1 ns moves to a better tap. It hangs on the tap's
# net within 100 um, and further away through a buffer every SRAM_CLOCK_SPACING um. The target is the free registers'
# mean arrival, and for link_clk, whose port registers sit behind the FIFO entry gates but for 32, the mean arrival of
# its port registers; a port register of link_clk that is still more than 0.1 ns early then gets a chain of delay
# buffers in front of it or its gate, starting at 0.1 ns a cell (flow/cts_post.tcl).
export CTS_GATE_TOLERANCE = 0.1
export CTS_PORT_TARGET_CLOCKS = link_clk
export CTS_PORT_DELAY_BUFFER = sg13g2_buf_2
export CTS_PORT_DELAY_STAGE = 0.1
export PORT_REGISTERS_TCL = $(PROJECT_ROOT)/flow/port_registers.tcl
export CTS_GATE_WEIGHT = 1000
export CTS_GATE_DIRECT_REACH = 100
export CTS_LOCAL_BUFFER = sg13g2_buf_8
# Registers farther than CTS_LEAF_REACH um from their clock buffer get buffers of their own, one for each group of them
# within CTS_LEAF_GROUP um (flow/cts_post.tcl)
export CTS_LEAF_REACH = 200
export CTS_LEAF_GROUP = 100
export CTS_REPAIR_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export SRAM_CLOCK_TCL = $(PROJECT_ROOT)/flow/sram_clock_attach.tcl
# SRAM clock pins are hung on the tree at about 1.35 ns, at the early end of the registers' 1.25 to 1.8 ns at the
# slow corner, as 2.2 ns was on the earlier tree whose registers came at 2.2 to 3.0 ns. The read path gains what the
# bank's capture registers lag, the data and mask inputs keep their hold, and the write enable, whose RTL path is
# long, loses as little setup as that allows.
export SRAM_CLOCK_LATENCY = 1.35
export SRAM_CLOCK_WEIGHT = 1000
export SRAM_CLOCK_SPACING = 500
export SRAM_CLOCK_STAGE_DELAY = 0.12
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export CTS_SETUP_TNS_PERCENT = 20
export CTS_SETUP_MAX_PASSES = 5
# Repairs after the tree and at global route keep 0.3 ns of setup in hand for the 7.5 ns timing ECO.
export SETUP_REPAIR_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.05

# Global route
# The stock repair at global route is slow at this size, so it is skipped. Slew and capacitance are then not
# repaired after the tree (the record First route).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_pre.tcl
export SRAM_ANTENNA_TCL = $(PROJECT_ROOT)/flow/sram_antenna.tcl
export SRAM_ROUTE_BLOCK_TCL = $(PROJECT_ROOT)/flow/sram_route_block.tcl
export GRT_ADJUSTMENT_METAL2 = 0.45
export GRT_ADJUSTMENT_METAL3 = 0.35
export GRT_ADJUSTMENT_UPPER = 0.10
# With 80 um channels the overflow rose again after 20 rounds, so the router stops at 15 and leaves what remains to
# detailed routing. With 120 um channels 13 were left after 15 rounds (the record Second global route).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_post.tcl
export GRT_REPAIR_TCL = $(PROJECT_ROOT)/flow/global_route_repair.tcl
export GRT_SLEW_MARGIN = 60
export GRT_CAP_MARGIN = 20
export GRT_SETUP_TNS_PERCENT = 20
export GRT_SETUP_MAX_PASSES = 5
# Clock nets take Metal4 and Metal5, whose resistance is a third to a quarter of Metal2's and whose use was 32% at
# global route. On Metal2 and Metal3 the subtrees of the bank patch gates were detoured through the crowded bank
# channels: a subtree root loaded 0.15 pF after the tree and 0.46 pF at global route, and its registers were
# clocked 4.1 to 4.9 ns late against 3.1 ns after the tree (the record Second global route).
export CLOCK_MIN_ROUTING_LAYER = Metal4
export CLOCK_MAX_ROUTING_LAYER = Metal5
# The stock antenna repair at global route runs before the flow's own repair (flow/global_route_repair.tcl), whose
# buffers change the routes again, so it is off and the own repair ends with an antenna repair of its own. With
# overflow in the grid it had not ended its first round after 17 minutes (the record Second global route).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GRT_ANTENNA_ITER = 3
export GRT_ANTENNA_MARGIN = 20

# Detailed route
# Signals stay on Metal1 to Metal5, as the layer plan gives TopMetal1 to the grid and TopMetal2 to the chip. The
# router takes its layers from the set_routing_layers of flow/fastroute.tcl (Metal2 to Metal5, with pin access on
# Metal1), and stops after 20 rounds. In the third route it was clean after 8 rounds (78 minutes at 8 threads) and
# again after the antenna repair's rerun (33 minutes), the record Third route.
export DETAILED_ROUTE_ARGS = -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1
# Antennas are repaired by the closure stage (make close), not here. The stock repair after detailed routing reran
# the router for 85 minutes in the base route of the record Base route with shared tie cells (412 nets), and the
# closure stage, which routes again anyway, took its 19 nets to none in three rounds (the record First closure stage).
export MAX_REPAIR_ANTENNAS_ITER_DRT =
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export SKIP_REPORT_METRICS ?= 1
