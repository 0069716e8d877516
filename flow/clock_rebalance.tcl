# ----------------------------------------------------------------------------
# clock_rebalance.tcl    shorten the tree's delay chains after the clock edits
# ----------------------------------------------------------------------------

# The tree stage balances its branches with chains of delay buffers
# (clk_delay_*, flow/cts_balance.tcl), judged from placement estimates. The
# routed tree and the later stages' clock edits (split leaf nets, stronger
# drivers, buffers for far loads) then leave some chained branches later
# than the rest. On f14 at SS, 339 of 11,317 clk sinks arrived after
# 350 ps, every one of them below one of four chains of 7 to 13 buffers,
# and each BUFx4f of a chain gave 14 ps (run record of the clock tree,
# section 6). Each chain whose latest sink arrives after the target loses
# buffers, one for each step of the excess. Its first buffer stays, so that
# the column net above keeps its wires and extraction, and so does its
# last, which drives the branch. Used by the third fix pass.

# Chains of delay buffers, each listed from the top down: a chain is a run
# of clk_delay_* cells in which each drives the next one alone.
proc delay_chains {block} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match clk_delay_* [$inst getName]]} continue
        set loads [chain_loads $inst]
        if {[llength $loads] == 1 && [string match clk_delay_* [[lindex $loads 0] getName]]} continue
        set chain [list $inst]
        set current $inst
        while {1} {
            set driver [chain_driver $current]
            if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} break
            if {[llength [chain_loads $driver]] != 1} break
            set chain [linsert $chain 0 $driver]
            set current $driver
        }
        lappend chains $chain
    }
    return $chains
}

proc chain_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return $loads
}

proc chain_driver {inst} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Registers and macros below a chain's load, through buffers and gates
proc load_sinks {inst} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} { return [list $inst] }
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sinks {*}[lindex [tree_walk [$iterm getNet]] 1]
        }
    }
    return $sinks
}

# Latest and earliest arrival of the given sinks, in ps without the
# constraints' late derate (the session's arrivals carry it; the clock-tree
# check reads the corner's own latency), or nothing
proc sink_span {sinks arrivals late_derate} {
    set values {}
    foreach inst $sinks {
        if {[dict exists $arrivals $inst]} { lappend values [expr {[dict get $arrivals $inst] / $late_derate}] }
    }
    if {![llength $values]} { return {} }
    return [list [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [llength $values]]
}

# Arrival at a chain buffer's output, in ps without the late derate
proc chain_output_arrival {inst late_derate} {
    return [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] / $late_derate}]
}

# Delay that a load of the chain's last buffer saves when it hangs on the
# output of the buffer skip places higher up instead, for skip = 0 to the
# chain's length less one
proc chain_savings {chain late_derate} {
    set bottom [chain_output_arrival [lindex $chain end] $late_derate]
    set savings {}
    for {set skip 0} {$skip < [llength $chain]} {incr skip} {
        set tap [lindex $chain end-$skip]
        lappend savings [expr {$bottom - [chain_output_arrival $tap $late_derate]}]
    }
    return $savings
}

# Fewest places to skip so that latest - saving <= target, as far as
# earliest - saving stays at floor or later
proc chain_skip {savings latest earliest target floor} {
    set skip 0
    for {set index 1} {$index < [llength $savings]} {incr index} {
        if {$earliest - [lindex $savings $index] < $floor} break
        set skip $index
        if {$latest - [lindex $savings $index] <= $target} break
    }
    return $skip
}

# Shortens the path to every load of a chain (the gates or buffers that its
# last buffer drives) whose latest sink arrives more than target ps after
# the clock source, by the fewest chain buffers whose delay covers the
# excess, as far as the load's earliest sink stays at floor ps or later.
# When every load of a chain is late, buffers come out of the chain; its
# first buffer stays, so that the column net above keeps its wires and
# extraction, and so does its last, which drives the branch. Otherwise each
# late load is moved to the output of an earlier buffer of the chain.
# Returns one line a changed chain.
proc shorten_delay_chains {target floor late_derate label} {
    set block [ord::get_db_block]
    set arrivals [sink_arrivals]
    set lines {}
    foreach chain [delay_chains $block] {
        set count [llength $chain]
        if {$count < 2} continue
        set savings [chain_savings $chain $late_derate]
        set bottom [lindex $chain end]
        set loads {}
        set skips {}
        foreach load [chain_loads $bottom] {
            set span [sink_span [load_sinks $load] $arrivals $late_derate]
            set skip 0
            if {[llength $span]} {
                lassign $span latest earliest
                if {$latest > $target} {
                    set skip [chain_skip $savings $latest $earliest $target $floor]
                }
            }
            lappend loads $load
            lappend skips $skip
        }
        if {![llength $loads] || [tcl::mathfunc::max {*}$skips] == 0} continue
        set all [sink_span [lindex [tree_walk [[$bottom findITerm Y] getNet]] 1] $arrivals $late_derate]
        set head [format "%-12s delay chain %s (%d buffers, %d sinks at %.1f to %.1f ps):" \
            $label [$bottom getName] $count [lindex $all 2] [lindex $all 1] [lindex $all 0]]
        # When every load is late, buffers come out of the chain: the second
        # one down to as many as the whole branch needs, measured by their
        # own delays, while the first and the last stay. A chain of two is
        # left as it is, since its last buffer would drive nothing.
        if {[tcl::mathfunc::min {*}$skips] > 0} {
            if {$count < 3} continue
            set first [chain_output_arrival [lindex $chain 0] $late_derate]
            set removals [list 0.0]
            foreach inst [lrange $chain 1 end-1] {
                lappend removals [expr {[chain_output_arrival $inst $late_derate] - $first}]
            }
            set skip [chain_skip $removals [lindex $all 0] [lindex $all 1] $target $floor]
            set removed {}
            foreach inst [lrange $chain 1 $skip] {
                lappend removed [$inst getName]
                collapse_buffer $inst
            }
            if {[llength $removed]} {
                lappend lines [format "%s %d removed (%s), about %.1f ps earlier" $head [llength $removed] \
                    [join $removed " "] [lindex $removals $skip]]
            }
            continue
        }
        foreach load $loads skip $skips {
            if {$skip == 0} continue
            set tap [lindex $chain [expr {$count - 1 - $skip}]]
            set tap_net [[$tap findITerm Y] getNet]
            foreach iterm [$load getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq [[$bottom findITerm Y] getNet]} {
                    $iterm disconnect
                    $iterm connect $tap_net
                }
            }
            lappend lines [format "%s load %s moved to the output of %s, %d buffers earlier, about %.1f ps" $head \
                [$load getName] [$tap getName] $skip [lindex $savings $skip]]
        }
    }
    return $lines
}

# The third fix pass's call. Branches ending after target ps at SS are
# brought in; the target lies inside the specification's 350 ps by what the
# ECO's clock resizing and the new routes may add. No branch is brought
# before floor ps, so that skew stays inside its 80 ps. The session's
# arrivals carry the late derate of 1.05 that the constraints set on cells
# and nets, which the chain figures take off. Returns the figure lines, the
# first of them a count.
proc rebalance_delay_chains {label} {
    set target     345
    set floor      270
    set derate     1.05
    set lines [shorten_delay_chains $target $floor $derate $label]
    return [list [format "%-12s %d delay chains shortened (target %d ps, floor %d ps)" $label \
        [llength $lines] $target $floor] {*}$lines]
}
