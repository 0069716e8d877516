# ----------------------------------------------------------------------------
# incremental.tcl    repair on a routed database, rerouting only what changed
# ----------------------------------------------------------------------------

# Used by the post-route and fix stages of the base and by the tapeout ECO.
# The order follows a routed repair round: the edits, legalisation with every
# unchanged cell locked, the wires of each net whose pins changed or whose
# cells moved destroyed, a global route, detailed_route. Only the changed
# nets get new detailed routes; every other net keeps its wires, so that its
# extracted parasitics stay valid.
# Expects figures, report_dir and label from the caller.

# Master, place and orientation of every instance, by name
proc placement_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Connected instance pins of every signal net, by name
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# A net or instance named in a tool's message. The database keeps the
# escapes of the names' brackets (g_lane\[3\]), which messages print as they
# are, so the name is tried as printed, then without and with the escapes.
proc find_named {block kind name} {
    set plain [string map {\\ ""} $name]
    foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

# Overflow from the congestion table of a verbose global route
proc incremental_overflow {label route_log} {
    global figures
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
        error "$label: no congestion table after the global route"
    }
    lappend figures [format "%-12s overflow global route %d" $label $overflow]
    if {$overflow > 0} {
        error "$label: $overflow overflow left after the global route"
    }
}

# The wires of every net as a DEF that holds only the header and the nets,
# for read_def -floorplan_initialize
proc save_net_wires {file} {
    set full [file rootname $file]_full.def
    write_def $full
    set input [open $full]
    set output [open $file w]
    set section header
    set in_pins 0
    while {[gets $input line] >= 0} {
        if {$section eq "header" && [regexp {^(DIEAREA|ROW|TRACKS|GCELLGRID|VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|PROPERTYDEFINITIONS|REGIONS|GROUPS)\M} $line]} {
            set section skip
        }
        if {[regexp {^NETS } $line]} {
            set section nets
            puts $output $line
            continue
        }
        if {$section eq "header"} { puts $output $line }
        if {$section ne "nets"} continue
        if {[regexp {^END NETS} $line]} {
            puts $output $line
            set section done
            continue
        }

        # Connections are left out, so that only the wiring is read back.
        if {[regexp {^\s*- (\S+)(.*)$} $line -> name line]} {
            puts -nonewline $output "- $name"
            set in_pins 1
        }
        if {$in_pins} {
            set end [regexp -indices -inline {[+;]} $line]
            if {![llength $end]} { puts $output ""; continue }
            set line [string range $line [lindex $end 0 0] end]
            set in_pins 0
        }
        puts $output " $line"
    }
    puts $output "END DESIGN"
    close $input
    close $output
    file delete $full
}

# Routes every net globally and gives the wires back to the nets that had
# them, so that the nets without wires get guides that see the whole design.
# The global router takes a net that has wires as routed and leaves it out
# of its congestion, and its incremental mode stops on such nets (GRT-0703).
# The wires are therefore saved as DEF, every net is routed globally with
# all wires removed, and the saved wires are read back. Returns the number
# of nets that keep their wires.
proc global_route_keeping_wires {label saved congestion_report} {
    global figures
    set block [ord::get_db_block]
    save_net_wires $saved
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr kept
        }
    }
    set_global_routing_layer_adjustment M2    0.50
    set_global_routing_layer_adjustment M3    0.30
    set_global_routing_layer_adjustment M4    0.20
    set_global_routing_layer_adjustment M5-M7 0.05
    utl::teeStringBegin
    global_route -congestion_iterations 30 -verbose -congestion_report_file $congestion_report
    incremental_overflow $label [utl::teeStringEnd]
    if {!([info exists ::reroute_all_nets] && $::reroute_all_nets)} {
        read_def -floorplan_initialize $saved
    }
    set restored [llength [lsearch -all -not [lmap net [$block getNets] { $net getWire }] NULL]]
    if {!([info exists ::reroute_all_nets] && $::reroute_all_nets) && $restored != $kept} {
        error "$label: $restored of $kept kept wires read back"
    }
    global_connect
    return $restored
}

# Iterations of each detailed route of the changes. The routes of r05 and
# f07 ended clean after 16 and 8, and f08 to f10 stood at one miss from the
# ninth iteration on; a miss left after 20 is handed to the retry below
# instead of the router's remaining iterations.
set ::route_change_iterations 20

# REROUTE_ALL_NETS=1 routes every net again, globally and in detail, after
# the edits: every wire is removed and the detailed router runs its full
# course. The extraction of the stage before then no longer holds for any
# net, so the stage's own extraction judges the result.
set ::reroute_all_nets [expr {[info exists ::env(REROUTE_ALL_NETS)] && $::env(REROUTE_ALL_NETS)}]

# Legalises the new and resized cells, destroys the wires of every changed
# net and routes them again, globally and in detail. Returns
# the router's log. The database must not have been through
# extract_parasitics in this session: it rewrites the wires and drops the
# router's patches, and a route on such wires leaves tens of thousands of
# minimum-area misses that the router does not see (run record of the
# route, section 7).
# Routes every net of the session's design in an OpenROAD session of its
# own (flow/route_all.tcl) and reads its wires back. The design must have
# no wires. Returns the route's violation count and its log.
proc route_all_nets_read_back {label drc_report} {
    global figures
    set block [ord::get_db_block]
    set base [file rootname $drc_report]
    write_db ${base}_unrouted.odb
    file delete -force ${base}_routed_wires.def
    set ::env(ROUTE_IN)    ${base}_unrouted.odb
    set ::env(ROUTE_WIRES) ${base}_routed_wires.def
    set ::env(ROUTE_DRC)   $drc_report
    set ::env(ROUTE_LABEL) $label
    if {[catch {exec openroad -no_init -no_splash -exit -log ${base}_route_all.log flow/route_all.tcl \
            > ${base}_route_all.out 2>@1} message]} {
        error "$label: the route of every net in its own session failed ($message); see ${base}_route_all.log"
    }
    set route_log ""
    foreach file [list ${base}_route_all.log ${base}_route_all.out] {
        append route_log [read [set handle [open $file]]][close $handle] \n
    }
    if {![regexp -line {^route_all: violations (\d+)$} $route_log -> violations]} {
        error "$label: no violation count in ${base}_route_all.log"
    }
    read_def -floorplan_initialize ${base}_routed_wires.def
    global_connect
    set routed [llength [lsearch -all -not [lmap net [$block getNets] { $net getWire }] NULL]]
    lappend figures [format "%-12s %d routed nets read back from the route of every net, %d violations" \
        $label $routed $violations]
    return [list $violations $route_log]
}

# The nets of the pins that DRT-1231 lines name (a pin without an access
# point), as a dict of name to net
proc access_point_nets {block route_log} {
    set access_nets {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
        foreach word [split $line " (),"] {
            set net [find_named $block Net $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [find_named $block Inst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set access_nets [$net getName] $net
            }
        }
    }
    return $access_nets
}

# Routes the named nets again in an OpenROAD session of its own
# (flow/route_all.tcl with ROUTE_KEEP=1), every other net keeping its
# wires, and reads every net's wires back. Returns the route's violation
# count and its log.
# The nets that a route of changes in a session of its own routes again:
# the touched nets, those of the pins that DRT-1231 lines name, and every
# net that the failed route's miss report names, since the router may have
# redrawn kept nets beside the changed ones.
proc changes_to_route_again {block touched route_logs drc_report} {
    set names $touched
    dict for {name net} [access_point_nets $block $route_logs] { dict set names $name 1 }
    if {[file exists $drc_report]} {
        set report [read [set handle [open $drc_report]]][close $handle]
        foreach {-> name} [regexp -all -inline {net:(\S+)} $report] {
            set net [find_named $block Net $name]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
        }
    }
    return $names
}

proc route_changes_read_back {label drc_report names} {
    global figures
    set block [ord::get_db_block]
    set base [file rootname $drc_report]_changes
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    write_db ${base}_in.odb
    file delete -force ${base}_routed_wires.def
    set ::env(ROUTE_IN)    ${base}_in.odb
    set ::env(ROUTE_WIRES) ${base}_routed_wires.def
    set ::env(ROUTE_DRC)   ${base}.rpt
    set ::env(ROUTE_LABEL) $label
    set ::env(ROUTE_KEEP)  1
    set failed [catch {exec openroad -no_init -no_splash -exit -log ${base}_route.log flow/route_all.tcl \
            > ${base}_route.out 2>@1} message]
    unset ::env(ROUTE_KEEP)
    if {$failed} {
        error "the session failed ($message); see ${base}_route.log"
    }
    set route_log ""
    foreach file [list ${base}_route.log ${base}_route.out] {
        append route_log [read [set handle [open $file]]][close $handle] \n
    }
    if {![regexp -line {^route_all: violations (\d+)$} $route_log -> violations]} {
        error "no violation count in ${base}_route.log"
    }
    if {$violations > 0} {
        lappend figures [format "%-12s the route of changes in its own session left %d violations" $label $violations]
        return [list $violations $route_log]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    read_def -floorplan_initialize ${base}_routed_wires.def
    global_connect
    set routed [llength [lsearch -all -not [lmap net [$block getNets] { $net getWire }] NULL]]
    lappend figures [format "%-12s %d routed nets read back from the route of changes in its own session, %d violations" \
        $label $routed $violations]
    return [list $violations $route_log]
}

proc route_changes {label start_state start_pins drc_report} {
    global figures
    set block [ord::get_db_block]

    # Cells that kept their place and size are locked, so that only new and
    # resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_state $name]} continue
        set start [dict get $start_state $name]
        if {[lindex $start 0] ne [[$inst getMaster] getName]} continue
        if {[lrange $start 1 2] ne [$inst getLocation]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # A net loses its wiring when its pins changed or one of its cells was
    # added, resized or moved.
    set touched {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set changed 0
    dict for {name state} [placement_state $block] {
        if {[dict exists $start_state $name] && [dict get $start_state $name] eq $state} continue
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    lappend figures [format "%-12s changed %d cells; %d nets rerouted, %d wires removed" $label $changed \
        [dict size $touched] $destroyed]

    set restored [global_route_keeping_wires $label [file rootname $drc_report]_wires.def \
        [file rootname $drc_report]_congestion.rpt]
    lappend figures [format "%-12s %d nets keep their wires" $label $restored]

    # The router can stop on a pin without an access point (DRT-1231), on a
    # net that the repair left alone. Such nets lose their wires too, and the
    # route runs again.
    set route_log ""
    set all_logs ""
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set iterations [expr {$::reroute_all_nets ? 64 : $::route_change_iterations}]
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $iterations} message]
        set route_log [utl::teeStringEnd]
        append all_logs $route_log \n
        if {!$failed} break
        if {$message ne "DRT-1231" || $attempt == 3} {
            error $message
        }
        set access_nets [access_point_nets $block $route_log]
        if {![dict size $access_nets]} {
            error "$label: DRT-1231 names no net that could be rerouted"
        }
        dict for {name net} $access_nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        lappend figures [format "%-12s route attempt %d stopped on DRT-1231, %d nets rerouted" $label $attempt \
            [dict size $access_nets]]
    }

    # A miss left beside kept wires can be one that the router may not rip
    # up, such as a short between a kept net and a changed one: the global
    # route sees no kept wire, so it can lead a changed net through a region
    # whose tracks the kept wires fill (run record of the route, section 8).
    # Retries that rerouted the offending nets on new guides, with the miss's
    # layer closed to the global route within 2 um and then 5 um, never
    # ended clean: f09 and f11 stood at one miss, f10 at 61, cl02 at 712,
    # and each retry cost half an hour or more. A route of changes that ends
    # with misses therefore goes straight to a route of every net, which
    # ended clean in f12 and in every whole route of the flow.
    # The route of every net runs in an OpenROAD session of its own
    # (flow/route_all.tcl), whose wires are read back here. In cl04's third
    # fix pass the route of changes logged DRT-1231 (a scan pin without an
    # access point) in its second iteration and then stood at 113 misses;
    # the route of every net that followed in the same session fell to
    # exactly 113 again and stayed there, and so did the ECO's on cl04's
    # second pass (252). The same legalised placement, read from disk and
    # routed in a fresh session, ended with none in twelve iterations.
    # A route of changes that still ends with misses is first run again in
    # a session of its own, which computes every pin's access afresh: the
    # touched nets, every net that a DRT-1231 line names and every net of the
    # failed route's miss report lose their wires,
    # and all other nets keep theirs, so the clock nets and the repaired
    # paths keep their extraction. In cl04b and cl05 the route of every net
    # that followed such a route moved hold at FF by 12 to 22 ps (run record
    # of the route, sections 11 and 12); `signoff help closing` reports an
    # ECO whose DRT-1231 nets, destroyed and routed again, routed clean. Only
    # when this route, too, ends with misses or fails is every net routed.
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0 && !$::reroute_all_nets} {
        if {[catch {
            set fresh_nets [changes_to_route_again $block $touched $all_logs $drc_report]
            lappend figures [format "%-12s %d misses left by the route of changes, %d nets routed again in a session of its own" \
                $label $violations [dict size $fresh_nets]]
            route_changes_read_back $label $drc_report [dict keys $fresh_nets]
        } result]} {
            lappend figures [format "%-12s the route of changes in its own session failed: %s" $label \
                [lindex [split $result \n] 0]]
            set violations -1
        } else {
            lassign $result violations route_log
        }
    }
    if {$violations != 0 && !$::reroute_all_nets} {
        lappend figures [format "%-12s misses left by the routes of changes, every net routed again in a session of its own" \
            $label]
        set ::reroute_all_nets 1
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        lassign [route_all_nets_read_back $label $drc_report] violations route_log
    }
    set wire_length [lindex [regexp -all -inline {Total wire length = ([0-9.]+) um} $route_log] end]
    set vias        [lindex [regexp -all -inline {Total number of vias = (\d+)} $route_log] end]
    lappend figures [format "%-12s drc %d  wire length %s um  vias %s" $label $violations $wire_length $vias]
    if {$violations > 0} {
        error "$label: $violations violations left by the detailed router"
    }
    if {![design_is_routed -verbose]} {
        error "$label: nets left unrouted"
    }
    return $route_log
}

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------

# The next stronger cell of the same kind and flavour, or nothing
proc stronger_master {name} {
    set form {^([A-Z]+)x(\d+)[A-Za-z]*_(ASAP7_75t_\w+)$}
    if {![regexp $form $name -> kind drive flavour]} { return "" }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp $form [$master getName] -> other_kind other_drive other_flavour]} continue
            if {$other_kind ne $kind || $other_flavour ne $flavour || $other_drive <= $drive} continue
            if {$best eq "" || $other_drive < $best_drive} {
                set best [$master getName]
                set best_drive $other_drive
            }
        }
    }
    return $best
}

# Swaps the driver of each clock net whose loads see more than limit ps for
# the next stronger cell in place, for up to passes rounds, since a stronger
# cell loads the stage above it. With registers 0, only nets into other
# clock cells are judged. Returns the resized cells and their new masters.
proc strengthen_clock_drivers {limit registers passes} {
    set block [ord::get_db_block]
    set resized {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set swapped 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
            set driver ""
            set worst 0.0
            set has_register 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || (![string match BUF* [$master getName]] && \
                        ![string match ICG* [$master getName]])} {
                    set has_register 1
                }
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq "NULL" || $pin eq ""} continue
                set slew [get_property $pin slew_max]
                if {$slew eq "" || $slew eq "INF"} continue
                set worst [expr {max($worst, $slew)}]
            }
            if {$driver eq "" || $worst <= $limit || ($has_register && !$registers)} continue
            set stronger [stronger_master [[$driver getMaster] getName]]
            if {$stronger eq ""} continue
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$stronger] 0]
            dict set resized [$driver getName] $stronger
            incr swapped
        }
        if {!$swapped} break
    }
    return $resized
}

# Buffers the far loads of each clock net whose driver is already the
# strongest of its kind and whose loads see more than limit ps. Loads more
# than near um from the driver are grouped around the farthest one (within
# group um of it), and each group gets a buffer a third of the way from its
# centre toward the driver. In f12 the gate copy region5_split2 of lane 0,
# an ICGx8DC at x = 164 um, drove three leaf copies at x = 228 um over about
# 100 um of wire, with 180 ps at their inputs. Returns one line a buffer.
proc buffer_far_clock_loads {limit near group buffer_cell label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver ""
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew ne "INF"} { set worst [expr {max($worst, $slew)}] }
            lappend loads $iterm
        }
        if {$driver eq "" || $worst <= $limit} continue
        if {[stronger_master [[$driver getMaster] getName]] ne ""} continue
        lappend candidates [list $net $driver $loads $worst]
    }
    foreach candidate $candidates {
        lassign $candidate net driver loads worst
        set box [$driver getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set far {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance > $near} { lappend far [list $iterm $x $y $distance] }
        }
        set far [lsort -real -decreasing -index 3 $far]
        set count 0
        while {[llength $far]} {
            lassign [lindex $far 0] seed sx sy
            set members {}
            set rest {}
            foreach load $far {
                lassign $load iterm x y
                if {abs($x - $sx) + abs($y - $sy) <= $group} { lappend members $load } else { lappend rest $load }
            }
            set far $rest
            set cx 0.0
            set cy 0.0
            set pins {}
            foreach load $members {
                lassign $load iterm x y
                set cx [expr {$cx + $x / [llength $members]}]
                set cy [expr {$cy + $y / [llength $members]}]
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set bx [expr {$cx + ($dx - $cx) / 3.0}]
            set by [expr {$cy + ($dy - $cy) / 3.0}]
            incr count
            set name "[$driver getName]_far$count"
            insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $pins \
                -location [list $bx $by] -buffer_name $name -net_name ${name}_net
            set new_net [$block findNet ${name}_net]
            if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
            lappend lines [format "%-12s clock net %s (%.1f ps): buffer %s at (%.1f, %.1f) drives %d far loads" \
                $label [$net getName] $worst $name $bx $by [llength $members]]
        }
    }
    return $lines
}
