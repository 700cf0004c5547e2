# ctl_clk's registers exchange data with core_clk's (edge-aligned, timed together), but the tree builder
# balances each clock on its own, and ctl_clk's small tree ends about 2 ns before core_clk's, which is
# held back to meet the partitions' internal insertion. Clock buffers ahead of ctl_clk's root delay
# its whole tree to core_clk's mean arrival at the slow corner. Buffers are added until ctl_clk's mean
# arrival, on placement estimates, is no earlier than core_clk's: extracted with the kit's maximum rules,
# the routed top read core_clk 0.17 ns later against ctl_clk than these estimates did, and with a
# tolerance of 0.15 ns the crossings then differed by up to 0.34 ns, over the 0.3 ns of the specification's
# clock trees section.
proc mean_clock_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    error "no register of $clock has a clock arrival"
  }
  return [expr {$total / $count}]
}

# The partitions' registers lie between the shortest and the longest clock tree path of their timing
# view behind the clock pin, and the tree builder ends the longest path at the top's registers, so the
# partitions' registers came about 0.25 ns before the top's at the slow corner. A clock buffer before a
# partition's clock pin, sized among the clock buffers, brings the middle of its view's paths nearest
# the top's own registers' mean arrival, and stays only if that is nearer than without it.
proc view_clock_tree_path { lib_file type } {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if { ![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[0-9.\]+)," $text -> value] } {
    error "no $type in $lib_file"
  }
  return $value
}

proc own_mean_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    error "no register of $clock outside the macros has a clock arrival"
  }
  return [expr {$total / $count}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set view_lib $::env(PARTITION_SLOW_LIB)
set view_middle [expr {([view_clock_tree_path $view_lib min_clock_tree_path] + [view_clock_tree_path $view_lib max_clock_tree_path]) / 2.0}]
set top_mean [own_mean_arrival core_clk]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "meq_stream" } {
    continue
  }
  set name [$inst getName]
  set pin [get_pins "[string map {/ \\/} $name]/core_clk"]
  set box [[$inst findITerm core_clk] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 10.0}]]
  set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - $view_middle}]
  set chosen none
  if { $gap > 0.0 } {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin -location $location \
      -buffer_name partition_clock_delay -net_name partition_clock_delay]
    set best {}
    foreach cell {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2} {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set trial [expr {$top_mean - [get_property $pin arrival_max_rise] - $view_middle}]
      if { $best == {} || abs($trial) < abs([lindex $best 1]) } {
        set best [list $cell $trial]
      }
    }
    if { abs([lindex $best 1]) < $gap } {
      replace_cell $buffer [lindex $best 0]
      set_dont_touch $buffer
      set chosen [lindex $best 0]
      set gap [lindex $best 1]
    } else {
      # remove_buffers with no instance would take out every buffer, the trees' too
      if { [llength $buffer] != 1 } {
        error "clock balance: the buffer before $name/core_clk was not returned"
      }
      remove_buffers $buffer
    }
    estimate_parasitics -placement
  }
  puts "clock balance: before $name/core_clk $chosen, the top's mean arrival minus the middle of the view's paths [format %.3f $gap] ns"
}
set port_box [[lindex [[$block findBTerm ctl_clk] getBPins] 0] getBBox]
set x [expr {([$port_box xMin] / double($dbu)) + 20.0}]
set y [expr {[$port_box yMin] / double($dbu)}]

estimate_parasitics -placement
set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival ctl_clk]}]
set added 0
while { $gap > 0.0 && $added < 40 } {
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_nets ctl_clk] \
    -location [list [expr {$x + 6.0 * $added}] $y] -buffer_name ctl_clk_delay -net_name ctl_clk_delay]
  set_dont_touch $buffer
  incr added
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival ctl_clk]}]
}
puts "clock balance: $added buffers ahead of ctl_clk, core_clk minus ctl_clk mean arrival [format %.3f $gap] ns"
