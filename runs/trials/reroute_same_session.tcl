# ----------------------------------------------------------------------------
# reroute_same_session.tcl    trial: remove every signal wire of a routed
# database and route it again globally and in detail in the same session
# ----------------------------------------------------------------------------
# Run from the project root on the route r03, with build/dirty-test made:
#   openroad -no_init -exit runs/trials/reroute_same_session.tcl
# The result was judged with signoff run --only routing on a copy of
# signoff/pme.toml whose [files] odb named build/dirty-test/samesession.odb
# (runs/route.rst, section 6).

source flow/settings.tcl
source flow/libraries.tcl
read_db build/pme/route.odb
source flow/parasitics.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_thread_count 6
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M7 0.05
global_route -congestion_iterations 30 -verbose
detailed_route -verbose 1
puts "DRVS [drt::detailed_route_num_drvs]"
write_db build/dirty-test/samesession.odb
exit
