# ----------------------------------------------------------------------------
# route.mk    routing, finish and GDS stage targets
# ----------------------------------------------------------------------------

.PHONY: route post-route fix fix2 fix3 fix4 final

KLAYOUT := klayout -zz

route: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/test_enables.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(TOOLS)
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(call openroad,route,,flow/route.tcl)

# The route's extraction, in a session of its own: extract_parasitics
# rewrites the wires that the post-route stage keeps.
$(BUILD_DIR)/route_spef.stamp: $(BUILD_DIR)/route.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/net_names.tcl $(COMMON_TCL) $(TOOLS)
$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route_spef.stamp
	$(call openroad,route_extract,STAGE=route,flow/extract.tcl)

# The post-route repair changes thousands of nets (splits of slow clock
# nets, repeaters for every slew miss, hold buffers), and its route of the
# changes beside kept wires stalled at 712 misses on the clean checkout's
# route (cl02, run record of the route, section 9), so it routes every net
# again; the fix passes then repair on that route's extraction.
post-route: $(BUILD_DIR)/post_route.odb
$(BUILD_DIR)/post_route.stamp: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef FORCE
	@$(STAMP) $@ $< $(BUILD_DIR)/route.spef flow/post_route.tcl flow/incremental.tcl flow/route_all.tcl flow/net_names.tcl flow/clock_split.tcl flow/cts_balance.tcl flow/test_enables.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) REROUTE_ALL_NETS=1 $(TOOLS)
$(BUILD_DIR)/post_route.odb: $(BUILD_DIR)/post_route.stamp
	$(call openroad,post_route,REROUTE_ALL_NETS=1,flow/post_route.tcl)
	@cat $(BUILD_DIR)/reports/post_route.txt

# The last repair on the post-route extraction, rerouting only what changed
fix: $(BUILD_DIR)/fix.odb
$(BUILD_DIR)/fix.stamp: $(BUILD_DIR)/post_route.odb FORCE
	@$(STAMP) $@ $< flow/fix.tcl flow/slew_repair.tcl flow/port_skew.tcl flow/incremental.tcl flow/route_all.tcl flow/clock_split.tcl flow/cts_balance.tcl flow/test_enables.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(TOOLS)
$(BUILD_DIR)/fix.odb: $(BUILD_DIR)/fix.stamp
	$(call openroad,fix,,flow/fix.tcl)
	@cat $(BUILD_DIR)/reports/fix.txt

# A second pass on the fix stage's extraction, without clock splits. Its
# route of the changes stalled on one M6 short beside kept wires however its
# nets were drawn again (run record of the route, section 8), so it routes
# every net again.
fix2: $(BUILD_DIR)/fix2.odb
$(BUILD_DIR)/fix2.stamp: $(BUILD_DIR)/fix.odb FORCE
	@$(STAMP) $@ $< $(BUILD_DIR)/fix.spef flow/fix.tcl flow/slew_repair.tcl flow/port_skew.tcl flow/incremental.tcl flow/route_all.tcl flow/clock_split.tcl flow/cts_balance.tcl flow/test_enables.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) REROUTE_ALL_NETS=1 $(TOOLS)
$(BUILD_DIR)/fix2.odb: $(BUILD_DIR)/fix2.stamp
	$(call openroad,fix2,FIX_PASS=2 REROUTE_ALL_NETS=1,flow/fix.tcl)
	@cat $(BUILD_DIR)/reports/fix2.txt

# A third pass on the second's extraction, routing only its changes
fix3: $(BUILD_DIR)/fix3.odb
$(BUILD_DIR)/fix3.stamp: $(BUILD_DIR)/fix2.odb FORCE
	@$(STAMP) $@ $< $(BUILD_DIR)/fix2.spef flow/fix.tcl flow/slew_repair.tcl flow/port_skew.tcl flow/incremental.tcl flow/route_all.tcl flow/clock_split.tcl flow/cts_balance.tcl flow/test_enables.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(TOOLS)
$(BUILD_DIR)/fix3.odb: $(BUILD_DIR)/fix3.stamp
	$(call openroad,fix3,FIX_PASS=3,flow/fix.tcl)
	@cat $(BUILD_DIR)/reports/fix3.txt

# A fourth pass on the third's extraction, the same as the third. When the
# third pass's route of changes fails, its route of every net in a session of
# its own (flow/route_all.tcl) redraws every wire, and in cl04b that moved
# hold at FF from +8.1 ps after its repair to -9.3 ps (run record of the
# route, section 11): a scan hop between two gate copies' branches. This
# pass repairs on that extraction and routes only its changes; the pass's
# own report says whether its route, too, fell back to a route of every net.
fix4: $(BUILD_DIR)/fix4.odb
$(BUILD_DIR)/fix4.stamp: $(BUILD_DIR)/fix3.odb FORCE
	@$(STAMP) $@ $< $(BUILD_DIR)/fix3.spef flow/fix.tcl flow/slew_repair.tcl flow/port_skew.tcl flow/incremental.tcl flow/route_all.tcl flow/clock_split.tcl flow/cts_balance.tcl flow/test_enables.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(TOOLS)
$(BUILD_DIR)/fix4.odb: $(BUILD_DIR)/fix4.stamp
	$(call openroad,fix4,FIX_PASS=4,flow/fix.tcl)
	@cat $(BUILD_DIR)/reports/fix4.txt

# The final timing runs one corner a session.
final: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/fix4.odb FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/final_timing.tcl flow/test_enables.tcl $(COMMON_TCL) $(SDC_FUNC) $(SDC_SHIFT) $(TOOLS)
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(call openroad,finish,,flow/finish.tcl)
	$(call openroad,final_func_ss,CORNER=ss MODE=func,flow/final_timing.tcl)
	$(call openroad,final_func_ff,CORNER=ff MODE=func,flow/final_timing.tcl)
	$(call openroad,final_shift_ss,CORNER=ss MODE=shift,flow/final_timing.tcl)
	$(call openroad,final_shift_ff,CORNER=ff MODE=shift,flow/final_timing.tcl)
	@cat $(BUILD_DIR)/reports/final.txt $(BUILD_DIR)/reports/final_{func,shift}_{ss,ff}.txt

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -rd views=$(BUILD_DIR)/final.views -rd in_def=$(BUILD_DIR)/final.def -rd out_gds=$@ -rd top=pme \
	    -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { grep -E 'ERROR|Error' $(LOGS)/gds.log | tail -20; exit 1; }
	@grep '^gds:' $(LOGS)/gds.log

# The routed picture of the run records
runs/layout.png: $(BUILD_DIR)/final.odb flow/layout_image.tcl
	$(call openroad,layout_image,IMAGE=$@ QT_QPA_PLATFORM=offscreen,flow/layout_image.tcl)
