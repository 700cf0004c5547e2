# cells, macros and outline of one level's database for layout_checks.py, written as JSON lines
set out [open $::env(LEVEL_OUT) w]
proc fact { args } {
  global out
  set items {}
  foreach {key value} $args {
    if { [string is double -strict $value] } {
      lappend items "\"$key\": $value"
    } else {
      lappend items "\"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
    }
  }
  puts $out "{[join $items {, }]}"
}

read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
fact kind session design [$block getName] database $::env(LEVEL_DB)

set die [$block getDieArea]
set core [$block getCoreArea]
fact kind die x1 [expr {[$die xMin] / $dbu}] y1 [expr {[$die yMin] / $dbu}] x2 [expr {[$die xMax] / $dbu}] y2 [expr {[$die yMax] / $dbu}]
fact kind core x1 [expr {[$core xMin] / $dbu}] y1 [expr {[$core yMin] / $dbu}] x2 [expr {[$core xMax] / $dbu}] y2 [expr {[$core yMax] / $dbu}]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] / $dbu * [$box dy] / $dbu}]
}
fact kind rows area $row_area count [llength [$block getRows]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  fact kind inst name [$inst getName] master [$master getName] type [$master getType] block [$master isBlock] \
    source [$inst getSourceType] area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}] \
    x1 [expr {[$box xMin] / $dbu}] y1 [expr {[$box yMin] / $dbu}] x2 [expr {[$box xMax] / $dbu}] y2 [expr {[$box yMax] / $dbu}]
}
fact kind end
close $out
