# settings shared by both levels; LEVEL_DIR and DESIGN_NAME are set first

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_BUILD  := $(PROJECT_ROOT)/$(or $(BUILD_ROOT),build)/$(DESIGN_NAME)

export PLATFORM         = sky130hd
export DESIGN_NICKNAME  = $(DESIGN_NAME)
export VERILOG_FILES    = $(LEVEL_BUILD)/synth/netlist.v
export SDC_FILE         = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export MEQ_SDC          = $(SDC_FILE)
export FLOW_SCAN_FREE   = 1

# libraries: slow and fast corners, the SRAMs' typical view in both
SRAM_VIEWS := $(PROJECT_ROOT)/build/macros
STD_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS)
export FAST_LIB_FILES = $(STD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_GDS  = $(MACRO_GDS)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# floorplan
include $(LEVEL_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL       = $(LEVEL_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACE_HALO    = 5 5
export PRE_TAPCELL_TCL     = $(PROJECT_ROOT)/flow/common/macro_halo.tcl
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/tie_padding.tcl
export TNS_END_PERCENT = 100

# clock tree: the SDC is read again once the tree is built, so port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# the double-spacing rule of the clock trees, which scripts give to the clock nets they make
export CLOCK_RULE = CTS_NDR_0
# free sites beside each cell on a ruled clock net, so that the router keeps the rule at its pins
export CLOCK_RULE_PADDING ?= 2
export CLOCK_GATE_PADDING ?= 2

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/post_drt.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/pre_drt.tcl
export PROJECT_FLOW = $(PROJECT_ROOT)/flow
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/pdn_bridge.tcl
