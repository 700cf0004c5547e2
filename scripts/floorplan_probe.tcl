# facts of a placed database for check_floorplan.py, written as JSON lines
set out [open $::env(PROBE_OUT) w]
proc fact { args } {
  global out
  puts $out [json_line $args]
}
proc json_line { pairs } {
  set items {}
  foreach {key value} $pairs {
    if { [string is double -strict $value] } {
      lappend items "\"$key\": $value"
    } else {
      lappend items "\"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
    }
  }
  return "{[join $items {, }]}"
}

foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
fact kind die x1 [expr {[$die xMin] / $dbu}] y1 [expr {[$die yMin] / $dbu}] x2 [expr {[$die xMax] / $dbu}] y2 [expr {[$die yMax] / $dbu}]
fact kind core x1 [expr {[$core xMin] / $dbu}] y1 [expr {[$core yMin] / $dbu}] x2 [expr {[$core xMax] / $dbu}] y2 [expr {[$core yMax] / $dbu}]

# instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set unconnected_supply 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr unconnected_supply
    }
  }
  set scd ""
  set sce ""
  set q ""
  set clock ""
  foreach {pin var} {SCD scd SCE sce Q q CLK clock GATE_N clock} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      set $var [[$iterm getNet] getName]
    }
  }
  set d ""
  set iterm [$inst findITerm D]
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set d [[$iterm getNet] getName]
  }
  set a [$inst findITerm A]
  set x [$inst findITerm X]
  if { $x == "NULL" } {
    set x [$inst findITerm Y]
  }
  # repair inserts inverting bufinv cells as well as buffers and inverters
  if { [regexp {__(bufinv|clkinvlp|clkinv|inv|bufbuf|clkbuf|clkdlybuf4s\d+|buf|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [$master getName] -> kind]
       && $a != "NULL" && $x != "NULL" && [$a getNet] != "NULL" && [$x getNet] != "NULL" } {
    fact kind buffer in [[$a getNet] getName] out [[$x getNet] getName] invert [expr {$kind in {bufinv clkinvlp clkinv inv}}]
  }
  fact kind inst name [$inst getName] master [$master getName] type [$master getType] \
    block [$master isBlock] status [$inst getPlacementStatus] orient [$inst getOrient] \
    x1 [expr {[$box xMin] / $dbu}] y1 [expr {[$box yMin] / $dbu}] x2 [expr {[$box xMax] / $dbu}] y2 [expr {[$box yMax] / $dbu}] \
    area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}] unconnected_supply $unconnected_supply \
    scd $scd sce $sce q $q d $d clock $clock
}

# pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set layers {}
  set x 0
  set y 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
  }
  fact kind pin name [$bterm getName] net [expr {$net == "NULL" ? "" : [$net getName]}] \
    sig [$bterm getSigType] layers [lsort -unique $layers] x $x y $y
}

# blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  fact kind blockage soft [$blockage isSoft] x1 [expr {[$box xMin] / $dbu}] y1 [expr {[$box yMin] / $dbu}] \
    x2 [expr {[$box xMax] / $dbu}] y2 [expr {[$box yMax] / $dbu}]
}

# supply wiring layers
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN} } {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  fact kind supply name [$net getName] layers [lsort -unique $layers]
}

# legality and the grid
fact kind placement legal [expr {[catch {check_placement} message] ? 0 : 1}] message $message
foreach net_name $::env(PROBE_SUPPLIES) {
  fact kind grid net $net_name connected [expr {[catch {check_power_grid -net $net_name} message] ? 0 : 1}] message $message
}

# constraints of the functional mode, with scan_en and test_mode held at 0
fact kind sdc_begin
close $out
puts "sdc_begin"
read_sdc $::env(PROBE_SDC)
set out [open $::env(PROBE_OUT) a]
source $::env(PROBE_RC)
estimate_parasitics -placement
fact kind timing wns [sta::worst_slack -max] tns [sta::total_negative_slack -max]
foreach clock [all_clocks] {
  set worst "nan"
  set first [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack]
  if { [llength $first] > 0 } {
    set worst [get_property [lindex $first 0] slack]
  }
  set total 0.0
  set failing [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $failing {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  fact kind clock_timing clock [get_name $clock] wns $worst tns $total failing [llength $failing]
}
close $out
report_tns
report_checks -path_delay max -group_path_count 3 -digits 3
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
