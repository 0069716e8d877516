# ----------------------------------------------------------------------------
# checks.mk    targets of the project's own sign-off scripts
# ----------------------------------------------------------------------------

# Included by the Makefile, which sets BUILD_DIR, FLOW_HOME, THREADS, LANES,
# DESIGN_JSON and a bash shell.

CHECK_DIR      ?= build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit
CHECK_LINES    := grep -E '^(FIGURE|MISS|PASS|FAIL|note:)'
EXPECT_FAIL    := scripts/expect_fail.sh
CASE_DIR       := $(CHECK_DIR)/cases

export CHECK_DIR

# The latest database of the flow, unless one is named. The clock tree needs
# a stage with a tree. A missing database fails the check.
CHECK_DATABASE ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,final.odb route.odb cts.odb place.odb)))
CLOCK_DATABASE ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,final.odb route.odb cts.odb)))
SCAN_DATABASE  ?= $(CHECK_DATABASE)

.PHONY: check-utilization check-vt check-hold-buffers check-clock-tree check-xprop scan-sim check-scripts-fail

# ----------------------------------------------------------------------------
# Database checks
# ----------------------------------------------------------------------------

check-utilization:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DATABASE) $(CHECK_OPENROAD) -log $(CHECK_DIR)/utilization.log scripts/utilization.tcl | $(CHECK_LINES)

check-vt:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DATABASE) $(CHECK_OPENROAD) -log $(CHECK_DIR)/vt_share.log scripts/vt_share.tcl | $(CHECK_LINES)

check-hold-buffers:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DATABASE) $(CHECK_OPENROAD) -log $(CHECK_DIR)/hold_buffers.log scripts/hold_buffers.tcl | $(CHECK_LINES)

# One corner a session, slow first; both run even when the first fails.
check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in ss ff; do \
	    echo "CHECK_DB=$(CLOCK_DATABASE) CHECK_CORNER=$$corner scripts/clock_tree.tcl"; \
	    CHECK_DB=$(CLOCK_DATABASE) CHECK_CORNER=$$corner $(CHECK_OPENROAD) -log $(CHECK_DIR)/clock_tree_$$corner.log \
	        scripts/clock_tree.tcl | $(CHECK_LINES) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

check-xprop:
	scripts/xprop.sh

scan-sim:
	CHECK_DB=$(SCAN_DATABASE) scripts/scan_sim.sh

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Every script must fail on its case under tests/cases/checks, for the
# reason that the case was made for.
$(CASE_DIR)/%.odb: tests/cases/checks/%.v tests/cases/checks/build_cases.tcl
	@mkdir -p $(CASE_DIR)
	CASE=$* CASE_DB=$@ $(CHECK_OPENROAD) -log $(CASE_DIR)/$*.log tests/cases/checks/build_cases.tcl > /dev/null

check-scripts-fail: $(CASE_DIR)/cells_case.odb $(CASE_DIR)/clock_case.odb $(CASE_DIR)/ctrl_skew_case.odb $(CASE_DIR)/scan_case.odb $(CASE_DIR)/scan_case_latch.odb
	@failed=0; \
	$(EXPECT_FAIL) fail/utilization '^MISS utilization .* from 52%' '' \
	    env CHECK_DB=$(CASE_DIR)/cells_case.odb $(CHECK_OPENROAD) scripts/utilization.tcl || failed=1; \
	$(EXPECT_FAIL) fail/vt_share '^MISS SLVT share' '' \
	    env CHECK_DB=$(CASE_DIR)/cells_case.odb $(CHECK_OPENROAD) scripts/vt_share.tcl || failed=1; \
	$(EXPECT_FAIL) fail/hold_buffers '^MISS hold buffers take' '' \
	    env CHECK_DB=$(CASE_DIR)/cells_case.odb $(CHECK_OPENROAD) scripts/hold_buffers.tcl || failed=1; \
	$(EXPECT_FAIL) fail/clock_tree '^MISS clk insertion delay' '^MISS ctrl_clk' \
	    env CHECK_DB=$(CASE_DIR)/clock_case.odb CHECK_CORNER=ss CHECK_SDC=tests/cases/checks/clock_case.sdc \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl || failed=1; \
	$(EXPECT_FAIL) fail/ctrl_clk_skew '^MISS ctrl_clk skew .* is over 80 ps' '^MISS (clk |ctrl_clk insertion|clock slew)' \
	    env CHECK_DB=$(CASE_DIR)/ctrl_skew_case.odb CHECK_CORNER=ss CHECK_SDC=tests/cases/checks/clock_case.sdc \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl || failed=1; \
	$(EXPECT_FAIL) fail/bump_sources '^MISS no M9 strap on VDD' '' \
	    env CHECK_DB=$(CASE_DIR)/cells_case.odb SOURCES_OUT=$(CASE_DIR)/bump_case.toml \
	    $(CHECK_OPENROAD) scripts/bump_sources.tcl || failed=1; \
	$(EXPECT_FAIL) fail/xprop '^MISS ing_credit is ' '^MISS Yosys' \
	    env CHECK_DIR=$(CHECK_DIR)/fail XPROP_REPLACE=rtl/pme_sync.sv=tests/cases/checks/xprop_sync_stuck.sv \
	    scripts/xprop.sh || failed=1; \
	$(EXPECT_FAIL) fail/xprop_tables '^MISS [0-9]+ words of .* changed since the core reset' '^MISS Yosys' \
	    env CHECK_DIR=$(CHECK_DIR)/fail_tables XPROP_REPLACE=rtl/pme_advance.sv=tests/xprop/advance_reset_write.sv \
	    scripts/xprop.sh || failed=1; \
	$(EXPECT_FAIL) fail/xprop_gate '^MISS .*lane 1 clock rose' '^MISS Yosys|lane [023] clock' \
	    env CHECK_DIR=$(CHECK_DIR)/fail_gate XPROP_REPLACE=rtl/pme.sv=tests/xprop/pme_gate_open.sv \
	    scripts/xprop.sh || failed=1; \
	$(EXPECT_FAIL) fail/scan_sim '^MISS chain 5 cycle' '^MISS chain [0-46-7] |^MISS the' \
	    env CHECK_DIR=$(CHECK_DIR)/fail CHECK_DB=$(CASE_DIR)/scan_case.odb scripts/scan_sim.sh || failed=1; \
	$(EXPECT_FAIL) fail/scan_latch '^MISS chain 4 lock-up latch u_chain4_lockup is clocked from u_gate' '^MISS chain [0-357] ' \
	    env CHECK_DIR=$(CHECK_DIR)/fail_latch CHECK_DB=$(CASE_DIR)/scan_case_latch.odb scripts/scan_sim.sh || failed=1; \
	if [[ $$failed != 0 ]]; then echo "FAIL check-scripts-fail"; exit 1; fi; \
	echo "PASS check-scripts-fail"
