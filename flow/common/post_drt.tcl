# Antenna repair during detailed routing adds repeaters after the last repair of loads, and one left
# 1.6 ns of slew at the top. Limits, setup and hold are repaired once more on parasitics of the routed
# layout, extracted with the maximum rules that the sign-off uses at the slow corner, and the layout is
# routed again where it changed. The repair is the router's own step (ROUTED_REPAIR_TCL).
source $::env(ROUTED_REPAIR_TCL)

# the mcon keep-outs of pre_drt.tcl guide only the router and leave the layout with it
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "mcon" } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "mcon keep-outs removed: $removed"
