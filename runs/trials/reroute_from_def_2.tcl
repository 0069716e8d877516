# ----------------------------------------------------------------------------
# reroute_from_def_2.tcl    trial: route the DEF of reroute_from_def_1.tcl
# in a fresh session, globally and in detail (second of two sessions)
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
read_lef $tech_lef
foreach l $cell_lefs { read_lef $l }
foreach l $macro_lefs { read_lef $l }
read_def build/dirty-test/unrouted.def
source flow/parasitics.tcl
set_thread_count 8
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M7 0.05
global_route -congestion_iterations 30 -verbose
detailed_route -verbose 1
puts "DRVS [drt::detailed_route_num_drvs]"
write_db build/dirty-test/defroute.odb
exit
