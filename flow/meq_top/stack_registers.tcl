# After global placement: the top's registers leave the SRAM stack's side channels and the gap between its
# two SRAMs. The floorplan keeps those for the nets that pass the upper SRAM, under soft blockages that
# repair buffers may use, but the timing-driven placer may also put there the registers that read the
# stack's SRAMs, up to 0.6 mm south of the middle band where the rest of the top's registers stand. The
# top's clock tree is balanced over all of its registers, so such a group makes every register of the
# top, and through the trunk's balance every partition copy, as late as the branch that reaches it. Each
# register found there goes to the row just above the upper SRAM's halo at its own x, kept within the
# stack's column, where the read-data registers stand when the placer leaves the channels free; detailed
# placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set upper [$block findInst $::env(STACK_UPPER_SRAM)]
set lower [$block findInst $::env(STACK_LOWER_SRAM)]
if { $upper == "NULL" || $lower == "NULL" } {
  error "stack registers: no SRAM $::env(STACK_UPPER_SRAM) or $::env(STACK_LOWER_SRAM)"
}
set upper_box [$upper getBBox]
set lower_box [$lower getBBox]
# the channels beside the stack are up to 30 um wide, halos included
set channel [expr {round(30.0 * $dbu)}]
set halo [expr {round(5.0 * $dbu)}]
set x_min [expr {min([$upper_box xMin], [$lower_box xMin]) - $channel}]
set x_max [expr {max([$upper_box xMax], [$lower_box xMax]) + $channel}]
set y_min [$lower_box yMin]
set y_top [expr {[$upper_box yMax] + $halo}]
set column_min [expr {min([$upper_box xMin], [$lower_box xMin])}]
set column_max [expr {max([$upper_box xMax], [$lower_box xMax])}]

set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    continue
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set center_x [expr {$x + $width / 2}]
  set center_y [expr {$y + $height / 2}]
  if { $center_x < $x_min || $center_x > $x_max || $center_y < $y_min || $center_y >= $y_top } {
    continue
  }
  set new_x [expr {min(max($x, $column_min), $column_max - $width)}]
  set farthest [expr {max($farthest, ($y_top - $y) / double($dbu))}]
  $inst setLocation $new_x $y_top
  incr moved
}
puts [format "stack registers: %d registers moved out of the stack's channels and gap to y %.2f um, the farthest by %.1f um" \
  $moved [expr {$y_top / double($dbu)}] $farthest]
