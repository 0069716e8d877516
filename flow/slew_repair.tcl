# ----------------------------------------------------------------------------
# slew_repair.tcl    transition repair judged on the extracted wires (fix passes and ECO)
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
# - where the straight halfway point lies on a macro, where the routed wire
#   is much longer than the straight distance (a detour), or where the
#   driver is already a repair buffer of an earlier pass, the buffer goes
#   halfway along the routed wire instead, to the farthest load, at the
#   nearest point of that wire off the macros. In cl03b a BUFx16f beside
#   the driver still left the net at 110.0 ps, so the wire that the router
#   drew, and not the straight line, sets the halfway point.
#
# The result is judged on the next extraction (a second pass of the ECO).
# A stronger driver loads the net ahead of it, so the search repeats up to
# passes rounds. Clock nets are left alone (the tree's topology is frozen),
# told by the timer's clock network, and so are nets driven from a port or
# from a macro pin. Returns one line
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

# The routed wire of a net as a graph, read with the wire decoder: each pair
# of points in a path is a segment, points at one place are one node (a via
# joins layers at one place), and a point that lies inside a segment joins
# that segment's ends. Returns a dict of nodes (id -> {x y}) and of edges
# (id -> list of {id dist}), in um, or an empty list where the net has no
# wire. (dbWire getShape cannot be called from Tcl in this OpenROAD.)
proc wire_graph {net dbu} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return {} }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set nodes {}
    set segments {}
    set prev ""
    while {1} {
        set op [$decoder next]
        # END_DECODE
        if {$op == 12} break
        # PATH, JUNCTION, SHORT and VWIRE start a new path at its next point
        if {$op <= 3} {
            set prev ""
            continue
        }
        # POINT and POINT_EXT; vias and the rest keep the current point
        if {$op != 4 && $op != 5} continue
        lassign [expr {$op == 4 ? [$decoder getPoint] : [lrange [$decoder getPoint_ext] 0 1]}] x y
        set key "$x,$y"
        dict set nodes $key [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$prev ne "" && $prev ne $key} { lappend segments [list $prev $key] }
        set prev $key
    }
    odb::delete_dbWireDecoder $decoder
    if {![dict size $nodes]} { return {} }
    set edges {}
    foreach segment $segments {
        lassign $segment a b
        lassign [dict get $nodes $a] ax ay
        lassign [dict get $nodes $b] bx by
        set d [expr {abs($ax - $bx) + abs($ay - $by)}]
        dict lappend edges $a [list $b $d]
        dict lappend edges $b [list $a $d]
        # Points that lie inside this segment (T-junctions)
        dict for {key xy} $nodes {
            if {$key eq $a || $key eq $b} continue
            lassign $xy x y
            if {$x < min($ax, $bx) - 1e-4 || $x > max($ax, $bx) + 1e-4} continue
            if {$y < min($ay, $by) - 1e-4 || $y > max($ay, $by) + 1e-4} continue
            foreach end [list $a $b] {
                lassign [dict get $nodes $end] ex ey
                set d [expr {abs($x - $ex) + abs($y - $ey)}]
                dict lappend edges $key [list $end $d]
                dict lappend edges $end [list $key $d]
            }
        }
    }
    return [list $nodes $edges]
}

proc nearest_node {nodes x y} {
    set best ""
    set best_d 1e30
    dict for {id xy} $nodes {
        lassign $xy nx ny
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$d < $best_d} { set best $id; set best_d $d }
    }
    return $best
}

# The point halfway along the routed wire from the driver to its farthest
# load, moved along the wire to the nearest point off the macros. Returns
# {x y route_length} or an empty list where the net has no wire or no such
# point.
proc route_midpoint {net dbu boxes dx dy load_points} {
    set graph [wire_graph $net $dbu]
    if {![llength $graph]} { return {} }
    lassign $graph nodes edges
    set source [nearest_node $nodes $dx $dy]
    # Shortest distances from the driver's node (the graphs have tens of nodes)
    set dist [dict create $source 0.0]
    set prev {}
    set open [list $source]
    set done {}
    while {[llength $open]} {
        set u ""
        set best 1e30
        foreach id $open {
            if {[dict get $dist $id] < $best} { set best [dict get $dist $id]; set u $id }
        }
        set open [lsearch -all -inline -not -exact $open $u]
        dict set done $u 1
        if {![dict exists $edges $u]} continue
        foreach edge [dict get $edges $u] {
            lassign $edge v d
            if {[dict exists $done $v]} continue
            set alt [expr {$best + $d}]
            if {![dict exists $dist $v] || $alt < [dict get $dist $v]} {
                if {![dict exists $dist $v]} { lappend open $v }
                dict set dist $v $alt
                dict set prev $v $u
            }
        }
    }
    set far ""
    set far_d -1.0
    foreach point $load_points {
        lassign $point lx ly
        set id [nearest_node $nodes $lx $ly]
        if {[dict exists $dist $id] && [dict get $dist $id] > $far_d} {
            set far $id
            set far_d [dict get $dist $id]
        }
    }
    if {$far eq "" || $far_d <= 0.0} { return {} }
    # The path from the driver to that load, sampled every 0.5 um
    set path [list $far]
    while {[dict exists $prev [lindex $path 0]]} {
        set path [linsert $path 0 [dict get $prev [lindex $path 0]]]
    }
    set samples {}
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign [dict get $nodes $a] ax ay
        lassign [dict get $nodes $b] bx by
        set da [dict get $dist $a]
        set db [dict get $dist $b]
        set steps [expr {max(1, int(($db - $da) / 0.5))}]
        for {set k 0} {$k <= $steps} {incr k} {
            set t [expr {double($k) / $steps}]
            lappend samples [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}] \
                [expr {$da + $t * ($db - $da)}]]
        }
    }
    set half [expr {$far_d / 2.0}]
    set best {}
    set best_off 1e30
    foreach sample $samples {
        lassign $sample x y d
        if {[on_macro $boxes $x $y]} continue
        if {abs($d - $half) < $best_off} {
            set best_off [expr {abs($d - $half)}]
            set best [list $x $y $far_d]
        }
    }
    return $best
}

# The clock network's nets as the timer traces it, by name. A net that the
# synthesis made or that a clock gate drives can keep the database's signal
# type, and the tree's topology is frozen, so the repair leaves these alone.
proc timer_clock_nets {} {
    set names {}
    foreach net [sta::find_all_clk_nets] {
        dict set names [$net getName] 1
    }
    return $names
}

# The signal nets whose driver or loads see more than target ps now, as a
# dict of name and worst slew. The fix passes take it straight after the
# extraction is read: the design repair that follows times every net that
# it examines from its placement estimate again, with or without an edit,
# so that afterwards the session no longer shows such a net's extracted
# slew. In cl08's fourth fix pass it found 49 of the 85 pins over 100 ps and
# edited seven nets, and wire25932/A stayed at 171.4 ps.
proc extracted_slew_misses {target} {
    set misses {}
    set clock_nets [timer_clock_nets]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[dict exists $clock_nets [$net getName]]} continue
        set worst [lindex [slew_of_net $net] 0]
        if {$worst > $target} { dict set misses [$net getName] $worst }
    }
    return $misses
}

# preset: nets judged earlier in the session (extracted_slew_misses), which
# the first round takes as over the target at their earlier slew.
proc repair_extracted_slew {target near passes label {preset {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [macro_boxes $block 1.5]
    set lines {}
    set count 0
    set left {}
    set edited {}
    set clock_nets [timer_clock_nets]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set candidates {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
            if {[dict exists $clock_nets [$net getName]]} continue
            if {[dict exists $edited [$net getName]]} continue
            lassign [slew_of_net $net] worst driver loads
            if {$pass == 1 && [dict exists $preset [$net getName]]} {
                set worst [expr {max($worst, [dict get $preset [$net getName]])}]
            }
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
            # Halfway along the routed wire where the straight line crosses a
            # macro, the wire detours, or an earlier repair buffer did not do
            set placed "straight"
            # The pins' own shapes, since a macro's pins lie at its edge
            set points {}
            foreach load $loads {
                set box [[lindex $load 0] getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
            set box [$driver getBBox]
            set midpoint [route_midpoint $net $dbu $boxes [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $points]
            if {[llength $midpoint]} {
                lassign $midpoint rx ry route_length
                if {$across || $route_length > 1.5 * $distance + 5.0 || [string match slew_repair* [$inst getName]]} {
                    set bx $rx
                    set by $ry
                    set placed [format "on the route of %.1f um" $route_length]
                    # The buffer now drives the second half of the routed wire,
                    # and it stands across the macro from the driver only where
                    # the straight line crossed one.
                }
            }
            set driver_pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
            set slack [get_property $driver_pin slack_max]
            set buffer_cell [slew_buffer_for [expr {$across && [slew_drive $master] < 16 ? "BUFx16f" : $master}]]
            incr count
            set name "slew_repair${label}_$count"
            insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $pins \
                -location [list $bx $by] -buffer_name $name -net_name ${name}_net
            dict set edited [[[lindex $loads 0 0] getNet] getName] 1
            lappend lines [format "%-12s pass %d net %s (%.1f ps, %d loads, %.1f um to their centre, setup slack %s ps): buffer %s %s at (%.1f, %.1f), %s" \
                $label $pass [$net getName] $worst [llength $loads] $distance \
                [expr {$slack eq "INF" ? "INF" : [format %.1f $slack]}] $buffer_cell $name $bx $by $placed]
        }
    }
    return [concat $lines [dict values $left]]
}
