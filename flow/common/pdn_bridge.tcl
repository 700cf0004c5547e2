# The SRAM straps stop at the ring and the core straps at the halo, and the top's straps stop short of
# a partition's met5 supply pins, so join each pair that lines up across the gap; otherwise the SRAM or
# the partition stays cut off from the rest of the grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(12 * $dbu)}]
set overlap [expr {int(1 * $dbu)}]
set met5 [[[ord::get_db] getTech] findLayer met5]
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

  # partition supply pins, as placed
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] || [string match sky130_sram_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [$inst getOrient] != "R0" } {
      error "[$inst getName] is [$inst getOrient]; its supply pins are joined only in R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == "met5" } {
          lappend boxes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] pin]
        }
      }
    }
  }

  # a partition's strap that ends within reach of the core's west or east edge is run out to that edge,
  # where the modem top's grid feeds the top's met5 straps
  set core [$block getCoreArea]
  set any_wire [lindex [$net getSWires] 0]
  foreach pin_box $boxes {
    lassign $pin_box px1 py1 px2 py2 kind
    if { $kind != "pin" } {
      continue
    }
    if { $px1 > [$core xMin] && $px1 - [$core xMin] <= $reach } {
      odb::dbSBox_create $any_wire $met5 [$core xMin] $py1 [expr {$px1 + $overlap}] $py2 STRIPE
      incr bridges
    }
    if { $px2 < [$core xMax] && [$core xMax] - $px2 <= $reach } {
      odb::dbSBox_create $any_wire $met5 [expr {$px2 - $overlap}] $py1 [$core xMax] $py2 STRIPE
      incr bridges
    }
  }

  foreach left $boxes {
    lassign $left lx1 ly1 lx2 ly2 left_wire
    foreach right $boxes {
      lassign $right rx1 ry1 rx2 ry2 right_wire
      if { $ry1 != $ly1 || $ry2 != $ly2 || $rx1 <= $lx2 || $rx1 - $lx2 > $reach } {
        continue
      }
      set x1 [expr {$left_wire == "pin" ? $lx2 - $overlap : $lx2}]
      set x2 [expr {$right_wire == "pin" ? $rx1 + $overlap : $rx1}]
      # two partitions side by side, too close for a strap between them, are joined directly
      set swire [expr {$left_wire == "pin" ? ($right_wire == "pin" ? $any_wire : $right_wire) : $left_wire}]
      odb::dbSBox_create $swire $met5 $x1 $ly1 $x2 $ly2 STRIPE
      incr bridges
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
