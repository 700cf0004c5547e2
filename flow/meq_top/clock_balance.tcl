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

# The partitions' registers lie behind their clock pin by the partition's own mean register arrival, which
# the partition's slow view session writes beside the view for a few slews at its clock pin. A clock buffer before each copy's clock pin,
# chosen among the clock buffers and clock delay cells, brings that copy's mean register arrival nearest the
# top's own registers' mean at the slow corner, and stays only if that is nearer than without it. The
# routed top is trimmed again on extracted parasitics in the ECO stage.
proc partition_arrival { file slew } {
  set handle [open $file]
  set points [regexp -all -inline -line {^late_mean_at_slew ([0-9.]+) ([-0-9.]+)$} [read $handle]]
  close $handle
  if { [llength $points] < 6 } {
    error "no late_mean_at_slew table in $file"
  }
  set table [lmap {- at value} $points { list $at $value }]
  set low [lindex $table 0]
  foreach high [lrange $table 1 end] {
    if { $slew <= [lindex $high 0] || $high == [lindex $table end] } {
      break
    }
    set low $high
  }
  lassign $low x0 y0
  lassign $high x1 y1
  return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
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

# the tree's non-default rule on a net that a script makes
proc give_clock_rule { buffer } {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $::env(CLOCK_RULE)]
  if { $rule == "NULL" } {
    error "no non-default rule $::env(CLOCK_RULE)"
  }
  set inst [$block findInst [get_full_name $buffer]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getNet] setNonDefaultRule $rule
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set entry_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
estimate_parasitics -placement
set top_mean [own_mean_arrival core_clk]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "meq_stream" } {
    continue
  }
  set name [$inst getName]
  set pin [get_pins "[string map {/ \\/} $name]/core_clk"]
  set box [[$inst findITerm core_clk] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 10.0}]]
  set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - [partition_arrival $::env(PARTITION_CLOCK_ARRIVALS) [get_property $pin slew_max]]}]
  set chosen none
  if { $gap > 0.0 } {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin -location $location \
      -buffer_name partition_clock_delay -net_name partition_clock_delay]
    set best {}
    foreach cell $entry_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set trial [expr {$top_mean - [get_property $pin arrival_max_rise] - [partition_arrival $::env(PARTITION_CLOCK_ARRIVALS) [get_property $pin slew_max]]}]
      if { $best == {} || abs($trial) < abs([lindex $best 1]) } {
        set best [list $cell $trial]
      }
    }
    if { abs([lindex $best 1]) < $gap } {
      replace_cell $buffer [lindex $best 0]
      set_dont_touch $buffer
      give_clock_rule $buffer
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
  puts "clock balance: before $name/core_clk $chosen, the top's mean register arrival minus the copy's [format %.3f $gap] ns"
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
  give_clock_rule $buffer
  incr added
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival ctl_clk]}]
}
puts "clock balance: $added buffers ahead of ctl_clk, core_clk minus ctl_clk mean arrival [format %.3f $gap] ns"
