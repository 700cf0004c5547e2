source /opt/signoff/sdc.tcl

set core_period 9.412

# core_clk; each setup uncertainty is 3% of its period, rounded up to the picosecond
create_clock -name core_clk -period $core_period [get_ports core_clk]
set core_setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tap bank has only a typical view. Delays and setup are scaled by the kit's standard cells' own
# clock-to-output ratios at the views' table points, ss over tt late and ff over tt early, one pair for
# every corner (SRAM derates in the specification's margins)
set_timing_derate -early 0.58 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 2.29 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 2.29 -cell_check [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The views' hold is -0.056 ns, which the early factor makes -0.032 ns, but the sign-off takes an early
# check derate under 1 as easing the check. The SRAM clock pins carry the 0.024 ns as hold uncertainty, on
# top of the clocks' 50 ps. A clock pin given one check's uncertainty alone leaves the other check to each
# timer's own rule for pins and clocks, so these pins carry a setup uncertainty as well: core_clk's, the
# level's only clock.
set sram_clock_pins {}
foreach cell {sky130_sram_1kbyte_1rw1r_32x256_8} {
  set srams [get_cells -hierarchical -filter "ref_name == $cell"]
  lappend sram_clock_pins {*}[get_pins -of_objects $srams -filter "direction == input && name =~ clk*"]
}
set sram_setup_uncertainty $core_setup_uncertainty
set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clock_pins
set_clock_uncertainty -hold 0.074 $sram_clock_pins

# the timer takes pulse width from the view without the derate, so the scaled widths are given here
set_min_pulse_width 2.051 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "direction == input && name =~ clk*"]

# test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in functional operation, but the layout flow leaves it free so that the shift paths get hold repair too
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set data_inputs [get_ports {core_rst_n samp_* err_* hist_rvalid hist_rdata* tap_req tap_write tap_addr* tap_wdata* cfg_* scan_in* scan_en}]
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports core_clk]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
}
set_load 0.005 [all_outputs]

# the design limit is the cells' own, and it also binds the SRAM address and mask pins,
# whose 0.04 ns limit in their view no cell meets
set_max_transition 1.5 [current_design]

# partition ports, registered on both sides of the boundary
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.3 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 3.3 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# layout flow only: scan_en is left free there (see above), but it changes only between modes, with the
# clocks stopped or at the shift rate, so its setup against the functional clock is not a real path; the
# shift mode times its setup and hold with the shift budget. The timing views keep its setup arc, so
# that the shift mode of meq_top times the tree up to the scan-enable pins inside this level.
if {[info exists ::env(FLOW_SCAN_FREE)] && ![info exists ::abstract_view]} {
  set_false_path -setup -from [get_ports scan_en]
}
