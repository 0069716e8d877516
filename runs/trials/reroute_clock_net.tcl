# ----------------------------------------------------------------------------
# reroute_clock_net.tcl    trial: one clock net routed again beside kept wires
# ----------------------------------------------------------------------------
# Run from the project root on a routed fix pass database with its SPEF:
#   BUILD_DIR=build/trial TRIAL_IN=fix2 TRIAL_NET=clk_free_5_net \
#       openroad -no_init -exit runs/trials/reroute_clock_net.tcl
# Destroys the named clock net's wire, keeps its wiring rule and every other
# wire, routes it with the fix passes' route of changes (flow/incremental.tcl),
# extracts, and prints the net's wire delay and far-load slew at SS before
# and after, with its length by layer (runs/route.rst, section 16).

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
source flow/incremental.tcl
source flow/slew_repair.tcl
source flow/port_skew.tcl

set label trial
set input $::env(TRIAL_IN)
read_db $build_dir/$input.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/test_enables.tcl
set block [ord::get_db_block]
set figures {}

proc read_extraction {spef} {
    global corners
    estimate_parasitics -placement
    foreach corner [dict keys $corners] { read_spef -corner $corner $spef }
}

proc net_figures {name} {
    set net [[ord::get_db_block] findNet $name]
    lassign [slew_of_net $net] worst driver loads
    set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set wire 0.0
    foreach load $loads {
        set pin [lindex $load 1]
        set wire [expr {max($wire, [get_property $pin arrival_max_rise] - [get_property $driver_pin arrival_max_rise])}]
    }
    set rule [$net getNonDefaultRule]
    return [format "net %s rule %s: wire delay %.1f ps, worst slew %.1f ps" $name \
        [expr {$rule eq "NULL" ? "none" : [$rule getName]}] $wire $worst]
}

read_extraction $build_dir/$input.spef
puts "trial before: [net_figures $::env(TRIAL_NET)]"

set start_state [placement_state $block]
set start_pins  [net_pins $block]
set net [$block findNet $::env(TRIAL_NET)]
set rule [$block findNonDefaultRule clock_trunk]
puts "trial: [route_clock_net_again $net $rule]"
route_changes $label $start_state $start_pins $build_dir/trial_drc.rpt
foreach line $figures { puts $line }
write_db $build_dir/trial.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/trial.spef
read_extraction $build_dir/trial.spef
puts "trial after: [net_figures $::env(TRIAL_NET)]"
write_def $build_dir/trial.def
