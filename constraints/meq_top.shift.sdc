source /opt/signoff/sdc.tcl

set shift_period 40.0
set shift_setup_uncertainty [expr {0.03 * $shift_period}]

# all five clocks from the tester, in phase at the pins
foreach clock {core_clk ctl_clk rx_clk0 rx_clk1 rx_clk2} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
  set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view. Delays and setup are scaled by the kit's standard cells' own
# clock-to-output ratios at the views' table points, ss over tt late and ff over tt early, one pair for
# every corner (SRAM derates in the specification's margins)
set_timing_derate -early 0.58 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 2.29 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 2.29 -cell_check [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# The views' hold is -0.056 ns, which the early factor makes -0.032 ns, but the sign-off takes an early
# check derate under 1 as easing the check. The SRAM clock pins carry the 0.024 ns as hold uncertainty, on
# top of the clocks' 50 ps. A clock pin given one check's uncertainty alone leaves the other check to each
# timer's own rule for pins and clocks, so these pins carry a setup uncertainty as well: that of the
# shift clocks, core_clk's among them, which clocks every SRAM.
set sram_clock_pins {}
foreach cell {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set srams [get_cells -hierarchical -filter "ref_name == $cell"]
  lappend sram_clock_pins {*}[get_pins -of_objects $srams -filter "direction == input && name =~ clk*"]
}
set sram_setup_uncertainty $shift_setup_uncertainty
set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clock_pins
set_clock_uncertainty -hold 0.074 $sram_clock_pins

# the timer takes pulse width from the view without the derate, so the scaled widths are given here
set_min_pulse_width 2.051 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "direction == input && name =~ clk*"]
set_min_pulse_width 2.240 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "direction == input && name =~ clk*"]

# shift: test mode on. scan_en is no constant here: its changes on entering and leaving shift are timed
# as a core_clk input with the shift budget, so that its tree settles within a shift cycle and holds
set_case_analysis 1 [get_ports test_mode]

# the tester holds every reset inactive while it shifts
set_case_analysis 1 [get_ports {core_rst_n ctl_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2}]

# drivers and loads
set clock_ports [get_ports {core_clk ctl_clk rx_clk0 rx_clk1 rx_clk2}]
set core_inputs [get_ports {samp_* scan_in* scan_en}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rx_data* rx_mark* rx_skip*}]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $core_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $axi_inputs
}
set_load 0.01 [all_outputs]

# the design limit is the cells' own, and it also binds the SRAM address and mask pins,
# whose 0.04 ns limit in their view no cell meets
set_max_transition 1.5 [current_design]

# core_clk: scan ports, samples, transmit lanes and soft output, 30% of the shift period each way
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 12.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 12.0 [get_ports {scan_out* tx_data* tx_mark* tx_skip* soft_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out* tx_data* tx_mark* tx_skip* soft_*}]

# ctl_clk: AXI4-Lite
set ctl_outside [at_mean_arrival ctl_clk]
set_input_delay {*}$ctl_outside -max 12.0 $axi_inputs
set_input_delay {*}$ctl_outside -min 0.0 $axi_inputs
set_output_delay {*}$ctl_outside -max 12.0 $axi_outputs
set_output_delay {*}$ctl_outside -min 0.0 $axi_outputs

# rx_clkN: receive lanes
foreach lane {0 1 2} {
  set lane_inputs [get_ports [list rx_data$lane* rx_mark$lane rx_skip$lane]]
  set lane_outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$lane_outside -max 12.0 $lane_inputs
  set_input_delay {*}$lane_outside -min 2.0 $lane_inputs
}

# rx_clkN to core_clk: the lanes' crossings keep the bound of the func mode and have no hold check. The
# short rx trees end about 2.5 ns before core_clk's, so a crossing register would take new data at a
# capture edge, where it feeds a synchronizer or a word read behind one. Scan chains cross only through
# negative-level lockup latches, which hold their data for half a shift period.
foreach lane {0 1 2} {
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
}
# core_clk to rx_clkN needs no exception: the tester gives all clocks in phase at the pins, so these
# paths, scan_en's among them, are timed over the shift cycle, and the later core_clk launch holds them
