# ----------------------------------------------------------------------------
# fix.tcl    last repair of the base on its extraction, rerouting only changes
# ----------------------------------------------------------------------------

# The post-route stage repairs on the route's extraction and routes the nets
# it changed; the new routes of those nets move their timing away from the
# placement estimates that the repair saw. This stage repairs what the
# post-route extraction shows and routes its own changes the same way.

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
source flow/cts_balance.tcl
source flow/clock_split.tcl
source flow/incremental.tcl
source flow/slew_repair.tcl
source flow/port_skew.tcl

# The first pass works on the post-route database and may split register
# clock nets. Its new clock nets are timed from placement until they are
# routed, so their routes moved hold at FF by up to 16 ps in f07 (run record
# of the route, section 7). The second pass (FIX_PASS=2) therefore splits
# nothing and strengthens a slow register clock net's driver in place, which
# keeps the net's extraction. The second pass routes every net again
# (route.mk), which moved hold by up to 23 ps and left one gate copy's net
# at 180 ps (f12, run record of the route, section 8), so a third pass
# (FIX_PASS=3) repairs on its extraction, routes only its changes, and
# buffers the far loads of a clock net whose driver has no stronger cell.
set pass   [expr {[info exists ::env(FIX_PASS)] ? $::env(FIX_PASS) : 1}]
set input  [expr {$pass == 1 ? "post_route" : ($pass == 2 ? "fix" : "fix[expr {$pass - 1}]")}]
set stage  [expr {$pass == 1 ? "fix" : "fix$pass"}]

read_db $build_dir/$input.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/test_enables.tcl
set_dont_use $dont_use_place

set block [ord::get_db_block]
set figures {}


# Changed nets are estimated from placement, every other net keeps the
# extraction of the stage before.
proc read_extraction {} {
    global corners build_dir input
    estimate_parasitics -placement
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $build_dir/$input.spef
    }
}
read_extraction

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

# Only the changed nets get new routes, so the margins cover the difference
# between their placement estimate and their route. When the detailed router
# drew every net again, the repaired paths had moved by up to 23 ps of setup
# and 32 ps of hold (runs f04 and f05, run record of the route, section 6).
set fix_max_slew      100
set fix_hold_margin   8
set fix_setup_margin  12
set fix_hold_cap      3
set clock_register_slew 50
set clock_other_slew    85
set clock_far_slew      120
set clock_split_copies  4
set_max_transition $fix_max_slew [current_design]
set_max_fanout     $max_fanout   [current_design]

lappend figures [report_slack "$stage before"]
lappend figures [format "%-12s before %s" $stage [electrical_misses $report_dir/${stage}_electrical_before.txt]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set start_state [placement_state $block]
set start_pins  [net_pins $block]

set_thread_count $repair_threads

# Only nets into register clock pins are split here. A net into other clock
# cells gets a stronger driver in place instead: copies of a gate load the
# delay buffer above them, and in the first fix run splitting such a
# BUFx4f's net as well put 95 ps more on one branch and broke setup by
# 155 ps.
set ::clock_split_label $stage
if {$pass == 1} {
    set split_lines [split_slow_clock_nets $clock_register_slew 1e9 $clock_split_copies \
        [list u_clocks.u_ctrl_gate.u_cell] BUFx16f_ASAP7_75t_SL]
    lappend figures [format "%-12s %d slow register clock nets split" $stage [llength $split_lines]]
    lappend figures {*}$split_lines
    if {[llength $split_lines]} {
        read_extraction
    }
}

# Far clock loads are buffered before the design repair: after it, the gate
# copy's net of f12 read 100.0 ps instead of 180 ps in the same session,
# and f13 buffered nothing.
if {$pass > 2} {
    lappend figures {*}[buffer_far_clock_loads $clock_far_slew 20 40 BUFx16f_ASAP7_75t_SL $stage]
}

# The nets that the extraction puts over the pass's target are listed before
# the design repair, which times the nets it examines from their placement
# estimate again (flow/slew_repair.tcl).
set slew_preset [extracted_slew_misses $fix_max_slew]

# The design repair comes first, as in the ECO: a cell swap straight after
# the extraction is read stops on EST-0104.
repair_design
set clock_resized [strengthen_clock_drivers $clock_other_slew 0 3]
if {$pass > 1} {
    set clock_resized [dict merge $clock_resized [strengthen_clock_drivers $clock_register_slew 1 3]]
}
lappend figures [format "%-12s %d clock cells resized" $stage [dict size $clock_resized]]
dict for {name master} $clock_resized {
    lappend figures [format "%-12s clock cell %s resized to %s" $stage $name $master]
}

# A clock net into clock cells that is still over its target behind the
# strongest driver gets the trunk's wiring rule, or, with the rule, is
# routed again (flow/port_skew.tcl).
set widened [widen_slow_clock_nets $clock_other_slew $stage]
lappend figures [format "%-12s %d slow clock nets widened or routed again" $stage [llength $widened]]
lappend figures {*}$widened

# The port registers' clock arrivals on the extraction (flow/port_skew.tcl):
# 20 ps of margin under the sign-off's bound for the next routes, which moved
# one register from inside the bound in cl06 to 6.4 ps over it in cl08.
set port_lines [mend_port_register_skew 20.0 5.0 $stage]
write_report $report_dir/${stage}_port_skew.txt [join $port_lines \n]
lappend figures {*}[lsearch -all -inline $port_lines "* port registers, *"]
lappend figures [format "%-12s port register clock paths: %d drivers resized, %d nets widened or routed again, %d registers left" $stage \
    [llength [lsearch -all $port_lines "* resized *"]] [llength [lsearch -all $port_lines "*routed again*"]] \
    [llength [lsearch -all $port_lines "*, left*"]]]

# The design repair judges slew on its placement estimate, so a net whose
# extracted wire is slower keeps its miss: in cl08 wire25932/A (171.4 ps)
# and _54151_/Y (166.4 ps) stood over the sign-off's 150 ps from the second
# pass to the final database (run record of the route, section 15). The
# nets that the extraction put over the pass's own target are mended here
# as in the ECO (flow/slew_repair.tcl): a stronger driver within 15 um, a
# buffer farther. Each pass judges the one before on its own extraction.
set slew_lines [repair_extracted_slew $fix_max_slew 15 3 $stage $slew_preset]
write_report $report_dir/${stage}_slew.txt [join $slew_lines \n]
lappend figures [format "%-12s slew repair over %d ps on the extraction: %d drivers resized, %d buffers, %d nets left" $stage \
    $fix_max_slew [llength [lsearch -all $slew_lines "* resized *"]] \
    [llength [lsearch -all $slew_lines "* buffer * at *"]] [llength [lsearch -all $slew_lines "* left: *"]]]
# After such edits the ECO's session read a worst slack of -465 ps that no
# path showed; a full timing update sets it right.
sta::find_timing_cmd 1
if {[catch {repair_timing -setup -setup_margin $fix_setup_margin} message]} {
    lappend figures [format "%-12s setup repair stopped: %s" $stage $message]
}
if {[hold_short $fix_hold_margin] < 0} {
    if {[catch {repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $fix_hold_cap} message]} {
        if {$message ne "RSZ-0060"} { error $message }
        lappend figures [format "%-12s hold repair stopped at its cap of %d%%" $stage $fix_hold_cap]
    }
}
set_thread_count $threads
lappend figures [report_slack "$stage repair"]

# ----------------------------------------------------------------------------
# Route the changes
# ----------------------------------------------------------------------------

route_changes $stage $start_state $start_pins $report_dir/${stage}_drc.rpt

# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/$stage.odb

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/$stage.spef
}
lappend figures [report_slack "$stage after"]
lappend figures [format "%-12s after  %s" $stage [electrical_misses $report_dir/${stage}_electrical.txt]]
lassign [slow_clock_pins 60] slow_pins slowest
lappend figures [format "%-12s register clock pins over 60 ps at SS %d, worst %.1f ps" $stage $slow_pins $slowest]
lappend figures [report_cells $stage $block]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/${stage}_hold.txt
write_report $report_dir/$stage.txt [join $figures \n]
