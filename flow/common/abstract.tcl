# the partition's views for the top, one corner per session, because with several corners loaded
# every view gets the slow corner's clock-to-output; set_driving_cell stays out of the view
set corner $::env(ABSTRACT_CORNER)
read_liberty $::env(ABSTRACT_STD_LIB)
foreach lib $::env(ABSTRACT_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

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

write_timing_model -library_name meq_stream_$corner $::env(ABSTRACT_OUT)/meq_stream_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/meq_stream_bloated.lef
}
