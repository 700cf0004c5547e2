# the SRAM straps stop at the ring and the core straps at the halo, so join each pair that lines up
# across the gap, or the SRAM's supply stays cut off from the rest of the grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(12 * $dbu)}]
set bridges 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "met5" } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
      }
    }
  }
  foreach left $boxes {
    lassign $left lx1 ly1 lx2 ly2 swire
    foreach right $boxes {
      lassign $right rx1 ry1 rx2 ry2
      if { $ry1 == $ly1 && $ry2 == $ly2 && $rx1 > $lx2 && $rx1 - $lx2 <= $reach } {
        odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer met5] $lx2 $ly1 $rx1 $ly2 STRIPE
        incr bridges
      }
    }
  }
}
puts "pdn: $bridges met5 bridges"
# a cut-off grid is reported here and failed by the floorplan check, so the later stages still run
foreach net_name {VDD VSS} {
  if { [catch {check_power_grid -net $net_name} message] } {
    puts "pdn: $net_name is not fully connected: $message"
  }
}
