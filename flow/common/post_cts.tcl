# port budgets count from the mean clock arrival, which is known only now that the tree is built
set ::clock_tree_built 1
read_sdc $::env(MEQ_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  source $::env(CLOCK_BALANCE_TCL)
}
estimate_parasitics -placement
source $::env(PROJECT_FLOW)/common/keep_port_buffers.tcl
repair_timing_helper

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
set_placement_padding -instances [get_cells $spaced] -left 2 -right 2
detailed_placement
set_placement_padding -instances [get_cells $spaced] -left 0 -right 0
check_placement -verbose
