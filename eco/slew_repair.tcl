# ----------------------------------------------------------------------------
# slew_repair.tcl    transition repair judged on the extracted wires
# ----------------------------------------------------------------------------

# The design repair judges a net by its placement estimate, so a net whose
# routed wire is longer or more resistive than that estimate keeps its slew
# miss. In e05 the 13.3 fF extracted wire of a 28 um net behind an AND5x2,
# the strongest AND5, gave 123.6 ps at SS, and 18 more nets stood over the
# tapeout's 100 ps (ECO record, section 8). This repair reads the slews that
# the session's timing gives with an extraction read, and mends each net
# whose driver or loads see more than target ps.
#
# Once a net is edited, the session times it from its placement estimate
# again, so an edit cannot be judged in the same session, and a rerouted
# net came out with 8 to 28% more wire than before (e06, ECO record,
# section 9). The edit is therefore chosen by the net's geometry:
#
# - a net whose loads lie within near um of the driver (their centre) keeps
#   its wire length when rerouted: its driver is swapped in place for the
#   next stronger cell of its kind and flavour where there is one (not a
#   register, whose clock pin is the frozen tree's);
# - any other net, or one without a stronger driver, gets one buffer,
#   halfway between the driver and the centre of its loads, as strong as a
#   buffer that drives it and a BUFx6f at least. Where that point lies on a
#   macro, the buffer goes to the macro's edge on the driver's side, and
#   drives the wire across it as a BUFx16f at least. In cl03 a BUFx6f there
#   stood beside its driver at a candidate table's west edge, each of the
#   three passes added another beside it, and the net across the macro
#   read 121.6, 104.3 and 124.9 ps after the passes' routes.
#
# The result is judged on the next extraction (a second pass of the ECO).
# A stronger driver loads the net ahead of it, so the search repeats up to
# passes rounds. Clock nets are left alone (the tree's topology is frozen),
# and so are nets driven from a port or from a macro pin. Returns one line
# a change.

# The worst slew of a net's pins, its driver and its loads
proc slew_of_net {net} {
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew ne "INF"} { set worst [expr {max($worst, $slew)}] }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm $pin]
        }
    }
    return [list $worst $driver $loads]
}

proc slew_drive {master} {
    if {[regexp {^BUFx(\d+)} $master -> drive]} { return $drive }
    return 0
}

# The buffer for a net: as strong as a buffer that drives it, a BUFx6f at least
proc slew_buffer_for {driver_master} {
    set drive 6
    if {[regexp {^BUFx(\d+)} $driver_master -> driver_drive]} { set drive [expr {max(6, $driver_drive)}] }
    foreach cell {BUFx6f BUFx12f BUFx16f BUFx24} {
        regexp {x(\d+)} $cell -> cell_drive
        if {$cell_drive >= $drive} { return ${cell}_ASAP7_75t_L }
    }
    return BUFx24_ASAP7_75t_L
}

# Macro outlines in um, grown by halo
proc macro_boxes {block halo} {
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
            [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
    return $boxes
}

proc on_macro {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# The buffer's place: the midpoint, or the nearest point off the macros on
# the way back to the driver. The third value tells whether a macro lies
# between the buffer and the loads.
proc slew_buffer_place {boxes dx dy cx cy} {
    for {set t 0.5} {$t > 0.0} {set t [expr {$t - 0.01}]} {
        set x [expr {$dx + $t * ($cx - $dx)}]
        set y [expr {$dy + $t * ($cy - $dy)}]
        if {![on_macro $boxes $x $y]} { return [list $x $y [expr {$t < 0.5}]] }
    }
    return [list $dx $dy 1]
}

proc repair_extracted_slew {target near passes label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [macro_boxes $block 1.5]
    set lines {}
    set count 0
    set left {}
    set edited {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set candidates {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
            if {[dict exists $edited [$net getName]]} continue
            lassign [slew_of_net $net] worst driver loads
            if {$worst <= $target} continue
            if {$driver eq "" || [llength [$net getBTerms]] || [[[$driver getInst] getMaster] isBlock]} {
                dict set left [$net getName] [format "%-12s net %s (%.1f ps) left: driven from a port or a macro" \
                    $label [$net getName] $worst]
                continue
            }
            lappend candidates [list $net $driver $loads $worst]
        }
        if {![llength $candidates]} break

        foreach candidate $candidates {
            lassign $candidate net driver loads worst
            dict set edited [$net getName] 1
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set box [$inst getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set cx 0.0
            set cy 0.0
            set pins {}
            foreach load $loads {
                lassign $load iterm pin
                set box [[$iterm getInst] getBBox]
                set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $loads]}]
                set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $loads]}]
                lappend pins $pin
            }
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]

            set stronger ""
            if {$distance <= $near && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
                set stronger [stronger_master $master]
            }
            if {$stronger ne ""} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
                lappend lines [format "%-12s pass %d net %s (%.1f ps, %d loads, %.1f um to their centre): driver %s resized %s to %s" \
                    $label $pass [$net getName] $worst [llength $loads] $distance [$inst getName] $master $stronger]
                continue
            }

            lassign [slew_buffer_place $boxes $dx $dy $cx $cy] bx by across
            set driver_pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
            set slack [get_property $driver_pin slack_max]
            set buffer_cell [slew_buffer_for [expr {$across && [slew_drive $master] < 16 ? "BUFx16f" : $master}]]
            incr count
            set name "slew_repair${label}_$count"
            insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $pins \
                -location [list $bx $by] -buffer_name $name -net_name ${name}_net
            dict set edited [[[lindex $loads 0 0] getNet] getName] 1
            lappend lines [format "%-12s pass %d net %s (%.1f ps, %d loads, %.1f um to their centre, setup slack %s ps): buffer %s %s at (%.1f, %.1f)" \
                $label $pass [$net getName] $worst [llength $loads] $distance \
                [expr {$slack eq "INF" ? "INF" : [format %.1f $slack]}] $buffer_cell $name $bx $by]
        }
    }
    return [concat $lines [dict values $left]]
}
