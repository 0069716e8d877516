# ----------------------------------------------------------------------------
# clock_tree.tcl    clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------

source scripts/check_common.tcl
source flow/settings.tcl

set corner  [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set check   [string trim "check-clock-tree $corner"]
set sdc     [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_func}]

# Limits in ps: 80 ps of skew on both clocks, and an insertion delay of
# 350 ps, or 420 ps on the divided clock
set insertion_limits {clk 350 ctrl_clk 420}
set skew_limits      {clk 80 ctrl_clk 80}
set slew_limit       150

source scripts/clock_session.tcl

foreach clock [dict keys $insertion_limits] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        finish_check $check [list "the constraints define no clock $clock"]
    }
}

# ----------------------------------------------------------------------------
# Latency of every register and macro clock pin
# ----------------------------------------------------------------------------

# Every clock edge that the constraints define starts at time zero, so the
# rising arrival at a sink is its latency from the clk port, through the
# divider gate's source latency for ctrl_clk.
set latencies {}
set shared 0
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} continue
    if {[llength $clocks] > 1} { incr shared }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        finish_check $check [list "no arrival at [get_full_name $pin]"]
    }
    foreach clock $clocks {
        dict lappend latencies $clock [list $arrival [get_full_name $pin]]
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin [get_full_name $pin] }
}
if {$shared} {
    puts "note: $shared sinks see more than one clock and count for each at their latest arrival"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set misses {}
foreach clock [dict keys $insertion_limits] {
    if {![dict exists $latencies $clock]} {
        lappend misses "$clock reaches no register or macro at $corner"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $latencies $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]

    figure ${clock}_sinks_$corner        %d   [llength $sorted]
    figure ${clock}_insertion_ps_$corner %.1f $latest
    figure ${clock}_earliest_ps_$corner  %.1f $earliest
    figure ${clock}_skew_ps_$corner      %.1f $skew
    puts [format "note: %s latest %.1f ps at %s" $clock $latest $latest_pin]
    puts [format "note: %s earliest %.1f ps at %s" $clock $earliest $earliest_pin]

    set limit [dict get $insertion_limits $clock]
    if {$latest > $limit} {
        lappend misses [format "%s insertion delay %.1f ps at %s is over %d ps" $clock $latest $corner $limit]
    }
    if {[dict exists $skew_limits $clock] && $skew > [dict get $skew_limits $clock]} {
        lappend misses [format "%s skew %.1f ps at %s is over %d ps" $clock $skew $corner [dict get $skew_limits $clock]]
    }
}
figure clock_slew_ps_$corner %.1f $worst_slew
puts [format "note: worst clock slew %.1f ps at %s" $worst_slew $worst_slew_pin]
if {$worst_slew > $slew_limit} {
    lappend misses [format "clock slew %.1f ps at %s is over %d ps" $worst_slew $corner $slew_limit]
}
finish_check $check $misses
