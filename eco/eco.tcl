# ----------------------------------------------------------------------------
# eco.tcl    tapeout hold and slew repair on the routed base
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
source scripts/check_common.tcl
source flow/incremental.tcl

# The base is the routed database with its extraction beside it, one SPEF a
# corner or one for both.
set base_db     [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/pme/final.odb"}]
set tapeout_sdc eco/tapeout.sdc

read_db $base_db
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc $tapeout_sdc
source flow/test_enables.tcl
set_dont_use $dont_use_place

set block [ord::get_db_block]
set figures {}

set step_start [clock seconds]
proc step_done {name} {
    global step_start figures
    set status [read [set handle [open /proc/self/status]]][close $handle]
    regexp {VmHWM:\s+(\d+)} $status -> peak_kb
    set line [format "%-12s step %-16s %6.1f min  peak %5.1f GB" eco $name \
        [expr {([clock seconds] - $step_start) / 60.0}] [expr {$peak_kb / 1048576.0}]]
    puts $line
    lappend figures $line
    set step_start [clock seconds]
}

# The fanout count crashes in a session whose design rules have not been
# reported yet, so the report comes first.
proc electrical {label} {
    global report_dir
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/[string map {" " _} $label]_electrical.txt
    format "%-12s slew over limit %5d  worst %6.1f ps  capacitance %d  fanout %d" $label \
        [sta::max_slew_violation_count] [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

remove_fillers
set start_state [placement_state $block]
set start_pins  [net_pins $block]
set base_cells  0
foreach inst [$block getInsts] {
    if {[is_counted_cell [$inst getMaster]]} { incr base_cells }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Changed nets are estimated from their placement, while every other net keeps
# the base extraction, which is read over the estimate. A database read from
# disk holds no global routes to estimate from. The kit has one set of
# extraction rules, so one SPEF may serve both corners.
estimate_parasitics -placement
foreach corner [dict keys $corners] {
    set spef [file rootname $base_db]_$corner.spef
    if {![file exists $spef]} { set spef [file rootname $base_db].spef }
    read_spef -corner $corner $spef
}
lappend figures [report_slack "eco base"]
lappend figures [electrical "eco base"]
step_done base

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_thread_count $repair_threads
repair_design
lappend figures [electrical "eco design"]

# The design repair leaves clock nets alone, and the tree's topology is
# frozen. A clock cell whose net breaks the slew limit is swapped in place for
# the next stronger cell of its kind and flavour (flow/incremental.tcl).
set clock_resized [strengthen_clock_drivers [sta::max_slew_check_limit] 1 3]
lappend figures [format "%-12s clock cells resized %d" eco [dict size $clock_resized]]
dict for {name master} $clock_resized {
    puts "eco: clock cell $name resized to $master"
}

# Only the changed nets are routed again, and their routes differ from the
# placement estimate that the repair sees by a few picoseconds, so the
# margins cover that alone. Hold buffers are capped at 1.3% of the instances
# a mode, and the budget below stops a repair that would disturb more than
# 3% in all.
set eco_hold_margin     6
set eco_setup_margin    12
set hold_buffer_percent 1.3

# Shift mode holds every gate open and runs ctrl_clk at the clk rate, so some
# of its hold paths differ from func. Its constraints are read over func's for
# a hold repair of its own, and func's are read again after it. There the test
# enable is freed so that the clock passes the gates, while the scan enable
# stays high, so that its buffers land on the chains and not on func paths.
foreach mode {func shift} {
    if {$mode eq "shift"} {
        read_sdc $sdc_shift
        read_sdc $tapeout_sdc
        unset_case_analysis [get_ports test_mode]
    }
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
            -max_buffer_percent $hold_buffer_percent} message]} {
        if {$message ne "RSZ-0060"} {
            error $message
        }
        lappend figures [format "%-12s %s hold repair stopped at its cap of %d%% of the instances" eco $mode \
            $hold_buffer_percent]
    }
    lappend figures [report_slack "eco $mode hold"]
}
read_sdc $sdc_func
read_sdc $tapeout_sdc
source flow/test_enables.tcl

# Hold buffers ahead of slow pins can break the slew limit again, and that
# repair can cost some hold margin in turn.
repair_design
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
        -max_buffer_percent $hold_buffer_percent} message]} {
    if {$message ne "RSZ-0060"} {
        error $message
    }
}
# The shift pass is judged on shift's own setup, so func's setup at SS is
# repaired last, by resizing and buffering with func's constraints read.
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning} message]} {
    lappend figures [format "%-12s setup repair stopped: %s" eco $message]
}
set_thread_count $threads
lappend figures [report_slack "eco repair"]
lappend figures [electrical "eco repair"]
step_done repair

# ----------------------------------------------------------------------------
# Disturbance budget
# ----------------------------------------------------------------------------

# The detailed route costs most of the run, so a repair over the budget stops here.
set disturbance_limit_pct 3.0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $start_state $name] || [lindex [dict get $start_state $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
dict for {name state} $start_state {
    if {[$block findInst $name] eq "NULL"} { incr changed }
}
set changed_pct [expr {100.0 * $changed / $base_cells}]
lappend figures [format "%-12s changed before legalisation %d of %d cells, %.2f%%" eco $changed $base_cells $changed_pct]
if {$changed_pct > $disturbance_limit_pct} {
    write_report $report_dir/eco.txt [join $figures \n]
    error [format "eco: %d changed cells are %.2f%% of the base's %d, over %.1f%%" \
        $changed $changed_pct $base_cells $disturbance_limit_pct]
}

# ----------------------------------------------------------------------------
# Legalisation and routing
# ----------------------------------------------------------------------------

route_changes eco $start_state $start_pins $report_dir/eco_drc.rpt
step_done route
lappend figures [report_cells eco $block]
write_report $report_dir/eco.txt [join $figures \n]

write_db $build_dir/route.odb
