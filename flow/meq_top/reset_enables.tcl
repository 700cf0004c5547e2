# The synchronized core reset reaches its 731 loads through a buffer chain that placement and repair grow
# to 13 to 24 stages, and the clock gates that it holds open in reset sit at its far end with their clock
# 0.4 to 1.0 ns ahead of the synchronizer's. The enable-logic pins that take a synchronized reset are moved
# onto a branch of their own, a few buffers from the synchronizer's output with one buffer or inverter
# beside each group of gates, so the enables no longer depend on the reset tree.
proc cell_kind { cell } {
  set name [get_property $cell ref_name]
  if { [regexp {__(clk)?inv_|__bufinv_} $name] } {
    return inverter
  }
  if { [regexp {__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf} $name] } {
    return buffer
  }
  if { [regexp {__mux2i?_} $name] } {
    return mux
  }
  return other
}

proc output_net { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    return [get_nets -quiet -of_objects $pin]
  }
  return ""
}

proc pin_location { pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# registers behind a clock gate, through the buffers of its branch
proc gated_registers { gate } {
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
  set registers {}
  while { $nets != {} } {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [get_property $load is_register_clock] } {
        lappend registers $load
      } elseif { [cell_kind $cell] in {buffer inverter} } {
        lappend nets [output_net $cell]
      }
    }
  }
  return $registers
}

proc report_gates { label } {
  estimate_parasitics -placement
  set worst ""
  foreach gate [get_cells -hierarchical -filter "is_clock_gate == true" *] {
    set clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
    set registers [gated_registers $gate]
    set lead nan
    if { $registers != {} } {
      set total 0.0
      foreach register $registers {
        set total [expr {$total + [get_property $register arrival_max_rise]}]
      }
      set lead [format %.3f [expr {$total / [llength $registers] - $clock}]]
    }
    set paths [find_timing_paths -path_delay max -to [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]]
    set slack none
    set start ""
    if { $paths != {} } {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    puts "reset enables: $label [get_full_name $gate] leads its [llength $registers] registers by $lead ns, enable setup slack $slack ns from $start"
  }
  puts "reset enables: $label worst enable setup slack $worst ns"
}

report_gates before

# reset trees: from each synchronizer's last stage through its bypass mux, buffers and inverters. A net's
# polarity counts the inversions after the root, the bypass mux's output.
set synchronizers {}
foreach cell [get_cells -quiet -hierarchical *stage2*] {
  if { [regexp {(rst|reset)[^/]*\.stage2} [get_full_name $cell]] } {
    lappend synchronizers $cell
  }
}
if { $synchronizers == {} } {
  error "reset enables: no reset synchronizer found"
}
array unset reset_net
foreach synchronizer $synchronizers {
  set root [get_nets -of_objects [get_pins -of_objects $synchronizer -filter "lib_pin_name == Q"]]
  set queue [list [list $root 0]]
  set muxed 0
  while { $queue != {} } {
    set queue [lassign $queue item]
    lassign $item net polarity
    set reset_net([get_full_name $net]) [list [get_full_name $root] $polarity]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set kind [cell_kind $cell]
      set next [output_net $cell]
      if { $next == "" } {
        continue
      }
      if { $kind == "mux" && !$muxed && [get_property $load lib_pin_name] in {A0 A1} } {
        # the bypass mux's output is the synchronized reset; the tree counts from there
        set muxed 1
        set root $next
        set queue [list [list $next 0]]
        array unset reset_net [get_full_name [get_nets -of_objects $load]]
        break
      }
      if { $kind == "buffer" } {
        lappend queue [list $next $polarity]
      } elseif { $kind == "inverter" } {
        lappend queue [list $next [expr {1 - $polarity}]]
      }
    }
  }
}

# enable-logic pins on a reset tree: inputs of the cone before each gate's GATE pin, a few cells deep
set moved {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == true" *] {
  set cone [list [list [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] 0]]
  while { $cone != {} } {
    set cone [lassign $cone item]
    lassign $item pin depth
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    if { [info exists reset_net([get_full_name $net])] } {
      lappend moved [list $pin {*}$reset_net([get_full_name $net])]
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver == "" || $depth >= 4 } {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if { [get_property $cell is_sequential] || [get_property $cell is_macro] } {
      continue
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lappend cone [list $input [expr {$depth + 1}]]
    }
  }
}
set moved [lsort -unique -index 0 $moved]
if { $moved == {} } {
  error "reset enables: no clock-gate enable takes a synchronized reset"
}

# groups of pins within 150 um of their first pin, by root and polarity
set groups {}
foreach item $moved {
  lassign $item pin root polarity
  set location [pin_location $pin]
  set index 0
  set found -1
  foreach group $groups {
    lassign $group group_root group_polarity group_location
    if { $group_root == $root && $group_polarity == $polarity
         && abs([lindex $location 0] - [lindex $group_location 0]) + abs([lindex $location 1] - [lindex $group_location 1]) < 150.0 } {
      set found $index
      break
    }
    incr index
  }
  if { $found < 0 } {
    lappend groups [list $root $polarity $location [list $pin]]
  } else {
    set group [lindex $groups $found]
    lset group 3 [concat [lindex $group 3] [list $pin]]
    lset groups $found $group
  }
}

# a new driver on a net, placed and kept from later repairs; returns the net that it drives
proc add_driver { name cell input location } {
  make_instance $name $cell
  set net [make_net ${name}_net]
  set output [expr {[string match *__inv_* $cell] ? "Y" : "X"}]
  connect_pin $input [get_pins $name/A]
  connect_pin $net [get_pins $name/$output]
  place_inst -name $name -location $location
  set_dont_touch [get_cells $name]
  return $net
}

proc middle { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

# Each root gets a small tap beside its driver, so that the bypass mux (a mux2i_1) keeps its load, then a
# strong buffer. Groups over 900 um away hang on a repeater placed 900 um towards them, which keeps the
# far ends' slew under the repair's margin.
set roots 0
set number 0
foreach root [lsort -unique [lmap group $groups { lindex $group 0 }]] {
  set source [pin_location [get_pins -of_objects [get_nets $root] -filter "direction == output"]]
  set tap [add_driver reset_enable_tap_$roots sky130_fd_sc_hd__buf_2 [get_nets $root] $source]
  set branch [add_driver reset_enable_drive_$roots sky130_fd_sc_hd__buf_16 $tap $source]
  set far {}
  foreach group $groups {
    lassign $group group_root - - pins
    set location [middle $pins]
    if { $group_root == $root && abs([lindex $location 0] - [lindex $source 0]) + abs([lindex $location 1] - [lindex $source 1]) > 900.0 } {
      lappend far {*}$pins
    }
  }
  set far_branch $branch
  if { $far != {} } {
    lassign [middle $far] far_x far_y
    set dx [expr {$far_x - [lindex $source 0]}]
    set dy [expr {$far_y - [lindex $source 1]}]
    set share [expr {min(1.0, 900.0 / (abs($dx) + abs($dy)))}]
    set far_branch [add_driver reset_enable_repeater_$roots sky130_fd_sc_hd__buf_16 $branch \
      [list [expr {[lindex $source 0] + $share * $dx}] [expr {[lindex $source 1] + $share * $dy}]]]
  }

  # one buffer, or an inverter for the other polarity, at the middle of each group
  foreach group $groups {
    lassign $group group_root polarity - pins
    if { $group_root != $root } {
      continue
    }
    set location [middle $pins]
    set cell [expr {$polarity ? "sky130_fd_sc_hd__inv_4" : "sky130_fd_sc_hd__buf_4"}]
    set input [expr {[lsearch -exact $far [lindex $pins 0]] >= 0 ? $far_branch : $branch}]
    set net [add_driver reset_enable_load_$number $cell $input $location]
    foreach pin $pins {
      set name [get_full_name $pin]
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $net [get_pins $name]
    }
    puts "reset enables: reset_enable_load_$number ([regsub {.*__} $cell {}]) at [format {%.1f %.1f} {*}$location] drives [llength $pins] pins, polarity $polarity from $root[expr {$input == $far_branch && $far != {} ? " through the repeater" : ""}]"
    incr number
  }
  incr roots
}

# tree buffers left without loads
set unloaded 0
foreach {net item} [array get reset_net] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if { $driver == "" || [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] != "" } {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if { [cell_kind $cell] in {buffer inverter} } {
    delete_instance $cell
    incr unloaded
  }
}
puts "reset enables: [llength $moved] enable-logic pins moved to [llength $groups] drivers, $unloaded tree buffers left without loads removed"
detailed_placement

report_gates after
