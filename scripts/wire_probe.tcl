# half-perimeter lengths of the nets that the floorplan attempts are judged by, as JSON lines:
# the Gray pointers and their synchronizers, and every net on an alignment or history SRAM pin
set out [open $::env(WIRE_OUT) w]
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc net_length { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type == "POWER" || $type == "GROUND" || $type == "CLOCK" } {
    continue
  }
  set group ""
  if { [regexp {gray} [$net getName]] } {
    set group gray
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] && [regexp {u_(align0|align1|align2|align_local|hist_even|hist_odd)\.u_macro} [$inst getName] -> macro] } {
      set group $macro
      break
    }
  }
  if { $group == "" } {
    continue
  }
  set name [string map {\\ \\\\ \" \\\"} [$net getName]]
  puts $out "{\"kind\": \"net\", \"group\": \"$group\", \"name\": \"$name\", \"length\": [expr {[net_length $net] / $dbu}]}"
  incr count
}
puts $out "{\"kind\": \"end\", \"nets\": $count}"
close $out
