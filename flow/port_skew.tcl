# ----------------------------------------------------------------------------
# port_skew.tcl    port register skew and slow clock wires, judged on extraction
# ----------------------------------------------------------------------------

# The sign-off holds the registers on port paths of each clock within 5% of
# the period (at least 30 ps) of their mean clock arrival, at every corner.
# The tree is balanced at its own stage on placement estimates, and the
# detailed route moves a branch's arrival from one run to the next: in cl08
# lane 0's response_data[158]_reg arrived 62.0 ps after the mean at SS,
# against 55.6 ps, because clk_free_5_net, a BUFx24 (the strongest buffer)
# driving two middle buffers about 65 um away, had 28.5 ps of wire delay and
# 96 ps of slew at its far load (run record of the route, section 15). Here
# the fix passes read the port registers' arrivals on the extraction and
# mend the slowest wire on the clock path of each register that lies more
# than a margin under the limit after the mean, with the clock tree's
# topology kept: the wire's driver is swapped in place for the next stronger
# cell of its kind, or, where it is the strongest, the net gets the trunk's
# wiring rule (triple width and double spacing on M6 and M7, flow/cts.tcl)
# and is routed again, or, with the rule already, is routed again. The
# trunk's own nets are left alone, since each feeds a quarter of the die or
# more. A register early of the mean cannot be
# mended without a delay cell on its branch, so it is only listed.
#
# Needs flow/incremental.tcl (stronger_master) and flow/slew_repair.tcl
# (slew_of_net).

# Registers that an input port reaches or that reach an output port, by
# clock, as lists of {arrival clock_pin register}. Arrivals are the latest
# rising ones of the session's slow corner.
# The test controls are left out: the flow leaves scan_enable and test_mode
# free (flow/test_enables.tcl), and they reach every scan register, while
# the sign-off's functional mode holds them constant. The chains' heads and
# tails stay in, as they do there (scan_in to a first register, a last one
# to scan_out).
proc port_is_test {name} {
    return [expr {$name in {scan_enable test_mode}}]
}

proc port_register_arrivals {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![port_is_test [get_name $port]]} { lappend inputs $port }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![port_is_test [get_name $port]]} { lappend outputs $port }
    }
    set cells {}
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
        dict set cells [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
        dict set cells [get_full_name $cell] 1
    }
    set arrivals {}
    foreach name [dict keys $cells] {
        set pin [get_pins -quiet $name/CLK]
        if {![llength $pin]} continue
        # Registers only: the clock gates' enables and the SRAMs are not
        # judged against the registers' mean.
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        dict lappend arrivals [get_name [lindex $clocks 0]] [list $arrival $pin $name]
    }
    return $arrivals
}

# The stages of the clock path above a register's clock pin, from the pin
# up to the port, as lists of {net driver wire_delay far_slew}: the wire
# delay is the arrival at the path's load pin less that at the driver's
# output.
proc clock_path_stages {pin} {
    set stages {}
    set load [sta::sta_to_db_pin $pin]
    set load_pin $pin
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$load getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set driver_pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
        set wire [expr {[get_property $load_pin arrival_max_rise] - [get_property $driver_pin arrival_max_rise]}]
        set slew [get_property $load_pin slew_max_rise]
        lappend stages [list $net $inst $wire $slew]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set load [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            set load [$inst findITerm CLK]
        } else {
            break
        }
        set load_pin [sta::find_pin "[$inst getName]/[[$load getMTerm] getName]"]
    }
    return $stages
}

# The tree stage's trunk: the port's net and the nets of the trunk
# repeaters, the hub and the column buffers (flow/cts.tcl), each of which
# feeds a quarter of the die or more.
proc is_trunk_net {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^clk_(trunk_\d+|hub|column_\d+)$} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Gives a clock net the trunk's rule, or keeps the one it has, and destroys
# its wire so that the pass's route draws it again. Returns what was done.
proc route_clock_net_again {net rule} {
    set had [expr {[$net getNonDefaultRule] ne "NULL"}]
    if {!$had} { $net setNonDefaultRule $rule }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    return [expr {$had ? "routed again with its rule" : "rule clock_trunk, routed again"}]
}

# Mends the slowest stage of each port register that arrives more than the
# limit less margin ps after its clock's mean. A stage counts when its wire
# takes at least min_wire ps. Returns one line a mend, a register left, and
# each clock's spread.
proc mend_port_register_skew {margin min_wire label} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    set lines {}
    set mended {}
    dict for {clock rows} [port_register_arrivals] {
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max(0.05 * $period, 30.0)}]
        set target [expr {$limit - $margin}]
        set sum 0.0
        foreach row $rows { set sum [expr {$sum + [lindex $row 0]}] }
        set mean [expr {$sum / [llength $rows]}]
        set sorted [lsort -real -index 0 $rows]
        lappend lines [format "%-12s %s: %d port registers, mean %.1f ps, earliest %+.1f ps, latest %+.1f ps, limit %.1f ps, target %.1f ps" \
            $label $clock [llength $rows] $mean [expr {[lindex $sorted 0 0] - $mean}] \
            [expr {[lindex $sorted end 0] - $mean}] $limit $target]
        foreach row $sorted {
            lassign $row arrival pin name
            set offset [expr {$arrival - $mean}]
            if {$offset < -$target} {
                lappend lines [format "%-12s %s: %s %.1f ps early of the mean, left (no delay is added to the tree)" \
                    $label $clock $name [expr {-$offset}]]
                continue
            }
            if {$offset <= $target} continue
            set stages [lsort -real -decreasing -index 2 [clock_path_stages $pin]]
            set done 0
            foreach stage $stages {
                lassign $stage net inst wire slew
                if {$wire < $min_wire} break
                if {[dict exists $mended [$net getName]]} { set done 1; break }
                if {[is_trunk_net $net]} continue
                set master [[$inst getMaster] getName]
                set stronger [stronger_master $master]
                if {$stronger ne ""} {
                    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
                    dict set mended [$net getName] 1
                    lappend lines [format "%-12s %s: %s %.1f ps late of the mean; net %s (wire %.1f ps, slew %.1f ps): driver %s resized %s to %s" \
                        $label $clock $name $offset [$net getName] $wire $slew [$inst getName] $master $stronger]
                    set done 1
                    break
                }
                if {$rule ne "NULL"} {
                    set how [route_clock_net_again $net $rule]
                    dict set mended [$net getName] 1
                    lappend lines [format "%-12s %s: %s %.1f ps late of the mean; net %s (wire %.1f ps, slew %.1f ps, driver %s): %s" \
                        $label $clock $name $offset [$net getName] $wire $slew $master $how]
                    set done 1
                    break
                }
            }
            if {!$done} {
                lappend lines [format "%-12s %s: %s %.1f ps late of the mean, left: no stage of its clock path can be mended in this pass" \
                    $label $clock $name $offset]
            }
        }
    }
    return $lines
}

# Gives the trunk's wiring rule to each clock net into other clock cells
# whose loads see more than limit ps on the extraction while its driver is
# the strongest cell of its kind, and destroys its wire so that the pass's
# route draws it again; a net that has the rule already and is still that
# slow is routed again with it. The ECO's fifth pass widens such nets at
# the tapeout limit (eco/far_loads.tcl), and in cl08 the one that it
# widened, clk_free_5_net (100.1 ps at SS behind a BUFx24), left M6 faults
# at the rule's former double width. A route does not draw such a net the
# same way twice: in cl09 the first fix pass's route of changes drew
# clk_free_5_net with its rule in 86.7 um, mostly on M6 (8.5 ps of wire
# delay), and the second pass's route of every net in 140.6 um with 76 um
# on M5 (36.3 ps, 110.4 ps of slew; run record of the route, section 16),
# so every pass judges the nets again. Returns one line a net.
proc widen_slow_clock_nets {limit label} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} { error "$label: the database holds no rule clock_trunk" }
    set lines {}
    foreach net [sta::find_all_clk_nets] {
        if {[$net isSpecial] || [is_trunk_net $net]} continue
        lassign [slew_of_net $net] worst driver loads
        if {$driver eq "" || $worst <= $limit} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || [stronger_master [$master getName]] ne ""} continue
        set clock_cells 1
        foreach load $loads {
            set name [[[[lindex $load 0] getInst] getMaster] getName]
            if {![string match BUF* $name] && ![string match ICG* $name]} { set clock_cells 0; break }
        }
        if {!$clock_cells} continue
        set how [route_clock_net_again $net $rule]
        lappend lines [format "%-12s clock net %s (%.1f ps, driver %s): %s" $label \
            [$net getName] $worst [$master getName] $how]
    }
    return $lines
}
