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
estimate_parasitics -placement
if { [llength [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__clkbuf*"]] > 0 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name meq_stream_$corner $::env(ABSTRACT_OUT)/meq_stream_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/meq_stream.lef
}
