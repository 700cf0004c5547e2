# scan chains stitched by location, after a first global placement: SCE to scan_en, each flop's SCD
# from the flop before it, a lockup latch where the clock domain changes, and no chain or domain run
# ending on a synchronizer's first stage. The chains of each clock domain run in a serpentine over the core.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the flow skips this placement when every pin is placed, so stitching makes its own
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# clock root of a pin: the port behind its buffers, inverters and clock gates
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set iterm "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set iterm $input
        break
      }
    }
    if { $iterm == "NULL" } {
      error "clock of [$inst getName] not traced"
    }
  }
  error "clock tree deeper than 64"
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# serpentine order: strips of 40 rows, west to east and back
proc serpentine { insts dbu } {
  set strip [expr {40 * 2.72 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}
dict for {clock insts} $domains {
  puts "scan: [llength $insts] flops on $clock"
}

# A synchronizer's first stage may feed only its second stage, so it never ends a chain or a clock
# domain's run within one, where the next element is a port or a lockup latch: the nearest flop that is
# not one goes last.
proc end_on_no_first_stage { flops what } {
  for { set index [expr {[llength $flops] - 1}] } { $index >= 0 } { incr index -1 } {
    if { ![string match *stage1* [[lindex $flops $index] getName]] } {
      break
    }
  }
  if { $index < 0 } {
    error "$what holds only synchronizer first stages"
  }
  return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# chains: the partition's flops are all on core_clk; at the top each chain takes one other domain
# between two halves of its core_clk flops
set chain_count $::env(SCAN_CHAINS)
set chain_first [expr {$::env(DESIGN_NAME) == "meq_top" ? 12 : 0}]
set core_flops [serpentine [dict get $domains core_clk] $dbu]
set others [lsort [lsearch -all -inline -not [dict keys $domains] core_clk]]
if { [llength $others] > $chain_count } {
  error "[llength $others] other clock domains for $chain_count chains"
}
set total 0
dict for {clock insts} $domains { incr total [llength $insts] }
# each chain within one flop of the others
set length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]

set chains {}
set taken 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set other {}
  if { $chain < [llength $others] } {
    set other [serpentine [dict get $domains [lindex $others $chain]] $dbu]
  }
  set chain_length [expr {$chain < $longer ? $length + 1 : $length}]
  set core_count [expr {$chain == $chain_count - 1 ? [llength $core_flops] - $taken : $chain_length - [llength $other]}]
  if { $core_count < 0 } {
    error "chain $chain: [llength $other] flops of another domain exceed its $chain_length"
  }
  set core_part [lrange $core_flops $taken [expr {$taken + $core_count - 1}]]
  incr taken $core_count
  set half [expr {[llength $core_part] / 2}]
  set first [lrange $core_part 0 [expr {$half - 1}]]
  set last [lrange $core_part $half end]
  if { $other != {} } {
    set first [end_on_no_first_stage $first "the first core_clk run of chain $chain"]
    set other [end_on_no_first_stage $other "the [lindex $others $chain] run of chain $chain"]
  }
  lappend chains [concat $first $other $last]
}

# stitch
set scan_en [port_net $block scan_en]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if { $vdd == "NULL" || $vss == "NULL" } {
  error "no VDD or VSS net to join the lockup latches to"
}
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [lindex $chains $chain]
  set port_index [expr {$chain_first + $chain}]

  set flops [end_on_no_first_stage $flops "chain $port_index"]

  set previous_net [port_net $block "scan_in\[$port_index\]"]
  set previous_clock ""
  set previous_clock_net "NULL"
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    set clock [clock_port $clock_pin]
    if { $previous_clock != "" && $clock != $previous_clock } {
      # the latches come after the supplies were joined, so they are joined here
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${port_index}_$lockups"]
      foreach {pin net} [list VPWR $vdd VPB $vdd VGND $vss VNB $vss] {
        [$latch findITerm $pin] connect $net
      }
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock_net
      set latch_net [odb::dbNet_create $block "scan_lockup_${port_index}_${lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_en
    set previous_net [output_net $block $inst Q]
    set previous_clock $clock
    set previous_clock_net [$clock_pin getNet]
  }

  # the chain output replaces the RTL's constant on its port
  set bterm [$block findBTerm "scan_out\[$port_index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous_net
  if { $old_net != "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0 } {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "scan: chain $port_index has [llength $flops] flops"
}
puts "scan: $lockups lockup latches"
