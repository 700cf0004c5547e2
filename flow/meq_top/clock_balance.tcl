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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
