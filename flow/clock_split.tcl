# ----------------------------------------------------------------------------
# clock_split.tcl    post-route repair of slow clock nets
# ----------------------------------------------------------------------------

# On the routed tree, a few clock nets are slow because their wires are long:
# a gate copy or leaf whose loads spread over its region, or the divider gate,
# which drives the ctrl_clk middle buffers from the hub. Their loads'
# transition is almost the same at SS and TT (the wire sets it), so it is
# judged at SS here. A net over its target is split by place: its driver is
# copied once for each further cluster of loads, each copy placed among its
# cluster, so that no stage is added. The divider gate defines ctrl_clk on
# its output and is not copied; a buffer among its loads takes them over.
#
# Every split net is replaced by new nets, so that the extraction read
# afterwards holds nothing for them and they are estimated from placement
# until the next extraction.
#
# Needs place_at from flow/cts_balance.tcl. Lines for the run record carry
# the stage's label.
set ::clock_split_label post

proc split_register_clusters {iterms limit} {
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
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_register_clusters [lrange $sorted 0 $half-1] $limit] \
        [split_register_clusters [lrange $sorted $half end] $limit]]
}

proc split_centre_of {iterms} {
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

# The scan flop that launches into a lock-up latch: back from the latch's D
# through buffers and inverters to a flop's output. Returns that flop's clock
# pin, or "" when the latch is fed otherwise.
proc split_latch_launch {latch} {
    set net [[$latch findITerm D] getNet]
    for {set hops 0} {$hops < 16 && $net ne "NULL"} {incr hops} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} { return [$inst findITerm CLK] }
        if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return ""
}

# Clusters of a gate's loads for its copies. A lock-up latch joins the
# cluster of the flop that launches into it, since the chain's timing rests
# on both hanging on one gate (the scan record's rule); the tracer of
# scan-sim checks it.
proc split_load_clusters {loads limit} {
    set free {}
    set partners {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^(DLL|DHL)} [[$inst getMaster] getName]]} {
            set launch [split_latch_launch $inst]
            if {$launch ne "" && $launch in $loads} {
                lappend partners $iterm $launch
                continue
            }
        }
        lappend free $iterm
    }
    set clusters [split_register_clusters $free $limit]
    foreach {latch launch} $partners {
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            if {$launch in [lindex $clusters $index]} {
                lset clusters $index [concat [lindex $clusters $index] [list $latch]]
                break
            }
        }
    }
    return $clusters
}

# A new clock net with a name that no net or instance has
proc split_new_net {block base} {
    set name ${base}_net
    while {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} { append name _ }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Clock nets whose loads see more than their target, as {net driver loads worst_ps registers}.
# Register and SRAM clock pins have register_target, other loads other_target.
proc slow_clock_nets {register_target other_target} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver ""
        set loads {}
        set worst 0.0
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set master [[$iterm getInst] getMaster]
            set is_register [expr {[$master isBlock] || (![string match BUF* [$master getName]] && \
                ![string match ICG* [$master getName]])}]
            set registers [expr {$registers || $is_register}]
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew eq "INF"} continue
            set worst [expr {max($worst, $slew)}]
        }
        if {$driver eq "" || ![llength $loads]} continue
        set target [expr {$registers ? $register_target : $other_target}]
        if {$worst > $target} {
            lappend found [list $net $driver $loads $worst $registers $target]
        }
    }
    return $found
}

# Splits each slow clock net; returns one line for each, for the run record.
proc split_slow_clock_nets {register_target other_target max_copies fixed_drivers buffer_master} {
    set block [ord::get_db_block]
    set lines {}
    foreach entry [slow_clock_nets $register_target $other_target] {
        lassign $entry net driver loads worst registers target
        set net_name [$net getName]
        set inst [$driver getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set kind [$master getName]
        set copies [expr {min($max_copies, max(2, int(ceil($worst / $target))))}]
        if {[llength $loads] < 2 && $name ni $fixed_drivers} {
            # A buffer for one load, such as an SRAM's, moves beside it.
            if {![string match BUF* $kind]} {
                lappend lines [format "%-12s clock net %s of %s: %.1f ps on one load, left as it is" $::clock_split_label $net_name $name $worst]
                continue
            }
            set output [split_new_net $block $name]
            set load [lindex $loads 0]
            $load disconnect
            $load connect $output
            [$inst getFirstOutput] disconnect
            [$inst getFirstOutput] connect $output
            place_at $inst [split_centre_of $loads]
            if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
            lappend lines [format "%-12s clock net %s of %s: %.1f ps on one load, driver moved beside it" $::clock_split_label $net_name $name $worst]
            continue
        }
        if {$name in $fixed_drivers || !([string match BUF* $kind] || [string match ICG* $kind])} {
            # A buffer among the loads takes them over.
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_split]
            place_at $buffer [split_centre_of $loads]
            set output [split_new_net $block ${name}_split]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            lappend lines [format "%-12s clock net %s of %s: %.1f ps on %d loads over %.0f, a buffer among them" \
                $::clock_split_label $net_name $name $worst [llength $loads] $target]
            continue
        }
        # The driver is copied for each further cluster, with the same inputs.
        set limit [expr {int(ceil([llength $loads] / double($copies)))}]
        set clusters [split_load_clusters $loads $limit]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set index 0
        foreach cluster $clusters {
            if {$index == 0} {
                set copy $inst
            } else {
                set copy_name ${name}_split$index
                while {[$block findInst $copy_name] ne "NULL"} { append copy_name _ }
                set copy [odb::dbInst_create $block $master $copy_name]
                foreach {pin input} $inputs { [$copy findITerm $pin] connect $input }
            }
            set output [split_new_net $block [$copy getName]]
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $output
            }
            [$copy getFirstOutput] disconnect
            [$copy getFirstOutput] connect $output
            place_at $copy [split_centre_of $cluster]
            incr index
        }
        lappend lines [format "%-12s clock net %s of %s: %.1f ps on %d loads over %.0f, in %d copies" \
            $::clock_split_label $net_name $name $worst [llength $loads] $target [llength $clusters]]
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    return $lines
}

# Register clock pins (SRAMs included) whose transition is over the limit, at SS
proc slow_clock_pins {limit} {
    set count 0
    set worst 0.0
    foreach {net driver loads slew registers target} [concat {*}[slow_clock_nets $limit 1e9]] {
        foreach iterm $loads {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set value [get_property $pin slew_max]
            if {$value ne "" && $value ne "INF" && $value > $limit} { incr count }
        }
        set worst [expr {max($worst, $slew)}]
    }
    return [list $count $worst]
}
