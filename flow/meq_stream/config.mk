export DESIGN_NAME = meq_stream
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

MACRO_LIBS = $(abspath $(LEVEL_DIR)/../../build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib)
MACRO_LEFS = $(abspath $(LEVEL_DIR)/../../build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef)
MACRO_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

include $(LEVEL_DIR)/../common/config.mk

# three chains, all on core_clk
export SCAN_CHAINS = 3
export PLACE_DENSITY = 0.84
