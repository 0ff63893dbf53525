# xhci_sched: models, bench, flow stages, hand-off views and sign-off

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/xhci_sched.toml
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := build/flow/results/ihp-sg13g2/xhci_sched/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all model cases test-model fifo-depths bench seeds mutants mutant-proofs synth floorplan place cts route final early check-floorplan placed-timing scan-shift scan-shift-final four-state insertion-delay power-sources signoff ci clock-tree-report

all: final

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

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Formal checks of the surviving mutants against their original modules, about 19 minutes on one thread
mutant-proofs:
	$(PYTHON) tests/mutant_proofs.py

# Flow stages
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Checks on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: place
	RESULTS=$(RESULTS) openroad -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Layout picture of the placed design
.PHONY: picture
picture: place
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/3_place.odb build/layout.png

placed-timing: place
	RESULTS=$(RESULTS) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit -threads $(NUM_CORES) scripts/placed_timing.tcl > build/placed_timing.log
	grep -E '^(wns|tns)' build/placed_timing.log

# Scan flush of the placed netlist
scan-shift: place
	NUM_CORES=$(NUM_CORES) sh scripts/scan_shift_sim.sh $(RESULTS)/3_place.odb

# Checks on the routed database
# These read the results of make final and fail if they are missing. They do not depend on the final target,
# whose GDS merge the flow reruns on every call (its rule depends on a phony check), which would rewrite the GDS
# under a sign-off run reading it.

# Scan flush of the routed netlist, with its clock tree and hold cells
scan-shift-final:
	NUM_CORES=$(NUM_CORES) BUILD_DIR=build/scan_shift_final sh scripts/scan_shift_sim.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt

# Supply feed points of the routed design against sign-off's configuration
power-sources:
	ODB=$(RESULTS)/6_final.odb OUT=build/power_sources.toml openroad -no_splash -exit -threads $(NUM_CORES) scripts/power_sources.tcl > build/power_sources.log
	sed -n '/^# feed points begin/,/^# feed points end/p' $(SIGNOFF_CONFIG) | sed '1d;$$d' | diff - build/power_sources.toml

# Insertion delay and port-register skew of the routed design, at both corners
insertion-delay:
	status=0; for corner in slow fast; do \
		ODB=$(RESULTS)/6_final.odb SPEF=extract CORNER=$$corner \
		openroad -no_splash -exit -threads $(NUM_CORES) scripts/insertion_delay.tcl > build/insertion_delay_$$corner.log 2>&1 || status=1; \
		grep -E '^(ok|FAIL|insertion_delay)' build/insertion_delay_$$corner.log; \
	done; exit $$status

# Arrivals per clock and gated subtree, clock slew and port skew of the tree database, one corner a session
clock-tree-report:
	for corner in slow typ fast; do \
		ODB=$(RESULTS)/4_cts.odb CORNER=$$corner openroad -no_splash -exit -threads 1 scripts/clock_tree_report.tcl \
			> build/clock_tree_$$corner.log 2>&1 || exit 1; \
	done
	grep -hE '^(Corner|clock|free|sram|Clock pins|Port)' build/clock_tree_slow.log build/clock_tree_typ.log build/clock_tree_fast.log

# Four-state reset check of the RTL
four-state:
	sh scripts/four_state_sim.sh

# Full sign-off from a clean checkout
# The project's own checks and the sign-off run all run, and a miss in any of them fails the target at the end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS := fifo-depths four-state seeds mutant-proofs check-floorplan scan-shift-final insertion-delay power-sources
signoff: final
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL: make $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	exit $$status

# Continuous integration
ci: test-model fifo-depths four-state mutants early check-floorplan scan-shift

# Timing ECO
ECO_CONFIG := signoff/xhci_sched_eco.toml

# ECO configuration against the limits file and the base configuration
.PHONY: eco-limits
eco-limits:
	$(PYTHON) eco/check_limits.py $(ECO_CONFIG) signoff/xhci_sched.limits.toml $(SIGNOFF_CONFIG)

# Closure ECO on the routed base database
# It starts from make final's 6_final.odb, reads parasitics as sign-off extracts them, repairs slew, capacitance,
# hold and antennas, routes again and writes the flow variant ECO_VARIANT, whose final report and GDS merge are the
# flow's. ECO_PERIOD is the core period that its repairs keep.
ECO_VARIANT ?= eco
ECO_PERIOD ?= 7.8
ECO_RESULTS := build/flow/results/ihp-sg13g2/xhci_sched/$(ECO_VARIANT)
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export ECO_SLEW_MARGIN ?= 20
export ECO_CAP_MARGIN ?= 20
export ECO_HOLD_ROUNDS ?= 4
export ECO_FORCED_HOLD_MARGIN ?= 0.02
export ECO_ANTENNA_ROUNDS ?= 3

.PHONY: eco eco-report eco-grid antenna-strict signoff-eco
eco:
	test -f $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	ODB=$(RESULTS)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/start_spef RCX_RULES=$(RCX_RULES) \
		openroad -no_splash -exit -threads $(NUM_CORES) eco/extract.tcl > $(ECO_RESULTS)/start_extract.log 2>&1
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	CORE_PERIOD=$(ECO_PERIOD) ECO_START=$(CURDIR)/$(RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/start_spef \
		ECO_SDC=$(CURDIR)/constraints/flow.sdc \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/close.tcl RUN_LOG_NAME_STEM=6_eco run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Timing of the ECO's database and of its start, in both modes at the three corners
eco-report:
	test -f $(ECO_RESULTS)/6_final.odb
	ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/final_spef RCX_RULES=$(RCX_RULES) \
		openroad -no_splash -exit -threads $(NUM_CORES) eco/extract.tcl > $(ECO_RESULTS)/final_extract.log 2>&1
	for mode in func shift; do \
		CORE_PERIOD=$(ECO_PERIOD) ODB=$(RESULTS)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/start_spef MODE=$$mode \
			openroad -no_splash -exit -threads $(NUM_CORES) eco/report.tcl > build/eco_report_start_$$mode.log 2>&1 || exit 1; \
		CORE_PERIOD=$(ECO_PERIOD) ODB=$(ECO_RESULTS)/6_final.odb SPEF_DIR=$(ECO_RESULTS)/final_spef MODE=$$mode \
			openroad -no_splash -exit -threads $(NUM_CORES) eco/report.tcl > build/eco_report_final_$$mode.log 2>&1 || exit 1; \
		grep -E '^(mode|(slow|typ|fast) +(setup|hold))' build/eco_report_start_$$mode.log build/eco_report_final_$$mode.log; \
	done

# Supply wiring of the ECO's database against the base's
eco-grid:
	BASE=$(RESULTS)/6_final.odb ECO=$(ECO_RESULTS)/6_final.odb openroad -no_splash -exit eco/supply_wires.tcl > build/eco_grid.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|supply-wires)' build/eco_grid.log; exit $$status

# The kit's antenna deck, made stricter, on a GDS (the ECO's unless ANTENNA_GDS is given)
ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_OUT ?= build/antenna_strict
antenna-strict:
	$(PYTHON) eco/antenna_strict.py $(ANTENNA_GDS) xhci_sched $(ANTENNA_OUT) $(NUM_CORES)

# The ECO level's own checks and its sign-off run; any miss fails the target at the end
ECO_CHECKS := eco-limits eco-grid antenna-strict
signoff-eco: eco
	status=0; \
	for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL: make $$check"; status=1; }; \
	done; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/eco || status=1; \
	exit $$status
