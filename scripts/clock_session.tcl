# ----------------------------------------------------------------------------
# clock_session.tcl    one corner's timing session for the clock scripts
# ----------------------------------------------------------------------------
# Sourced by clock_tree.tcl and clock_trace.tcl after they set corner, check
# and sdc: reads the database, the corner's libraries, the parasitics and the
# constraints, with the clocks propagated and the OCV derates taken off.

if {$corner ni [dict keys $corners]} {
    finish_check $check [list "CHECK_CORNER must be one of [dict keys $corners], not '$corner'"]
}
if {![file readable $sdc]} {
    finish_check $check [list "no constraints $sdc"]
}

# ----------------------------------------------------------------------------
# Database, one corner and parasitics
# ----------------------------------------------------------------------------

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
set block [read_check_database $check]

define_corners $corner
check_step $check "reading the $corner libraries" {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
    source flow/parasitics.tcl
}

# A routed database is extracted with the kit's rules, or takes the SPEF
# named in CHECK_SPEF. A placed one is estimated as the flow's tree step
# does, with the clock nets on the tree's layers.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
        finish_check $check [list "no parasitics $::env(CHECK_SPEF)"]
    }
    check_step $check "reading $::env(CHECK_SPEF)" { read_spef $::env(CHECK_SPEF) }
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    # The timer takes the extraction through a SPEF written and read back.
    set spef [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]/clock_tree_$corner.spef
    file mkdir [file dirname $spef]
    check_step $check "extraction" {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    }
    set parasitics "extracted to $spef"
} else {
    check_step $check "estimating parasitics" {
        set_wire_rc -clock -layers $cts_wire_layers
        estimate_parasitics -placement
    }
    set parasitics "estimated from placement"
}
puts "note: corner $corner, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
check_step $check "reading $sdc" { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Insertion delay is the corner's own latency, so the constraints' OCV
# derates are taken off.
unset_timing_derate
