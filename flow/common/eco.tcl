source $::env(SCRIPTS_DIR)/load.tcl

namespace eval eco {
  variable scenes {}
  variable spef_dir $::env(OBJECTS_DIR)/eco
}

# each corner's parasitics, extracted with that corner's own rules
proc eco::extract_corners { tag } {
  variable spef_dir
  file mkdir $spef_dir
  foreach {corner rules} $::env(ECO_EXTRACT_RULES) {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef_dir/${tag}_$corner.spef
    read_spef -corner $corner $spef_dir/${tag}_$corner.spef
  }
}

# late arrival of a clock's rising edge at a pin, at one corner
proc eco::clock_arrival { pin clock scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if { ![regexp "\\($clock \\^\\) r \[-0-9.e]+:(\[-0-9.e]+)" $text -> late] } {
    error "no arrival of $clock at [get_full_name $pin] at $scene"
  }
  return $late
}

# registers that exchange data between the two clocks, as {launch clock, launch clock pin, capture clock pin}
proc eco::crossing_pairs { moved reference } {
  set pairs {}
  foreach {from to} [list $moved $reference $reference $moved] {
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      set capture [get_property $path endpoint_clock_pin]
      if { [get_property $start is_port] || $capture == "" } {
        continue
      }
      set launch ""
      foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if { [get_property $pin is_register_clock] } {
          set launch $pin
        }
      }
      if { $launch == "" || [get_property [get_cells -of_objects $launch] is_macro] \
             || [get_property [get_cells -of_objects $capture] is_macro] } {
        continue
      }
      lappend pairs [list $from $launch $capture]
    }
  }
  return $pairs
}

# reference minus moved clock's arrival over the pairs, as {scene {least most}}
proc eco::crossing_spread { pairs moved reference } {
  variable scenes
  set spread {}
  foreach scene $scenes {
    set arrival {}
    set differences {}
    foreach pair $pairs {
      lassign $pair from launch capture
      set to [expr {$from == $moved ? $reference : $moved}]
      foreach pin [list $launch $capture] clock [list $from $to] {
        if { ![dict exists $arrival $pin] } {
          dict set arrival $pin [clock_arrival $pin $clock $scene]
        }
      }
      set difference [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
      lappend differences [expr {$from == $moved ? $difference : -$difference}]
    }
    dict set spread $scene [list [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
  return $spread
}

proc eco::worst { spread } {
  set worst 0.0
  dict for {scene range} $spread {
    foreach value $range {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

proc eco::clock_pin_slew { clock } {
  set worst 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc eco::limit_violations { } {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc eco::figures { } {
  variable scenes
  set figures {}
  foreach scene $scenes {
    dict set figures "setup WNS $scene" [format %.3f [worst_slack -max -scene $scene]]
    dict set figures "setup TNS $scene" [format %.3f [total_negative_slack -max -scene $scene]]
    dict set figures "hold WNS $scene" [format %.3f [worst_slack -min -scene $scene]]
    dict set figures "hold TNS $scene" [format %.3f [total_negative_slack -min -scene $scene]]
  }
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations" [sta::max_fanout_violation_count]
  return $figures
}

# a net's loads, antenna diodes aside
proc eco::loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco::partition_arrival { file slew } {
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

# the top's mean register arrival minus a partition copy's, from its clock pin's arrival and slew at the slow corner
proc eco::entry_offset { top_mean pin } {
  set slew [get_property $pin slew_max]
  set inside [eco::partition_arrival $::env(ECO_PARTITION_ARRIVALS) $slew]
  return [expr {$top_mean - [eco::clock_arrival $pin core_clk slow] - $inside}]
}

# Clock nets that lost the tree's rule in detailed routing, by the project's clock-rule check on a DEF of
# the database. A check that does not run stops the stage.
proc eco::rule_losses { tag } {
  set def $::env(OBJECTS_DIR)/eco_rule_$tag.def
  write_def $def
  catch { exec python3 $::env(ECO_RULE_SCRIPT) --dropped $::env(ECO_RULE_DROPPED) --lef {*}$::env(ECO_RULE_LEFS) \
            --halo {*}$::env(ECO_RULE_HALO) --level $::env(DESIGN_NAME) $def $::env(LOG_DIR)/5_2_route.log } output
  if { ![regexp -line {^(PASS|FAIL) clock-rules} $output] } {
    error "the clock-rule check did not run on $def: [string range $output end-2000 end]"
  }
  set lost {}
  foreach {- name} [regexp -all -inline -line {^\s+\S+: (\S+) lost its rule in detailed routing} $output] {
    lappend lost [string map {\\ {}} $name]
  }
  puts "eco: clock nets that lost the tree's rule, $tag: [llength $lost] [join $lost]"
  return $lost
}

# the instance that drives a net, or nothing
proc eco::net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list [$iterm getInst]]
    }
  }
  return {}
}

# the tree's non-default rule on the net that an inserted clock cell drives
proc eco::give_clock_rule { inst } {
  set rule [[ord::get_db_block] findNonDefaultRule $::env(CLOCK_RULE)]
  if { $rule == "NULL" } {
    error "no non-default rule $::env(CLOCK_RULE)"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getNet] setNonDefaultRule $rule
    }
  }
}

# each signal net's pins, with their cells' masters and places
proc eco::net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                       [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Antennas as the sign-off counts them: OpenROAD's checker on a DEF of the database. The router's own
# check credits a driver's diffusion where that checker does not, so it can pass a long wire into a
# macro pin that the sign-off fails. Returns the failing pins as {net instance pin}.
proc eco::strict_antennas { tag } {
  set dir $::env(OBJECTS_DIR)/eco_antennas_$tag
  file delete -force $dir
  file mkdir $dir
  write_def $dir/layout.def
  set script [open $dir/check.tcl w]
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    puts $script "read_lef $lef"
  }
  puts $script "read_def $dir/layout.def"
  set report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$tag.rpt
  file delete $report_file
  puts $script "check_antennas -report_file $report_file"
  close $script
  if { [catch { exec openroad -no_splash -no_init -threads 1 -exit $dir/check.tcl > $dir/check.log 2>@1 } message] } {
    error "the antenna check of the $tag layout did not run: $message (see $dir/check.log)"
  }
  if { ![file exists $report_file] } {
    error "the antenna check of the $tag layout wrote no report (see $dir/check.log)"
  }
  set failing {}
  set net ""
  set pin ""
  set report [open $report_file]
  while { [gets $report line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
    } elseif { [string match "*(VIOLATED)*" $line] } {
      if { $net == "" || $pin == "" } {
        error "an antenna violation in $report_file names no net or pin: $line"
      }
      set item [list $net [string range $pin 0 [expr {[string last / $pin] - 1}]] \
                  [string range $pin [expr {[string last / $pin] + 1}] end]]
      if { [lsearch -exact $failing $item] < 0 } {
        lappend failing $item
      }
    }
  }
  close $report
  puts "eco: antennas by the sign-off's rules, $tag: [llength $failing] failing pins"
  return $failing
}

# routed database, with the constraints read again behind the built trees
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input $::env(RESULTS_DIR)/5_3_fillcell.odb
set result $::env(RESULTS_DIR)/5_4_eco_unchecked.odb
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set eco::scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $eco::scenes {
  if { [lsearch -exact [dict keys $::env(ECO_EXTRACT_RULES)] $scene] < 0 } {
    error "no extraction rules are given for the corner $scene"
  }
}

# the parasitics come first, so that the register the port budgets count from is chosen on them
eco::extract_corners before
set ::clock_tree_built 1
read_sdc $::env(MEQ_SDC)
set_propagated_clock [all_clocks]
set figures_before [eco::figures]
set antennas_before [check_antennas]
set strict_before [eco::strict_antennas before]
set changes {}

# the balanced clocks at their crossings
set balance [expr {[info exists ::env(ECO_BALANCE_CLOCKS)] && [llength $::env(ECO_BALANCE_CLOCKS)] == 2}]
if { $balance } {
  lassign $::env(ECO_BALANCE_CLOCKS) moved reference
  set pairs [eco::crossing_pairs $moved $reference]
  if { $pairs == {} } {
    error "no register crosses between $moved and $reference"
  }
  set spread_before [eco::crossing_spread $pairs $moved $reference]
  set worst [eco::worst $spread_before]
  puts "eco: $reference minus $moved at [llength $pairs] crossings: $spread_before"
}

# session of edits
global_route -start_incremental
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [eco::net_pins $block]
set rule_lost [eco::rule_losses before]

# The partition copies and the top's own registers are balanced first, on the middles of their sink
# ranges at the slow corner without derates, each copy's range taken from the partition's table at its
# clock pin's slew. The shared delay cells go first: those ahead of the top's tree or ahead of the
# partitions' trunk are resized, one swap a pass, while that brings the copies' mean middle 5 ps or more
# nearer the top's and adds no slew or load violation. A copy that then comes early against the latest
# copy gets a smaller entry cell of its kind. No copy is slowed to meet the top. The top's registers all
# follow the cells ahead of its tree, so a sample of them gives its middle's shift.
proc eco::partition_middle { file slew } {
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

proc eco::copy_middle { pin } {
  set inside [eco::partition_middle $::env(ECO_PARTITION_ARRIVALS) [get_property $pin slew_max]]
  return [expr {[eco::clock_arrival $pin core_clk slow] + $inside}]
}

proc eco::top_middle { } {
  variable top_middle
  variable top_sample
  set shift 0.0
  foreach {pin before} $top_sample {
    set shift [expr {$shift + [eco::clock_arrival $pin core_clk slow] - $before}]
  }
  return [expr {$top_middle + $shift / ([llength $top_sample] / 2)}]
}

proc eco::copy_offsets { copies } {
  set top [eco::top_middle]
  return [lmap copy $copies { expr {[eco::copy_middle [lindex $copy 1]] - $top} }]
}

proc eco::mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set entry_before {}
set entry_after {}
if { [info exists ::env(ECO_PARTITION_ARRIVALS)] && $::env(ECO_PARTITION_ARRIVALS) != "" } {
  unset_timing_derate
  set copies {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "meq_stream" } {
      set pin [get_pins "[string map {/ \\/} [$inst getName]]/core_clk"]
      lappend copies [list $inst $pin [lindex [eco::net_driver [[$inst findITerm core_clk] getNet]] 0]]
    }
  }
  set arrivals {}
  set eco::top_sample {}
  set index 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate] } {
      continue
    }
    set arrival [eco::clock_arrival $pin core_clk slow]
    lappend arrivals $arrival
    if { [incr index] % 150 == 1 } {
      lappend eco::top_sample $pin $arrival
    }
  }
  set eco::top_middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  set offsets [eco::copy_offsets $copies]
  foreach copy $copies offset $offsets {
    dict set entry_before [[lindex $copy 0] getName] $offset
  }
  puts "eco: top's middle [format %.3f $eco::top_middle] ns, copies' middles from it [lmap offset $offsets { format %+.3f $offset }]"

  set shared {}
  foreach inst [$block getInsts] {
    if { [regexp {^(core_clock_delay|partition_clock_wait)_[0-9]+$} [$inst getName]] } {
      lappend shared $inst
    }
  }
  set candidates [lsort -unique [lmap cell [get_lib_cells $::env(ECO_BALANCE_CELLS)] { get_name $cell }]]
  set violations [eco::limit_violations]
  set gap [expr {abs([eco::mean [eco::copy_offsets $copies]])}]
  for { set pass 0 } { $pass < 4 && $shared != {} } { incr pass } {
    set best {}
    foreach inst $shared {
      set original [[$inst getMaster] getName]
      $inst setDoNotTouch 0
      foreach name $candidates {
        if { $name == $original || [get_property [lindex [get_lib_cells */$name] 0] is_inverter] } {
          continue
        }
        replace_cell [get_cells [$inst getName]] $name
        set trial [expr {abs([eco::mean [eco::copy_offsets $copies]])}]
        if { [eco::limit_violations] <= $violations && $trial < $gap - 0.005 && ($best == {} || $trial < [lindex $best 2]) } {
          set best [list $inst $name $trial]
        }
      }
      replace_cell [get_cells [$inst getName]] $original
      $inst setDoNotTouch 1
    }
    if { $best == {} } {
      break
    }
    lassign $best inst name gap
    lappend changes "resized [$inst getName] from [[$inst getMaster] getName] to $name"
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $name
    $inst setDoNotTouch 1
  }

  set entry_candidates [lsort -unique [lmap cell [get_lib_cells $::env(ECO_ENTRY_CELLS)] { get_name $cell }]]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set offsets [eco::copy_offsets $copies]
    set latest [tcl::mathfunc::max {*}$offsets]
    set resized 0
    foreach copy $copies offset $offsets {
      lassign $copy inst pin driver
      if { $offset >= $latest - 0.02 || $driver == "" } {
        continue
      }
      set original [[$driver getMaster] getName]
      set inverter [get_property [lindex [get_lib_cells */$original] 0] is_inverter]
      set best [list $original [expr {$latest - $offset}]]
      $driver setDoNotTouch 0
      foreach name $entry_candidates {
        if { $name == $original || [get_property [lindex [get_lib_cells */$name] 0] is_inverter] != $inverter } {
          continue
        }
        replace_cell [get_cells [$driver getName]] $name
        set trial [expr {abs($latest - [eco::copy_middle $pin] + [eco::top_middle])}]
        if { [eco::limit_violations] <= $violations && $trial < [lindex $best 1] - 0.005 } {
          set best [list $name $trial]
        }
      }
      replace_cell [get_cells [$driver getName]] [lindex $best 0]
      $driver setDoNotTouch 1
      if { [lindex $best 0] != $original } {
        lappend changes "resized [$driver getName] before [$inst getName] from $original to [lindex $best 0]"
        set resized 1
      }
    }
    if { !$resized } {
      break
    }
  }
  foreach copy $copies offset [eco::copy_offsets $copies] {
    dict set entry_after [[lindex $copy 0] getName] $offset
    puts "eco: [[lindex $copy 0] getName] middle [format %+.3f [dict get $entry_before [[lindex $copy 0] getName]]] to [format %+.3f $offset] ns from the top's"
  }
  set ::clock_tree_built 1
  read_sdc $::env(MEQ_SDC)
  set_propagated_clock [all_clocks]
}

# the crossings again, since the partitions' balance may move the top's registers
if { $balance } {
  set worst [eco::worst [eco::crossing_spread $pairs $moved $reference]]
}

# The moved clock's trunk runs from its source through cells with one load each to its first branch. The
# trunk's cells that drive one load are resized, one swap a pass, while that lowers the worst difference by
# 5 ps or more, adds no slew or load violation and no more than 10 ps of slew at the clock's register pins.
# These cells set the arrival at every register of the clock alike, and the tree below them is left alone.
# A trunk without such a cell gets a buffer at its source.
if { $balance && $worst > $::env(ECO_BALANCE_AIM) } {
  set candidates [lsort -unique [lmap cell [get_lib_cells $::env(ECO_BALANCE_CELLS)] { get_name $cell }]]
  set source_net [$block findNet [get_full_name [get_nets -of_objects [lindex [get_property [get_clocks $moved] sources] 0]]]]
  set trunk {}
  set net $source_net
  while { 1 } {
    set loads [eco::loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if { $cell == "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
      break
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { [llength [eco::loads $net]] == 1 } {
      lappend trunk $inst
    }
  }
  if { $trunk == {} } {
    foreach buffer_cell $candidates {
      if { [get_property [lindex [get_lib_cells */$buffer_cell] 0] is_buffer] } {
        break
      }
    }
    set inserted [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$source_net getName]] \
                    -buffer_name ${moved}_eco_delay -net_name ${moved}_eco_delay]
    set inst [$block findInst [get_name $inserted]]
    $inst setDoNotTouch 1
    eco::give_clock_rule $inst
    lappend trunk $inst
    lappend changes "inserted [$inst getName] ($buffer_cell) after the $moved source"
  }

  set untouchable {}
  foreach inst $trunk {
    if { [$inst isDoNotTouch] } {
      lappend untouchable $inst
      $inst setDoNotTouch 0
    }
  }
  set violations [eco::limit_violations]
  set slew [eco::clock_pin_slew $moved]
  for { set pass 0 } { $pass < [llength $trunk] } { incr pass } {
    set best {}
    foreach inst $trunk {
      set original [[$inst getMaster] getName]
      set inverter [get_property [lindex [get_lib_cells */$original] 0] is_inverter]
      foreach name $candidates {
        if { $name == $original || [get_property [lindex [get_lib_cells */$name] 0] is_inverter] != $inverter } {
          continue
        }
        replace_cell [get_cells [$inst getName]] $name
        set trial [eco::worst [eco::crossing_spread $pairs $moved $reference]]
        if { [eco::limit_violations] <= $violations && [eco::clock_pin_slew $moved] <= $slew + 0.010
             && $trial < $worst - 0.005 && ($best == {} || $trial < [lindex $best 2]) } {
          set best [list $inst $name $trial]
        }
      }
      replace_cell [get_cells [$inst getName]] $original
    }
    if { $best == {} } {
      break
    }
    lassign $best inst name worst
    lappend changes "resized [$inst getName] from [[$inst getMaster] getName] to $name"
    replace_cell [get_cells [$inst getName]] $name
  }
  foreach inst $untouchable {
    $inst setDoNotTouch 1
  }
  # a buffer put at the source that leaves the crossings no better than before comes out again
  if { [info exists inserted] && [eco::worst [eco::crossing_spread $pairs $moved $reference]] >= [eco::worst $spread_before] } {
    lappend changes "removed [get_name $inserted] again, as it left the crossings no better"
    remove_buffers [get_cells [get_name $inserted]]
    set trunk {}
  }
  puts "eco: trunk of [llength $trunk] resizable cells, planned [eco::crossing_spread $pairs $moved $reference]"
} elseif { $balance } {
  puts "eco: $moved is within [format %.3f $::env(ECO_BALANCE_AIM)] ns of $reference, its trunk stays"
}

# A pin that fails the sign-off's antenna rule gets a buffer of its own beside it, so that the long wire
# ends on the buffer's larger input and the pin's new net is short. The repairs below then see it.
set dbu [$block getDbUnitsPerMicron]
foreach item $strict_before {
  lassign $item net_name inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set pin [get_pins "[string map {/ \\/} $inst_name]/$pin_name"]
  if { [llength $pin] != 1 } {
    error "antenna repair: pin $inst_name/$pin_name not found in the timer"
  }
  set inserted [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin -location $location \
                  -buffer_name eco_antenna -net_name eco_antenna]
  lappend changes "inserted [get_name $inserted] before $inst_name/$pin_name on $net_name, whose wire failed the sign-off's antenna rule"
}

# the last repairs, where a limit or a slack on the extracted parasitics is missed
if { [eco::limit_violations] > 0 } {
  lappend changes "limit repair from [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if { [worst_slack -max] < $::env(ECO_SETUP_MARGIN) } {
  lappend changes "setup repair from [format %.3f [worst_slack -max]] ns"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if { [worst_slack -min] < $::env(ECO_HOLD_MARGIN) } {
  lappend changes "hold repair from [format %.3f [worst_slack -min]] ns"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
    dict set changed $name 1
  }
}
set removed 0
foreach name [dict keys $masters] {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}

set rerouted 0
set router_violations 0
set antennas_after $antennas_before
if { [dict size $changed] == 0 && $removed == 0 && $rule_lost == {} } {
  # nothing changed: the input stands as the result, so that the final stage is not redone
  file copy -force $input $result
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  foreach path [list $result $::env(RESULTS_DIR)/5_4_eco.sdc] {
    file mtime $path [clock seconds]
  }
  set figures_after $figures_before
  if { $balance } {
    set spread_after $spread_before
  }
} else {
  # only new and resized cells move
  if { [info exists ::env(PRE_GLOBAL_ROUTE_TCL)] } {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $changed [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The hook's padding keeps the moved cells off the cells that it pads. The routed layout already has
  # diodes beside those, so placement is checked without it, as the flow's own fill stage checks it.
  set used {}
  foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
  }
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters [dict keys $used] -left 0 -right 0
  check_placement

  # the wires of nets whose pins changed or moved are routed again
  dict for {name items} [eco::net_pins $block] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $items } {
      set wire [[$block findNet $name] getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  # and so are the clock nets that lost the tree's rule, now that the rest of the routing stands
  foreach name $rule_lost {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental

  set obstructions [$block getObstructions]
  if { [info exists ::env(PRE_DETAIL_ROUTE_TCL)] } {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
  for { set round 0 } { $antennas_after > 0 && $round < 3 } { incr round } {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
  }
  set rule_rounds 0
  for { set lost [eco::rule_losses after] } { $lost != {} && $rule_rounds < 3 } { incr rule_rounds } {
    global_route -start_incremental
    foreach name $lost {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set lost [eco::rule_losses "after_$rule_rounds"]
  }
  if { $rule_lost != {} || $rule_rounds > 0 } {
    lappend changes "routed again the clock nets that lost the tree's rule ([join $rule_lost]), in $rule_rounds more rounds; [llength $lost] left"
  }
  set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

  # the hook's keep-outs guide only the router
  foreach obstruction [$block getObstructions] {
    if { [lsearch -exact $obstructions $obstruction] < 0 } {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set report [open $drc_report]
  set router_violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if { $router_violations == 0 && [file size $drc_report] > 0 } {
    error "$drc_report is not empty, but no violation in it is parsed"
  }

  if { [env_var_exists_and_non_empty FILL_CELLS] } {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement

  eco::extract_corners after
  set figures_after [eco::figures]
  if { $balance } {
    set spread_after [eco::crossing_spread [eco::crossing_pairs $moved $reference] $moved $reference]
  }
  write_db $result
  write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
}
set strict_after [expr {[dict size $changed] == 0 && $removed == 0 ? $strict_before : [eco::strict_antennas after]}]

# report
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $report "ECO on [file tail $input], parasitics extracted for each corner ($::env(ECO_EXTRACT_RULES))\n"
if { $balance } {
  puts $report "$reference minus $moved clock arrival at [llength $pairs] crossing register pairs (ns), aim [format %.3f $::env(ECO_BALANCE_AIM)]"
  puts $report [format "%-10s %-22s %-22s" corner before after]
  foreach scene $eco::scenes {
    lassign [dict get $spread_before $scene] low high
    lassign [dict get $spread_after $scene] new_low new_high
    puts $report [format "%-10s %-22s %-22s" $scene [format "%.3f to %.3f" $low $high] [format "%.3f to %.3f" $new_low $new_high]]
  }
  puts $report [format "%-10s %-22.3f %-22.3f\n" worst [eco::worst $spread_before] [eco::worst $spread_after]]
} else {
  puts $report "no clocks to balance at this level\n"
}
if { $entry_before != {} } {
  puts $report "each partition copy's sink middle minus the top's registers' middle at the slow corner, without derates (ns)"
  dict for {name value} $entry_before {
    puts $report [format "%-26s %-10.3f %-10.3f" $name $value [dict get $entry_after $name]]
  }
  puts $report ""
}
puts $report [format "%-26s %-10s %-10s" figure before after]
dict for {name value} $figures_before {
  puts $report [format "%-26s %-10s %-10s" $name $value [dict get $figures_after $name]]
}
puts $report "\nchanges: [expr {$changes == {} ? {none} : {}}]"
foreach change $changes {
  puts $report "  $change"
}
puts $report "cells new or resized [dict size $changed], removed $removed; nets routed again $rerouted"
puts $report "router violations $router_violations; antenna violations $antennas_before before, $antennas_after after"
puts $report "pins failing the sign-off's antenna rule [llength $strict_before] before, [llength $strict_after] after"
close $report
puts [exec cat $::env(REPORTS_DIR)/5_4_eco.rpt]

# The stage fails on any router violation and on antenna violations that it adds. Those that the routed
# input already had are reported and left to the sign-off's antenna check, which fails on them.
if { $router_violations > 0 || $antennas_after > $antennas_before } {
  error "the ECO leaves $router_violations router violations and $antennas_after antenna violations ($antennas_before before)"
}
if { [llength $strict_after] > 0 } {
  error "the ECO leaves [llength $strict_after] pins that fail the sign-off's antenna rule: $strict_after"
}
if { $antennas_after > 0 } {
  utl::warn FLW 1 "$antennas_after antenna violations of the routed input are left"
}
if { ![design_is_routed] } {
  error "the ECO leaves nets unrouted"
}
file rename -force $result $::env(RESULTS_DIR)/5_4_eco.odb
