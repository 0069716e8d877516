# ----------------------------------------------------------------------------
# finish.tcl    ECO fill, checks, netlist and extraction
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl

# The first pass's route is finished as pass1, to be judged by the second
# pass on its own extraction, and so on, and the fifth pass's as final.
set finish_in  [expr {[info exists ::env(FINISH_IN)] ? $::env(FINISH_IN) : "route"}]
set finish_out [expr {[info exists ::env(FINISH_OUT)] ? $::env(FINISH_OUT) : "final"}]

read_db $build_dir/$finish_in.odb
source flow/parasitics.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_masters {}
foreach vt $vt_tags {
    foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# A Verilog netlist cannot hold a net named like a cell, so such a net of
# the repair takes a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed
}
puts "eco finish: $renamed nets renamed apart from their drivers"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {![design_is_routed -verbose]} {
    error "eco finish: nets left unrouted"
}
set antennas [check_antennas -report_file $report_dir/${finish_out}_antennas.txt]
if {$antennas > 0} {
    error "eco finish: $antennas antenna violations"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $build_dir/$finish_out.odb
write_def $build_dir/$finish_out.def

# Taps, fill and decaps have no function, so the netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/$finish_out.v

# LEFs and cell layouts for the GDS stream
set handle [open $build_dir/$finish_out.views w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $handle "lef $lef"
}
foreach vt $vt_tags {
    puts $handle "gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"
}
close $handle

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SS and FF timing both read
# this one SPEF, each in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$finish_out.spef

write_report $report_dir/$finish_out.txt [report_cells $finish_out $block]
