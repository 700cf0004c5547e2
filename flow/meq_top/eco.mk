# ctl_clk's trunk is sized on the extracted layout until its registers' arrivals centre on core_clk's at the
# crossings. The specification allows 0.3 ns between them, and the stage acts above half of that.
ECO_BALANCE_CLOCKS := ctl_clk core_clk
ECO_BALANCE_AIM := 0.15
ECO_BALANCE_CELLS := */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__clkinv_*

# the copies and the top's registers are balanced on the middles of their sink ranges: the delay cells
# ahead of the top's tree or the partitions' trunk first, then the entry cell of a copy that comes early
# against the others, from the buffers and inverters of the tree's families, the clock buffers and
# inverters and the clock delay cells, each kind for its own
ECO_PARTITION_ARRIVALS := build/meq_stream/abstract/meq_stream_clock_slow.txt
ECO_ENTRY_CELLS := */sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkdlybuf4s* \
  */sky130_fd_sc_hd__inv_* */sky130_fd_sc_hd__clkinv_*
