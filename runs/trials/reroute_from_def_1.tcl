# ----------------------------------------------------------------------------
# reroute_from_def_1.tcl    trial: remove every signal wire of a routed
# database and write it as DEF (first of two sessions)
# ----------------------------------------------------------------------------
# Run from the project root on the route r03:
#   openroad -no_init -exit runs/trials/reroute_from_def_1.tcl
# then runs/trials/reroute_from_def_2.tcl. The result was judged with
# signoff run --only routing on a copy of signoff/pme.toml whose [files] odb
# named build/dirty-test/defroute.odb (runs/route.rst, section 6).

source flow/settings.tcl
file mkdir build/dirty-test
read_db build/pme/route.odb
set block [ord::get_db_block]
set n 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr n }
}
puts "destroyed $n"
write_def build/dirty-test/unrouted.def
exit
