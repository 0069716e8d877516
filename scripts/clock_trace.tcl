# ----------------------------------------------------------------------------
# clock_trace.tcl    where a clock's late sinks hang, at one corner
# ----------------------------------------------------------------------------
# A diagnostic, not a check: it prints how many clk sinks are later than a
# few thresholds, groups those over 350 ps by their leaf driver, and walks
# the latest, earliest and median sink back to the port with the arrival at
# each cell's input and output. Read as check-clock-tree reads a database:
#   CHECK_DB=build/pme/final.odb CHECK_CORNER=ss CHECK_SPEF=build/checks/clock_tree_ss.spef \
#   openroad -no_init -no_splash -exit scripts/clock_trace.tcl

source scripts/check_common.tcl
source flow/settings.tcl

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set check  [string trim "clock-trace $corner"]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_func}]
source scripts/clock_session.tcl

# The rising arrival at a pin; every clock edge starts at time zero.
proc arr {p} { return [get_property $p arrival_max_rise] }
# From a sink pin back to the port, one line a cell: the arrival at its
# clock input, at its output, its master, its fanout and its output net.
proc trace_back {pname} {
    set pin [get_pins $pname]
    set lines {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set drv ""
        foreach p [get_pins -of_objects $net -filter "direction==output"] { set drv $p }
        if {$drv eq ""} {
            lappend lines [format "%8.1f  port  %s" [arr $pin] [get_full_name $net]]
            break
        }
        set inst [get_cells -of_objects $drv]
        set master [get_property $inst ref_name]
        set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
        lappend lines [format "%8.1f %8.1f  %-28s %-22s fo %3d  net %s" [arr $pin] [arr $drv] [get_full_name $inst] $master $fanout [get_full_name $net]]
        set in ""
        foreach ip [get_pins -of_objects $inst -filter "direction==input"] {
            set ln [get_property $ip lib_pin_name]
            if {$ln in {A CLK}} { set in $ip }
        }
        if {$in eq ""} { lappend lines "   (no A/CLK input on $master)"; break }
        set pin $in
    }
    foreach l [lreverse $lines] { puts $l }
}
# Every clk register and macro clock pin by its arrival
set lat {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap c [get_property $pin clocks] { get_name $c }]
    if {"clk" ni $clocks} continue
    lappend lat [list [arr $pin] [get_full_name $pin]]
}
set lat [lsort -real -index 0 $lat]
puts "clk sinks [llength $lat]"
foreach t {300 320 340 350 360 370 380} {
    set n 0
    foreach item $lat { if {[lindex $item 0] > $t} { incr n } }
    puts "  over $t ps: $n"
}
# The sinks over the 350 ps target, grouped by the cell that drives them
set over {}
foreach item $lat { if {[lindex $item 0] > 350} { lappend over $item } }
puts "clk sinks over 350: [llength $over]"
# group late sinks by their leaf driver
set groups {}
foreach item $over {
    set p [get_pins [lindex $item 1]]
    set net [get_nets -of_objects $p]
    set drv [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
    dict lappend groups $drv [lindex $item 0]
}
dict for {d v} $groups { puts [format "  leaf %-40s sinks %4d  %.1f..%.1f" $d [llength $v] [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v]] }
puts "=== latest"
trace_back [lindex $lat end 1]
puts "=== earliest"
trace_back [lindex $lat 0 1]
set mid [lindex $lat [expr {[llength $lat]/2}]]
puts "=== median [lindex $mid 0]"
trace_back [lindex $mid 1]
