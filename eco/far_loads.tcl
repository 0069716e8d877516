# ----------------------------------------------------------------------------
# far_loads.tcl    fifth ECO pass: the far loads that the slew repair leaves
# ----------------------------------------------------------------------------

# Reads the fourth pass's finished database and its extraction, and mends
# the two kinds of transition miss that the passes of eco/eco.tcl cannot:
#
# - A signal net whose worst load lies far from its driver and from the
#   other loads. The slew repair buffers all of a net's loads at once, so
#   the buffer still drives the whole spread of the loads. In cl07 the
#   fourth pass's BUFx16f at (159.1, 112.6) um drove the test enables of
#   seven clock gate copies, and the one at (228.7, 150.7) um, about 108 um
#   away, read 100.9 ps at SS after the route. Here the loads within
#   near um of the worst one get a buffer of their own, halfway between the
#   driver and them, so that each half of the wire carries half the length.
# - A clock net over the target whose driver is already the strongest of
#   its kind, which eco/eco.tcl's clock cell swap cannot mend, and whose
#   cells may not move (the tree is frozen, its cells may only be resized
#   in place). In cl07 lane 0's gate copy region5_split2, an ICGx8DC, drove
#   a BUFx16f 64 um to its east that read 104.4 ps at SS. Such a net gets
#   the tree trunk's rule (triple width and double spacing on M6 and M7,
#   made by flow/cts.tcl) and is routed again; its cells, places and sinks
#   stay. The rule's width is an odd multiple of the layers' minimum, since
#   the kit's M6.W.3 and M7.W.3 forbid an even one across the layer's
#   direction: in cl08 the rule's former double width left a 0.38 um M6
#   piece of clk_free_5_net that broke M6.W.3 at both ends (ECO record,
#   section 17). The fix passes of the base widen such nets first, or
#   route them again with the rule, in every pass (flow/port_skew.tcl).
#
# Every other net keeps its wires and the base's extraction.

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
source scripts/check_common.tcl
source flow/incremental.tcl
source flow/slew_repair.tcl

set label   eco5
set input_db $build_dir/pass4.odb
read_db $input_db
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc eco/tapeout.sdc
source flow/test_enables.tcl
set_dont_use $dont_use_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set figures {}

remove_fillers
set start_state [placement_state $block]
set start_pins  [net_pins $block]

estimate_parasitics -placement
foreach corner [dict keys $corners] {
    set spef [file rootname $input_db]_$corner.spef
    if {![file exists $spef]} { set spef [file rootname $input_db].spef }
    read_spef -corner $corner $spef
}
lappend figures [report_slack "$label start"]

# The same target as the slew repair of eco/eco.tcl: 5 ps under the limit.
set target 95.0
set near   20.0

proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Nets over the target
# ----------------------------------------------------------------------------

# Clock nets are told by the clock network of the timer (which returns the
# database's nets), not by the database's signal type.
set clock_nets_by_name {}
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets_by_name [$net getName] 1
}
proc is_clock_net {net} {
    global clock_nets_by_name
    return [dict exists $clock_nets_by_name [$net getName]]
}

set signal_nets {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lassign [slew_of_net $net] worst driver loads
    if {$worst <= $target || $driver eq ""} continue
    if {[is_clock_net $net]} {
        lappend clock_nets [list $net $driver $worst]
    } elseif {![[[$driver getInst] getMaster] isBlock] && ![llength [$net getBTerms]]} {
        lappend signal_nets [list $net $driver $loads $worst]
    } else {
        lappend figures [format "%-12s net %s (%.1f ps) left: driven from a port or a macro" $label [$net getName] $worst]
    }
}

# ----------------------------------------------------------------------------
# Signal nets: a buffer of their own for the far loads
# ----------------------------------------------------------------------------

set boxes [macro_boxes $block 1.5]
set count 0
foreach item $signal_nets {
    lassign $item net driver loads worst
    set worst_load ""
    set worst_slew -1.0
    foreach load $loads {
        lassign $load iterm pin
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} { set worst_slew $slew; set worst_load $iterm }
    }
    lassign [centre_of [$worst_load getInst]] wx wy
    set pins {}
    set cx 0.0
    set cy 0.0
    foreach load $loads {
        lassign $load iterm pin
        lassign [centre_of [$iterm getInst]] x y
        if {abs($x - $wx) + abs($y - $wy) <= $near} {
            lappend pins $pin
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
    }
    set cx [expr {$cx / [llength $pins]}]
    set cy [expr {$cy / [llength $pins]}]
    set inst [$driver getInst]
    lassign [centre_of $inst] dx dy
    lassign [slew_buffer_place $boxes $dx $dy $cx $cy] bx by across
    set master [[$inst getMaster] getName]
    set buffer_cell [slew_buffer_for [expr {$across && [slew_drive $master] < 16 ? "BUFx16f" : $master}]]
    incr count
    set name "far_load${label}_$count"
    insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [list $bx $by] -buffer_name $name -net_name ${name}_net
    lappend figures [format "%-12s net %s (%.1f ps, worst %s): buffer %s %s at (%.1f, %.1f) for %d of %d loads, %.1f um from the driver" \
        $label [$net getName] $worst "[[$worst_load getInst] getName]/[[$worst_load getMTerm] getName]" \
        $buffer_cell $name $bx $by [llength $pins] [llength $loads] [expr {abs($cx - $dx) + abs($cy - $dy)}]]
}

# ----------------------------------------------------------------------------
# Clock nets: the trunk's wide rule where the driver is the strongest
# ----------------------------------------------------------------------------

set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    error "$label: the database holds no rule clock_trunk"
}
set widened 0
foreach item $clock_nets {
    lassign $item net driver worst
    set master [[$driver getInst] getMaster]
    if {[stronger_master [$master getName]] ne ""} {
        lappend figures [format "%-12s clock net %s (%.1f ps) left: its driver %s has a stronger cell" $label \
            [$net getName] $worst [$master getName]]
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend figures [format "%-12s clock net %s (%.1f ps) left: it has a wiring rule already" $label \
            [$net getName] $worst]
        continue
    }
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr widened
    lappend figures [format "%-12s clock net %s (%.1f ps, driver %s): rule clock_trunk, routed again" $label \
        [$net getName] $worst [$master getName]]
}

lappend figures [format "%-12s far-load buffers %d, clock nets widened %d" $label $count $widened]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Buffers are legalised and their nets routed with every other wire kept;
# a widened net has lost its wire and is routed with the rest.
if {$count > 0 || $widened > 0} {
    route_changes $label $start_state $start_pins $report_dir/${label}_drc.rpt
}
lappend figures [report_cells $label $block]
write_report $report_dir/$label.txt [join $figures \n]
puts [join $figures \n]
write_db $build_dir/route5.odb
