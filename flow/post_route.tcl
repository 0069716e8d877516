# ----------------------------------------------------------------------------
# post_route.tcl    repair on extracted parasitics, then reroute the changes
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
source flow/cts_balance.tcl
source flow/clock_split.tcl
source flow/incremental.tcl
source flow/net_names.tcl

read_db $build_dir/route.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/test_enables.tcl
set_dont_use $dont_use_place

set block [ord::get_db_block]
set figures {}

# ----------------------------------------------------------------------------
# Names and extraction
# ----------------------------------------------------------------------------

lappend figures [format "%-12s %d nets renamed apart from their drivers" post [rename_nets_apart $block]]

# The route's extraction comes from its own session (flow/extract.tcl),
# since extracting here would rewrite the wires that unchanged nets keep.
# Nets that the repair adds get placement estimates, since an update from
# the global router after every new buffer is far too slow. The extracted
# parasitics are read over the estimates for every routed net.
proc read_extraction {} {
    global corners build_dir
    estimate_parasitics -placement
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $build_dir/route.spef
    }
}
read_extraction

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Slew is held to the tapeout limit of 100 ps and hold to a margin of 6 ps
# over the constraints' uncertainty, so that the tapeout ECO's tighter limits
# need few changes. Both corners are loaded, so a divided clock's latency at
# FF carries some of SS and the repair is slightly pessimistic there. Hold
# is repaired in func alone, where the freed scan enable times every chain
# hop too.
set post_max_slew     100
set post_hold_margin  8
set post_setup_margin 10
set post_hold_cap     2

# Clock pins of registers must see at most 60 ps at TT, which the wires set
# almost alone (SS reads 3 to 30% above TT on the routed tree), so clock
# nets are split at 50 ps at SS. Nets into other clock cells are held to
# 85 ps, under the tapeout limit of 100 ps.
set clock_register_slew 50
set clock_other_slew    85
set clock_split_copies  4
set_max_transition $post_max_slew [current_design]
set_max_fanout     $max_fanout    [current_design]

# The violation counts crash OpenSTA unless a check report has run first in the session.
proc electrical_misses {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    return [format "slew %d  capacitance %d  fanout %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc hold_short {margin} {
    set worst 0.0
    foreach corner {ss ff} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        set worst [expr {min($worst, $slack - $margin)}]
    }
    return $worst
}

lappend figures [report_slack "post before"]
lappend figures [format "%-12s before %s" post [electrical_misses $report_dir/post_route_electrical_before.txt]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set start_state [placement_state $block]
set start_pins  [net_pins $block]

set_thread_count $repair_threads

# A hold buffer that sits on a path failing setup at SS comes out first.
# Such buffers came from a hold repair in shift mode, whose constraints read
# over func's asked for delay that func cannot give.
set setup_breakers {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack eq "INF" || $slack >= 0} continue
    lappend setup_breakers [$inst getName]
}
lappend figures [format "%-12s %d hold buffers on failing setup paths removed" post [llength $setup_breakers]]
if {[llength $setup_breakers]} {
    remove_buffers {*}$setup_breakers
}

# Slow clock nets are split first, from their extracted transitions, and the
# timing repairs then see the tree as it will be routed.
set split_lines [split_slow_clock_nets $clock_register_slew $clock_other_slew $clock_split_copies \
    [list u_clocks.u_ctrl_gate.u_cell] BUFx16f_ASAP7_75t_SL]
lappend figures [format "%-12s %d slow clock nets split" post [llength $split_lines]]
lappend figures {*}$split_lines
# The copies stand where place_at put them until the legalisation before
# the route, which locks every unchanged cell.
if {[llength $split_lines]} {
    read_extraction
}

repair_design
if {[catch {repair_timing -setup -setup_margin $post_setup_margin} message]} {
    lappend figures [format "%-12s setup repair stopped: %s" post $message]
}
if {[hold_short $post_hold_margin] < 0} {
    # Reaching the cap ends the repair with RSZ-0060, which is taken as its end.
    if {[catch {repair_timing -hold -hold_margin $post_hold_margin -max_buffer_percent $post_hold_cap} message]} {
        if {$message ne "RSZ-0060"} { error $message }
        lappend figures [format "%-12s hold repair stopped at its cap of %d%%" post $post_hold_cap]
    }
}
set_thread_count $threads
lappend figures [report_slack "post repair"]

# ----------------------------------------------------------------------------
# Route the changes
# ----------------------------------------------------------------------------

# New and resized cells are legalised with every other cell locked. The
# make target sets REROUTE_ALL_NETS=1, so every net is then routed again,
# globally and in detail: the route of the changes beside kept wires stalled
# on the clean checkout's route (run record of the route, section 9). A
# whole new route took about 30 ps of setup and 10 ps of hold back from the
# repair (same record, section 6), which the fix passes repair on this
# stage's own extraction.
route_changes post $start_state $start_pins $report_dir/post_route_drc.rpt

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/post_route.odb

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/post_route.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/post_route.spef
}
lappend figures [report_slack "post after"]
lappend figures [format "%-12s after  %s" post [electrical_misses $report_dir/post_route_electrical.txt]]
lassign [slow_clock_pins 60] slow_pins slowest
lappend figures [format "%-12s register clock pins over 60 ps at SS %d, worst %.1f ps" post $slow_pins $slowest]
lappend figures [report_cells post $block]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/post_route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/post_route_hold.txt
write_report $report_dir/post_route.txt [join $figures \n]
