export DESIGN_NAME = meq_stream
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

MACRO_LIBS = $(abspath $(LEVEL_DIR)/../../build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib)
MACRO_LEFS = $(abspath $(LEVEL_DIR)/../../build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef)
MACRO_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

include $(LEVEL_DIR)/../common/config.mk

# three chains, all on core_clk
export SCAN_CHAINS = 3
export PLACE_DENSITY = 0.84

# The update unit's 55 clock gates stand close together with the roots of their branches, and all their
# clock nets carry the tree's rule. With two to four free sites beside every cell on a ruled net the
# router still ran one to four of those nets at single spacing for 2 to 100% of their wire; the gates and
# the branch roots get six.
export CLOCK_RULE_PADDING = 3
export CLOCK_GATE_PADDING = 6
