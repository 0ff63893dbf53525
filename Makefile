# xhci_sched: models, bench, flow stages, hand-off views and sign-off

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/xhci_sched.toml
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := build/flow/results/ihp-sg13g2/xhci_sched/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all model cases test-model fifo-depths bench mutants synth unit-cells floorplan place cts route final early check-floorplan placed-timing scan-shift scan-shift-final four-state insertion-delay power-sources signoff ci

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

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Flow stages
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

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
README_ODB ?= $(RESULTS)/6_final.odb
.PHONY: readme-picture
readme-picture:
	$(PYTHON_EXE) scripts/readme_picture.py $(README_ODB) runs/layout_final.png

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
		ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef CORNER=$$corner \
		openroad -no_splash -exit -threads $(NUM_CORES) scripts/insertion_delay.tcl > build/insertion_delay_$$corner.log 2>&1 || status=1; \
		grep -E '^(ok|FAIL|insertion_delay)' build/insertion_delay_$$corner.log; \
	done; exit $$status

# Four-state reset check of the RTL
four-state:
	sh scripts/four_state_sim.sh

# Full sign-off from a clean checkout
# The project's own checks and the sign-off run all run, and a miss in any of them fails the target at the end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS := fifo-depths four-state check-floorplan scan-shift-final insertion-delay power-sources
signoff: final
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL: make $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	exit $$status

# Continuous integration
ci: test-model fifo-depths four-state mutants early check-floorplan scan-shift
