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
detailed_placement
check_placement -verbose
