# ----------------------------------------------------------------------------
# route_all.tcl    route every net of a placed database in a session of its own
# ----------------------------------------------------------------------------

# Called by route_changes (flow/incremental.tcl) when a route of changes
# ends with misses. Reads ROUTE_IN, a database whose wires have all been
# removed (or, with ROUTE_KEEP=1, those of the nets to be routed again), routes it globally and in detail, and writes its wires to
# ROUTE_WIRES as a DEF of the nets alone, the router's report to ROUTE_DRC,
# and the violation count to its log. A fresh session computes every pin's
# access again: in cl04 a route of every net run in the session of a failed
# route of changes kept that route's misses.

source flow/settings.tcl
source flow/libraries.tcl
source flow/incremental.tcl

read_db $::env(ROUTE_IN)
source flow/parasitics.tcl

# With ROUTE_KEEP=1 the database keeps the wires of the nets that are not
# to be routed again, and only the others are routed (a route of changes in
# a session of its own, route_changes_read_back in flow/incremental.tcl).
set keep    [expr {[info exists ::env(ROUTE_KEEP)] && $::env(ROUTE_KEEP)}]
set label   "$::env(ROUTE_LABEL) [expr {$keep ? {changes} : {all}}]"
set figures {}
set ::reroute_all_nets [expr {!$keep}]
set base [file rootname $::env(ROUTE_WIRES)]
global_route_keeping_wires $label ${base}_kept.def ${base}_congestion.rpt
if {$keep} {
    detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1 -droute_end_iter $::route_change_iterations
} else {
    detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1
}
set violations [drt::detailed_route_num_drvs]
save_net_wires $::env(ROUTE_WIRES)
foreach line $figures { puts $line }
puts "route_all: violations $violations"
