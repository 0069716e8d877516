# ----------------------------------------------------------------------------
# finish.tcl    fill, final checks, views and extraction
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
source flow/reports.tcl

read_db $build_dir/fix4.odb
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
# Checks
# ----------------------------------------------------------------------------

if {![design_is_routed -verbose]} {
    error "finish: nets left unrouted"
}
set antennas [check_antennas -report_file $report_dir/final_antennas.txt]
if {$antennas > 0} {
    error "finish: $antennas antenna violations"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# Taps, fill and decaps have no function, so the netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# LEFs and cell layouts for the GDS stream, one Vt flavour a file
set handle [open $build_dir/final.views w]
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

# The kit has one set of extraction rules, so both corners share the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

write_report $report_dir/final.txt [report_cells final $block]
