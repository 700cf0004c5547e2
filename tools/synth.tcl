# usage: gatesyn tools/synth.tcl
# settings come from the environment, which tools/tools.mk exports

set level    $::env(SYNTH_LEVEL)
set out_dir  $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# libraries: slow corner first, macros last
read_liberty $::env(SYNTH_STD_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF) $::env(SYNTH_STD_LEF) {*}$::env(SYNTH_MACRO_LEFS)

# flops map to plain cells, which the layout swaps for their scan twins
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_args [list -top $level -include $::env(SYNTH_RTL_DIR) -ignore_assertions]
foreach box $blackboxes {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_RTL_FILES)

# registers stay as written so that the register-level checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $::env(SYNTH_KEEP_MODULES)] > 0} {
  set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the top is built for speed: its balanced build left ripple adders in the combiner that missed the clock by 0.9 ns once placed
set goal balanced
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal $::env(SYNTH_GOAL)
}
synthesize -effort high -goal $goal -stages $out_dir/stages

report_results > $out_dir/results.txt
stat > $out_dir/stat.txt
report_design_area > $out_dir/area.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/netlist.v
