# ----------------------------------------------------------------------------
# cts.tcl    clock trunk, gated trees, balance and timing repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl
source flow/cts_balance.tcl
source flow/scan_order.tcl

read_db $build_dir/place.odb
read_sdc $sdc_func
source flow/test_enables.tcl
source flow/parasitics.tcl
set_dont_use $dont_use_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kit's clock estimate of 51 ohm/um is for thin layers. The tree is built
# with the averages that routed clock nets on M5 to M7 measured, 22.6 ohm/um
# and 0.188 fF/um, rather than the M5 and M6 estimate, which is 15% fast.
set_wire_rc -clock -resistance 0.0226 -capacitance 0.188

# ----------------------------------------------------------------------------
# Clock cells and trunk route
# ----------------------------------------------------------------------------

set trunk_buffer     BUFx16f_ASAP7_75t_SL
set delay_buffer     BUFx4f_ASAP7_75t_SL
set delay_step       13.5
set redrive_buffer   BUFx12f_ASAP7_75t_SL
set redrive_limit    40.0
set redrive_distance 30.0
set top_gate         ICGx8DC_ASAP7_75t_SL
set storage_gate     ICGx4_ASAP7_75t_SL

# Repeaters from the port up the east edge and along the central channel to
# the hub, in um, each stage under 120 um. The channel runs between the two
# macro rows, so no repeater lands on a macro.
set trunk_points {{285.0 2.5} {270.0 97.0}}
set hub_point    {140.0 97.0}

# ----------------------------------------------------------------------------
# SRAM clock pins off
# ----------------------------------------------------------------------------

# The builder would put the SRAMs on a tree of their own, clocked well ahead
# of the registers. Their clock pins come off before the tree and get a
# buffer beside the nearest leaf after it.
set port_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set driver port
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    lappend sram_clocks $inst $driver
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Trunk and hub
# ----------------------------------------------------------------------------

set db [ord::get_db]
set ctrl_gate [$block findInst u_clocks.u_ctrl_gate.u_cell]
set lane_gates {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend lane_gates [$block findInst "u_clocks.g_lane_gate\\\[$lane\\\].u_lane_gate.u_cell"]
}

set free_pins {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni [concat $lane_gates [list $ctrl_gate]]} { lappend free_pins $iterm }
}

set net $port_net
set stage 0
foreach point $trunk_points {
    set net [clock_buffer clk_trunk_$stage $trunk_buffer $point $net {}]
    incr stage
}
set east_net $net
set hub_net [clock_buffer clk_hub $trunk_buffer $hub_point $net {}]
set trunk_nets [list [$port_net getName] clk_hub]
for {set stage 0} {$stage < [llength $trunk_points]} {incr stage} {
    lappend trunk_nets clk_trunk_$stage
}

# The divider gate stays at the hub, because ctrl_clk is defined on its output.
$ctrl_gate swapMaster [$db findMaster $top_gate]
place_at $ctrl_gate [list [lindex $hub_point 0] [expr {[lindex $hub_point 1] + 1.0}]]
[$ctrl_gate findITerm CLK] disconnect
[$ctrl_gate findITerm CLK] connect $hub_net

# ----------------------------------------------------------------------------
# Storage gates
# ----------------------------------------------------------------------------

# Each storage gate is cloned, one copy for each cluster of at most
# storage_cluster registers, placed among them. The copies stand in place of
# leaf buffers below their region's copy of the lane gate, so no tree is
# built below them and the lane gate still stops them when the lane is idle.
set storage_cluster 20

proc register_clusters {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $index $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [register_clusters [lrange $sorted 0 $half-1] $limit] \
        [register_clusters [lrange $sorted $half end] $limit]]
}

proc centre_of {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
}

proc clone_storage_gate {gate master limit} {
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set clusters [register_clusters $loads $limit]
    place_at $gate [centre_of [lindex $clusters 0]]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        set name [$gate getName]_clone[incr index]
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $net
        }
        place_at $clone [centre_of $cluster]
    }
    return [llength $clusters]
}

set storage_gates 0
set storage_copies 0
set lane_registers {}
set lane_storage {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set gate [lindex $lane_gates $lane]
    dict set lane_registers $lane {}
    dict set lane_storage $lane {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            dict lappend lane_registers $lane $iterm
            continue
        }
        $inst swapMaster [$db findMaster $storage_gate]
        incr storage_gates
        incr storage_copies [clone_storage_gate $inst [$db findMaster $storage_gate] $storage_cluster]
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            dict lappend lane_storage $lane $iterm
        }
    }
}
puts "clock gates: $storage_gates storage gates in $storage_copies copies of at most $storage_cluster registers"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The core is cut into eight regions, four columns by two rows. A buffer in
# the channel at each column's centre feeds both of its regions, and each
# region holds a copy of every lane gate, a root for its free registers and
# one for its storage gates, so that no tree below a gate spans more than a
# region. Each stage of the kit's tree builder costs about 30 ps at SS, so
# the trees below the roots are built here with two levels at most.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set region_width  [expr {[$core dx] / double($dbu) / 4}]
set region_height [expr {[$core dy] / double($dbu) / 2}]

proc region_of {iterm} {
    upvar #0 core_x core_x core_y core_y region_width region_width region_height region_height dbu dbu
    lassign [$iterm getAvgXY] found x y
    set column [expr {min(3, max(0, int(($x / double($dbu) - $core_x) / $region_width)))}]
    set row [expr {min(1, max(0, int(($y / double($dbu) - $core_y) / $region_height)))}]
    return [expr {2 * $column + $row}]
}

proc midpoint {a b} {
    return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]]
}

# A leaf buffer for each cluster of at most 20 sinks, and above them a middle
# buffer for each group of at most 8 leaves where a root would drive more than
# 8. Storage gate copies count as leaves.
proc local_tree {name root_net sinks leaf_master middle_master {gate_pins {}}} {
    set block [ord::get_db_block]
    set leaf_pins $gate_pins
    set index 0
    if {[llength $sinks]} {
        set clusters [register_clusters $sinks 20]
        if {[llength $clusters] == 1 && ![llength $gate_pins]} { return 0 }
        foreach cluster $clusters {
            set leaf ${name}_leaf[incr index]
            clock_buffer $leaf $leaf_master [centre_of $cluster] $root_net $cluster
            lappend leaf_pins [[$block findInst $leaf] findITerm A]
        }
    }
    set leaves $index
    if {[llength $leaf_pins] <= 8} { return $leaves }
    set index 0
    foreach group [register_clusters $leaf_pins 8] {
        clock_buffer ${name}_middle[incr index] $middle_master [centre_of $group] $root_net $group
    }
    return [expr {$leaves + $index}]
}

set region_pins {}
foreach iterm $free_pins { dict lappend region_pins [region_of $iterm]/free $iterm }
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach iterm [dict get $lane_registers $lane] { dict lappend region_pins [region_of $iterm]/lane$lane $iterm }
    foreach iterm [dict get $lane_storage $lane] { dict lappend region_pins [region_of $iterm]/storage$lane $iterm }
}

set centres {}
for {set region 0} {$region < 8} {incr region} {
    set pins {}
    dict for {key loads} $region_pins {
        if {[string match $region/* $key]} { lappend pins {*}$loads }
    }
    if {![llength $pins]} { error "clock region $region has no sinks" }
    dict set centres $region [centre_of $pins]
}

# The east columns hang on the last trunk stage and the west ones on the hub.
set column_nets {}
for {set column 0} {$column < 4} {incr column} {
    set point [midpoint [dict get $centres [expr {2 * $column}]] [dict get $centres [expr {2 * $column + 1}]]]
    set source [expr {$column < 2 ? $hub_net : $east_net}]
    lappend column_nets [clock_buffer clk_column_$column $trunk_buffer $point $source {}]
    lappend trunk_nets clk_column_$column
}

# ----------------------------------------------------------------------------
# Region trees
# ----------------------------------------------------------------------------

set leaf_buffer   BUFx12f_ASAP7_75t_SL
set middle_buffer BUFx16f_ASAP7_75t_SL

# Branches as name, net below and entry pin, for the balance
set branches {}
set lane_nets {}
set free_nets {}
set gate_copies 0
set tree_buffers 0
for {set region 0} {$region < 8} {incr region} {
    set point [dict get $centres $region]
    set column_net [lindex $column_nets [expr {$region / 2}]]
    if {[dict exists $region_pins $region/free]} {
        set name clk_free_$region
        set net [clock_buffer $name $trunk_buffer $point $column_net [dict get $region_pins $region/free]]
        incr tree_buffers [local_tree $name $net [dict get $region_pins $region/free] $leaf_buffer $middle_buffer]
        lappend branches free_$region $net [[$block findInst $name] findITerm A]
        lappend free_nets $net
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set registers [expr {[dict exists $region_pins $region/lane$lane] ? [dict get $region_pins $region/lane$lane] : {}}]
        set storage [expr {[dict exists $region_pins $region/storage$lane] ? [dict get $region_pins $region/storage$lane] : {}}]
        if {![llength $registers] && ![llength $storage]} continue
        set original [lindex $lane_gates $lane]
        if {[incr copies_of($lane)] > 1} {
            set gate [odb::dbInst_create $block [$db findMaster $top_gate] [$original getName]_region$region]
            foreach pin {ENA SE} {
                [$gate findITerm $pin] connect [[$original findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block [$gate getName]]
            $output setSigType CLOCK
            [$gate findITerm GCLK] connect $output
            incr gate_copies
        } else {
            set gate $original
            $gate swapMaster [$db findMaster $top_gate]
            [$gate findITerm CLK] disconnect
        }
        [$gate findITerm CLK] connect $column_net
        place_at $gate [list [expr {[lindex $point 0] + 3.0 * ($lane + 1)}] [lindex $point 1]]
        set output [[$gate findITerm GCLK] getNet]
        foreach iterm [concat $registers $storage] {
            $iterm disconnect
            $iterm connect $output
        }
        incr tree_buffers [local_tree lane${lane}_$region $output $registers $leaf_buffer $middle_buffer $storage]
        lappend branches lane${lane}_$region $output [$gate findITerm CLK]
        dict lappend lane_nets [$original getName] $output
    }
}

# The divider gate's registers get the same kind of tree from the hub.
set ctrl_net [[$ctrl_gate findITerm GCLK] getNet]
set ctrl_pins [lmap iterm [$ctrl_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
incr tree_buffers [local_tree ctrl $ctrl_net $ctrl_pins $leaf_buffer $middle_buffer]
lappend branches ctrl $ctrl_net [$ctrl_gate findITerm CLK]
puts "clock regions: $gate_copies lane gate copies, $tree_buffers tree buffers"

# ----------------------------------------------------------------------------
# SRAM clock pins on
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside the leaf nearest to its clock
# pin, driven from that leaf's input, so that the leaf's registers keep
# their arrival. The buffer drives the wire to the macro itself.
set sram_roots [dict merge [dict create port $free_nets] $lane_nets]
foreach {inst driver} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf [concat {*}[lmap net [dict get $sram_roots $driver] { tree_leaves $net }]] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    set input [[$best findITerm A] getNet]
    lassign [$best getLocation] leaf_x leaf_y
    set point [list [expr {$leaf_x / double($dbu) + 1.0}] [expr {$leaf_y / double($dbu)}]]
    clock_buffer [$inst getName]_clk [[$best getMaster] getName] $point $input [list $pin]
    puts [format "sram clock: %s beside %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The tree is built by hand, so the clocks become propagated only once the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/test_enables.tcl

# Stages that drive a far cluster through a long wire set the latest
# arrival, and balancing would pull every branch up to it.
redrive_slow_stages [lmap {name net pin} $branches { set net }] $redrive_buffer $redrive_limit $redrive_distance
detailed_placement -max_displacement {1000 200}

# Delay buffers of a known step, at SS with the constraints' derate. The
# divided clock has a budget of its own, so it never sets the target.
balance_clock_tree $branches {ctrl} $delay_buffer $delay_step

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched again by clock domain and branch now that the
# branches exist, ahead of the repair, which then sees the final hops.
set chain_lengths [order_scan_chains $block $scan_chains]
puts "scan chains: $chain_lengths"
detailed_placement -max_displacement {1000 200}

# ----------------------------------------------------------------------------
# Constraints again, with the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
source flow/test_enables.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set_thread_count $repair_threads
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_thread_count $threads

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------

# Triple width and double spacing on M6 and M7 from the port to the taps. The
# rule goes on after repair, since repair can stop on a clock net that has one
# (ODB-0445). The kit's rules M6.W.3 and M7.W.3 forbid a width across the
# layer's direction that is an even multiple of the minimum width, which a
# piece of wire shorter than 641 nm shows at its ends: in cl08's ECO a
# 0.38 um M6 piece of a net given double width broke M6.W.3 at both ends
# (ECO record, section 17). An odd multiple cannot break it.
set tech [ord::get_db_tech]
set trunk_widths {}
set trunk_spacings {}
foreach layer {M6 M7} {
    set rule [$tech findLayer $layer]
    lappend trunk_widths   $layer [expr {3.0 * [$rule getWidth] / $dbu}]
    lappend trunk_spacings $layer [expr {2.0 * [$rule getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement -max_displacement {1000 200}
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
# New buffers join the supplies before the database is saved.
global_connect
write_db $build_dir/cts.odb

set figures [report_cells cts $block]
append figures \n [report_slack "cts func"]
write_report $report_dir/cts.txt $figures
write_report $report_dir/cts_clocks.txt [report_clock_tree cts $insertion_limit $skew_limit]
report_clock_latency -include_internal_latency > $report_dir/cts_latency.txt
report_clock_skew -setup > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.txt
