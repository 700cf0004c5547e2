# port budgets count from the mean clock arrival, which is known only now that the tree is built, and is
# read with the wires' estimates
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(MEQ_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/common/sram_clocks.tcl
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  source $::env(CLOCK_BALANCE_TCL)
}
if { [info exists ::env(RESET_ENABLES_TCL)] } {
  source $::env(RESET_ENABLES_TCL)
}
estimate_parasitics -placement
source $::env(PROJECT_FLOW)/common/keep_port_buffers.tcl
repair_timing_helper

# The tree builder gives its rule only to the upper half of the partition's tree levels, and the SRAMs now
# hang on leaves. Every clock net that drives more than register and latch clock pins (a buffer, a clock
# gate, an SRAM or a partition) takes the tree's rule, and only the nets at the registers go without it.
set rule [[ord::get_db_block] findNonDefaultRule $::env(CLOCK_RULE)]
if { $rule == "NULL" } {
  error "no non-default rule $::env(CLOCK_RULE)"
}
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getNonDefaultRule] != "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] || [string match *__diode_* [$master getName]] } {
      continue
    }
    set register [regexp {^sky130_fd_sc_hd__(df|sdf|edf|sedf|dlx|dlrt|dlrb)} [$master getName]]
    if { !$register || [[$iterm getMTerm] getName] ni {CLK CLK_N GATE GATE_N} } {
      $net setNonDefaultRule $rule
      incr ruled
      break
    }
  }
}
puts "clock rule: given to $ruled clock nets above the registers"

# room beside every cell on a net with the tree's spacing rule, so that the router keeps the rule at its pins
set spaced {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" && [$net getNonDefaultRule] != "NULL" } {
    foreach iterm [$net getITerms] {
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        lappend spaced [[$iterm getInst] getName]
      }
    }
  }
}
set spaced [lsort -unique $spaced]
puts "clock rule: [llength $spaced] cells padded"
set_placement_padding -instances [get_cells $spaced] -left $::env(CLOCK_RULE_PADDING) -right $::env(CLOCK_RULE_PADDING)

# clock gates stand in groups with the roots of their branches, where most ruled nets meet
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *dlclkp* [[$inst getMaster] getName]] } {
    lappend gated [$inst getName]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { ![[[$load getInst] getMaster] isBlock] } {
            lappend gated [[$load getInst] getName]
          }
        }
      }
    }
  }
}
set gated [lsort -unique $gated]
puts "clock rule: [llength $gated] clock gates and branch roots padded by $::env(CLOCK_GATE_PADDING) sites"
if { $gated != {} } {
  set_placement_padding -instances [get_cells $gated] -left $::env(CLOCK_GATE_PADDING) -right $::env(CLOCK_GATE_PADDING)
}
detailed_placement
set_placement_padding -instances [get_cells [concat $spaced $gated]] -left 0 -right 0
check_placement -verbose
