rtl/meq_pkg.sv
rtl/meq_sync.sv
rtl/meq_reset_sync.sv
rtl/meq_clock_gate.sv
rtl/meq_sram_256x32.sv
rtl/meq_sram_512x32.sv
rtl/meq_filter.sv
rtl/meq_update.sv
rtl/meq_stream.sv
rtl/meq_rx_fifo.sv
rtl/meq_deframer.sv
rtl/meq_rx_lane.sv
rtl/meq_frame_timer.sv
rtl/meq_align.sv
rtl/meq_combiner.sv
rtl/meq_tx_framer.sv
rtl/meq_regressor.sv
rtl/meq_axi_bridge.sv
rtl/meq_axi_regs.sv
rtl/meq_top.sv
