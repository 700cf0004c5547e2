source /opt/signoff/sdc.tcl

set shift_period 40.0
set shift_setup_uncertainty [expr {0.03 * $shift_period}]

# core_clk from the tester
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks core_clk]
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
set sram_setup_uncertainty $shift_setup_uncertainty
set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clock_pins
set_clock_uncertainty -hold 0.074 $sram_clock_pins

# the timer takes pulse width from the view without the derate, so the scaled widths are given here
set_min_pulse_width 2.051 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "direction == input && name =~ clk*"]

# shift: test mode on. scan_en is no constant here: its changes on entering and leaving shift are timed
# as a core_clk input with the shift budget, so that its tree settles within a shift cycle and holds
set_case_analysis 1 [get_ports test_mode]

# the tester holds the reset inactive while it shifts
set_case_analysis 1 [get_ports core_rst_n]

# drivers and loads
set data_inputs [get_ports {samp_* err_* hist_rvalid hist_rdata* tap_req tap_write tap_addr* tap_wdata* cfg_* scan_in* scan_en}]
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports core_clk]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
}
set_load 0.005 [all_outputs]

# the design limit is the cells' own, and it also binds the SRAM address and mask pins,
# whose 0.04 ns limit in their view no cell meets
set_max_transition 1.5 [current_design]

# scan and partition ports, 30% of the shift period each way
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 12.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 12.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
