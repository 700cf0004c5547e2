LEVEL ?= meq_top
LEVELS := meq_stream meq_top

FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8

PDK_DIR    := $(PDK_ROOT)/sky130A/libs.ref
STD_LIB_DIR := $(PDK_DIR)/sky130_fd_sc_hd/lib
SLOW_LIB   := $(STD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB   := $(STD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYP_LIB    := $(STD_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
STD_LEF    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR   := $(PDK_DIR)/sky130_sram_macros
SRAMS      := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS_PDK := $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_LIBS_PDK := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)

# run-time copies of the SRAM views: antenna gate area on every input pin, and no 0.04 ns pin slew limit
MACRO_DIR := build/macros
SRAM_LEFS := $(foreach m,$(SRAMS),$(MACRO_DIR)/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAMS),$(MACRO_DIR)/$(m).lib)

# a level's flow builds under BUILD_ROOT/LEVEL; a second build of the top takes another root
BUILD_ROOT ?= build
export BUILD_ROOT

include tools/tools.mk

RTL_FILES := $(shell if [ -f rtl/files.f ]; then grep -v '^\s*\#' rtl/files.f; else echo rtl/meq_pkg.sv $$(ls rtl/*.sv | grep -v meq_pkg.sv); fi)

STREAM_KEEP := meq_filter meq_update
TOP_KEEP    := meq_rx_lane meq_tx_framer meq_align meq_combiner meq_regressor meq_axi_regs meq_frame_timer

BUILD   = $(BUILD_ROOT)/$(LEVEL)
RESULTS = $(BUILD)/results/sky130hd/$(LEVEL)/base

# a stamp changes only when the content of its inputs does, so a touched file redoes no stage
define stamp
mkdir -p $(dir $(1))
cat $(2) | sha256sum > $(1).new
cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

.PHONY: all synth floorplan place place-all final-all cts grt route eco eco-stage finish abstract early picture picture-final check-floorplan macros FORCE
all: final-all

macros: $(SRAM_LEFS) $(SRAM_LIBS)

$(MACRO_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef flow/common/macro_views.py
	mkdir -p $(MACRO_DIR)
	python3 flow/common/macro_views.py lef $< $@

$(MACRO_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib flow/common/macro_views.py
	mkdir -p $(MACRO_DIR)
	python3 flow/common/macro_views.py lib $< $@

# synthesis
build/%/synth/inputs.sha: FORCE
	@$(call stamp,$@,$(RTL_FILES) constraints/$*.func.sdc tools/synth.tcl tools/tools.mk)

build/meq_stream/synth/netlist.v: build/meq_stream/synth/inputs.sha $(SRAM_LIBS)
	$(call synth_run,meq_stream,build/meq_stream/synth,constraints/meq_stream.func.sdc,$(RTL_FILES),,$(STREAM_KEEP))

build/meq_top/synth/netlist.v: build/meq_top/synth/inputs.sha $(SRAM_LIBS)
	$(call synth_run,meq_top,build/meq_top/synth,constraints/meq_top.func.sdc,$(RTL_FILES),meq_stream,$(TOP_KEEP))

# a second build of the top takes the top's netlist of the first
ifneq ($(BUILD_ROOT),build)
$(BUILD_ROOT)/meq_top/synth/netlist.v: build/meq_top/synth/netlist.v
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@
endif

synth: $(BUILD)/synth/netlist.v

# hooks by the stage that sources them
FLOORPLAN_HOOKS := $(addprefix flow/common/,macro_halo.tcl macro_place.tcl pdn_bridge.tcl pdn_macros.tcl scan_swap.tcl)
FLOORPLAN_VIEWS_meq_top := $(wildcard build/meq_stream/abstract/meq_stream.lef build/meq_stream/abstract/meq_stream_*.lib)
PLACE_HOOKS := $(addprefix flow/common/,scan_stitch.tcl tie_padding.tcl) $(wildcard flow/$(LEVEL)/stack_registers.tcl)

# floorplan: sizes, pins and macro places come from the synthesized areas and the top's pin order
FLOORPLAN_PINS_meq_top := flow/meq_top/pin_order.cfg
FLOORPLAN_LAYOUT_FILES := floorplan.mk pins.tcl macros.tcl

$(BUILD)/floorplan/inputs.sha: FORCE
	@$(call stamp,$@,flow/floorplan.py flow/$(LEVEL)/config.mk flow/$(LEVEL)/pdn.tcl $(FLOORPLAN_HOOKS) build/meq_stream/synth/area.txt build/meq_top/synth/area.txt $(FLOORPLAN_VIEWS_$(LEVEL)) $(FLOORPLAN_PINS_$(LEVEL)))

# The flow's stages are cleared only when the outline, the pins, the macro places, the level's settings,
# its grid, a floorplan hook or the partition's views change. The flow redoes a stage whose pin or macro
# script is newer than its result, so an unchanged file is not copied.
FLOORPLAN_STAGE_INPUTS = flow/$(LEVEL)/config.mk flow/$(LEVEL)/pdn.tcl $(FLOORPLAN_HOOKS) $(FLOORPLAN_VIEWS_$(LEVEL))
$(BUILD)/floorplan/floorplan.mk: $(BUILD)/floorplan/inputs.sha build/meq_stream/synth/netlist.v build/meq_top/synth/netlist.v
	rm -rf $(BUILD)/floorplan/new
	python3 flow/floorplan.py $(LEVEL) --out $(BUILD)/floorplan/new
	@changed=0; for file in $(FLOORPLAN_LAYOUT_FILES); do \
	  if ! cmp -s $(BUILD)/floorplan/new/$$file $(BUILD)/floorplan/$$file; then cp $(BUILD)/floorplan/new/$$file $(BUILD)/floorplan/; changed=1; fi; \
	  rm $(BUILD)/floorplan/new/$$file; done; \
	cp $(BUILD)/floorplan/new/* $(BUILD)/floorplan/; rm -rf $(BUILD)/floorplan/new; touch $@; \
	cat $(FLOORPLAN_STAGE_INPUTS) | sha256sum > $(BUILD)/floorplan/stage.sha.new; \
	if ! cmp -s $(BUILD)/floorplan/stage.sha.new $(BUILD)/floorplan/stage.sha; then changed=1; fi; \
	mv $(BUILD)/floorplan/stage.sha.new $(BUILD)/floorplan/stage.sha; \
	if [ $$changed -eq 1 ]; then echo "floorplan of $(LEVEL) changed: its layout stages are cleared"; rm -f $(RESULTS)/2_*; \
	else echo "floorplan of $(LEVEL) unchanged: its layout stages are kept"; fi

# the flow gets the netlist and SDC by content; make is told never to remake these two, so it would
# keep the flow's database of an older netlist: a new one clears the flow's stages
$(RESULTS)/1_2_yosys.v: $(BUILD)/synth/netlist.v
	mkdir -p $(RESULTS)
	cmp -s $< $@ || (cp $< $@ && rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*)
	cmp -s constraints/$(LEVEL).func.sdc $(RESULTS)/1_2_yosys.sdc || \
	  (cp constraints/$(LEVEL).func.sdc $(RESULTS)/1_2_yosys.sdc && rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*)

floorplan: macros $(RESULTS)/1_2_yosys.v $(BUILD)/floorplan/floorplan.mk
	$(call flow_run,$(LEVEL),floorplan)

$(BUILD)/place/inputs.sha: FORCE
	@$(call stamp,$@,flow/$(LEVEL)/config.mk $(PLACE_HOOKS))

place: floorplan $(BUILD)/place/inputs.sha
	@if [ $(BUILD)/place/inputs.sha -nt $(RESULTS)/3_1_place_gp_skip_io.odb ]; then rm -f $(RESULTS)/3_*; fi
	$(call flow_run,$(LEVEL),place)
	PNR_EXE=$(PNR_EXE) python3 scripts/check_floorplan.py $(LEVEL)

# later stages: each is redone when its settings or hooks change
CTS_VIEWS_meq_top = $(wildcard build/meq_stream/abstract/meq_stream_clock_slow.txt)
$(BUILD)/cts/inputs.sha: FORCE
	@$(call stamp,$@,$(CTS_VIEWS_$(LEVEL)) flow/$(LEVEL)/config.mk flow/common/config.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/sram_clocks.tcl flow/common/keep_port_buffers.tcl $(wildcard flow/$(LEVEL)/clock_balance.tcl flow/$(LEVEL)/reset_enables.tcl) constraints/$(LEVEL).func.sdc)

cts: place $(BUILD)/cts/inputs.sha
	@if [ $(BUILD)/cts/inputs.sha -nt $(RESULTS)/4_1_cts.odb ]; then rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*; fi
	$(call flow_run,$(LEVEL),cts)

$(BUILD)/grt/inputs.sha: FORCE
	@$(call stamp,$@,flow/common/pre_grt.tcl flow/common/post_grt.tcl flow/common/pre_drt.tcl flow/common/hidden_mcons.txt \
	  scripts/hidden_mcons.py flow/common/post_drt.tcl tools/routed_repair.tcl)

grt: cts $(BUILD)/grt/inputs.sha
	@if [ $(BUILD)/grt/inputs.sha -nt $(RESULTS)/5_1_grt.odb ]; then rm -f $(RESULTS)/5_* $(RESULTS)/6_*; fi
	$(call flow_run,$(LEVEL),grt)

# detailed routing is most of the run and gets more threads; results repeat at a fixed count
route: grt
	$(MAKE) FLOW_THREADS=$(ROUTE_THREADS) route-stage

route-stage:
	$(call flow_run,$(LEVEL),route)

# timing ECO on the routed database, redone when its inputs' content changes; the final stage reads its
# result as the routed database
include flow/common/eco.mk
ECO_INPUTS = $(RESULTS)/5_3_fillcell.odb flow/common/eco.tcl flow/common/eco.mk $(wildcard flow/$(LEVEL)/eco.mk) \
  flow/common/pre_grt.tcl flow/common/pre_drt.tcl constraints/$(LEVEL).func.sdc $(ECO_PARTITION_ARRIVALS) \
  scripts/clock_rule.py $(ECO_RULE_LEFS)

$(BUILD)/eco/inputs.sha: FORCE
	@$(call stamp,$@,$(ECO_INPUTS))

$(RESULTS)/5_4_eco.odb: $(BUILD)/eco/inputs.sha
	rm -f $@ $(RESULTS)/5_4_eco.sdc
	$(ECO_ENV) $(call flow_run,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

eco: route
	$(MAKE) eco-stage

eco-stage: $(RESULTS)/5_4_eco.odb
	cmp -s $< $(RESULTS)/5_route.odb || cp $< $(RESULTS)/5_route.odb
	cmp -s $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc || cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

finish: eco
	$(call flow_run,$(LEVEL),finish)

# the partition's views feed the top: from the routed partition with its parasitics, or from the
# placed one (ABSTRACT_SOURCE=place) so that the top can be placed before the partition is routed
ABSTRACT_SOURCE ?= final
STREAM_RESULTS := build/meq_stream/results/sky130hd/meq_stream/base
ABSTRACT_DB_place := $(STREAM_RESULTS)/3_place.odb
ABSTRACT_DB_final := $(STREAM_RESULTS)/6_final.odb
ABSTRACT_DB := $(ABSTRACT_DB_$(ABSTRACT_SOURCE))
# the routed partition's parasitics for each view: extracted with the kit's maximum rules for the slow
# view and its minimum rules for the fast one, and the flow's own nominal extraction for the typical one
ABSTRACT_SPEF_final_slow := build/meq_stream/abstract/meq_stream_max.spef
ABSTRACT_SPEF_final_fast := build/meq_stream/abstract/meq_stream_min.spef
ABSTRACT_SPEF_final_typical := $(STREAM_RESULTS)/6_final.spef
ABSTRACT_SPEFS := $(if $(filter final,$(ABSTRACT_SOURCE)),$(ABSTRACT_SPEF_final_slow) $(ABSTRACT_SPEF_final_fast) $(ABSTRACT_SPEF_final_typical))

build/meq_stream/abstract/meq_stream_%.spef: build/meq_stream/abstract/extract.sha
	mkdir -p $(dir $@)
	EXTRACT_DB=$(ABSTRACT_DB_final) EXTRACT_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$*.calibre \
	  EXTRACT_SPEF=$@.part timeout 1800 $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/extract_corner.tcl \
	  > $@.log 2>&1 || (tail -20 $@.log; false)
	mv $@.part $@

build/meq_stream/abstract/extract.sha: FORCE
	@$(call stamp,$@,$(ABSTRACT_DB_final) flow/common/extract_corner.tcl)

ABSTRACT_SDC := constraints/meq_stream.func.sdc
ABSTRACT_MACRO_LIBS := $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib

build/meq_stream/abstract/inputs.sha: $(ABSTRACT_SPEFS) FORCE
	@$(call stamp,$@,$(ABSTRACT_DB) $(ABSTRACT_SPEFS) constraints/meq_stream.func.sdc flow/common/abstract.tcl flow/common/macro_views.py)

build/meq_stream/abstract/meq_stream_slow.lib: build/meq_stream/abstract/inputs.sha
	$(call abstract_run,slow,$(SLOW_LIB),$(ABSTRACT_DB),build/meq_stream/abstract,$(ABSTRACT_SPEF_$(ABSTRACT_SOURCE)_slow),$(ABSTRACT_SDC),$(ABSTRACT_MACRO_LIBS))
	$(call abstract_run,fast,$(FAST_LIB),$(ABSTRACT_DB),build/meq_stream/abstract,$(ABSTRACT_SPEF_$(ABSTRACT_SOURCE)_fast),$(ABSTRACT_SDC),$(ABSTRACT_MACRO_LIBS))
	$(call abstract_run,typical,$(TYP_LIB),$(ABSTRACT_DB),build/meq_stream/abstract,$(ABSTRACT_SPEF_$(ABSTRACT_SOURCE)_typical),$(ABSTRACT_SDC),$(ABSTRACT_MACRO_LIBS))
	python3 flow/common/macro_views.py $(if $(filter place,$(ABSTRACT_SOURCE)),placed_abstract,abstract) build/meq_stream/abstract/meq_stream_bloated.lef build/meq_stream/abstract/meq_stream.lef

build/meq_stream/abstract/meq_stream.gds: $(STREAM_RESULTS)/6_final.gds flow/common/gds_pins.py
	python3 flow/common/gds_pins.py $< $@

abstract: build/meq_stream/abstract/meq_stream_slow.lib $(if $(filter final,$(ABSTRACT_SOURCE)),build/meq_stream/abstract/meq_stream.gds)

place-all:
	$(MAKE) place LEVEL=meq_stream
	$(MAKE) abstract ABSTRACT_SOURCE=place
	$(MAKE) place LEVEL=meq_top

# both levels to GDS, the partition first
final-all:
	$(MAKE) finish LEVEL=meq_stream
	$(MAKE) abstract ABSTRACT_SOURCE=final
	$(MAKE) finish LEVEL=meq_top

# A second build of the top, in a folder of its own, on the partition and its views of build/ as they
# stand, with another placement seed for the top's own run (another thread count gave a layout identical
# byte for byte). Its clock tree, latency and flat timing are checked against the partition that it was
# built on, and the partition's checksums are kept beside them.
SECOND_ROOT = build/second
SECOND_SEED = 7
SECOND_RESULTS = $(SECOND_ROOT)/meq_top/results/sky130hd/meq_top/base
SECOND_PARTITION = build/meq_stream/abstract/meq_stream_slow.lib build/meq_stream/abstract/meq_stream_fast.lib \
  build/meq_stream/abstract/meq_stream_typical.lib build/meq_stream/abstract/meq_stream.lef \
  build/meq_stream/abstract/meq_stream.gds build/meq_stream/abstract/meq_stream_clock_slow.txt \
  build/meq_stream/results/sky130hd/meq_stream/base/6_final.def build/meq_stream/results/sky130hd/meq_stream/base/6_final.odb
.PHONY: top-second
top-second:
	@for view in $(SECOND_PARTITION) build/meq_top/synth/netlist.v; do \
	  test -f $$view || { echo "FAIL top-second: missing $$view, from make final-all"; exit 1; }; done
	mkdir -p $(SECOND_ROOT)
	sha256sum $(SECOND_PARTITION) > $(SECOND_ROOT)/partition.sha256
	$(MAKE) BUILD_ROOT=$(SECOND_ROOT) LEVEL=meq_top FLOW_SEED=$(SECOND_SEED) finish
	sha256sum -c --quiet $(SECOND_ROOT)/partition.sha256
	$(MAKE) LAYOUT_CHECK_DIR=$(SECOND_ROOT)/checks TOP_RESULTS=$(SECOND_RESULTS) clock-tree flat-timing hold-buffers latency-points
	@echo "top-second: built with placement seed $(SECOND_SEED) on the partition of $(SECOND_ROOT)/partition.sha256"
	@sha256sum $(SECOND_RESULTS)/6_final.def build/meq_top/results/sky130hd/meq_top/base/6_final.def

# the sign-off's early check of constraints and taps on the placed layout
PLACED_DEF = $(BUILD)/place/placed.def
$(PLACED_DEF): $(RESULTS)/3_place.odb
	$(call def_run,$<,$@)

early: $(PLACED_DEF)
	timeout 3600 signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) --out build/signoff/$(LEVEL).early

# a picture of the placed or routed level, drawn by OpenROAD's viewer without a display
PICTURE_LEFS = $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS) $(if $(filter meq_top,$(LEVEL)),build/meq_stream/abstract/meq_stream.lef)
PICTURE_RESOLUTION = $(if $(filter meq_top,$(LEVEL)),2.0,0.5)
picture: $(PLACED_DEF)
	$(call picture_run,$(PLACED_DEF),$(BUILD)/place/$(LEVEL)_placed.png)

# a routed level at 3 um a pixel (the top) or 0.75 um (the partition); the README's pictures come from make pictures
picture-final: PICTURE_RESOLUTION = $(if $(filter meq_top,$(LEVEL)),3.0,0.75)
picture-final: $(RESULTS)/6_final.def
	$(call picture_run,$<,$(BUILD)/$(LEVEL)_final.png)

define picture_run
QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1) \
  PICTURE_OUT=$(2) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
  timeout 600 openroad -exit -no_init -threads $(FLOW_THREADS) scripts/layout_picture.tcl > $(2).log 2>&1 \
  || (tail -20 $(2).log; false)
endef

check-floorplan:
	PNR_EXE=$(PNR_EXE) python3 scripts/check_floorplan.py $(LEVEL)

include tools/checks.mk
include tests/checks.mk
include tests/taps.mk
include tests/burst.mk
include tests/grant.mk
include tests/elastic.mk
include scripts/checks.mk
include handoff.mk
include pictures.mk
include ci.mk

# the floorplan check is seen to fail on a rotated SRAM and on a band under the north row narrowed to 80 um
FLOORPLAN_BAD_DIR = build/checks/floorplan_bad
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@test -f build/meq_top/results/sky130hd/meq_top/base/3_place.odb || { echo "FAIL check-floorplan-bad: no placed top"; exit 1; }
	@rm -rf $(FLOORPLAN_BAD_DIR); mkdir -p $(FLOORPLAN_BAD_DIR)
	BAD_DB=build/meq_top/results/sky130hd/meq_top/base/3_place.odb BAD_OUT=$(FLOORPLAN_BAD_DIR) \
	  timeout 600 $(PNR_EXE) -exit -no_init scripts/floorplan_bad.tcl > $(FLOORPLAN_BAD_DIR)/damage.log 2>&1 \
	  || (tail -20 $(FLOORPLAN_BAD_DIR)/damage.log; false)
	@sh scripts/expect_failure.sh check-floorplan-bad $(FLOORPLAN_BAD_DIR) \
	  "PNR_EXE=$(PNR_EXE) python3 scripts/check_floorplan.py meq_top --db $(FLOORPLAN_BAD_DIR)/rotated.odb" \
	  "PNR_EXE=$(PNR_EXE) python3 scripts/check_floorplan.py meq_top --db $(FLOORPLAN_BAD_DIR)/band.odb"

# the floorplan reads the committed pin order, and is seen to stop on copies with a port missing, a port
# listed twice, a bit that no port has, an edge that it does not place and the north groups out of order
PIN_ORDER_BAD_DIR = build/checks/pin_order_bad
PIN_ORDER_RUN = python3 flow/floorplan.py meq_top --out $(PIN_ORDER_BAD_DIR)/floorplan --pin-order
.PHONY: pin-order-bad
pin-order-bad:
	@rm -rf $(PIN_ORDER_BAD_DIR); mkdir -p $(PIN_ORDER_BAD_DIR)
	@$(PIN_ORDER_RUN) flow/meq_top/pin_order.cfg > $(PIN_ORDER_BAD_DIR)/good.txt 2>&1 \
	  || { tail -3 $(PIN_ORDER_BAD_DIR)/good.txt; echo "FAIL pin-order-bad: the committed pin order does not place"; exit 1; }
	@cmp -s $(PIN_ORDER_BAD_DIR)/floorplan/pins.tcl build/meq_top/floorplan/pins.tcl \
	  || { echo "FAIL pin-order-bad: the committed pin order gives other pins than build/meq_top/floorplan/pins.tcl"; exit 1; }
	sed 's/ rx_mark1 / /' flow/meq_top/pin_order.cfg > $(PIN_ORDER_BAD_DIR)/missing.cfg
	sed 's/ tx_skip2$$/ tx_skip2 tx_skip0/' flow/meq_top/pin_order.cfg > $(PIN_ORDER_BAD_DIR)/twice.cfg
	sed 's/samp_i\[0:9\]/samp_i[0:10]/' flow/meq_top/pin_order.cfg > $(PIN_ORDER_BAD_DIR)/unknown.cfg
	sed 's/^east scan_east/south scan_east/' flow/meq_top/pin_order.cfg > $(PIN_ORDER_BAD_DIR)/edge.cfg
	sed 's/^north lane0/north lane9/' flow/meq_top/pin_order.cfg > $(PIN_ORDER_BAD_DIR)/groups.cfg
	@sh scripts/expect_failure.sh pin-order-bad $(PIN_ORDER_BAD_DIR) \
	  "$(PIN_ORDER_RUN) $(PIN_ORDER_BAD_DIR)/missing.cfg" \
	  "$(PIN_ORDER_RUN) $(PIN_ORDER_BAD_DIR)/twice.cfg" \
	  "$(PIN_ORDER_RUN) $(PIN_ORDER_BAD_DIR)/unknown.cfg" \
	  "$(PIN_ORDER_RUN) $(PIN_ORDER_BAD_DIR)/edge.cfg" \
	  "$(PIN_ORDER_RUN) $(PIN_ORDER_BAD_DIR)/groups.cfg"

# SRAM derates: the standard cells' clock-to-output ratios at the SRAM views' table points, and every SDC
# carrying them with the scaled hold and clock pulse widths, the SRAM clock pins with the largest setup
# uncertainty of the SDC's clocks beside their hold (the uncertainties evaluated by tclsh), and no pin with
# one check's uncertainty alone; seen to fail on an SDC with the former 10% derate, one without the check
# derate, one with the view's own pulse width, one without the added hold, one with the SRAM clock pins'
# hold uncertainty alone, one with 0.05 ns of setup uncertainty there and the top's with core_clk's
SRAM_DERATE_DIR = build/checks/sram_derates
SRAM_DERATE_RUN = python3 scripts/sram_derates.py --tt $(TYP_LIB) --ss $(SLOW_LIB) --ff $(FAST_LIB) --sram $(SRAM_LIBS_PDK)
.PHONY: sram-derates sram-derates-bad
sram-derates:
	@mkdir -p $(SRAM_DERATE_DIR)
	@$(SRAM_DERATE_RUN) --json $(SRAM_DERATE_DIR)/derates.json --sdc $(wildcard constraints/*.sdc) \
	  > $(SRAM_DERATE_DIR)/derates.txt 2>&1; status=$$?; cat $(SRAM_DERATE_DIR)/derates.txt; exit $$status

sram-derates-bad:
	@rm -rf $(SRAM_DERATE_DIR)/bad; mkdir -p $(SRAM_DERATE_DIR)/bad
	sed 's/-late 2.29 -cell_delay/-late 1.10 -cell_delay/' constraints/meq_top.func.sdc > $(SRAM_DERATE_DIR)/bad/former.sdc
	sed "/-late 2.29 -cell_check/d" constraints/meq_stream.shift.sdc > $(SRAM_DERATE_DIR)/bad/no_check.sdc
	sed "s/-hold 0.074 /-hold 0.05 /" constraints/meq_stream.func.sdc > $(SRAM_DERATE_DIR)/bad/hold.sdc
	sed "s/set_min_pulse_width 2.240/set_min_pulse_width 0.978/" constraints/meq_top.shift.sdc > $(SRAM_DERATE_DIR)/bad/width.sdc
	sed '/-setup [^ ]* $$sram_clock_pins/d' constraints/meq_top.func.sdc > $(SRAM_DERATE_DIR)/bad/hold_alone.sdc
	sed 's/-setup [^ ]* $$sram_clock_pins/-setup 0.05 $$sram_clock_pins/' constraints/meq_stream.shift.sdc > $(SRAM_DERATE_DIR)/bad/setup_value.sdc
	sed 's/^set sram_setup_uncertainty .*/set sram_setup_uncertainty $$core_setup_uncertainty/' constraints/meq_top.func.sdc \
	  > $(SRAM_DERATE_DIR)/bad/core_only.sdc
	@sh scripts/expect_failure.sh sram-derates-bad $(SRAM_DERATE_DIR)/bad \
	  "$(SRAM_DERATE_RUN) --sdc $(SRAM_DERATE_DIR)/bad/former.sdc" \
	  "$(SRAM_DERATE_RUN) --sdc $(SRAM_DERATE_DIR)/bad/no_check.sdc" \
	  "$(SRAM_DERATE_RUN) --sdc $(SRAM_DERATE_DIR)/bad/width.sdc" \
	  "$(SRAM_DERATE_RUN) --sdc $(SRAM_DERATE_DIR)/bad/hold.sdc" \
	  "$(SRAM_DERATE_RUN) --sdc $(SRAM_DERATE_DIR)/bad/hold_alone.sdc" \
	  "$(SRAM_DERATE_RUN) --sdc $(SRAM_DERATE_DIR)/bad/setup_value.sdc" \
	  "$(SRAM_DERATE_RUN) --sdc $(SRAM_DERATE_DIR)/bad/core_only.sdc"

# the worst paths into and out of the SRAMs at each level, corner and mode, on the sign-off's parasitics of
# its last run of the level (SRAM_PATHS_SIGNOFF); one corner a session
SRAM_PATHS_DIR = build/checks/sram_paths
SRAM_PATHS_SIGNOFF ?= build/signoff
SRAM_CORNER_LIB_ss_100C_1v60 = $(SLOW_LIB)
SRAM_CORNER_LIB_ff_n40C_1v95 = $(FAST_LIB)
SRAM_CORNER_LIB_tt_025C_1v80 = $(TYP_LIB)
SRAM_CORNER_VIEW_ss_100C_1v60 = slow
SRAM_CORNER_VIEW_ff_n40C_1v95 = fast
SRAM_CORNER_VIEW_tt_025C_1v80 = typical
SRAM_PATH_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_PATH_RESULTS = $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,$(SRAM_PATH_CORNERS),$(level):$(mode):$(corner))))
sram_path_file = $(SRAM_PATHS_DIR)/$(subst :,.,$(1)).txt
sram_part = $(word $(1),$(subst ., ,$(2)))
.PHONY: sram-paths sram-paths-bad
sram-paths: $(foreach result,$(SRAM_PATH_RESULTS),$(call sram_path_file,$(result)))
	@python3 scripts/sram_paths.py $(foreach result,$(SRAM_PATH_RESULTS),$(result)=$(call sram_path_file,$(result))) \
	  | tee $(SRAM_PATHS_DIR)/summary.txt; test "$$(tail -n 1 $(SRAM_PATHS_DIR)/summary.txt | cut -c1-4)" = PASS

$(SRAM_PATHS_DIR)/%.txt: FORCE
	@mkdir -p $(SRAM_PATHS_DIR)
	SRAM_LIBS="$(SRAM_CORNER_LIB_$(call sram_part,3,$*)) $(SRAM_LIBS) $(if $(filter meq_top,$(call sram_part,1,$*)),build/meq_stream/abstract/meq_stream_$(SRAM_CORNER_VIEW_$(call sram_part,3,$*)).lib)" \
	  SRAM_DB=build/$(call sram_part,1,$*)/results/sky130hd/$(call sram_part,1,$*)/base/6_final.odb \
	  SRAM_SPEF=$(SRAM_PATHS_SIGNOFF)/$(call sram_part,1,$*)/parasitics/$(call sram_part,3,$*).spef \
	  SRAM_SDC=constraints/$(call sram_part,1,$*).$(call sram_part,2,$*).sdc SRAM_OUT=$@.part \
	  timeout 900 $(PNR_EXE) -exit -no_init -threads 2 scripts/sram_paths.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	mv $@.part $@

# the summary is seen to fail on a result with a negative slack, one with a group missing, one with an
# unparsed line and a missing result
sram-paths-bad:
	@test -f $(call sram_path_file,meq_stream:func:ss_100C_1v60) || { echo "FAIL sram-paths-bad: no results, from make sram-paths"; exit 1; }
	@rm -rf $(SRAM_PATHS_DIR)/bad; mkdir -p $(SRAM_PATHS_DIR)/bad
	sed '1s/ [-+0-9.]* / -0.010 /' $(call sram_path_file,meq_stream:func:ss_100C_1v60) > $(SRAM_PATHS_DIR)/bad/negative.txt
	sed '/^hold into /d' $(call sram_path_file,meq_top:func:ff_n40C_1v95) > $(SRAM_PATHS_DIR)/bad/missing.txt
	{ cat $(call sram_path_file,meq_top:shift:ss_100C_1v60); echo "setup sideways 0.1 a b"; } > $(SRAM_PATHS_DIR)/bad/unparsed.txt
	@sh scripts/expect_failure.sh sram-paths-bad $(SRAM_PATHS_DIR)/bad \
	  "python3 scripts/sram_paths.py meq_stream:func:ss=$(SRAM_PATHS_DIR)/bad/negative.txt" \
	  "python3 scripts/sram_paths.py meq_top:func:ff=$(SRAM_PATHS_DIR)/bad/missing.txt" \
	  "python3 scripts/sram_paths.py meq_top:shift:ss=$(SRAM_PATHS_DIR)/bad/unparsed.txt" \
	  "python3 scripts/sram_paths.py meq_top:shift:ss=$(SRAM_PATHS_DIR)/bad/absent.txt"
