# ----------------------------------------------------------------------------
# eco.mk    tapeout ECO stage and its own checks
# ----------------------------------------------------------------------------

# Included by the Makefile after the flow targets. BUILD_DIR, STAMP, OPENROAD,
# KLAYOUT, COMMON_TCL and TOOLS come from there, and the check tools from
# scripts/checks.mk. ECO_BASE may name another routed database of the base,
# with its SPEF beside it.

CHECK_DIR ?= build/checks
ECO_DIR   ?= build/pme_eco
ECO_BASE  ?= $(BUILD_DIR)/final.odb
ECO_LOGS  := $(ECO_DIR)/logs
ECO_CASES := $(CHECK_DIR)/cases
ECO_MODES := func shift

.PHONY: eco eco-timing signoff-eco check-eco-disturbance check-eco-scripts-fail own-checks-eco

# One OpenROAD session of the ECO, reading the base and writing the ECO's folder
define eco_openroad
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR) BASE_DB=$(ECO_BASE) $(2) $(OPENROAD) -log $(ECO_LOGS)/$(1).log $(3) > $(ECO_LOGS)/$(1).out \
	    || { grep -E 'ERROR|Error|FAIL' $(ECO_LOGS)/$(1).log | tail -20 || true; grep -E 'Error' $(ECO_LOGS)/$(1).out || true; exit 1; }
endef

# Setup, hold and design rules of one database at the tapeout limits, one
# corner and mode a session
define eco_timing
	@for mode in $(ECO_MODES); do \
	    for corner in ss ff; do \
	        BUILD_DIR=$(ECO_DIR) TIMING_DB=$(2) LABEL=$(1) MODE=$$mode CORNER=$$corner \
	        $(OPENROAD) -log $(ECO_LOGS)/timing_$(1)_$${mode}_$$corner.log eco/timing.tcl > /dev/null \
	            || { grep -E 'ERROR|Error' $(ECO_LOGS)/timing_$(1)_$${mode}_$$corner.log | tail -20; exit 1; }; \
	    done; \
	done
	@cat $(ECO_DIR)/reports/$(1)_{func,shift}_{ss,ff}.txt > $@
endef

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/before.txt $(ECO_DIR)/reports/after.txt
	@cat $(ECO_DIR)/reports/eco.txt $(ECO_DIR)/reports/eco2.txt $(ECO_DIR)/reports/eco3.txt $(ECO_DIR)/reports/eco4.txt $(ECO_DIR)/reports/eco5.txt \
	    $(ECO_DIR)/reports/before.txt \
	    $(ECO_DIR)/reports/after.txt

# ----------------------------------------------------------------------------
# Repair and route
# ----------------------------------------------------------------------------

$(ECO_DIR)/eco.stamp: $(ECO_BASE) FORCE
	@$(STAMP) $@ $< $(wildcard $(basename $(ECO_BASE))*.spef) eco/eco.tcl flow/slew_repair.tcl eco/tapeout.sdc scripts/check_common.tcl flow/incremental.tcl flow/route_all.tcl \
	    flow/test_enables.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(TOOLS)
$(ECO_DIR)/route.odb: $(ECO_DIR)/eco.stamp
	$(call eco_openroad,eco,,eco/eco.tcl)

# Each later pass judges the one before on its own extraction and mends the
# nets that still break the transition limit (flow/slew_repair.tcl). In e07
# the second pass left one pin at 105.8 ps, on a net that the router had
# redrawn beside the second pass's changes.
$(ECO_DIR)/pass1.odb: $(ECO_DIR)/route.odb eco/finish.tcl
	$(call eco_openroad,finish_pass1,FINISH_IN=route FINISH_OUT=pass1,eco/finish.tcl)

$(ECO_DIR)/route2.odb: $(ECO_DIR)/pass1.odb eco/eco.tcl flow/slew_repair.tcl
	$(call eco_openroad,eco2,ECO_PASS=2,eco/eco.tcl)

$(ECO_DIR)/pass2.odb: $(ECO_DIR)/route2.odb eco/finish.tcl
	$(call eco_openroad,finish_pass2,FINISH_IN=route2 FINISH_OUT=pass2,eco/finish.tcl)

$(ECO_DIR)/route3.odb: $(ECO_DIR)/pass2.odb eco/eco.tcl flow/slew_repair.tcl
	$(call eco_openroad,eco3,ECO_PASS=3,eco/eco.tcl)

# A fourth pass, which routes only where the third left a net over the
# target: in cl03 the third pass's route left one net at 124.9 ps, and the
# run's sign-off failed on it. With nothing to mend it costs an extraction.
$(ECO_DIR)/pass3.odb: $(ECO_DIR)/route3.odb eco/finish.tcl
	$(call eco_openroad,finish_pass3,FINISH_IN=route3 FINISH_OUT=pass3,eco/finish.tcl)

$(ECO_DIR)/route4.odb: $(ECO_DIR)/pass3.odb eco/eco.tcl flow/slew_repair.tcl
	$(call eco_openroad,eco4,ECO_PASS=4,eco/eco.tcl)

# A fifth pass mends what the slew repair cannot (eco/far_loads.tcl): a far
# load of a net that a repair buffer already drives, and a clock net whose
# driver is the strongest of its kind. In cl07 the fourth pass's route left
# a test enable at 100.9 ps and a clock buffer's input at 104.4 ps.
$(ECO_DIR)/pass4.odb: $(ECO_DIR)/route4.odb eco/finish.tcl
	$(call eco_openroad,finish_pass4,FINISH_IN=route4 FINISH_OUT=pass4,eco/finish.tcl)

$(ECO_DIR)/route5.odb: $(ECO_DIR)/pass4.odb eco/far_loads.tcl flow/slew_repair.tcl
	$(call eco_openroad,eco5,,eco/far_loads.tcl)

# ----------------------------------------------------------------------------
# Fill, extraction and GDS
# ----------------------------------------------------------------------------

$(ECO_DIR)/final.odb: $(ECO_DIR)/route5.odb eco/finish.tcl
	$(call eco_openroad,finish,FINISH_IN=route5 FINISH_OUT=final,eco/finish.tcl)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -rd views=$(ECO_DIR)/final.views -rd in_def=$(ECO_DIR)/final.def -rd out_gds=$@ -rd top=pme \
	    -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || { grep -E 'ERROR|Error' $(ECO_LOGS)/gds.log | tail -20; exit 1; }
	@grep '^gds:' $(ECO_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Timing before and after
# ----------------------------------------------------------------------------

eco-timing: $(ECO_DIR)/reports/before.txt $(ECO_DIR)/reports/after.txt

$(ECO_DIR)/reports/before.txt: $(BUILD_DIR)/final.odb eco/timing.tcl eco/tapeout.sdc
	$(call eco_timing,base,$(BUILD_DIR)/final.odb)

$(ECO_DIR)/reports/after.txt: $(ECO_DIR)/final.odb eco/timing.tcl eco/tapeout.sdc
	$(call eco_timing,eco,$(ECO_DIR)/final.odb)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off run of the ECO database, then its disturbance. The verdict of
# the sign-off run is kept when the disturbance check fails.
signoff-eco: $(ECO_DIR)/final.gds
	@status=0; \
	signoff run signoff/pme_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory check-eco-disturbance || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The own checks that judge a database, run on the tapeout database with
# their logs in a folder of their own. Each runs when an earlier one fails.
ECO_OWN_CHECKS := check-utilization check-vt check-hold-buffers check-clock-tree scan-sim
own-checks-eco: $(ECO_DIR)/final.odb
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory CHECK_DATABASE=$(ECO_DIR)/final.odb CLOCK_DATABASE=$(ECO_DIR)/final.odb \
	        SCAN_DATABASE=$(ECO_DIR)/final.odb CHECK_DIR=$(CHECK_DIR)/eco $$check \
	        || { echo "own check $$check failed on the tapeout database"; status=1; }; \
	done; \
	exit $$status

check-eco-disturbance:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(ECO_DIR)/final.odb BASE_DB=$(BUILD_DIR)/final.odb $(CHECK_OPENROAD) \
	    -log $(CHECK_DIR)/eco_disturbance.log scripts/eco_disturbance.tcl | $(CHECK_LINES)

# The case changes five of 36 cells, and its hold buffers land one in each unit.
$(ECO_CASES)/eco_changed.odb: tests/cases/checks/eco_case.v tests/cases/checks/eco_case.tcl
	@mkdir -p $(ECO_CASES)
	CASE_DIR=$(ECO_CASES) $(CHECK_OPENROAD) -log $(ECO_CASES)/eco_case.log tests/cases/checks/eco_case.tcl > /dev/null

check-eco-scripts-fail: $(ECO_CASES)/eco_changed.odb
	@$(EXPECT_FAIL) fail/eco_disturbance '^MISS 5 of the base.s 36 cells' '^MISS (no |the |setup|reading)' \
	    env CHECK_DIR=$(CHECK_DIR)/fail CHECK_DB=$(ECO_CASES)/eco_changed.odb BASE_DB=$(ECO_CASES)/eco_base.odb \
	    CHECK_SDC=tests/cases/checks/eco_case.sdc $(CHECK_OPENROAD) scripts/eco_disturbance.tcl \
	    || { echo "FAIL check-eco-scripts-fail"; exit 1; }
	@echo "PASS check-eco-scripts-fail"

# The routed picture of the tapeout database
runs/layout_eco.png: $(ECO_DIR)/final.odb flow/layout_image.tcl
	@mkdir -p $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR) IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(ECO_LOGS)/layout_image.log \
	    flow/layout_image.tcl > /dev/null || { grep -E 'ERROR|Error' $(ECO_LOGS)/layout_image.log | tail -20; exit 1; }
