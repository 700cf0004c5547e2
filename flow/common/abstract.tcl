# a level's timing view of one corner and its abstract, one corner per session, because with several
# corners loaded every view gets the slow corner's clock-to-output; set_driving_cell stays out of the view
set corner $::env(ABSTRACT_CORNER)
read_liberty $::env(ABSTRACT_STD_LIB)
foreach lib $::env(ABSTRACT_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
set level [[ord::get_db_block] getName]

set ::abstract_view 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A placed partition has no clock tree yet, and its single clock net of some 3,700 sinks gave the view
# 21 ns of insertion and 28 ns of clock-to-output. A tree is built here, in this session only, so that
# the view carries a tree's insertion and clock slew; the database is not written back.
if { $::env(ABSTRACT_SPEF) != "" } {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  set tree_built 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
      set tree_built 1
      break
    }
  }
  if { !$tree_built } {
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
      -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
  }
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_latency > $::env(ABSTRACT_OUT)/latency_$corner.txt

write_timing_model -library_name ${level}_$corner $::env(ABSTRACT_OUT)/${level}_$corner.lib

# The registers' clock arrivals behind the clock pin, which the view gives only as its shortest and longest
# path, with the derates early and late. The top trims each copy's entry delay against their mean, and the
# figures without the derates show the balance inside the level.
proc register_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if { $arrivals == {} } {
    error "no register clock pin"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set arrivals [open $::env(ABSTRACT_OUT)/${level}_clock_$corner.txt w]
lassign [register_arrivals] count mean least most
puts $arrivals "registers $count"
puts $arrivals [format "late_mean %.4f\nlate_least %.4f\nlate_most %.4f" $mean $least $most]

# the level's tree is slower behind a slower clock edge at its pin (0.47 ns more a ns of slew at ss)
foreach clock_port [get_ports -quiet core_clk] {
  foreach slew {0.0 0.1 0.2 0.4 0.8} {
    set_input_transition $slew $clock_port
    puts $arrivals [format "late_mean_at_slew %.1f %.4f" $slew [lindex [register_arrivals] 1]]
  }
  set_input_transition 0.0 $clock_port
}
unset_timing_derate
lassign [register_arrivals] count mean least most
puts $arrivals [format "underated_mean %.4f\nunderated_least %.4f\nunderated_most %.4f" $mean $least $most]

# the middle of every clock sink's range, SRAM clock pins included, without derates, against the pin's slew:
# the top trims each copy on it
proc sink_range { } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_clock_gate] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach clock_port [get_ports -quiet core_clk] {
  foreach slew {0.0 0.1 0.2 0.4 0.8} {
    set_input_transition $slew $clock_port
    lassign [sink_range] least most
    puts $arrivals [format "underated_middle_at_slew %.1f %.4f %.4f %.4f" $slew [expr {($least + $most) / 2.0}] $least $most]
  }
  set_input_transition 0.0 $clock_port
}
close $arrivals
if { $corner != "slow" } {
  exit
}

# The grid's pins hold only its own met5 straps, while a level has more met5 supply shapes: the bridges
# to its core's edges, its partitions' straps and the straps over its SRAMs. With ABSTRACT_SUPPLY_PINS set,
# each such shape that no pin covers is added to its pin in this session, so that the level above sees
# where it can feed the level and which met5 tracks are taken; the database is not written back. The
# partition's view for the top is written without it, since the top was laid out on that view.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set supply_bterms {}
if { [info exists ::env(ABSTRACT_SUPPLY_PINS)] } {
  set supply_bterms [$block getBTerms]
}
foreach bterm $supply_bterms {
  set net [$bterm getNet]
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set covered {}
  foreach box [$pin getBoxes] {
    if { [$box getTechLayer] == $met5 } {
      lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $met5 } {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == $met5 } {
          set rect [$box getBox]
          [$inst getTransform] apply $rect
          lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }

  set added 0
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    set inside 0
    foreach cover $covered {
      lassign $cover cx1 cy1 cx2 cy2
      if { $x1 >= $cx1 && $y1 >= $cy1 && $x2 <= $cx2 && $y2 <= $cy2 } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      odb::dbBox_create $pin $met5 $x1 $y1 $x2 $y2
      lappend covered $shape
      incr added
    }
  }
  puts "supply pin [$bterm getName]: $added met5 shapes added to [llength [$pin getBoxes]]"
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/${level}_bloated.lef
