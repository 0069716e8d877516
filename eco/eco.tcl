# ----------------------------------------------------------------------------
# eco.tcl    tapeout hold and slew repair on the routed base
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
source scripts/check_common.tcl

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

# Master, place and orientation of every instance, by name
proc placement_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Connected instance pins of every signal net, by name
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Overflow from the congestion table of a verbose global route
proc route_overflow {label route_log} {
    global figures
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
        error "eco: no congestion table after $label"
    }
    lappend figures [format "%-12s overflow %-18s %d" eco $label $overflow]
    if {$overflow > 0} {
        error "eco: $overflow overflow left after $label"
    }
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

# Adjustments as in the base route, for the global route after the repair.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M7 0.05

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
# the next stronger cell of its kind and flavour, for a few passes, since a
# stronger cell loads the stage above it.
proc stronger_master {name} {
    set form {^([A-Z]+)x(\d+)[A-Za-z]*_(ASAP7_75t_\w+)$}
    if {![regexp $form $name -> kind drive flavour]} { return "" }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp $form [$master getName] -> other_kind other_drive other_flavour]} continue
            if {$other_kind ne $kind || $other_flavour ne $flavour || $other_drive <= $drive} continue
            if {$best eq "" || $other_drive < $best_drive} {
                set best [$master getName]
                set best_drive $other_drive
            }
        }
    }
    return $best
}

set slew_limit [sta::max_slew_check_limit]
set clock_resized {}
for {set pass 0} {$pass < 3} {incr pass} {
    set swapped 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$driver eq "" || $worst <= $slew_limit} continue
        set stronger [stronger_master [[$driver getMaster] getName]]
        if {$stronger eq ""} continue
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$stronger] 0]
        dict set clock_resized [$driver getName] $stronger
        incr swapped
    }
    if {!$swapped} break
}
lappend figures [format "%-12s clock cells resized %d" eco [dict size $clock_resized]]
dict for {name master} $clock_resized {
    puts "eco: clock cell $name resized to $master"
}

# The hold margin covers the estimate on the new nets. Hold buffers are capped
# at 2% of the instances a mode, and the budget below stops a repair that
# would disturb more than 3% in all.
set eco_hold_margin     4
set eco_setup_margin    2
set hold_buffer_percent 2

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
# Legalisation
# ----------------------------------------------------------------------------

# Cells that kept their place and size are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_state $name]} continue
    if {[lindex [dict get $start_state $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net loses its detailed wiring when its pins changed or one of its cells
# was added, resized or moved, and the router then draws it anew.
set end_state [placement_state $block]
set touched {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name state} $end_state {
    if {[dict exists $start_state $name] && [dict get $start_state $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
# Every net then loses its wires and the design is routed again in full, as
# in the base's post-route stage: rerouting only the touched nets stopped the
# global router on the detailed routes (GRT-0703) or crashed the detailed
# router on the mix of wired and unwired nets. Routing below M8 is not
# frozen, and the grid's special nets keep their shapes.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
lappend figures [format "%-12s nets touched %d; wires of all %d routed nets removed" eco [dict size $touched] $destroyed]

utl::teeStringBegin
global_route -congestion_iterations 30 -verbose -congestion_report_file $report_dir/eco_congestion.rpt
route_overflow "eco repair" [utl::teeStringEnd]
global_connect
step_done global_route
write_report $report_dir/eco.txt [join $figures \n]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

utl::teeStringBegin
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set route_log [utl::teeStringEnd]
step_done detailed_route

set violations [drt::detailed_route_num_drvs]
set wire_length [lindex [regexp -all -inline {Total wire length = ([0-9.]+) um} $route_log] end]
set vias        [lindex [regexp -all -inline {Total number of vias = (\d+)} $route_log] end]
lappend figures [format "%-12s drc %d  wire length %s um  vias %s" eco $violations $wire_length $vias]
lappend figures [report_cells eco $block]
write_report $report_dir/eco.txt [join $figures \n]

if {$violations > 0} {
    error "eco: $violations violations left by the detailed router"
}
if {![design_is_routed -verbose]} {
    error "eco: nets left unrouted"
}

write_db $build_dir/route.odb
