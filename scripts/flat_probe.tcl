# facts of the flat design at one corner for layout_checks.py, written as JSON lines
set out [open $::env(FLAT_OUT) w]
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

# late or early arrival, the later or earlier of the edges asked for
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

# netlists: the partition's module is linked under each of its instances
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design meq_top
set partitions {}
foreach inst [get_cells *] {
  if { [get_property $inst ref_name] == "meq_stream" } {
    lappend partitions [get_full_name $inst]
  }
}
fact kind session corner $::env(FLAT_CORNER) top_netlist $::env(FLAT_TOP_NETLIST) \
  partition_netlist $::env(FLAT_PARTITION_NETLIST) top_spef $::env(FLAT_TOP_SPEF) \
  partition_spef $::env(FLAT_PARTITION_SPEF) partitions [llength $partitions]
foreach partition $partitions {
  fact kind partition name $partition
}

# parasitics, the partition's under each instance. The reader's messages are kept: a name of the
# parasitics that the netlists lack, such as an antenna diode's pin, takes its load with it.
proc read_parasitics { args } {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args } result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { $failed } {
    error $result
  }
  return $messages
}
set spef_messages [read_parasitics $::env(FLAT_TOP_SPEF)]
foreach partition $partitions {
  append spef_messages [read_parasitics -path $partition $::env(FLAT_PARTITION_SPEF)]
}
set unmatched 0
foreach line [split $spef_messages "\n"] {
  if { [regexp {not found|has no (pin|node)} $line] } {
    incr unmatched
    if { $unmatched <= 10 } {
      fact kind spef_unmatched message [string trim $line]
    }
  }
}
fact kind spef_names unmatched $unmatched

# drivers without parasitics, split into those whose net has loads and those that drive nothing (tie cells'
# unused outputs, SRAM outputs left open, dummy loads of the clock tree)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  set unannotated "unparsed"
}
set loaded 0
set listed 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin == "" } {
    set loaded "unparsed"
    break
  }
  incr listed
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr loaded
    if { $loaded <= 10 } {
      fact kind unannotated_loaded pin $name net [get_full_name $net]
    }
  }
}
if { $loaded != "unparsed" && [string is integer -strict $unannotated] && $listed != $unannotated } {
  set loaded "unparsed"
}
fact kind annotation unannotated_drivers $unannotated unannotated_loaded $loaded

# constraints with the built trees propagated. They are read after the parasitics, because the register that
# the port budgets count from is chosen on the clock arrivals as the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# timing summary
fact kind timing setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
  hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    fact kind clock_slack clock $name check $check slack $worst
  }
}

# clock gates: the worst setup and hold slack at their enable pins, which the gating checks time
set gate_pins {}
foreach inst [get_cells -hierarchical -filter "is_clock_gate == true" *] {
  set enable [pin_named $inst GATE]
  if { $enable == "" } {
    error "clock gate [get_full_name $inst] has no GATE pin"
  }
  lappend gate_pins $enable
}
set gating [list kind gating gates [llength $gate_pins]]
if { [llength $gate_pins] } {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -to $gate_pins -group_path_count 1 -sort_by_slack]
    if { [llength $paths] } {
      set path [lindex $paths 0]
      lappend gating ${check}_slack [get_property $path slack] ${check}_pin [get_full_name [get_property $path endpoint]]
    }
  }
}
fact {*}$gating

# clock sinks: register, latch and SRAM clock pins; a clock gate's own pin is left out and its registers kept
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set type flop
  if { [get_property $inst is_macro] || [get_property $inst is_memory] } {
    set type sram
  } elseif { [get_property $inst is_clock_gate] } {
    set type gate
  } elseif { [regexp {__dl} [get_property $inst ref_name]] } {
    set type latch
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  fact kind sink pin [get_full_name $pin] cell [get_property $inst ref_name] type $type \
    clocks [join $clocks " "] late [arrival $pin max rise] early [arrival $pin min rise]
}

# each partition copy's clock entry: the cell before its clock pin and the first cell behind it
proc clock_entries { kind } {
  global partitions
  foreach partition $partitions {
    set outside [get_nets -of_objects [get_pins $partition/core_clk]]
    set drivers [get_pins -quiet -of_objects $outside -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      error "clock pin of $partition has [llength $drivers] drivers"
    }
    set entry [get_cells -of_objects $drivers]
    set input ""
    foreach pin [get_pins -of_objects $entry -filter "direction == input"] {
      if { [llength [get_property $pin clocks]] > 0 } {
        set input $pin
      }
    }
    set escaped [string map {[ \\[ ] \\]} $partition]
    set roots [get_pins -quiet -of_objects [get_nets $escaped/core_clk] -filter "direction == input"]
    set root ""
    foreach pin $roots {
      if { ![string match *DIODE [get_full_name $pin]] } {
        set root $pin
      }
    }
    if { $root == "" || $input == "" } {
      error "clock entry of $partition not found"
    }
    set edge [expr {[string match *inv* [get_property $entry ref_name]] ? "fall" : "rise"}]
    fact kind $kind partition $partition cell [get_full_name $entry] master [get_property $entry ref_name] \
      input_late [arrival $input max $edge] output_late [arrival $drivers max rise] \
      root [get_full_name $root] root_late [arrival $root max rise]
  }
}
clock_entries clock_entry

# the register that each clock's port budgets count from, read back from the constraints as the timer holds
# them. A written name escapes the slash inside a flattened instance name, so the pin is found by that name.
set written [file join [file dirname $::env(FLAT_OUT)] $::env(FLAT_CORNER).sdc]
write_sdc -no_timestamp $written
set references {}
set handle [open $written]
while { [gets $handle line] >= 0 } {
  if { [regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name] } {
    dict set references $clock $name 1
  }
}
close $handle
dict for {clock names} $references {
  set name [lindex [dict keys $names] 0]
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "$name of $written names no single pin"
  }
  fact kind reference clock $clock registers [dict size $names] pin [get_full_name $pin] \
    late [arrival $pin max rise] early [arrival $pin min rise] mean [mean_clock_arrival $clock]
}

# registers that cross between ctl_clk and core_clk; pin arrivals are read only after the paths are
# done with, because a new arrival search frees the path ends
set crossings {}
foreach {from to} {ctl_clk core_clk core_clk ctl_clk} {
  set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set start [get_property $path startpoint]
    if { ![get_property $start is_port] } {
      lappend crossings [list $from $to $start [get_property $path endpoint_clock_pin] [get_property $path slack]]
    }
  }
}
foreach crossing $crossings {
  lassign $crossing from to start capture slack
  set launch [register_clock_pin [get_cells -of_objects $start]]
  if { $launch == "" } {
    continue
  }
  fact kind crossing from $from to $to launch [get_full_name $launch] capture [get_full_name $capture] \
    launch_late [arrival $launch max rise] launch_early [arrival $launch min rise] \
    capture_late [arrival $capture max rise] capture_early [arrival $capture min rise] slack $slack
}

# worst paths of the whole design, and those through each partition's ports
proc path_fact { kind check partition path } {
  set points [get_property $path points]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  fact kind $kind check $check partition $partition slack [get_property $path slack] \
    start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]] \
    start_clock [expr {$start_clock == "NULL" || $start_clock == "" ? "" : [get_name $start_clock]}] \
    end_clock [expr {$end_clock == "NULL" || $end_clock == "" ? "" : [get_name $end_clock]}] \
    arrival [get_property [lindex $points end] arrival]
}
set path_count $::env(FLAT_PATHS)
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    path_fact worst $check "" $path
  }
}
foreach partition $partitions {
  set ports [get_pins -of_objects [get_cells $partition]]
  foreach {check side} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $side -through $ports -group_path_count $path_count \
                    -endpoint_path_count 1 -sort_by_slack] {
      path_fact boundary $check $partition $path
    }
  }
}

# clock arrivals again with the derates removed, since balance inside a partition is judged on the trees'
# own delays; every figure above keeps the derates
unset_timing_derate
foreach pin [all_registers -clock_pins] {
  fact kind sink_no_derate pin [get_full_name $pin] late [arrival $pin max rise] early [arrival $pin min rise]
}
clock_entries clock_entry_no_derate

fact kind end
close $out
