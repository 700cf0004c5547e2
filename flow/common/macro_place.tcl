proc macro_instances { master_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $master_pattern [$master getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# exactly one macro of this master whose name matches, or the floorplan stops
proc instance_named { master_pattern name_pattern } {
  set found {}
  foreach inst [macro_instances $master_pattern] {
    if { [string match $name_pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    error "$master_pattern $name_pattern matches [llength $found] macros: $found"
  }
  return [lindex $found 0]
}

proc soft_blockage { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# exact origin, with no snapping to tracks, because the SRAM top edges are set on their own grid
proc place_at { name x y orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
