# ----------------------------------------------------------------------------
# extract.tcl    extraction of a routed stage in a session of its own
# ----------------------------------------------------------------------------

# extract_parasitics rewrites every wire of the database it reads and drops
# the detailed router's patches (run record of the route, section 7), so a
# stage that goes on to route again reads its input's parasitics from this
# SPEF and never extracts the database it writes. STAGE names the routed
# database; its nets are renamed as the post-route stage renames them, and
# nothing is written back.

source flow/settings.tcl
source flow/libraries.tcl
source flow/net_names.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
puts [format "extract      %d nets renamed apart from their drivers" [rename_nets_apart [ord::get_db_block]]]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
