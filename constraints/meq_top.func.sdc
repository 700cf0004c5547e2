source /opt/signoff/sdc.tcl

set core_period 9.412
set ctl_period 18.824
set rx_period 15.998

# core_clk; each setup uncertainty is 3% of its period, rounded up to the picosecond
create_clock -name core_clk -period $core_period [get_ports core_clk]
set core_setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ctl_clk, from the same PLL and edge-aligned with core_clk, so the two are timed together
create_clock -name ctl_clk -period $ctl_period -waveform [list 0 $core_period] [get_ports ctl_clk]
set ctl_setup_uncertainty [expr {ceil(30.0 * $ctl_period) / 1000.0}]
set_clock_uncertainty -setup $ctl_setup_uncertainty [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctl_clk]

# rx_clk0 to rx_clk2, recovered by the PHY at 62.5 MHz +100 ppm
set rx_setup_uncertainty [expr {ceil(30.0 * $rx_period) / 1000.0}]
foreach lane {0 1 2} {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
  set_clock_uncertainty -setup $rx_setup_uncertainty [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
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
# timer's own rule for pins and clocks, so these pins carry a setup uncertainty as well. An uncertainty on
# a pin holds for every clock that reaches it, and the sign-off's constraint check takes it as each clock's,
# so the pins carry the largest setup uncertainty of the mode's clocks, ctl_clk's 0.565 ns, where
# core_clk, which clocks every SRAM, has 0.283 ns.
set sram_clock_pins {}
foreach cell {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set srams [get_cells -hierarchical -filter "ref_name == $cell"]
  lappend sram_clock_pins {*}[get_pins -of_objects $srams -filter "direction == input && name =~ clk*"]
}
set sram_setup_uncertainty [expr {max($core_setup_uncertainty, $ctl_setup_uncertainty, $rx_setup_uncertainty)}]
set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clock_pins
set_clock_uncertainty -hold 0.074 $sram_clock_pins

# the timer takes pulse width from the view without the derate, so the scaled widths are given here
set_min_pulse_width 2.051 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "direction == input && name =~ clk*"]
set_min_pulse_width 2.240 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "direction == input && name =~ clk*"]

# test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in functional operation, but the layout flow leaves it free so that the shift paths get hold repair too
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set clock_ports [get_ports {core_clk ctl_clk rx_clk0 rx_clk1 rx_clk2}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set data_inputs [get_ports {core_rst_n ctl_rst_n rx_rst_n* rx_data* rx_mark* rx_skip* samp_* scan_in* scan_en}]
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $axi_inputs
}
set_load 0.01 [all_outputs]

# the design limit is the cells' own, and it also binds the SRAM address and mask pins,
# whose 0.04 ns limit in their view no cell meets
set_max_transition 1.5 [current_design]

# core_clk: transmit lanes, samples, soft output
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 4.5 [get_ports {tx_data* tx_mark* tx_skip*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tx_data* tx_mark* tx_skip*}]
set_input_delay {*}$core_outside -max 4.0 [get_ports samp_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports samp_*]
set_output_delay {*}$core_outside -max 4.7 [get_ports soft_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports soft_*]

# core_clk: scan ports, which carry no functional data and are used in shift only. They sit on the west
# and east edges in the middle band, about 1 mm of wire from the furthest chain inputs on the partitions'
# north edges, and scan_en fans out to all four partitions over up to 2.7 mm, so their budget here is 1 ns.
set_input_delay {*}$core_outside -max 1.0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# ctl_clk: AXI4-Lite
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set ctl_outside [at_mean_arrival ctl_clk]
set_input_delay {*}$ctl_outside -max 8.5 $axi_inputs
set_input_delay {*}$ctl_outside -min 0.0 $axi_inputs
set_output_delay {*}$ctl_outside -max 8.5 $axi_outputs
set_output_delay {*}$ctl_outside -min 0.0 $axi_outputs

# rx_clkN: receive lanes, whose data window is given at the rx_clk pin
foreach lane {0 1 2} {
  set lane_inputs [get_ports [list rx_data$lane* rx_mark$lane rx_skip$lane]]
  set_input_delay -clock rx_clk$lane -max 7.2 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 2.0 $lane_inputs
}

# resets: each reset pin is asynchronous and enters through a two-stage synchronizer,
# so its path is bounded for skew between the stages and has no hold check. Each pin is launched
# in its own domain, or the bound would not reach the run-state synchronizers whose data input it drives.
# The bound counts from the pin, not from the mean arrival of the tree, since nothing outside
# times these pins against the clock.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ctl_clk 0.0 [get_ports ctl_rst_n]
foreach lane {0 1 2} {
  set_input_delay -clock rx_clk$lane 0.0 [get_ports rx_rst_n$lane]
}
set reset_ports [get_ports {core_rst_n ctl_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# rx_clkN to core_clk: the Gray write pointer into its synchronizer, and the buffer words,
# which are read only behind that pointer and so are stable two core cycles before they are taken
# core_clk to rx_clkN: the Gray read pointer into its synchronizer, and the lane's run state into
# the rx side's reset synchronizer
# both directions are bounded so that a pointer's bits and the words arrive within one cycle of each other
foreach lane {0 1 2} {
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# layout flow only: scan_en is left free there (see above), but it changes only between modes, with the
# clocks stopped or at the shift rate, so its setup against the functional clocks is not a real path; the
# shift mode times its setup and hold with the shift budget. The timing views keep its setup arc.
if {[info exists ::env(FLOW_SCAN_FREE)] && ![info exists ::abstract_view]} {
  set_false_path -setup -from [get_ports scan_en]
}
