# ----------------------------------------------------------------------------
# eco.tcl    tapeout hold and slew repair on the routed base
# ----------------------------------------------------------------------------

# Pass 1 reads the routed base and its extraction and makes the whole repair.
# Each later pass (ECO_PASS=2 to 4) reads the previous pass's finished database
# and its own extraction, and mends what still breaks the transition limit
# there, since an edited net can be judged only on its new wires, and the
# router redraws some neighbours of the nets it reroutes
# (flow/slew_repair.tcl).

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
source scripts/check_common.tcl
source flow/incremental.tcl
source flow/slew_repair.tcl

# The base is the routed database with its extraction beside it, one SPEF a
# corner or one for both.
set base_db     [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/pme/final.odb"}]
set tapeout_sdc eco/tapeout.sdc
set eco_pass    [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass == 1} {
    set input_db $base_db
    set label    eco
    set output   route
} else {
    set input_db $build_dir/pass[expr {$eco_pass - 1}].odb
    set label    eco$eco_pass
    set output   route$eco_pass
}

read_db $input_db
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
    set line [format "%-12s step %-16s %6.1f min  peak %5.1f GB" $::label $name \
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
    set spef [file rootname $input_db]_$corner.spef
    if {![file exists $spef]} { set spef [file rootname $input_db].spef }
    read_spef -corner $corner $spef
}
lappend figures [report_slack "$label start"]
lappend figures [electrical "$label start"]
step_done start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the changed nets are routed again, and their routes differ from the
# placement estimate that the repair sees by a few picoseconds, so the
# margins cover that alone. Hold buffers are capped at 1.3% of the instances
# a mode, and the budget below stops a repair that would disturb more than
# 3% in all.
set eco_hold_margin     6
set eco_setup_margin    12
set hold_buffer_percent 1.3

# repair_timing sets the session's parasitics source to detailed routing
# whenever every net has wires (design_is_routed), as the routed base does.
# The nets that the ECO edits have no wires until the route of the changes,
# so the next design repair then builds their trees from global routes that
# they do not have, and stops (RSZ-0074 on a hold buffer's net in cl06's
# ECO). The source is set back to placement after each call, so that edited
# nets are estimated from placement, as the margins above assume; the nets
# that the ECO leaves keep the base extraction.
proc eco_repair_timing {args} {
    set code [catch {repair_timing {*}$args} message]
    est::set_parasitics_src placement
    if {$code} {
        error $message
    }
    return $message
}

# Shift mode holds every gate open and runs ctrl_clk at the clk rate, so some
# of its hold paths differ from func. Its constraints are read over func's for
# a hold repair of its own, and func's are read again after it. There the test
# enable is freed so that the clock passes the gates, while the scan enable
# stays high, so that its buffers land on the chains and not on func paths.
proc repair_hold_both_modes {} {
    global figures label eco_hold_margin eco_setup_margin hold_buffer_percent sdc_func sdc_shift tapeout_sdc
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            read_sdc $sdc_shift
            read_sdc $tapeout_sdc
            unset_case_analysis [get_ports test_mode]
        }
        if {[catch {eco_repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
                -max_buffer_percent $hold_buffer_percent} message]} {
            if {$message ne "RSZ-0060"} {
                error $message
            }
            lappend figures [format "%-12s %s hold repair stopped at its cap of %d%% of the instances" $label $mode \
                $hold_buffer_percent]
        }
        lappend figures [report_slack "$label $mode hold"]
    }
    read_sdc $sdc_func
    read_sdc $tapeout_sdc
    source flow/test_enables.tcl
}

set_thread_count $repair_threads
if {$eco_pass == 1} {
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

repair_hold_both_modes

# Hold buffers ahead of slow pins can break the slew limit again, and that
# repair can cost some hold margin in turn.
repair_design
if {[catch {eco_repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
        -max_buffer_percent $hold_buffer_percent} message]} {
    if {$message ne "RSZ-0060"} {
        error $message
    }
}
lappend figures [electrical "eco hold"]
}

# The design repair leaves nets whose routed wires are slower than its
# estimate (flow/slew_repair.tcl). They are mended here from the extracted
# slews, with 5 ps of margin under the 100 ps limit for the rerouted nets.
# Nets that keep their wires keep their extracted slews. Within 15 um of its
# driver a net is mended by a stronger driver, and farther by a buffer.
set eco_slew_target 95
set slew_lines [repair_extracted_slew $eco_slew_target 15 3 $label]
write_report $report_dir/${label}_slew.txt [join $slew_lines \n]
set slew_edits [llength [lsearch -all -regexp $slew_lines { resized | at \(}]]
lappend figures [format "%-12s slew repair over %d ps: %d drivers resized, %d buffers, %d nets left" $label \
    $eco_slew_target [llength [lsearch -all $slew_lines "* resized *"]] \
    [llength [lsearch -all $slew_lines "* buffer * at *"]] [llength [lsearch -all $slew_lines "* left: *"]]]
# After these edits the session's worst slack read -465 ps at SS while no
# path reported under +19.6 ps; a full timing update set it right again.
sta::find_timing_cmd 1
lappend figures [report_slack "$label slew"]
lappend figures [electrical "$label slew"]

# A stronger driver is faster, which can cost a hold path some margin, so
# the second pass repairs hold again.
if {$eco_pass > 1 && $slew_edits > 0} {
    repair_hold_both_modes
}

# The shift pass is judged on shift's own setup, so func's setup at SS is
# repaired last, by resizing and buffering with func's constraints read. It
# removes no buffer, since the slew repair's would go with them.
if {$eco_pass == 1 || $slew_edits > 0} {
    if {[catch {eco_repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal} message]} {
        lappend figures [format "%-12s setup repair stopped: %s" $label $message]
    }
}
set_thread_count $threads
lappend figures [report_slack "$label repair"]
lappend figures [electrical "$label repair"]
step_done repair

# ----------------------------------------------------------------------------
# Disturbance budget
# ----------------------------------------------------------------------------

# The detailed route costs most of the run, so a repair over the budget
# stops here. Each pass counts against its own start; check-eco-disturbance
# counts the whole ECO against the base.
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
lappend figures [format "%-12s changed before legalisation %d of %d cells, %.2f%%" $label $changed $base_cells \
    $changed_pct]
if {$changed_pct > $disturbance_limit_pct} {
    write_report $report_dir/$label.txt [join $figures \n]
    error [format "%s: %d changed cells are %.2f%% of the base's %d, over %.1f%%" \
        $label $changed $changed_pct $base_cells $disturbance_limit_pct]
}

# ----------------------------------------------------------------------------
# Legalisation and routing
# ----------------------------------------------------------------------------

# A pass with nothing to mend leaves the database as it found it, fill aside.
if {$changed > 0} {
    route_changes $label $start_state $start_pins $report_dir/${label}_drc.rpt
    step_done route
}
lappend figures [report_cells $label $block]
write_report $report_dir/$label.txt [join $figures \n]

write_db $build_dir/$output.odb
