export DESIGN_NAME = meq_top
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PARTITION := $(abspath $(LEVEL_DIR)/../../build/meq_stream/abstract)

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LIBS = $(foreach m,$(SRAMS),$(abspath $(LEVEL_DIR)/../../build/macros/$(m).lib))
MACRO_LEFS = $(foreach m,$(SRAMS),$(abspath $(LEVEL_DIR)/../../build/macros/$(m).lef)) $(PARTITION)/meq_stream.lef
MACRO_GDS  = $(foreach m,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds) $(PARTITION)/meq_stream.gds

include $(LEVEL_DIR)/../common/config.mk

# the partition's timing view of each corner
export SLOW_LIB_FILES += $(PARTITION)/meq_stream_slow.lib
export FAST_LIB_FILES += $(PARTITION)/meq_stream_fast.lib

# four chains with a lockup latch at each change of clock domain
export SCAN_CHAINS = 4
export PLACE_DENSITY = 0.60

# after global placement the top's registers leave the SRAM stack's side channels and the gap between its
# SRAMs, which the floorplan keeps for the nets that pass the upper SRAM
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stack_registers.tcl
export STACK_UPPER_SRAM = u_align/u_align1.u_macro
export STACK_LOWER_SRAM = u_align/u_align_local.u_macro

# clock trees: skew bounded, since the builder otherwise spends it on timing, and ctl_clk's tree may
# wait for core_clk's, whose registers it exchanges data with. The partitions and the SRAMs are off the
# builder's nets, so its tree serves the top's own registers alone, and at a bound of 0.3 ns the builder
# gave the whole bound to skew on purpose (0.33 to 0.49 ns of spread among the top's registers once
# routed); the bound is 0.15 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.15 -latency_for_inputs trees
export CLOCK_BALANCE_TCL = $(LEVEL_DIR)/clock_balance.tcl
# the clock gates' enables take the synchronized resets on a branch of their own
export RESET_ENABLES_TCL = $(LEVEL_DIR)/reset_enables.tcl
export PARTITION_CLOCK_ARRIVALS = $(PARTITION)/meq_stream_clock_slow.txt

# repair keeps margins on slew and load: antenna diodes added after repair pushed long nets over the limits
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# The middle band's cells crowd the clock trees' double-spaced wires, and where they meet, the router tapered
# those wires to single spacing over up to 25 um. A pad of two sites beside each cell in global placement,
# one in detailed placement, spreads them over the band, which has room for it.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
