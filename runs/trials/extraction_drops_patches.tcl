# ----------------------------------------------------------------------------
# extraction_drops_patches.tcl    trial: patches before and after extraction
# ----------------------------------------------------------------------------
# Run from the project root on a routed database:
#   TRIAL_DB=build/pme/route.odb openroad -no_init -exit runs/trials/extraction_drops_patches.tcl
# Counts the patch rectangles of the signal nets' wires (RECT in the DEF's
# NETS section) before and after extract_parasitics (runs/route.rst,
# section 7).

source flow/settings.tcl
file mkdir build/trials

proc patch_count {def} {
    set handle [open $def]
    set count 0
    set in_nets 0
    while {[gets $handle line] >= 0} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        if {[string match "END NETS*" $line]} break
        if {$in_nets && [string match "* RECT *" $line]} { incr count }
    }
    close $handle
    return $count
}

read_db $::env(TRIAL_DB)
write_def build/trials/before_extraction.def
puts "TRIAL patches before extraction [patch_count build/trials/before_extraction.def]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_def build/trials/after_extraction.def
puts "TRIAL patches after extraction  [patch_count build/trials/after_extraction.def]"
exit
