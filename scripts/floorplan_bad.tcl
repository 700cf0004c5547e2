# damaged copies of the top's placed database for the floorplan check's bad inputs: one with a rotated
# history SRAM, one with lane 0's alignment SRAM moved down into the band that must stay clear
read_db $::env(BAD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_matching { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

set hist [macro_matching *u_hist_even.u_macro]
set orient [$hist getOrient]
$hist setPlacementStatus PLACED
$hist setOrient R90
write_db $::env(BAD_OUT)/rotated.odb
$hist setOrient $orient
$hist setPlacementStatus FIRM

set align [macro_matching *u_align0.u_macro]
lassign [$align getLocation] x y
$align setPlacementStatus PLACED
$align setLocation $x [expr {$y - round(60 * $dbu)}]
$align setPlacementStatus FIRM
write_db $::env(BAD_OUT)/band.odb
