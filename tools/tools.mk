# synthesis and the router, for the top-level Makefile

SYNTH_EXE := gatesyn
PNR_EXE   := $(shell command -v laypnr)

export OPENROAD_EXE := $(PNR_EXE)

# the own timing checks run in the router's timer, which takes OpenSTA's commands
TIMER_RUN = $(PNR_EXE) -exit -no_init

# a testbench in the simulator, plusargs to follow: $(call sim_run,top,file_list,cache_folder)
sim_run = poppy sim -f $(2) --timescale 1ns/1ps --top $(1) --seed 1 --threads 1 --cache $(3)

# the same for a routed netlist: the kit's cell models reduced to their function, with no delays
sim_netlist_run = poppy sim -f $(2) -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --top $(1) --seed 1 \
  --threads 1 --build-threads 1 --cache $(3)

# the repair on routed parasitics after detailed routing, sourced by flow/common/post_drt.tcl
export ROUTED_REPAIR_TCL := $(CURDIR)/tools/routed_repair.tcl

SYNTH_THREADS ?= 4

# synthesis goal by level
SYNTH_GOAL_meq_stream := balanced
SYNTH_GOAL_meq_top    := speed

# plain flops only; the layout swaps them for their scan twins
SYNTH_DONT_USE := sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* \
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*

# $(call synth_run,level,out_dir,sdc,rtl_files,blackboxes,kept_modules)
define synth_run
mkdir -p $(2)
SYNTH_LEVEL=$(1) SYNTH_GOAL=$(SYNTH_GOAL_$(1)) SYNTH_OUT=$(2) SYNTH_THREADS=$(SYNTH_THREADS) \
SYNTH_STD_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_STD_LEF=$(STD_LEF) SYNTH_MACRO_LEFS="$(SRAM_LEFS_PDK)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL_DIR=rtl SYNTH_RTL_FILES="$(4)" \
SYNTH_BLACKBOXES="$(5)" SYNTH_KEEP_MODULES="$(6)" \
SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
timeout 3600 $(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; false)
endef

# the flow; 1_2_yosys.v and .sdc are given to it, so its own synthesis never runs
# $(call flow_run,level,target); FLOW_SEED, where given, seeds the placer's random choices
define flow_run
$(if $(FLOW_SEED),GLOBAL_PLACEMENT_ARGS="-random_seed $(FLOW_SEED)") timeout 7200 $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD_ROOT)/$(1) \
  FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD_ROOT)/$(1)/synth/netlist.v \
  -o $(CURDIR)/$(BUILD_ROOT)/$(1)/results/sky130hd/$(1)/base/1_2_yosys.v \
  -o $(CURDIR)/$(BUILD_ROOT)/$(1)/results/sky130hd/$(1)/base/1_2_yosys.sdc \
  $(2)
endef

# a level's abstract and timing views, one corner per session
# $(call abstract_run,corner,std_lib,db,out_dir,spef,sdc,macro_libs)
define abstract_run
mkdir -p $(4)
ABSTRACT_SPEF=$(5) ABSTRACT_CORNER=$(1) ABSTRACT_STD_LIB=$(2) ABSTRACT_MACRO_LIBS="$(7)" \
ABSTRACT_DB=$(3) ABSTRACT_SDC=$(6) ABSTRACT_OUT=$(4) FLOW_SCAN_FREE=1 \
PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
timeout 1800 $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/abstract.tcl > $(4)/abstract_$(1).log 2>&1 \
  || (tail -20 $(4)/abstract_$(1).log; false)
endef

# a DEF of a database, for the open tools and the sign-off, which cannot read the router's own database
# $(call def_run,db,def)
define def_run
mkdir -p $(dir $(2))
DEF_DB=$(1) DEF_OUT=$(2) timeout 600 $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/write_def.tcl > $(2).log 2>&1 \
  || (tail -20 $(2).log; false)
endef
