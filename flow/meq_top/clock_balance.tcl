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

# the partition's sink range behind its clock pin, without derates, at the pin's slew; its view session
# writes the middle of the range for a few slews
proc partition_middle { file slew } {
  set handle [open $file]
  set points [regexp -all -inline -line {^underated_middle_at_slew ([0-9.]+) ([-0-9.]+) [-0-9.]+ [-0-9.]+$} [read $handle]]
  close $handle
  if { [llength $points] < 6 } {
    error "no underated_middle_at_slew table in $file"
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

# the middle of the top's own register arrivals
proc top_middle { } {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      lappend arrivals $arrival
    }
  }
  if { $arrivals == {} } {
    error "clock balance: no core_clk register of the top has a clock arrival"
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

proc copy_middle { iterm } {
  set pin [get_pins "[string map {/ \\/} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    error "clock balance: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$arrival + [partition_middle $::env(PARTITION_CLOCK_ARRIVALS) [get_property $pin slew_max]]}]
}

proc copies_middle { } {
  set total 0.0
  foreach item $::partition_clock_iterms {
    set total [expr {$total + [copy_middle [lindex $item 0]]}]
  }
  return [expr {$total / [llength $::partition_clock_iterms]}]
}

# a net never takes the name of a cell, which a netlist and its parasitics cannot tell apart
proc trunk_net { name } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $net setNonDefaultRule [$block findNonDefaultRule $::env(CLOCK_RULE)]
  return $net
}

proc trunk_cell { name master x y input output } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      $iterm connect $output
    } else {
      $iterm connect $input
    }
  }
  return $inst
}

# the cell of the list that brings the measure nearest zero, kept only if nearer than the cell in place
proc trim_cell { inst candidates measure } {
  set original [[$inst getMaster] getName]
  set best [list $original [expr {abs([eval $measure])}]]
  foreach name $candidates {
    if { $name == $original } {
      continue
    }
    replace_cell [get_cells [$inst getName]] $name
    estimate_parasitics -placement
    set trial [expr {abs([eval $measure])}]
    if { $trial < [lindex $best 1] - 0.002 } {
      set best [list $name $trial]
    }
  }
  replace_cell [get_cells [$inst getName]] [lindex $best 0]
  estimate_parasitics -placement
  return [lindex $best 0]
}

# A delay stage ahead of the loads on a net: a cell of the list goes in while it brings the measure nearer
# zero, up to a few stages.
proc delay_stages { net loads name x y candidates measure } {
  set added {}
  for { set stage 1 } { $stage <= 4 } { incr stage } {
    set before [expr {abs([eval $measure])}]
    if { $before < 0.01 } {
      break
    }
    set output [trunk_net ${name}_net_$stage]
    set cell [trunk_cell ${name}_$stage [lindex $candidates 0] [expr {$x + 6.0 * $stage}] $y $net $output]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    estimate_parasitics -placement
    set chosen [trim_cell $cell $candidates $measure]
    if { abs([eval $measure]) >= $before - 0.005 } {
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    lappend added "$chosen"
    set net $output
  }
  return $added
}

# The partitions' trunk: from the core_clk port a root cell, one halfway down, one above the partitions'
# middle, one halfway to each pair of clock pins, one between the pair and one before each pin, all strong
# clock inverters, six in a row, so that the copies are clocked early and alike. A first trunk of four clock
# buffers took 1.9 ns to the pins at the slow corner, with a slew of 0.51 ns at the two long branches. The
# balance is judged without derates on the middle of each copy's sink range and of the top's registers, and
# the later side is met by delay stages ahead of the earlier one: ahead of the tree builder's root when the
# copies are late, ahead of the trunk's middle cell when they are early.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong sky130_fd_sc_hd__clkinv_16
set delay_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set entry_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}

set port [$block findBTerm core_clk]
set port_net [$port getNet]
set builder_loads [$port_net getITerms]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# The tree builder's root lies wherever the builder put it, once 600 um from the port, and that wire on the
# port's net slowed the trunk's root and with it every copy by 0.26 ns. A clock buffer beside the port drives
# the builder's loads, so that the port's net stays short whatever the placement.
set head_net [trunk_net core_clock_head_net]
set head [trunk_cell core_clock_head sky130_fd_sc_hd__clkbuf_16 [expr {$port_x + 20.0}] [expr {$port_y - 30.0}] \
            $port_net $head_net]
foreach iterm $builder_loads {
  if { ![$iterm isOutputSignal] } {
    $iterm disconnect
    $iterm connect $head_net
  }
}

set pins {}
foreach item $::partition_clock_iterms {
  set box [[lindex $item 0] getBBox]
  lappend pins [list [lindex $item 0] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if { [llength $pins] < 2 } {
  error "clock balance: [llength $pins] partition clock pins were taken off the tree"
}
set pins [lsort -real -index 1 $pins]
set trunk_y [expr {[tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]] + 20.0}]
set center_x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins])}]
set root_y [expr {$port_y - 30.0}]

set trunk [trunk_net partition_clock_trunk]
set root [trunk_cell partition_clock_root $strong [expr {$port_x - 20.0}] $root_y $port_net $trunk]
set down_net [trunk_net partition_clock_down_net]
set down [trunk_cell partition_clock_down $strong $center_x [expr {($root_y + $trunk_y) / 2.0}] $trunk $down_net]
set middle_net [trunk_net partition_clock_middle]
set middle [trunk_cell partition_clock_center $strong $center_x $trunk_y $down_net $middle_net]
for { set first 0 } { $first < [llength $pins] } { incr first 2 } {
  set pair [lrange $pins $first [expr {$first + 1}]]
  set pair_x [expr {[tcl::mathop::+ {*}[lmap pin $pair { lindex $pin 1 }]] / double([llength $pair])}]
  set side [expr {$first / 2}]
  set half_net [trunk_net partition_clock_half_net_$side]
  trunk_cell partition_clock_half_$side $strong [expr {($center_x + $pair_x) / 2.0}] $trunk_y $middle_net $half_net
  set branch [trunk_net partition_clock_branch_$side]
  trunk_cell partition_clock_pair_$side $strong $pair_x $trunk_y $half_net $branch
  foreach pin $pair {
    lassign $pin iterm x y
    set index [lsearch -exact [lmap item $::partition_clock_iterms { lindex $item 0 }] $iterm]
    set entry_net [trunk_net partition_clock_entry_$index]
    set entry [trunk_cell partition_clock_delay_$index $strong $x [expr {$y + 8.0}] $branch $entry_net]
    $iterm connect $entry_net
    set entries($iterm) $entry
  }
}

unset_timing_derate
estimate_parasitics -placement
puts "clock balance: trunk built, copies' middle [format %.3f [copies_middle]] ns, top's middle [format %.3f [top_middle]] ns (placement estimate, no derates)"

# copies that come early against the latest copy get a smaller entry cell
set latest [tcl::mathfunc::max {*}[lmap item $::partition_clock_iterms { copy_middle [lindex $item 0] }]]
foreach item $::partition_clock_iterms {
  set iterm [lindex $item 0]
  if { [copy_middle $iterm] < $latest - 0.02 } {
    set chosen [trim_cell $entries($iterm) $entry_cells "expr {\[copy_middle $iterm\] - $latest}"]
    puts "clock balance: [[$iterm getInst] getName] entry $chosen"
  }
}

set measure {expr {[copies_middle] - [top_middle]}}
set gap [eval $measure]
if { $gap > 0.0 } {
  set loads [lmap iterm $builder_loads { if { [$iterm isOutputSignal] } continue; set iterm }]
  set root_box [[lindex $loads 0] getBBox]
  set added [delay_stages $head_net $loads core_clock_delay [expr {[$root_box xMin] / double($dbu)}] \
               [expr {[$root_box yMin] / double($dbu) - 12.0}] $delay_cells {expr {[top_middle] - [copies_middle]}}]
  puts "clock balance: ahead of the top's tree: $added"
} else {
  set added [delay_stages $trunk [list [$down findITerm A]] partition_clock_wait [expr {$port_x - 20.0}] \
               [expr {$port_y - 42.0}] $delay_cells $measure]
  puts "clock balance: ahead of the trunk's middle: $added"
}
foreach inst [$block getInsts] {
  if { [string match partition_clock_* [$inst getName]] || [string match core_clock_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach item $::partition_clock_iterms {
  set iterm [lindex $item 0]
  puts "clock balance: [[$iterm getInst] getName] behind [[$entries($iterm) getMaster] getName], middle\
    [format %+.3f [expr {[copy_middle $iterm] - [top_middle]}]] ns from the top's"
}
puts "clock balance: copies' middle [format %.3f [copies_middle]] ns, top's middle [format %.3f [top_middle]] ns"

set port_box [[lindex [[$block findBTerm ctl_clk] getBPins] 0] getBBox]
set x [expr {([$port_box xMin] / double($dbu)) + 20.0}]
set y [expr {[$port_box yMin] / double($dbu)}]

estimate_parasitics -placement
set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival ctl_clk]}]
set added 0
set before $gap
while { $gap > 0.0 && $added < 40 } {
  set before $gap
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_nets ctl_clk] \
    -location [list [expr {$x + 6.0 * $added}] $y] -buffer_name ctl_clk_delay -net_name ctl_clk_delay]
  set_dont_touch $buffer
  give_clock_rule $buffer
  incr added
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival ctl_clk]}]
}
# the last buffer stays only if it brought ctl_clk nearer
if { $added > 0 && abs($gap) > abs($before) } {
  set inst [$block findInst [get_full_name $buffer]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    } elseif { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if { $load != $inst } {
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr added -1
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival ctl_clk]}]
}
puts "clock balance: $added buffers ahead of ctl_clk, core_clk minus ctl_clk mean arrival [format %.3f $gap] ns"

# the derates back for the repairs that follow
read_sdc $::env(MEQ_SDC)
set_propagated_clock [all_clocks]
