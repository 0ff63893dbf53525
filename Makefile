# xhci_sched: models, bench, flow stages, hand-off views and sign-off

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/xhci_sched.toml
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := build/flow/results/ihp-sg13g2/xhci_sched/base
# The signed-off base: make final's routed database after the closure stage and its clock-sink step (make close)
CLOSED := build/flow/results/ihp-sg13g2/xhci_sched/closed
# The closure stage's routed database, before the clock-sink step
CLOSURE := build/flow/results/ihp-sg13g2/xhci_sched/closure
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all model cases test-model fifo-depths bench seeds mutants mutant-proofs rtl-equiv synth floorplan place cts route final early check-floorplan placed-timing scan-shift scan-shift-final four-state insertion-delay power-sources signoff ci clock-tree-report unit-cells

# Every revision: the flow's routed database, the base's closure stage (the signed-off base), the 7.5 ns ECO and the
# port pause
all: final
	$(MAKE) --no-print-directory close
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory pause

# Models and directed cases
model:
	bash models/run.sh

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# Intake FIFO at every allowed depth
fifo-depths:
	sh tests/run_fifo_depths.sh

# Testbench through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Workload run on seeds 2 to 21, the bench's own being 1
# SEEDS_ARGS passes options, such as --threshold 99.9 or --trace for a stall summary of each run.
seeds:
	$(PYTHON) tests/workload_seeds.py --jobs $(NUM_CORES) $(SEEDS_ARGS)

# Refill wait order on the rotation run with events to idle contexts, seeds 1 to 6 at 7.8 ns and 7.5 ns, with
# tests/refill_monitor.sv bound into ready_lists. REFILL_ARGS passes options, such as --rtl FOLDER for a copy of the RTL.
.PHONY: refill-bound
refill-bound:
	$(PYTHON) tests/refill_bound.py --jobs $(NUM_CORES) $(REFILL_ARGS)

# Event and burst rates of the rotation run with one hot bank, seeds 1 to 64 at 7.8 ns and 7.5 ns and FIFO depths 8 and 24
.PHONY: hot-bank
hot-bank:
	$(PYTHON) tests/hot_bank.py --jobs $(NUM_CORES) $(HOT_BANK_ARGS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Formal checks of the surviving mutants against their original modules, about 19 minutes on one thread
mutant-proofs:
	$(PYTHON) tests/mutant_proofs.py

# Equivalence of the checkout's RTL with a revision's, for changes that keep every register, about 10 minutes
# EQUIV_UNMATCHED names a file of combinational signals left out of the matching.
EQUIV_REVISION ?= HEAD
EQUIV_UNMATCHED ?=

rtl-equiv:
	sh scripts/rtl_equiv.sh $(EQUIV_REVISION) $(EQUIV_UNMATCHED)

# Flow stages
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Wire capacitance per layer for the flow's estimates, fitted to the extraction of a routed database
# (scripts/rc_calibrate.py), into the generated flow/layer_cap.tcl that flow/layer_rc.tcl reads
CALIBRATE_ODB ?= $(CLOSED)/6_final.odb
CALIBRATE_SOURCE ?= $(CALIBRATE_ODB)
.PHONY: rc-calibrate
rc-calibrate:
	mkdir -p build/rc_calibrate
	ODB=$(CALIBRATE_ODB) SPEF_DIR=build/rc_calibrate RCX_RULES=$(RCX_RULES) \
		openroad -no_splash -exit -threads $(NUM_CORES) eco/extract.tcl > build/rc_calibrate/extract.log 2>&1
	openroad -python -no_splash -exit scripts/wire_layers.py $(CALIBRATE_ODB) build/rc_calibrate/wire_layers.csv \
		> build/rc_calibrate/wire_layers.log 2>&1
	$(PYTHON) scripts/rc_calibrate.py build/rc_calibrate/typ.spef build/rc_calibrate/wire_layers.csv "$(CALIBRATE_SOURCE)" \
		> build/rc_calibrate/layer_cap.tcl
	mv build/rc_calibrate/layer_cap.tcl flow/layer_cap.tcl

# Logic cells per unit
# The same synthesis with every module boundary kept, counted beside the flow's flat netlist
unit-cells: synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/units \
		FLOW_VARIANT=units NUM_CORES=$(NUM_CORES) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	$(PYTHON) scripts/unit_cells.py build/units/results/ihp-sg13g2/xhci_sched/units/1_2_yosys.v $(RESULTS)/1_2_yosys.v

# Checks on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: place
	RESULTS=$(RESULTS) openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Layout picture of the placed design
.PHONY: picture
picture: place
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/3_place.odb build/layout.png

# README picture of the routed design
README_ODB ?= $(CLOSED)/6_final.odb
.PHONY: readme-picture congestion-markers
# Congestion that the last global route of a database left (default the closed base), from its markers
CONGESTION_ODB ?= $(CLOSED)/6_final.odb
congestion-markers:
	mkdir -p build
	ODB=$(CONGESTION_ODB) openroad -no_splash -exit -threads 1 scripts/congestion_markers.tcl > build/congestion_markers.log 2>&1; \
		status=$$?; grep -E '^(congestion|FAIL)' build/congestion_markers.log; exit $$status

readme-picture:
	$(PYTHON_EXE) scripts/readme_picture.py $(README_ODB) runs/layout_final.png

placed-timing: place
	RESULTS=$(RESULTS) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit -threads $(NUM_CORES) scripts/placed_timing.tcl > build/placed_timing.log
	grep -E '^(wns|tns)' build/placed_timing.log

# Scan flush of the placed netlist
scan-shift: place
	NUM_CORES=$(NUM_CORES) sh scripts/scan_shift_sim.sh $(RESULTS)/3_place.odb

# Checks on the routed database
# These read the signed-off base (make close after make final) and fail if it is missing. They do not depend on the final target,
# whose GDS merge the flow reruns on every call (its rule depends on a phony check), which would rewrite the GDS
# under a sign-off run reading it.

# Scan flush of the routed netlist, with its clock tree and hold cells
scan-shift-final:
	NUM_CORES=$(NUM_CORES) BUILD_DIR=build/scan_shift_final sh scripts/scan_shift_sim.sh $(CLOSED)/6_final.odb $(RESULTS)/scan_chains.txt

# Supply feed points of the routed design against sign-off's configuration
power-sources:
	ODB=$(CLOSED)/6_final.odb OUT=build/power_sources.toml openroad -no_splash -exit -threads $(NUM_CORES) scripts/power_sources.tcl > build/power_sources.log
	sed -n '/^# feed points begin/,/^# feed points end/p' $(SIGNOFF_CONFIG) | sed '1d;$$d' | diff - build/power_sources.toml

# Insertion delay and port-register skew of a routed revision (INSERTION_ODB, the base's by default; INSERTION_PERIOD
# its core period), at the slow, typical and fast corners, into INSERTION_OUT
INSERTION_ODB ?= $(CLOSED)/6_final.odb
INSERTION_PERIOD ?= 7.8
INSERTION_OUT ?= build/insertion_delay
insertion-delay:
	status=0; for corner in slow typ fast; do \
		ODB=$(INSERTION_ODB) SPEF=extract CORNER=$$corner CORE_PERIOD=$(INSERTION_PERIOD) \
		openroad -no_splash -exit -threads $(NUM_CORES) scripts/insertion_delay.tcl > $(INSERTION_OUT)_$$corner.log 2>&1 || status=1; \
		grep -E '^(ok|FAIL|insertion_delay)' $(INSERTION_OUT)_$$corner.log; \
	done; exit $$status

# Arrivals per clock and gated subtree, clock slew and port skew of the tree database, one corner a session
clock-tree-report:
	for corner in slow typ fast; do \
		ODB=$(RESULTS)/4_cts.odb CORNER=$$corner openroad -no_splash -exit -threads 1 scripts/clock_tree_report.tcl \
			> build/clock_tree_$$corner.log 2>&1 || exit 1; \
	done
	grep -hE '^(Corner|clock|free|sram|Clock pins|Port)' build/clock_tree_slow.log build/clock_tree_typ.log build/clock_tree_fast.log

# Hand-off views of a routed revision
# GDS, LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, netlists with and without
# supplies, and the SDC of each mode, each read back by the tool that consumes it. VIEWS_ODB and VIEWS_GDS name the
# revision's database and GDS; the views land in VIEWS, and the logs and read-back files beside it. The sessions are
# independent where they can be, so make -j2 with NUM_CORES=1 runs two of them at once.
VIEWS_ODB ?= $(CLOSED)/6_final.odb
VIEWS_GDS ?= $(CLOSED)/6_final.gds
VIEWS ?= build/views/base
VIEWS_WORK = $(VIEWS)_work
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_LIBS := build/views/platform
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
SRAM_NAMES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS := $(foreach name,$(SRAM_NAMES),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(VIEW_LIBS)/$(name)_$(corner).lib))
VIEW_LEFS := $(KIT)/lef/sg13g2_stdcell.lef $(foreach name,$(SRAM_NAMES),$(KIT)/lef/$(name).lef)
VIEW_ENV = ODB=$(VIEWS_ODB) VIEWS=$(VIEWS) SRAM_LIBS=$(VIEW_LIBS) FLOW_HOME=$(FLOW_HOME)
VIEW_OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)
VIEW_STA = sta -no_splash -exit -threads $(NUM_CORES)
VIEW_FILES := $(VIEWS)/xhci_sched.gds $(VIEWS)/xhci_sched.lef $(VIEWS)/xhci_sched.v $(VIEWS)/xhci_sched_power.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xhci_sched_$(corner).spef $(VIEWS)/xhci_sched_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/xhci_sched_$(mode).sdc)

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF; the copies read 0.064 pF, as the flow's do.
$(VIEW_LIBS)/%.lib: $(KIT)/lib/%.lib
	mkdir -p $(VIEW_LIBS)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

.PHONY: views views-files views-check
views:
	test -f $(VIEWS_ODB) && test -f $(VIEWS_GDS)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(MAKE) --no-print-directory views-files
	$(MAKE) --no-print-directory views-check

views-files: $(VIEW_FILES)

# The ECO revision's views, with its core period
.PHONY: views-eco
views-eco:
	CORE_PERIOD=$(ECO_PERIOD) $(MAKE) --no-print-directory views VIEWS_ODB=$(ECO_RESULTS)/6_final.odb \
		VIEWS_GDS=$(ECO_RESULTS)/6_final.gds VIEWS=build/views/$(ECO_VARIANT)

$(VIEWS)/xhci_sched_%.spef: $(SRAM_VIEWS)
	$(VIEW_ENV) CORNER=$* $(VIEW_OPENROAD) scripts/views_corner.tcl > $(VIEWS_WORK)/spef_$*.log 2>&1

$(VIEWS)/xhci_sched_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xhci_sched_$(corner).spef)
	$(VIEW_ENV) MODE=$* $(VIEW_OPENROAD) scripts/views_write.tcl > $(VIEWS_WORK)/write_$*.log 2>&1

$(VIEWS)/xhci_sched.v $(VIEWS)/xhci_sched_power.v $(VIEWS_WORK)/abstract.lef &:
	$(VIEW_ENV) MODE=design ABSTRACT=$(VIEWS_WORK)/abstract.lef $(VIEW_OPENROAD) scripts/views_write.tcl \
		> $(VIEWS_WORK)/write_design.log 2>&1

$(VIEWS)/xhci_sched.lef: $(VIEWS_WORK)/abstract.lef
	ODB=$(VIEWS_ODB) DUMP=$(VIEWS_WORK)/pins.txt $(VIEW_OPENROAD) scripts/pin_dump.tcl > $(VIEWS_WORK)/pins.log 2>&1
	cp $(VIEWS_WORK)/abstract.lef $@.new
	$(PYTHON) scripts/pins.py antenna $(VIEWS_WORK)/pins.txt $@.new $(VIEW_LEFS)
	mv $@.new $@

$(VIEWS_WORK)/model.sdc: $(VIEWS)/xhci_sched_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/xhci_sched_%.lib: $(VIEWS)/xhci_sched_%.spef $(VIEWS_WORK)/model.sdc
	$(VIEW_ENV) CORNER=$* MODEL_SDC=$(VIEWS_WORK)/model.sdc $(VIEW_OPENROAD) scripts/views_corner.tcl \
		> $(VIEWS_WORK)/model_$*.log 2>&1
	$(PYTHON) scripts/views_liberty.py $@

$(VIEWS)/xhci_sched.gds: $(VIEWS_GDS)
	cp $< $@

# Each view read back once. A read-back records its status and never stops the others; any miss fails views-check
# at the end.
CHECK_LOGS := $(VIEWS_WORK)/check_lef.log $(VIEWS_WORK)/check_liberty.log $(VIEWS_WORK)/check_power.log \
	$(VIEWS_WORK)/check_gds.log $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/check_spef_$(corner).log) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/check_sdc_$(mode).log)
RECORD = > $@ 2>&1; echo $$? > $@.status
.PRECIOUS: $(VIEWS_WORK)/committed_sdc_%.log $(VIEWS_WORK)/model.sdc $(VIEWS_WORK)/abstract.lef

views-check: $(CHECK_LOGS)
	@grep -h -E '^(FAIL|views_|timing)' $(VIEWS_WORK)/committed_*.log $(CHECK_LOGS)
	@status=0; for log in $(CHECK_LOGS) $(VIEWS_WORK)/committed_sdc_func.log $(VIEWS_WORK)/committed_sdc_shift.log; do \
		test "$$(cat $$log.status 2>/dev/null)" = 0 || { echo "FAIL $$log"; status=1; }; \
	done; exit $$status

$(VIEWS_WORK)/check_lef.log: $(VIEWS)/xhci_sched.lef
	$(VIEW_ENV) CHECK=lef $(VIEW_OPENROAD) scripts/views_check.tcl $(RECORD)

$(VIEWS_WORK)/check_liberty.log: $(VIEWS)/xhci_sched.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xhci_sched_$(corner).lib)
	$(VIEW_ENV) CHECK=liberty $(VIEW_OPENROAD) scripts/views_check.tcl $(RECORD)

$(VIEWS_WORK)/check_spef_%.log: $(VIEWS)/xhci_sched_%.spef $(VIEWS)/xhci_sched.v $(SRAM_VIEWS)
	$(VIEW_ENV) CHECK=spef CORNER=$* $(VIEW_STA) scripts/views_sta.tcl $(RECORD)

$(VIEWS_WORK)/committed_sdc_%.log: $(VIEWS)/xhci_sched.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xhci_sched_$(corner).spef)
	$(VIEW_ENV) CHECK=sdc MODE=$* CONSTRAINTS=committed $(VIEW_STA) scripts/views_sta.tcl $(RECORD)

$(VIEWS_WORK)/check_sdc_%.log: $(VIEWS)/xhci_sched_%.sdc $(VIEWS_WORK)/committed_sdc_%.log
	$(VIEW_ENV) CHECK=sdc MODE=$* COMPARE=$(VIEWS_WORK)/committed_sdc_$*.log $(VIEW_STA) scripts/views_sta.tcl $(RECORD)

$(VIEWS_WORK)/check_power.log: $(VIEWS)/xhci_sched_power.v $(SRAM_VIEWS)
	$(VIEW_ENV) CHECK=power $(VIEW_STA) scripts/views_sta.tcl $(RECORD)

$(VIEWS_WORK)/check_gds.log: $(VIEWS)/xhci_sched.gds $(VIEWS)/xhci_sched.lef
	$(PYTHON_EXE) scripts/views_gds.py $(VIEWS)/xhci_sched.gds $(VIEWS)/xhci_sched.lef $(KIT)/sg13g2.map $(RECORD)

# Generated tables of the integration notes: pins, antenna areas, supply stripes and scan chains of a routed database
# (the chains as the flow stitched them, which no later stage changes)
TABLES_ODB ?= $(CLOSED)/6_final.odb
.PHONY: integration-tables
integration-tables:
	mkdir -p build/views
	ODB=$(TABLES_ODB) DUMP=build/views/tables_pins.txt openroad -no_splash -exit scripts/pin_dump.tcl > build/views/tables_pins.log
	$(PYTHON) scripts/pins.py tables build/views/tables_pins.txt $(SIGNOFF_CONFIG) $(RESULTS)/scan_chains.txt \
		doc/integration_tables.rst $(VIEW_LEFS)

# Four-state reset check of the RTL
four-state:
	sh scripts/four_state_sim.sh

# Full sign-off from a clean checkout
# The project's own checks and the sign-off runs of all three revisions, and a miss in any of them fails the target
# at the end. SIGNOFF_ARGS=--record renews runs/signoff.csv. Once the base is closed, its checks and sign-off run
# beside the 7.5 ns revision's build, and that revision's checks and sign-off beside the port-pause build and its
# own; each branch logs to build/signoff_logs. Every stage keeps its NUM_CORES threads, so the databases are those
# of a run one after another.
OWN_CHECKS := fifo-depths four-state seeds refill-bound hot-bank mutant-proofs check-floorplan scan-shift-final insertion-delay power-sources
signoff: final
	$(MAKE) --no-print-directory close
	mkdir -p build/signoff_logs
	status=0; \
	$(MAKE) --no-print-directory signoff-base > build/signoff_logs/base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco > build/signoff_logs/eco_stage.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory signoff-eco-level > build/signoff_logs/eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory signoff-pause > build/signoff_logs/pause.log 2>&1 || status=1; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	grep -h -E '^(FAIL|SIGNOFF|ok:)' build/signoff_logs/base.log build/signoff_logs/eco_stage.log build/signoff_logs/eco.log \
		build/signoff_logs/pause.log; \
	exit $$status

# The base's own checks and sign-off run, on the closed base
.PHONY: signoff-base
signoff-base:
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL: make $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	exit $$status

# Continuous integration
ci: test-model fifo-depths four-state refill-bound hot-bank mutants early check-floorplan scan-shift pause-model pause-bench

# Timing ECO
ECO_CONFIG := signoff/xhci_sched_eco.toml

# ECO configuration against the limits file and the base configuration
.PHONY: eco-limits
eco-limits:
	$(PYTHON) eco/check_limits.py $(ECO_CONFIG) signoff/xhci_sched.limits.toml $(SIGNOFF_CONFIG) \
		--design eco/eco_design.json --design-from design.json
	$(PYTHON) eco/check_limits.py $(PAUSE_CONFIG) signoff/xhci_sched.limits.toml $(SIGNOFF_CONFIG) \
		--design eco/pause_design.json --synth $(PAUSE_SYNTH)

# ECO stage on a routed database (eco/close.tcl)
# It starts from ECO_FROM's 6_final.odb, reads parasitics as sign-off extracts them, repairs slew, capacitance,
# setup with ECO_SETUP_MARGIN in hand, hold and antennas, routes again and writes the flow variant ECO_VARIANT,
# whose final report and GDS merge are the flow's. ECO_PERIOD is the core period that its repairs keep.
# make close is the base's closure stage: 7.8 ns from make final's database, 0.3 ns of setup in hand for the 7.5 ns
# revision, into the variant closure that the clock-sink step reads. make eco is the 7.5 ns revision from the closed
# base, in three rounds of the stage.
ECO_FROM ?= $(CLOSED)
# The start's last detailed-route report, whose nets are routed again
ECO_DRC_REPORT ?= $(CURDIR)/build/flow/reports/ihp-sg13g2/xhci_sched/closed/eco_route_drc.rpt
ECO_VARIANT ?= eco
ECO_PERIOD ?= 7.5
ECO_RESULTS := build/flow/results/ihp-sg13g2/xhci_sched/$(ECO_VARIANT)
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export ECO_SLEW_MARGIN ?= 20
export ECO_SETUP_MARGIN ?= 0.05
# Port registers later than their mean clock arrival by more than ECO_PORT_SKEW_AIM ns get their clock buffer one level
# up the tree, a clock gate whose port registers are that much early a later tap, and an early port register with no
# gate above it a delay buffer for each ECO_PORT_DELAY_STAGE ns (eco/close.tcl): 0.35 ns, 0.15 ns inside sign-off's
# 0.5 ns, in the base's closure stage, and none in the 7.5 ns revision, whose clock tree is frozen
export ECO_PORT_SKEW_AIM ?= none
export ECO_PORT_DELAY_STAGE ?= 0.12
export ECO_SETUP_TNS_PERCENT ?= 100
# 1: the stage's incremental route starts from the guides of a fresh global route of the start (eco/fresh_guides.tcl),
# since the closed database's guides no longer match the cells that its closure stage moved; make close, on the
# flow's routed database, keeps that database's guides (0)
ECO_FRESH_GUIDES ?= 1
# A driver on a path under ECO_SETUP_MARGIN that sees more than ECO_LONG_NET_CAP pF with an edge over
# ECO_LONG_NET_SLEW ns gets a buffer at its output before the setup repair (eco/close.tcl); none in make close
export ECO_LONG_NET_CAP ?= 0.03
export ECO_LONG_NET_SLEW ?= 0.3
# 40 passes: on the routed database of bff5d94 the stage's setup repair read -0.519 ns after 10 passes and -0.456 ns
# after 40, both in the functional mode with 0.3 ns in hand, about two minutes longer at 2 threads
export ECO_SETUP_MAX_PASSES ?= 40
export ECO_CAP_MARGIN ?= 20
export ECO_HOLD_ROUNDS ?= 4
export ECO_FORCED_HOLD_MARGIN ?= 0.02
export ECO_ANTENNA_ROUNDS ?= 3
# Diodes for a ratio 10% under the limit, so that the route after a repair does not leave nets over it again
export ECO_ANTENNA_MARGIN ?= 10
# The start's fill, where an earlier step took it out (make pause)
export ECO_FILL_LIST ?=

.PHONY: close eco eco-report eco-grid antenna-strict insertion-delay-eco signoff-eco
close:
	$(MAKE) --no-print-directory eco-stage ECO_FROM=$(RESULTS) ECO_VARIANT=closure ECO_PERIOD=7.8 ECO_SETUP_MARGIN=0.3 ECO_PORT_SKEW_AIM=0.35 ECO_FRESH_GUIDES=0 ECO_LONG_NET_CAP=none \
		ECO_DRC_REPORT=$(CURDIR)/build/flow/reports/ihp-sg13g2/xhci_sched/base/5_route_drc.rpt
	$(MAKE) --no-print-directory clock-sinks

# Clock-sink step of make close (eco/clock_sinks.tcl): a register that the tree builder hung on a branch net, with a
# clock slew over ECO_CLOCK_SLEW_AIM ns at the typical corner of the closure stage's extraction, moves onto a leaf
# buffer of that net; the two nets are routed again, into the variant closed
export ECO_CLOCK_SLEW_AIM ?= 0.12
.PHONY: clock-sinks
clock-sinks:
	test -f $(CLOSURE)/6_final.odb
	mkdir -p $(CLOSED)
	ODB=$(CLOSURE)/6_final.odb SPEF_DIR=$(CLOSED)/start_spef RCX_RULES=$(RCX_RULES) \
		openroad -no_splash -exit -threads $(NUM_CORES) eco/extract.tcl > $(CLOSED)/start_extract.log 2>&1
	rm -f $(CLOSED)/6_1_fill.odb
	CORE_PERIOD=7.8 ECO_START=$(CURDIR)/$(CLOSURE)/6_final.odb ECO_SPEF=$(CURDIR)/$(CLOSED)/start_spef \
		ECO_SDC=$(CURDIR)/constraints/flow.sdc \
		$(ORFS) FLOW_VARIANT=closed RUN_SCRIPT=$(CURDIR)/eco/clock_sinks.tcl RUN_LOG_NAME_STEM=6_clock_sinks run
	test -f $(CLOSED)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=closed do-6_report do-gds

# Reroute of the nets that the ECO stage's last detailed route left in violation at a macro's edge (eco/reroute.tcl),
# on ECO_VARIANT's database; nothing to do when that route ended clean. It is not part of make close: on the
# late-select build the router still crossed its blockages (the record Route of the late freeze select and second
# closure stage).
ECO_REPORTS := build/flow/reports/ihp-sg13g2/xhci_sched/$(ECO_VARIANT)
.PHONY: reroute
reroute:
	test -f $(ECO_RESULTS)/6_final.odb && test -f $(ECO_REPORTS)/eco_route_drc.rpt
	if grep -q 'violation type' $(ECO_REPORTS)/eco_route_drc.rpt; then \
		cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco.odb && \
		ECO_START=$(CURDIR)/$(ECO_RESULTS)/6_eco.odb ECO_DRC_REPORT=$(CURDIR)/$(ECO_REPORTS)/eco_route_drc.rpt \
			$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/reroute.tcl RUN_LOG_NAME_STEM=6_reroute run && \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds; \
	else \
		echo "reroute: the ECO stage's route ended clean"; \
	fi

# The 7.5 ns revision: three rounds of the ECO stage, from the closed base into the variant eco_first, from that
# into eco_second and from that into eco. A round times the nets that it changes by their global routes, and
# sign-off, which extracts them as routed, reads less setup on them than the round's view: on the build of 3c172ee
# the second round ended at +0.059 ns in its view and sign-off read -0.010 ns on its database (one endpoint). Each
# later round starts from an extraction of the round before, so it sees those misses as sign-off does, and keeps
# ECO_SECOND_MARGIN ns of setup in hand.
ECO_FIRST := build/flow/results/ihp-sg13g2/xhci_sched/eco_first
ECO_SECOND := build/flow/results/ihp-sg13g2/xhci_sched/eco_second
ECO_SECOND_MARGIN ?= 0.1
.PHONY: eco-stage
eco:
	$(MAKE) --no-print-directory eco-stage ECO_VARIANT=eco_first
	$(MAKE) --no-print-directory eco-stage ECO_FROM=$(ECO_FIRST) ECO_VARIANT=eco_second ECO_SETUP_MARGIN=$(ECO_SECOND_MARGIN) \
		ECO_DRC_REPORT=$(CURDIR)/build/flow/reports/ihp-sg13g2/xhci_sched/eco_first/eco_route_drc.rpt
	$(MAKE) --no-print-directory eco-stage ECO_FROM=$(ECO_SECOND) ECO_VARIANT=eco ECO_SETUP_MARGIN=$(ECO_SECOND_MARGIN) \
		ECO_DRC_REPORT=$(CURDIR)/build/flow/reports/ihp-sg13g2/xhci_sched/eco_second/eco_route_drc.rpt

eco-stage:
	test -f $(ECO_FROM)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	ODB=$(ECO_FROM)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/start_spef RCX_RULES=$(RCX_RULES) \
		openroad -no_splash -exit -threads $(NUM_CORES) eco/extract.tcl > $(ECO_RESULTS)/start_extract.log 2>&1
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/start.guides
	if [ "$(ECO_FRESH_GUIDES)" = 1 ]; then \
		ECO_START=$(CURDIR)/$(ECO_FROM)/6_final.odb ECO_GUIDES=$(CURDIR)/$(ECO_RESULTS)/start.guides \
			$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/fresh_guides.tcl RUN_LOG_NAME_STEM=6_guides run; \
	fi
	CORE_PERIOD=$(ECO_PERIOD) ECO_START=$(CURDIR)/$(ECO_FROM)/6_final.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/start_spef \
		ECO_SDC=$(CURDIR)/constraints/flow.sdc ECO_DRC_REPORT=$(ECO_DRC_REPORT) \
		ECO_GUIDES=$(if $(filter 1,$(ECO_FRESH_GUIDES)),$(CURDIR)/$(ECO_RESULTS)/start.guides) \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/close.tcl RUN_LOG_NAME_STEM=6_eco run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Timing of the ECO's database and of its start, in both modes at the three corners
eco-report:
	test -f $(ECO_RESULTS)/6_final.odb
	ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/final_spef RCX_RULES=$(RCX_RULES) \
		openroad -no_splash -exit -threads $(NUM_CORES) eco/extract.tcl > $(ECO_RESULTS)/final_extract.log 2>&1
	for mode in func shift; do \
		CORE_PERIOD=$(ECO_PERIOD) ODB=$(ECO_FROM)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/start_spef MODE=$$mode \
			openroad -no_splash -exit -threads $(NUM_CORES) eco/report.tcl > build/eco_report_start_$$mode.log 2>&1 || exit 1; \
		CORE_PERIOD=$(ECO_PERIOD) ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/final_spef MODE=$$mode \
			openroad -no_splash -exit -threads $(NUM_CORES) eco/report.tcl > build/eco_report_final_$$mode.log 2>&1 || exit 1; \
		grep -E '^(mode|(slow|typ|fast) +(setup|hold)|slow setup endpoints)' build/eco_report_start_$$mode.log build/eco_report_final_$$mode.log; \
	done

# Supply wiring of the ECO's database against the base's
eco-grid:
	BASE=$(ECO_FROM)/6_final.odb ECO=$(ECO_RESULTS)/6_final.odb openroad -no_splash -exit eco/supply_wires.tcl > build/eco_grid_$(ECO_VARIANT).log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|supply-wires)' build/eco_grid_$(ECO_VARIANT).log; exit $$status

# The kit's antenna deck, made stricter, on a GDS (the ECO's unless ANTENNA_GDS is given): every marker listed, and
# a miss on a gate whose metal ratio is over ANTENNA_STRICT_ALLOWED (220 by default, eco/antenna_strict.py)
ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_OUT ?= build/antenna_strict
antenna-strict:
	$(PYTHON) eco/antenna_strict.py $(ANTENNA_GDS) xhci_sched $(ANTENNA_OUT) $(NUM_CORES)

# Insertion delay and port-register skew of the ECO revision
insertion-delay-eco:
	$(MAKE) --no-print-directory insertion-delay INSERTION_ODB=$(ECO_RESULTS)/6_final.odb INSERTION_PERIOD=$(ECO_PERIOD) \
		INSERTION_OUT=build/insertion_delay_$(ECO_VARIANT)

# The ECO level's own checks and its sign-off run; any miss fails the target at the end
ECO_CHECKS := eco-limits eco-grid antenna-strict insertion-delay-eco eco-seeds
signoff-eco: eco
	$(MAKE) --no-print-directory signoff-eco-level

.PHONY: signoff-eco-level
signoff-eco-level:
	status=0; \
	for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL: make $$check"; status=1; }; \
	done; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/eco || status=1; \
	exit $$status

# The workload on seeds 2 to 21 at the ECO's 7.5 ns period
.PHONY: eco-seeds
eco-seeds:
	$(PYTHON) tests/workload_seeds.py --design eco/eco_design.json --jobs $(NUM_CORES) $(SEEDS_ARGS)

# Setup of one routed database under the flow's global-route estimate and under sign-off's extraction, with the
# worst paths' cell and wire delay and their nets' wire capacitance compared (default the closed base)
GRT_ODB ?= $(CLOSED)/6_final.odb
GRT_SPEF ?= $(ECO_RESULTS)/start_spef/slow.spef
GRT_PATHS ?= 50
GRT_RESISTANCE ?=
GRT_CAP_SCALE ?= 1.0
.PHONY: grt-correlation
grt-correlation:
	test -f $(GRT_ODB) && test -f $(GRT_SPEF)
	GRT_ODB=$(CURDIR)/$(GRT_ODB) GRT_SPEF=$(CURDIR)/$(GRT_SPEF) GRT_PATHS=$(GRT_PATHS) GRT_RESISTANCE="$(GRT_RESISTANCE)" GRT_CAP_SCALE=$(GRT_CAP_SCALE) \
		$(ORFS) FLOW_VARIANT=grt_correlation RUN_SCRIPT=$(CURDIR)/scripts/grt_correlation.tcl RUN_LOG_NAME_STEM=grt_correlation run
	grep -E '^(grt_correlation|  |\[INFO GRT-0018\])' $(FLOW_WORK)/logs/ihp-sg13g2/xhci_sched/grt_correlation/grt_correlation.log

# Wire and via resistance of a routed database's extraction, fitted per layer, against the platform's values
RESISTANCE_ODB ?= $(CLOSED)/6_final.odb
RESISTANCE_SPEF ?= $(ECO_RESULTS)/start_spef/typ.spef
.PHONY: rc-resistance
rc-resistance:
	test -f $(RESISTANCE_ODB) && test -f $(RESISTANCE_SPEF)
	mkdir -p build/rc_resistance
	openroad -python -no_splash -exit scripts/wire_layers.py $(RESISTANCE_ODB) build/rc_resistance/wire_layers.csv \
		> build/rc_resistance/wire_layers.log 2>&1
	$(PYTHON) scripts/rc_resistance.py $(RESISTANCE_SPEF) build/rc_resistance/wire_layers.csv $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Port pause: the third revision, a functional ECO on the 7.5 ns revision's routed database
# The RTL, reference model and bench changes are patches (eco/pause_*.patch) applied to copies under PAUSE_SRC, which
# eco/pause_design.json names, with the directed cases that the patched model generates. Files whose content does not
# change keep their dates.
PAUSE_SRC := build/pause/src
PAUSE_PATCHES := $(wildcard eco/pause_rtl.patch eco/pause_model.patch eco/pause_bench.patch)
.PHONY: pause-sources
pause-sources:
	rm -rf build/pause/src.new
	mkdir -p build/pause/src.new $(PAUSE_SRC)
	cp -r rtl tb model build/pause/src.new/
	for patch in $(PAUSE_PATCHES); do patch -p1 -s -N -r - -d build/pause/src.new < $$patch || exit 1; done
	$(PYTHON) build/pause/src.new/model/gen_cases.py --out build/pause/src.new/tests/cases --listing ""
	rsync -rc --delete build/pause/src.new/ $(PAUSE_SRC)/
	rm -rf build/pause/src.new

# The patched copy's synthesis, with the base's script and settings: the pause level's reference netlist
PAUSE_CONFIG := signoff/xhci_sched_pause.toml
PAUSE_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/pause_design.json"))["files"]))')
PAUSE_SYNTH := build/flow/results/ihp-sg13g2/xhci_sched/pause_synth/1_2_yosys.v
.PHONY: pause-synth
pause-synth: pause-sources
	$(ORFS) FLOW_VARIANT=pause_synth VERILOG_FILES="$(addprefix $(CURDIR)/,$(PAUSE_FILES))" synth

# The port-pause revision from the 7.5 ns revision's routed database
# make pause-patch adds the cells by hand (eco/pause_patch.tcl) into the variant pause_patch, pause-equiv proves that
# netlist equivalent to the patched synthesized netlist with sign-off's equiv check, and make pause then runs the
# ECO stage on it: repairs of the paths that the new cells touch, incremental route, antennas and fill.
PAUSE_PATCHED := build/flow/results/ihp-sg13g2/xhci_sched/pause_patch
PAUSE_RESULTS := build/flow/results/ihp-sg13g2/xhci_sched/pause
.PHONY: pause pause-patch pause-equiv
pause-patch: pause-synth
	test -f $(ECO_RESULTS)/6_final.odb && test -f $(RESULTS)/scan_chains.txt
	rm -rf $(PAUSE_PATCHED)
	mkdir -p $(PAUSE_PATCHED)
	PAUSE_START=$(ECO_RESULTS)/6_final.odb PAUSE_CHAINS=$(RESULTS)/scan_chains.txt PAUSE_OUT=$(PAUSE_PATCHED) \
		openroad -no_splash -exit -threads $(NUM_CORES) eco/pause_patch.tcl > $(PAUSE_PATCHED)/patch.log 2>&1; \
		status=$$?; grep '^pause patch' $(PAUSE_PATCHED)/patch.log; exit $$status

pause-equiv:
	signoff run $(PAUSE_CONFIG) -D variant=pause_patch --only equiv -j $(NUM_CORES) --out build/signoff/pause_patch_equiv

pause: pause-patch
	$(MAKE) --no-print-directory pause-equiv
	$(MAKE) --no-print-directory eco-stage ECO_FROM=$(PAUSE_PATCHED) ECO_VARIANT=pause ECO_PERIOD=7.5 ECO_SETUP_MARGIN=$(ECO_SECOND_MARGIN) \
		ECO_FILL_LIST=$(CURDIR)/$(PAUSE_PATCHED)/start_fill.txt \
		ECO_DRC_REPORT=$(CURDIR)/build/flow/reports/ihp-sg13g2/xhci_sched/eco/eco_route_drc.rpt
	cp $(PAUSE_PATCHED)/scan_chains.txt $(PAUSE_RESULTS)/scan_chains.txt

# The pause level's own checks on its routed database
.PHONY: check-floorplan-pause scan-shift-pause insertion-delay-pause views-pause signoff-pause
check-floorplan-pause:
	RESULTS=$(RESULTS) PLACED=$(CURDIR)/$(PAUSE_RESULTS)/6_final.odb SYNTH=$(PAUSE_SYNTH) \
		openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

scan-shift-pause:
	NUM_CORES=$(NUM_CORES) BUILD_DIR=build/scan_shift_pause sh scripts/scan_shift_sim.sh $(PAUSE_RESULTS)/6_final.odb \
		$(PAUSE_RESULTS)/scan_chains.txt

insertion-delay-pause:
	$(MAKE) --no-print-directory insertion-delay INSERTION_ODB=$(PAUSE_RESULTS)/6_final.odb INSERTION_PERIOD=7.5 \
		INSERTION_OUT=build/insertion_delay_pause

views-pause:
	CORE_PERIOD=7.5 $(MAKE) --no-print-directory views VIEWS_ODB=$(PAUSE_RESULTS)/6_final.odb \
		VIEWS_GDS=$(PAUSE_RESULTS)/6_final.gds VIEWS=build/views/pause

# The pause level's own checks and its sign-off run; any miss fails the target at the end
PAUSE_CHECKS := eco-limits check-floorplan-pause scan-shift-pause insertion-delay-pause pause-seeds
signoff-pause: pause
	$(MAKE) --no-print-directory signoff-pause-level

.PHONY: signoff-pause-level
signoff-pause-level:
	status=0; \
	for check in $(PAUSE_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL: make $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-grid ECO_FROM=$(ECO_RESULTS) ECO_VARIANT=pause || { echo "FAIL: make eco-grid (pause)"; status=1; }; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(PAUSE_RESULTS)/6_final.gds ANTENNA_OUT=build/antenna_strict_pause \
		|| { echo "FAIL: make antenna-strict (pause)"; status=1; }; \
	signoff run $(PAUSE_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/pause || status=1; \
	exit $$status

# The pause level's reference model tests and bench, on the patched copies
.PHONY: pause-model pause-bench
pause-model: pause-sources
	cd $(PAUSE_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

pause-bench: pause-sources
	signoff run $(PAUSE_CONFIG) --only lock,design,bench --out build/signoff/pause_bench

# The workload on seeds 2 to 21 on the pause level's RTL, at its 7.5 ns period
.PHONY: pause-seeds
pause-seeds: pause-sources
	$(PYTHON) tests/workload_seeds.py --design eco/pause_design.json --jobs $(NUM_CORES) $(SEEDS_ARGS)
