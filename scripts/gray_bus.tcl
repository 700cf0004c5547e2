# the Gray pointer buses of the routed top at one corner, written as JSON lines for gray_bus.py
set out [open $::env(GRAY_OUT) w]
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
  flush $out
}

proc pin_named { inst name } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] == $name } {
      return $pin
    }
  }
  return ""
}

proc register_clock_pin { inst } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_register_clock] } {
      return $pin
    }
  }
  return ""
}

proc arrival { pin side {edges {rise fall}} } {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${side}_$edge]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      lappend values $value
    }
  }
  if { $values == {} } {
    return "nan"
  }
  return [tcl::mathfunc::$side {*}$values]
}

# the top with each partition as its timing view of the same corner
foreach lib $::env(GRAY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GRAY_NETLIST)
link_design meq_top
set partitions [llength [get_cells -quiet -filter "ref_name == meq_stream" *]]
fact kind session corner $::env(GRAY_CORNER) netlist $::env(GRAY_NETLIST) spef $::env(GRAY_SPEF) \
  sdc $::env(GRAY_SDC) partitions $partitions

set ::clock_tree_built 1
read_sdc $::env(GRAY_SDC)
set_propagated_clock [all_clocks]

# parasitics, with the reader's messages kept: a name that the netlist lacks loses its load
sta::redirect_string_begin
set failed [catch { read_spef $::env(GRAY_SPEF) } result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if { $failed } {
  error $result
}
set unmatched 0
foreach line [split $messages "\n"] {
  if { [regexp {not found|has no (pin|node)} $line] } {
    incr unmatched
  }
}
fact kind spef_names unmatched $unmatched

# drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name != "" && ![string match "Found *" $name] } {
    dict set unannotated $name 1
  }
}
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != [dict size $unannotated] } {
  set count "unparsed"
}
fact kind annotation unannotated_drivers $count

# launch registers and first synchronizer stages, found by name
set gray_pattern {u_fifo\.((write|read)_gray|u_(write|read)_sync\.stage1)\[\d+\](\$|$)}
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if { ![regexp $gray_pattern $name] } {
    continue
  }
  set clock_pin [register_clock_pin $inst]
  set data_pin [pin_named $inst D]
  set q_pin [pin_named $inst Q]
  if { $clock_pin == "" || $data_pin == "" || $q_pin == "" } {
    fact kind gray_register name $name complete 0
    continue
  }
  fact kind gray_register name $name complete 1 cell [get_property $inst ref_name] \
    clock [join [lmap c [get_property $clock_pin clocks] { get_name $c }] " "] \
    clock_late [arrival $clock_pin max rise] clock_early [arrival $clock_pin min rise] \
    d_late [arrival $data_pin max] d_early [arrival $data_pin min] \
    q_late [arrival $q_pin max] q_early [arrival $q_pin min]
}

# each bit's path under the constraints' bound, with the drivers along it that lack parasitics
foreach lane_clock [lmap clock [get_clocks rx_clk*] { get_name $clock }] {
  foreach {from to} [list $lane_clock core_clk core_clk $lane_clock] {
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path endpoint]]
      if { ![regexp {u_fifo\.u_(write|read)_sync\.stage1\[\d+\]} $end] } {
        continue
      }
      set points [get_property $path points]
      set bare 0
      set stages 0
      foreach point $points {
        set pin [get_property $point pin]
        if { [get_property $pin direction] == "output" } {
          incr stages
          if { [dict exists $unannotated [get_full_name $pin]] } {
            incr bare
          }
        }
      }
      fact kind gray_path from $from to $to start [get_full_name [get_property $path startpoint]] end $end \
        slack [get_property $path slack] arrival [get_property [lindex $points end] arrival] \
        drivers $stages unannotated $bare
    }
  }
}
fact kind end
close $out
