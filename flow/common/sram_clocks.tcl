# Each SRAM clock pin gets a copy of a leaf cell of its own clock's register tree, fed from the same net as
# that leaf, so the SRAM is clocked at the leaf's depth while the leaf's registers carry no wire to it. The
# leaves differ in depth (those that feed clock gates end early), and some SRAM pins lie far from any flop,
# so the copy of each of the four nearest leaves that clock flops is tried on placement estimates beside the
# leaf, midway and beside the pin, in the leaf's size and in the largest of its family, and the pin keeps the
# one that brings it nearest the mean arrival of the clock's registers.
proc register_mean_arrival { clock } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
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
    error "sram clocks: no register of $clock has a clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# a place just outside the macro's halo, level with the pin
proc beside_pin { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {8 * $dbu}]
  set edges [list [expr {$y - [$macro yMin]}] bottom [expr {[$macro yMax] - $y}] top \
               [expr {$x - [$macro xMin]}] left [expr {[$macro xMax] - $x}] right]
  set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  switch $nearest {
    bottom { set y [expr {[$macro yMin] - $step}] }
    top { set y [expr {[$macro yMax] + $step}] }
    left { set x [expr {[$macro xMin] - $step}] }
    right { set x [expr {[$macro xMax] + $step}] }
  }
  return [list $x $y]
}

proc leaf_copy { leaf iterm name share strong } {
  set block [ord::get_db_block]
  foreach candidate [$leaf getITerms] {
    if { [$candidate isOutputSignal] } {
      set driver [$candidate getInst]
    }
  }
  set master [$driver getMaster]
  if { $strong } {
    set largest [regsub {_[0-9]+$} [$master getName] _16]
    set found [[ord::get_db] findMaster $largest]
    if { $found != "NULL" } {
      set master $found
    }
  }
  set copy [odb::dbInst_create $block $master $name]
  lassign [beside_pin $iterm] pin_x pin_y
  lassign [$driver getLocation] driver_x driver_y
  set x [expr {round($driver_x + $share * ($pin_x - $driver_x))}]
  set y [expr {round($driver_y + $share * ($pin_y - $driver_y))}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  # the net must not share the cell's name, which a netlist cannot hold
  set net [odb::dbNet_create $block [string map {_buf_ _net_} $name]]
  $net setSigType CLOCK
  foreach source [$driver getITerms] {
    set mterm [$source getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$source isOutputSignal] } {
      [$copy findITerm [$mterm getName]] connect $net
    } elseif { [$source getNet] != "NULL" } {
      [$copy findITerm [$mterm getName]] connect [$source getNet]
    }
  }
  $iterm connect $net
  return $copy
}

proc drop_copy { copy iterm } {
  set net [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $net
}

proc join_sram_clocks { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry $::sram_clock_iterms {
    lassign $entry iterm clock
    set mean [register_mean_arrival $clock]
    lassign [beside_pin $iterm] x y
    set leaves {}
    foreach net [$block getNets] {
      if { ![string match "clknet_leaf_*_$clock" [$net getName]] } {
        continue
      }
      set distance ""
      foreach load [$net getITerms] {
        if { [$load isOutputSignal] || ![regexp {__(df|sdf|edf|sedf)} [[[$load getInst] getMaster] getName]] } {
          continue
        }
        set pin_box [$load getBBox]
        set gap [expr {abs([$pin_box xMin] - $x) + abs([$pin_box yMin] - $y)}]
        if { $distance == "" || $gap < $distance } {
          set distance $gap
        }
      }
      if { $distance != "" } {
        lappend leaves [list $net $distance]
      }
    }
    if { $leaves == {} } {
      error "sram clocks: no register-tree leaf of $clock for [[$iterm getInst] getName]"
    }
    set name "[string map {/ \\/} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set copy_name "sram_clock_buf_[incr count]_$clock"
    set best {}
    foreach leaf [lrange [lsort -integer -index 1 $leaves] 0 3] {
      lassign $leaf net distance
      foreach {share strong} {0.0 0 0.5 0 1.0 0 0.0 1 0.5 1 1.0 1} {
        set copy [leaf_copy $net $iterm $copy_name $share $strong]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if { ![string is double -strict $arrival] } {
          error "sram clocks: no clock arrival at $name behind a copy of [$net getName]"
        }
        if { $best == {} || abs($arrival - $mean) < abs([lindex $best 4] - $mean) } {
          set best [list $net $distance $share $strong $arrival]
        }
        drop_copy $copy $iterm
      }
    }
    lassign $best net distance share strong arrival
    set copy [leaf_copy $net $iterm $copy_name $share $strong]
    $copy setDoNotTouch 1
    puts "sram clocks: $name behind $copy_name, a copy of the leaf of [$net getName] whose nearest flop is\
      [format %.1f [expr {$distance / double($dbu)}]] um away, as [[$copy getMaster] getName] [expr {round($share * 100)}]% of\
      the way to the pin, arrival [format %.3f $arrival] ns against the registers' [format %.3f $mean] ns"
  }
  estimate_parasitics -placement
}
join_sram_clocks
