# boundary paths of meq_top at one corner, timed either flat on both levels' routed netlists and parasitics or
# in a harness that holds meq_top as one cell of its timing view; one line per port group, for
# scripts/handoff_compare.py
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)

proc fail {reason} {
  puts "FAIL handoff-compare $::mode $::corner: $reason"
  exit 1
}

foreach lib $::env(COMPARE_LIBS) {
  if { [catch { read_liberty $lib } error] } {
    fail "$lib does not load: $error"
  }
}

# {clock {pins}} of the port delays in an SDC that count from a register's clock pin
proc reference_pins { path } {
  if { [catch { open $path } handle] } {
    fail "$path does not open: $handle"
  }
  set references {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^set_(in|out)put_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction clock pin] } {
      dict lappend references $clock $pin
    }
  }
  close $handle
  if { [dict size $references] == 0 } {
    fail "no port delay counts from a register in $path"
  }
  dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if { [llength $pins] != 1 } {
      fail "$clock counts its port delays from [llength $pins] registers in $path"
    }
    dict set references $clock [lindex $pins 0]
  }
  return $references
}

# the pin's late and early rising clock arrival
proc arrival { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 || [get_full_name $pin] != $name } {
    fail "$name names no single pin"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    fail "no clock arrival at $name"
  }
  return [format "late %.4f early %.4f" $late $early]
}

# netlists: the partition's module under each of its instances, or the harness around the timing view
if { $mode == "flat" } {
  if { [catch { read_verilog $::env(COMPARE_PARTITION_NETLIST); read_verilog $::env(COMPARE_TOP_NETLIST); link_design meq_top } error] } {
    fail "the netlists do not link: $error"
  }

  # the top's hand-off SDC counts its budgets from a register of the top alone, whose arrival in the flat
  # design is read beside the flat reference
  set handoff_references [reference_pins $::env(COMPARE_HANDOFF_SDC)]
  dict for {clock pin} $handoff_references {
    if { [llength [get_pins -quiet $pin]] != 1 } {
      fail "$pin of $::env(COMPARE_HANDOFF_SDC) names no single pin of the flat design"
    }
  }
} else {
  if { [catch { read_verilog $::env(COMPARE_NETLIST); link_design meq_top_harness } error] } {
    fail "the harness does not link: $error"
  }
  set view [get_cells -quiet u_top]
  if { $view == "" || [get_property $view ref_name] != "meq_top" } {
    fail "the harness holds no meq_top"
  }
  # a pin of the harness that the view lacks stays unconnected, and its paths would be missing
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [get_pins -quiet u_top/$name] == "" } {
      fail "the timing view has no pin $name"
    }
  }
}

# the flat session's parasitics, read before the constraints as the flat timing check reads them, so that its
# port budgets count from the register nearest the mean clock arrival with the wire delays. Any message of
# the reader fails the session, since a node that it cannot place takes its wires out of the timing.
proc read_parasitics { spef args } {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $spef } error]
  set messages [string trim [sta::redirect_string_end]]
  if { $failed } {
    fail "$spef does not load $args: $error"
  }
  if { $messages != "" } {
    set messages [split $messages "\n"]
    fail "$spef $args: [llength $messages] messages of the reader, the first: [lindex $messages 0]"
  }
}

if { $mode == "flat" } {
  read_parasitics $::env(COMPARE_TOP_SPEF)
  foreach inst [get_cells *] {
    if { [get_property $inst ref_name] == "meq_stream" } {
      read_parasitics $::env(COMPARE_PARTITION_SPEF) -path [get_full_name $inst]
    }
  }
}

# constraints with the built trees propagated; the harness reads the delays shifted to the mean clock arrival
set ::clock_tree_built 1
if { [catch { read_sdc $::env(COMPARE_SDC) } error] } {
  fail "$::env(COMPARE_SDC) does not load: $error"
}
set_propagated_clock [all_clocks]

# the harness's first session only writes its constraints as the timer holds them, so that the port
# delays counted from the mean clock arrival can be found and shifted
if { $mode == "harness-sdc" } {
  write_sdc -no_timestamp $::env(COMPARE_OUT).part
  file rename -force $::env(COMPARE_OUT).part $::env(COMPARE_OUT)
  exit
}
set out [open $::env(COMPARE_OUT).part w]

if { $mode == "flat" } {
  # the register that each port budget counts from, and its clock arrival, which the harness adds to its
  # delays, with the mean arrival that it stands nearest
  set written [file join [file dirname $::env(COMPARE_OUT)] flat_$corner.sdc]
  write_sdc -no_timestamp $written
  set references [reference_pins $written]
  dict for {clock pin} $references {
    if { [catch { mean_clock_arrival $clock } mean] || ![string is double -strict $mean] } {
      fail "no mean clock arrival of $clock: $mean"
    }
    puts $out [format "reference %s %s mean %.4f pin %s" $clock [arrival $pin] $mean $pin]
  }
  if { [lsort [dict keys $references]] != [lsort [dict keys $handoff_references]] } {
    fail "the flat constraints count from registers of [dict keys $references], the hand-off SDC of [dict keys $handoff_references]"
  }
  dict for {clock pin} $handoff_references {
    puts $out [format "handoff-reference %s %s pin %s" $clock [arrival $pin] $pin]
  }
}

# port groups as the constraints set their budgets
set groups [list \
  rx0 [get_ports {rx_data0* rx_mark0 rx_skip0}] \
  rx1 [get_ports {rx_data1* rx_mark1 rx_skip1}] \
  rx2 [get_ports {rx_data2* rx_mark2 rx_skip2}] \
  tx [get_ports {tx_data* tx_mark* tx_skip*}] \
  samples [get_ports samp_*] \
  soft [get_ports soft_*] \
  axi [get_ports s_axi_*] \
  resets [get_ports {core_rst_n ctl_rst_n rx_rst_n*}] \
  test [get_ports {test_mode scan_en scan_in* scan_out*}]]

# worst path into the registers from the group's inputs and out of the registers to its outputs; each
# path is read before the next search, which frees the paths of the one before
proc worst { ports side } {
  set best ""
  foreach direction {input output} option {-from -to} {
    set ends [get_ports -quiet -filter "direction == $direction" $ports]
    if { $ends == {} } {
      continue
    }
    foreach path [find_timing_paths $option $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if { ![string is double -strict $slack] } {
        fail "unparsed slack '$slack'"
      }
      if { $best == "" || $slack < [lindex $best 0] } {
        set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if { $best == "" } {
    return "none - -"
  }
  lassign $best slack start end
  return [format "%.4f %s %s" $slack $start $end]
}

foreach {name ports} $groups {
  if { [llength $ports] == 0 } {
    fail "group $name has no ports"
  }
  puts $out "group $name ports [llength $ports] setup [worst $ports max] hold [worst $ports min]"
}
puts $out "end"
close $out
file rename -force $::env(COMPARE_OUT).part $::env(COMPARE_OUT)
puts "PASS handoff-compare $mode $corner"
