# ----------------------------------------------------------------------------
# Makefile    flow, check and hand-off targets
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
THREADS       ?= 8
BUILD_DIR     ?= build/pme
DESIGN_JSON   ?= design.json
SDC_FUNC      ?= constraints/func.sdc
SDC_SHIFT     ?= constraints/shift.sdc
TIMING_DRIVEN ?= 1
LANES         ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)")).get("parameters", {}).get("LANES", 4))' 2>/dev/null || echo 4)
RTL           =  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export FLOW_HOME THREADS BUILD_DIR DESIGN_JSON SDC_FUNC SDC_SHIFT LANES TIMING_DRIVEN

YOSYS         := yosys -q
OPENROAD      := openroad -no_init -no_splash -exit
LOGS          := $(BUILD_DIR)/logs
STAMP         := flow/stamp.sh
COMMON_TCL    := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl flow/reports.tcl
# Synthesis reads only the sections of flow/settings.tcl up to the floorplan's,
# so later settings leave the netlist alone.
SYNTH_SETTINGS = $(shell sed -n '1,/^\# Floorplan/p' flow/settings.tcl | sha256sum | cut -c1-16)
TOOLS         =  TOOLS="$(shell yosys -V) $(shell openroad -version 2>/dev/null | head -1)"

# One OpenROAD session: its log goes to the stage's file, and a failure shows
# the log's errors. A script's own error goes to standard output and not to
# the log, so that output is kept beside the log and shown too.
define openroad
	@mkdir -p $(LOGS)
	$(2) $(OPENROAD) -log $(LOGS)/$(1).log $(3) > $(LOGS)/$(1).out \
	    || { grep -E 'ERROR|Error|FAIL' $(LOGS)/$(1).log | tail -20 || true; grep -E 'Error' $(LOGS)/$(1).out || true; exit 1; }
endef

.PHONY: all synth floorplan pdn gplace place cts ci-flow ci-checks check-floorplan clean-flow FORCE

all: cts

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes: the stamp is
# rewritten only then, and the stage's database depends on the stamp alone.

synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl $(RTL) LANES=$(LANES) SETTINGS=$(SYNTH_SETTINGS) $(TOOLS)
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	@mkdir -p $(LOGS)
	$(YOSYS) -l $(LOGS)/synth.log -c flow/synth.tcl
	@grep -E '^ +[0-9]+ .* cells$$|Chip area' $(BUILD_DIR)/reports/synth_stat.txt

floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/scan.tcl $(COMMON_TCL) $(SDC_FUNC) $(TOOLS)
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call openroad,floorplan,,flow/floorplan.tcl)

pdn: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(COMMON_TCL) $(TOOLS)
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call openroad,pdn,,flow/pdn.tcl)

gplace: $(BUILD_DIR)/gplace.odb
$(BUILD_DIR)/gplace.stamp: $(BUILD_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/gplace.tcl flow/scan.tcl $(COMMON_TCL) $(SDC_FUNC) TIMING_DRIVEN=$(TIMING_DRIVEN) $(TOOLS)
$(BUILD_DIR)/gplace.odb: $(BUILD_DIR)/gplace.stamp
	$(call openroad,gplace,,flow/gplace.tcl)

place: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/gplace.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/test_enables.tcl flow/mode_report.tcl flow/congestion.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(TOOLS)
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(call openroad,place,,flow/place.tcl)
	$(call openroad,place_shift,STAGE=place MODE=shift,flow/mode_report.tcl)
	$(call openroad,place_congestion,STAGE=place,flow/congestion.tcl)
	@cat $(BUILD_DIR)/reports/place.txt $(BUILD_DIR)/reports/place_shift.txt $(BUILD_DIR)/reports/place_congestion.txt

cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/cts_balance.tcl flow/scan_order.tcl flow/test_enables.tcl flow/mode_report.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(TOOLS)
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(call openroad,cts,,flow/cts.tcl)
	$(call openroad,cts_shift,STAGE=cts MODE=shift,flow/mode_report.tcl)
	@cat $(BUILD_DIR)/reports/cts.txt $(BUILD_DIR)/reports/cts_clocks.txt $(BUILD_DIR)/reports/cts_shift.txt

include flow/route.mk
-include flow/views.mk
-include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Through global placement, then the constraint, macro and supply checks in
# both modes and the floorplan check. Any failure stops with a non-zero exit.
# CI builds in a folder of its own and without timing-driven placement, to
# stay within its time budget and leave the full flow's databases alone.
CI_DIR ?= build/ci

ci-flow:
	@$(MAKE) --no-print-directory BUILD_DIR=$(CI_DIR) TIMING_DRIVEN=0 ci-checks

ci-checks: $(BUILD_DIR)/gplace.odb
	$(call openroad,ci_func,MODE=func,flow/ci_check.tcl)
	$(call openroad,ci_shift,MODE=shift,flow/ci_check.tcl)
	$(call openroad,check_floorplan,CHECK_DB=$(BUILD_DIR)/gplace.odb,scripts/check_floorplan.tcl)
	@grep -h -E '^(ci_check|floorplan:|check_floorplan)' $(LOGS)/ci_func.log $(LOGS)/ci_shift.log $(LOGS)/check_floorplan.log

check-floorplan: $(BUILD_DIR)/place.odb
	$(call openroad,check_floorplan,CHECK_DB=$(BUILD_DIR)/place.odb,scripts/check_floorplan.tcl)
	@grep -h -E '^(floorplan:|check_floorplan)' $(LOGS)/check_floorplan.log

# The placement picture of the run records
runs/placement.png: $(BUILD_DIR)/place.odb flow/image.tcl
	$(call openroad,image,STAGE=place IMAGE=$@ QT_QPA_PLATFORM=offscreen,flow/image.tcl)

# ----------------------------------------------------------------------------
# Testbench and model
# ----------------------------------------------------------------------------

.PHONY: model model-test bench mutants

# Regenerates tests/cases from the reference model.
model:
	python3 model/make_cases.py

model-test:
	python3 -m model.selftest

bench:
	signoff run signoff/pme.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/pme.toml --only mutants --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

include scripts/checks.mk

.PHONY: power-sources check-power-sources signoff own-checks

# The bump feed points of the drop analysis follow the M9 mesh of the power
# grid. The committed file must equal the one made from the current grid.
power-sources: $(BUILD_DIR)/pdn.odb
	CHECK_DB=$< $(CHECK_OPENROAD) -log $(CHECK_DIR)/bump_sources.log scripts/bump_sources.tcl | $(CHECK_LINES)

check-power-sources: $(BUILD_DIR)/pdn.odb
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$< SOURCES_OUT=$(CHECK_DIR)/pme.power.toml $(CHECK_OPENROAD) -log $(CHECK_DIR)/bump_sources.log \
	    scripts/bump_sources.tcl | $(CHECK_LINES)
	@cmp -s $(CHECK_DIR)/pme.power.toml signoff/pme.power.toml \
	    || { echo "MISS signoff/pme.power.toml differs from the grid (make power-sources)"; echo "FAIL check-power-sources"; exit 1; }
	@echo "PASS check-power-sources"

# Every own check runs, and any failure fails the target at the end.
OWN_CHECKS := check-power-sources check-utilization check-vt check-hold-buffers check-clock-tree check-xprop scan-sim
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# Every stage from the RTL to the GDS, then two branches side by side: the
# base's sign-off run, own checks and views, and the tapeout ECO with its
# sign-off run, disturbance check, own checks and views. The ECO's routes
# take about 20 GB and a sign-off run about 13 GB, so one of each fits the
# machine together. Each branch writes its output to a file that is shown
# when the branch ends. Every part runs even when an earlier one fails, and
# any failure fails the target. SIGNOFF_FLAGS=--record writes both runs'
# figures to runs/signoff.csv.
SIGNOFF_LOGS  := build/signoff/logs
SIGNOFF_FLAGS ?=
signoff: $(BUILD_DIR)/final.gds runs/layout.png
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	{ part=0; \
	  signoff run signoff/pme.toml $(SIGNOFF_FLAGS) || part=1; \
	  $(MAKE) --no-print-directory own-checks || part=1; \
	  $(MAKE) --no-print-directory $(BUILD_DIR)/views/pme_ff.lib || part=1; \
	  exit $$part; } > $(SIGNOFF_LOGS)/base.out 2>&1 & base=$$!; \
	{ part=0; \
	  $(MAKE) --no-print-directory signoff-eco || part=1; \
	  $(MAKE) --no-print-directory own-checks-eco || part=1; \
	  $(MAKE) --no-print-directory $(ECO_DIR)/views/pme_ff.lib || part=1; \
	  exit $$part; } > $(SIGNOFF_LOGS)/eco.out 2>&1 & eco=$$!; \
	wait $$base || { status=1; echo "signoff: the base branch failed"; }; \
	cat $(SIGNOFF_LOGS)/base.out; \
	wait $$eco || { status=1; echo "signoff: the tapeout branch failed"; }; \
	cat $(SIGNOFF_LOGS)/eco.out; \
	exit $$status

.PHONY: early ci ci-function

# Constraints and taps of a placed database, before routing
EARLY_DB ?= $(CI_DIR)/gplace.odb
early:
	signoff run signoff/pme.toml --early $(EARLY_DB)

# The test command. The function checks and the flow through global placement
# run side by side; the early sign-off run then reads the placed database,
# and each own check is shown failing on its bad input.
ci-function: model-test
	signoff run signoff/pme.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-scripts-fail

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:
