# layout and timing checks of both levels

LAYOUT_CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
STREAM_RESULTS := build/meq_stream/results/sky130hd/meq_stream/base
TOP_RESULTS    := build/meq_top/results/sky130hd/meq_top/base
SLOW_CORNER := ss_100C_1v60
FAST_CORNER := ff_n40C_1v95

# flat inputs: the final netlists and extracted parasitics, or with FLAT_SOURCE=estimated the netlists of the
# latest database of each level with parasitics estimated from its placement (FLAT_ESTIMATE=global_routing:
# from its global routes)
FLAT_SOURCE ?= final
FLAT_ESTIMATE ?= placement
FLAT_DIR = $(LAYOUT_CHECK_DIR)/flat/$(FLAT_SOURCE)
ifeq ($(FLAT_SOURCE),estimated)
ESTIMATE_STREAM_DB ?= $(lastword $(wildcard $(addprefix $(STREAM_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
ESTIMATE_TOP_DB    ?= $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
FLAT_PARTITION_NETLIST ?= $(FLAT_DIR)/meq_stream.v
FLAT_TOP_NETLIST       ?= $(FLAT_DIR)/meq_top.v
FLAT_PARTITION_SPEF_SLOW ?= $(FLAT_DIR)/meq_stream_estimated.spef
FLAT_TOP_SPEF_SLOW       ?= $(FLAT_DIR)/meq_top_estimated.spef
FLAT_PARTITION_SPEF_FAST ?= $(FLAT_PARTITION_SPEF_SLOW)
FLAT_TOP_SPEF_FAST       ?= $(FLAT_TOP_SPEF_SLOW)
else
# each level's final database: its netlist written again with the antenna diodes, which the flow's own
# netlist leaves out as physical cells, and its parasitics extracted again for each corner, with the kit's
# maximum rules for the slow corner and its minimum rules for the fast one
FLAT_PARTITION_NETLIST ?= $(FLAT_DIR)/netlist/meq_stream.v
FLAT_TOP_NETLIST       ?= $(FLAT_DIR)/netlist/meq_top.v
FLAT_PARTITION_SPEF_SLOW ?= $(FLAT_DIR)/spef/meq_stream_max.spef
FLAT_TOP_SPEF_SLOW       ?= $(FLAT_DIR)/spef/meq_top_max.spef
FLAT_PARTITION_SPEF_FAST ?= $(FLAT_DIR)/spef/meq_stream_min.spef
FLAT_TOP_SPEF_FAST       ?= $(FLAT_DIR)/spef/meq_top_min.spef
endif
RCX_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
FLAT_PATHS ?= 10

# databases of the level checks
LEVEL_STAGE ?= 6_final
LEVEL_DIR = $(LAYOUT_CHECK_DIR)/level/$(LEVEL_STAGE)
LEVEL_FACTS = $(LEVEL_DIR)/meq_stream.jsonl $(LEVEL_DIR)/meq_top.jsonl

# limits may be tightened for a trial, as in CLOCK_TREE_ARGS='--target core_clk,0.01,4.5'; core_clk is held
# to the release aims of 0.40 ns skew and 4.0 ns insertion, inside the specification's 0.6 and 4.5 ns
CLOCK_TREE_ARGS ?= --ctl-balance 0.3 --target core_clk,0.40,4.0
FLAT_TIMING_ARGS ?=
GRAY_BUS_ARGS ?=
HOLD_BUFFER_ARGS ?=
UTILIZATION_ARGS ?=

# each check writes its report and passes on its exit code
define layout_check
@mkdir -p $(LAYOUT_CHECK_DIR); python3 scripts/layout_checks.py $(1) > $(LAYOUT_CHECK_DIR)/$(2).txt 2>&1; \
  status=$$?; cat $(LAYOUT_CHECK_DIR)/$(2).txt; exit $$status
endef

.PHONY: layout-checks clock-tree flat-timing gray-bus gray-bus-bad hold-buffers utilization layout-checks-bad \
  clock-rules clock-rules-bad

layout-checks: clock-tree flat-timing gray-bus hold-buffers utilization clock-rules

# netlists and estimated parasitics of the latest databases
$(LAYOUT_CHECK_DIR)/flat/estimated/meq_stream.v $(LAYOUT_CHECK_DIR)/flat/estimated/meq_stream_estimated.spef: $(ESTIMATE_STREAM_DB) scripts/export_level.tcl
	$(call export_level,$(ESTIMATE_STREAM_DB),meq_stream)

$(LAYOUT_CHECK_DIR)/flat/estimated/meq_top.v $(LAYOUT_CHECK_DIR)/flat/estimated/meq_top_estimated.spef: $(ESTIMATE_TOP_DB) scripts/export_level.tcl
	$(call export_level,$(ESTIMATE_TOP_DB),meq_top)

# $(call export_level,db,level)
define export_level
@test -n "$(1)" || (echo "FAIL export: no database of $(2)"; false)
mkdir -p $(LAYOUT_CHECK_DIR)/flat/estimated
EXPORT_TECH_LEF=$(TECH_LEF) EXPORT_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" EXPORT_DB=$(1) \
  EXPORT_NETLIST=$(LAYOUT_CHECK_DIR)/flat/estimated/$(2).v EXPORT_SPEF=$(LAYOUT_CHECK_DIR)/flat/estimated/$(2)_estimated.spef \
  EXPORT_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl EXPORT_ESTIMATE=$(FLAT_ESTIMATE) \
  timeout 900 $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/export_level.tcl > $(LAYOUT_CHECK_DIR)/flat/estimated/$(2).log 2>&1 \
  || (tail -20 $(LAYOUT_CHECK_DIR)/flat/estimated/$(2).log; false)
endef

# netlists of the final databases, antenna diodes included
$(LAYOUT_CHECK_DIR)/flat/final/netlist/%.v: $(LAYOUT_CHECK_DIR)/flat/final/netlist/%.sha
	@test -f $(FLAT_$*_DB) || { echo "FAIL export: missing $(FLAT_$*_DB)"; exit 1; }
	EXPORT_TECH_LEF=$(TECH_LEF) EXPORT_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" EXPORT_DB=$(FLAT_$*_DB) EXPORT_NETLIST=$@.part \
	  timeout 900 $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/export_level.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; false)
	mv $@.part $@

.PRECIOUS: $(LAYOUT_CHECK_DIR)/flat/final/netlist/%.sha
$(LAYOUT_CHECK_DIR)/flat/final/netlist/%.sha: FORCE
	@mkdir -p $(dir $@); $(call stamp,$@,$(FLAT_$*_DB) scripts/export_level.tcl)

# $(call extract_level,level,max|min)
define extract_level
@test -f $(FLAT_$(1)_DB) || { echo "FAIL extract: missing $(FLAT_$(1)_DB)"; exit 1; }
mkdir -p $(FLAT_DIR)/spef
EXTRACT_DB=$(FLAT_$(1)_DB) EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$(2).calibre EXTRACT_SPEF=$@.part \
  timeout 1800 $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/common/extract_corner.tcl > $@.log 2>&1 \
  || (tail -20 $@.log; false)
mv $@.part $@
endef
FLAT_meq_stream_DB = $(STREAM_RESULTS)/6_final.odb
FLAT_meq_top_DB    = $(TOP_RESULTS)/6_final.odb

$(FLAT_DIR)/spef/%_max.spef: $(FLAT_DIR)/spef/%.sha
	$(call extract_level,$*,max)

$(FLAT_DIR)/spef/%_min.spef: $(FLAT_DIR)/spef/%.sha
	$(call extract_level,$*,min)

.PRECIOUS: $(FLAT_DIR)/spef/%.sha
# redone when the database or the script changes
$(FLAT_DIR)/spef/%.sha: FORCE
	@mkdir -p $(FLAT_DIR)/spef; $(call stamp,$@,$(FLAT_$*_DB) flow/common/extract_corner.tcl)

# the flat design at one corner
FLAT_FILES = $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(sort $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) \
  $(FLAT_PARTITION_SPEF_SLOW) $(FLAT_PARTITION_SPEF_FAST))
FLAT_SPEFS = $(sort $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) $(FLAT_PARTITION_SPEF_SLOW) $(FLAT_PARTITION_SPEF_FAST))
FLAT_INPUTS = $(FLAT_FILES) constraints/meq_top.func.sdc scripts/flat_probe.tcl tools/tools.mk $(SRAM_LIBS)

# $(call flat_probe,corner,std_lib,top_spef,partition_spef)
define flat_probe
@for input in $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(3) $(4); do \
  test -f $$input || { echo "FAIL flat $(1): missing $$input"; exit 1; }; done
mkdir -p $(FLAT_DIR)
FLAT_OUT=$(FLAT_DIR)/$(1).jsonl.part FLAT_CORNER=$(1) FLAT_LIBS="$(2) $(SRAM_LIBS)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(3) FLAT_PARTITION_SPEF=$(4) FLAT_SDC=constraints/meq_top.func.sdc FLAT_PATHS=$(FLAT_PATHS) \
  timeout 1800 $(TIMER_RUN) -threads $(CHECK_THREADS) scripts/flat_probe.tcl > $(FLAT_DIR)/$(1).log 2>&1 \
  || (tail -20 $(FLAT_DIR)/$(1).log; false)
mv $(FLAT_DIR)/$(1).jsonl.part $(FLAT_DIR)/$(1).jsonl
endef

# the probes are redone when their inputs' content changes
$(FLAT_DIR)/inputs.sha: $(if $(filter estimated,$(FLAT_SOURCE)),,$(FLAT_SPEFS) $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)) FORCE
	@$(call stamp,$@,$(FLAT_INPUTS))

$(FLAT_DIR)/$(SLOW_CORNER).jsonl: $(FLAT_DIR)/inputs.sha
	$(call flat_probe,$(SLOW_CORNER),$(SLOW_LIB),$(FLAT_TOP_SPEF_SLOW),$(FLAT_PARTITION_SPEF_SLOW))

$(FLAT_DIR)/$(FAST_CORNER).jsonl: $(FLAT_DIR)/inputs.sha
	$(call flat_probe,$(FAST_CORNER),$(FAST_LIB),$(FLAT_TOP_SPEF_FAST),$(FLAT_PARTITION_SPEF_FAST))

FLAT_FACTS = $(FLAT_DIR)/$(SLOW_CORNER).jsonl $(FLAT_DIR)/$(FAST_CORNER).jsonl

# the top's core_clk latency at four points of its build: the tree builder's estimate, the global routes'
# estimate, the detailed routes extracted and the ECO's result extracted. The partition's final layout,
# extracted, lies under each.
LATENCY_DIR = $(LAYOUT_CHECK_DIR)/latency
LATENCY_POINTS = builder grt drt eco
LATENCY_PARTITION = FLAT_PARTITION_NETLIST=$(abspath $(LAYOUT_CHECK_DIR))/flat/final/netlist/meq_stream.v \
  FLAT_PARTITION_SPEF_SLOW=$(abspath $(LAYOUT_CHECK_DIR))/flat/final/spef/meq_stream_max.spef \
  FLAT_PARTITION_SPEF_FAST=$(abspath $(LAYOUT_CHECK_DIR))/flat/final/spef/meq_stream_min.spef
LATENCY_SETTINGS_builder = FLAT_SOURCE=estimated FLAT_ESTIMATE=placement ESTIMATE_TOP_DB=$(TOP_RESULTS)/4_cts.odb
LATENCY_SETTINGS_grt = FLAT_SOURCE=estimated FLAT_ESTIMATE=global_routing ESTIMATE_TOP_DB=$(TOP_RESULTS)/5_1_grt.odb
LATENCY_SETTINGS_drt = FLAT_SOURCE=final FLAT_meq_top_DB=$(TOP_RESULTS)/5_2_route.odb \
  FLAT_TOP_SPEF_FAST=$(LATENCY_DIR)/drt/flat/final/spef/meq_top_max.spef
LATENCY_FACTS_builder = $(LATENCY_DIR)/builder/flat/estimated/$(SLOW_CORNER).jsonl
LATENCY_FACTS_grt = $(LATENCY_DIR)/grt/flat/estimated/$(SLOW_CORNER).jsonl
LATENCY_FACTS_drt = $(LATENCY_DIR)/drt/flat/final/$(SLOW_CORNER).jsonl
LATENCY_FACTS_eco = $(FLAT_DIR)/$(SLOW_CORNER).jsonl

# the routed top's clock tree is read against the tree builder's estimate of it
CLOCK_TREE_ESTIMATE = $(if $(filter final,$(FLAT_SOURCE)),$(LATENCY_FACTS_builder))
clock-tree: $(FLAT_FACTS) $(CLOCK_TREE_ESTIMATE)
	$(call layout_check,clock-tree $(FLAT_FACTS) $(CLOCK_TREE_ARGS) $(if $(CLOCK_TREE_ESTIMATE),--estimate $(CLOCK_TREE_ESTIMATE)),clock_tree_$(FLAT_SOURCE))

.PRECIOUS: $(LATENCY_DIR)/%/flat/estimated/$(SLOW_CORNER).jsonl $(LATENCY_DIR)/%/flat/final/$(SLOW_CORNER).jsonl
$(LATENCY_DIR)/%/flat/estimated/$(SLOW_CORNER).jsonl $(LATENCY_DIR)/%/flat/final/$(SLOW_CORNER).jsonl: \
  $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF_SLOW) FORCE
	$(MAKE) --no-print-directory LAYOUT_CHECK_DIR=$(LATENCY_DIR)/$* $(LATENCY_PARTITION) $(LATENCY_SETTINGS_$*) \
	  $(if $(findstring /estimated/,$@),$(dir $@)meq_top.v) $@

.PHONY: latency-points
latency-points: $(foreach point,$(LATENCY_POINTS),$(LATENCY_FACTS_$(point)))
	$(call layout_check,latency-points $(foreach point,$(LATENCY_POINTS),$(point)=$(LATENCY_FACTS_$(point))),latency_points)

flat-timing: $(FLAT_FACTS)
	$(call layout_check,flat-timing $(FLAT_FACTS) $(FLAT_TIMING_ARGS),flat_timing_$(FLAT_SOURCE))

# Gray pointer buses: the top alone with its parasitics and the partition's timing view of each corner,
# since every pointer and synchronizer lies in the top
GRAY_DIR = $(LAYOUT_CHECK_DIR)/gray/$(FLAT_SOURCE)
GRAY_PARTITION_LIB_$(SLOW_CORNER) = build/meq_stream/abstract/meq_stream_slow.lib
GRAY_PARTITION_LIB_$(FAST_CORNER) = build/meq_stream/abstract/meq_stream_fast.lib
GRAY_FACTS = $(GRAY_DIR)/$(SLOW_CORNER).jsonl $(GRAY_DIR)/$(FAST_CORNER).jsonl

# $(call gray_probe,corner,std_lib,top_spef)
define gray_probe
@for input in $(FLAT_TOP_NETLIST) $(3) $(GRAY_PARTITION_LIB_$(1)); do \
  test -f $$input || { echo "FAIL gray-bus $(1): missing $$input"; exit 1; }; done
mkdir -p $(GRAY_DIR)
GRAY_OUT=$@.part GRAY_CORNER=$(1) GRAY_LIBS="$(2) $(SRAM_LIBS) $(GRAY_PARTITION_LIB_$(1))" GRAY_NETLIST=$(FLAT_TOP_NETLIST) \
  GRAY_SPEF=$(3) GRAY_SDC=constraints/meq_top.func.sdc \
  timeout 900 $(TIMER_RUN) -threads $(CHECK_THREADS) scripts/gray_bus.tcl > $(GRAY_DIR)/$(1).log 2>&1 \
  || (tail -20 $(GRAY_DIR)/$(1).log; false)
mv $@.part $@
endef

$(GRAY_DIR)/inputs.sha: $(if $(filter estimated,$(FLAT_SOURCE)),,$(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) $(FLAT_TOP_NETLIST)) FORCE
	@mkdir -p $(GRAY_DIR); $(call stamp,$@,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) \
	  $(GRAY_PARTITION_LIB_$(SLOW_CORNER)) $(GRAY_PARTITION_LIB_$(FAST_CORNER)) constraints/meq_top.func.sdc scripts/gray_bus.tcl tools/tools.mk $(SRAM_LIBS))

$(GRAY_DIR)/$(SLOW_CORNER).jsonl: $(GRAY_DIR)/inputs.sha
	$(call gray_probe,$(SLOW_CORNER),$(SLOW_LIB),$(FLAT_TOP_SPEF_SLOW))

$(GRAY_DIR)/$(FAST_CORNER).jsonl: $(GRAY_DIR)/inputs.sha
	$(call gray_probe,$(FAST_CORNER),$(FAST_LIB),$(FLAT_TOP_SPEF_FAST))

gray-bus: $(GRAY_FACTS)
	@python3 scripts/gray_bus.py $(GRAY_FACTS) --json $(GRAY_DIR)/table.jsonl $(GRAY_BUS_ARGS) > $(LAYOUT_CHECK_DIR)/gray_bus_$(FLAT_SOURCE).txt 2>&1; \
	  status=$$?; cat $(LAYOUT_CHECK_DIR)/gray_bus_$(FLAT_SOURCE).txt; exit $$status

# the Gray-bus check is seen to fail on tightened limits, a missing bus, a missing bit, a missing corner,
# an unparsed line, a probe that ended early, a path without parasitics and a netlist that lacks names of
# the parasitics
GRAY_BAD_DIR = $(LAYOUT_CHECK_DIR)/gray_bad
GRAY_SLOW_FACTS = $(GRAY_DIR)/$(SLOW_CORNER).jsonl
.PHONY: gray-bus-bad
gray-bus-bad: $(GRAY_FACTS)
	@rm -rf $(GRAY_BAD_DIR); mkdir -p $(GRAY_BAD_DIR)
	grep -v 'g_lane\[1\]\.u_lane/u_fifo\.\(read_gray\|u_read_sync\)' $(GRAY_SLOW_FACTS) > $(GRAY_BAD_DIR)/no_bus.jsonl
	grep -v '"name": "g_lane\[2\]\.u_lane/u_fifo\.u_write_sync\.stage1\[3\]' $(GRAY_SLOW_FACTS) > $(GRAY_BAD_DIR)/no_bit.jsonl
	sed '/gray_register.*u_write_sync\.stage1\[0\]/s/"d_late": [-0-9.e]*/"d_late": "nan"/' $(GRAY_SLOW_FACTS) > $(GRAY_BAD_DIR)/no_figure.jsonl
	sed '5s/}$$//' $(GRAY_SLOW_FACTS) > $(GRAY_BAD_DIR)/unparsed.jsonl
	grep -v '"kind": "end"' $(GRAY_SLOW_FACTS) > $(GRAY_BAD_DIR)/cut.jsonl
	sed '0,/"unannotated": 0/s//"unannotated": 1/' $(GRAY_SLOW_FACTS) > $(GRAY_BAD_DIR)/bare.jsonl
	@# the probe itself on the flow's own netlist, which lacks the antenna diodes that the parasitics name
	GRAY_OUT=$(GRAY_BAD_DIR)/flow_netlist.jsonl GRAY_CORNER=$(SLOW_CORNER) \
	  GRAY_LIBS="$(SLOW_LIB) $(SRAM_LIBS) $(GRAY_PARTITION_LIB_$(SLOW_CORNER))" GRAY_NETLIST=$(TOP_RESULTS)/6_final.v \
	  GRAY_SPEF=$(FLAT_TOP_SPEF_SLOW) GRAY_SDC=constraints/meq_top.func.sdc \
	  timeout 900 $(TIMER_RUN) -threads $(CHECK_THREADS) scripts/gray_bus.tcl > $(GRAY_BAD_DIR)/flow_netlist.log 2>&1 \
	  || (tail -20 $(GRAY_BAD_DIR)/flow_netlist.log; false)
	@sh scripts/expect_failure.sh gray-bus-bad $(GRAY_BAD_DIR) \
	  "python3 scripts/gray_bus.py $(GRAY_FACTS) --max-delay 0.1 --max-skew 0.001" \
	  "python3 scripts/gray_bus.py $(GRAY_BAD_DIR)/no_bus.jsonl $(GRAY_DIR)/$(FAST_CORNER).jsonl" \
	  "python3 scripts/gray_bus.py $(GRAY_BAD_DIR)/no_bit.jsonl $(GRAY_DIR)/$(FAST_CORNER).jsonl" \
	  "python3 scripts/gray_bus.py $(GRAY_SLOW_FACTS)" \
	  "python3 scripts/gray_bus.py $(GRAY_SLOW_FACTS) $(GRAY_SLOW_FACTS)" \
	  "python3 scripts/gray_bus.py $(GRAY_BAD_DIR)/no_figure.jsonl $(GRAY_DIR)/$(FAST_CORNER).jsonl" \
	  "python3 scripts/gray_bus.py $(GRAY_BAD_DIR)/unparsed.jsonl $(GRAY_DIR)/$(FAST_CORNER).jsonl" \
	  "python3 scripts/gray_bus.py $(GRAY_BAD_DIR)/cut.jsonl $(GRAY_DIR)/$(FAST_CORNER).jsonl" \
	  "python3 scripts/gray_bus.py $(GRAY_BAD_DIR)/bare.jsonl $(GRAY_DIR)/$(FAST_CORNER).jsonl" \
	  "python3 scripts/gray_bus.py $(GRAY_BAD_DIR)/flow_netlist.jsonl $(GRAY_DIR)/$(FAST_CORNER).jsonl"

# cells and outline of each level's database, read afresh on every call since a run takes seconds
# $(call level_probe,db)
define level_probe
@test -f $(1) || { echo "FAIL level: missing $(1)"; exit 1; }
mkdir -p $(LEVEL_DIR)
LEVEL_DB=$(1) LEVEL_OUT=$@.part timeout 900 $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/level_probe.tcl > $@.log 2>&1 \
  || (tail -20 $@.log; false)
mv $@.part $@
endef

LEVEL_STREAM_DB ?= $(STREAM_RESULTS)/$(LEVEL_STAGE).odb
LEVEL_TOP_DB    ?= $(TOP_RESULTS)/$(LEVEL_STAGE).odb

$(LEVEL_DIR)/meq_stream.jsonl: scripts/level_probe.tcl FORCE
	$(call level_probe,$(LEVEL_STREAM_DB))

$(LEVEL_DIR)/meq_top.jsonl: scripts/level_probe.tcl FORCE
	$(call level_probe,$(LEVEL_TOP_DB))

hold-buffers: $(LEVEL_FACTS)
	$(call layout_check,hold-buffers $(LEVEL_FACTS) $(HOLD_BUFFER_ARGS),hold_buffers_$(LEVEL_STAGE))

utilization: $(LEVEL_FACTS)
	$(call layout_check,utilization $(LEVEL_FACTS) --sizes build/meq_top/floorplan/sizes.json $(UTILIZATION_ARGS),utilization_$(LEVEL_STAGE))

# clock nets that carry the clock tree's non-default rule and keep it through global and detailed routing,
# judged on the final DEF and the log of every stage that routes globally. A taper run counts as pin access
# only near a pin of its own net, and the clock nets are traced through the cells by their pin directions, so
# the check reads the cells', SRAMs' and partition's LEFs and the flow's macro halo. The SRAMs are read as the
# flow read them, from its own copies, or from the kit before those are made.
STREAM_LOGS := build/meq_stream/logs/sky130hd/meq_stream/base
TOP_LOGS    := build/meq_top/logs/sky130hd/meq_top/base
CLOCK_RULE_LOGS = 5_1_grt.log 5_2_route.log 5_4_eco.log
CLOCK_RULE_LEFS = $(STD_LEF) $(foreach m,$(SRAMS),$(firstword $(wildcard $(MACRO_DIR)/$(m).lef) $(SRAM_DIR)/lef/$(m).lef)) \
  build/meq_stream/abstract/meq_stream.lef
MACRO_HALO := $(shell sed -n 's/^export MACRO_PLACE_HALO *= *//p' flow/common/config.mk)
# $(call clock_rule,lefs)
clock_rule = python3 scripts/clock_rule.py --dropped '$(ROUTER_DROPPED_RULE)' --lef $(1) --halo $(MACRO_HALO)
CLOCK_RULE = $(call clock_rule,$(CLOCK_RULE_LEFS))

clock-rules:
	@mkdir -p $(LAYOUT_CHECK_DIR); $(CLOCK_RULE) \
	  --level meq_stream $(STREAM_RESULTS)/6_final.def $(addprefix $(STREAM_LOGS)/,$(CLOCK_RULE_LOGS)) \
	  --level meq_top $(TOP_RESULTS)/6_final.def $(addprefix $(TOP_LOGS)/,$(CLOCK_RULE_LOGS)) \
	  > $(LAYOUT_CHECK_DIR)/clock_rules.txt 2>&1; status=$$?; cat $(LAYOUT_CHECK_DIR)/clock_rules.txt; exit $$status

# The bad inputs are copies of the partition's DEF with the rule added to every net marked as a clock that
# lacks it (ruled.def), because the release DEF fails on its unruled clock nets by itself. The check passes on
# that copy with the partition's own logs and LEFs, and also once the rule is taken off one net at registers,
# which it exempts. It fails on copies with one change each: a dropped-rule line added to a log, a 50 um taper
# added to a rule net, a 50 um taper segment moved to the die's corner, far from the pins of its net, a rule
# net's cell taken out of the COMPONENTS section, no NONDEFAULTRULES section, no rule net, a clock buffer
# inserted after the clock port with its output net left without the rule (marked as a clock, and once marked
# as a signal), the rule taken off the tree's root net and off a leaf net that drives clock gates, a tree
# buffer made an and2 that the trace cannot follow, a NETS section cut short, an unparsed routing line, an
# empty or missing DEF, a log cut before its stage ended, a missing log, a missing cell LEF, a cell LEF without
# pin directions and an empty pattern
CLOCK_BAD_DIR = $(LAYOUT_CHECK_DIR)/clock_rules_bad
STREAM_DEF = $(STREAM_RESULTS)/6_final.def
STREAM_GRT_LOG = $(STREAM_LOGS)/5_1_grt.log
CLOCK_BAD_DEF = $(CLOCK_BAD_DIR)/ruled.def
# $(call clock_rule_stream,def,first_log)
clock_rule_stream = $(CLOCK_RULE) --level meq_stream $(1) $(2) $(STREAM_LOGS)/5_2_route.log $(STREAM_LOGS)/5_4_eco.log
# $(call drop_rule,net,copy): the ruled copy with the rule taken off one net
drop_rule = awk '/^    - $(1) /{net=1} net && / \+ USE CLOCK/ {sub(/ \+ NONDEFAULTRULE [^ ]*$$/, ""); net=0} {print}' \
  $(CLOCK_BAD_DEF) > $(2)

clock-rules-bad:
	@rm -rf $(CLOCK_BAD_DIR); mkdir -p $(CLOCK_BAD_DIR)
	@test -f $(STREAM_DEF) || { echo "FAIL clock-rules-bad: missing $(STREAM_DEF)"; exit 1; }
	rule=$$(awk '/^NONDEFAULTRULES / {getline; print $$2; exit}' $(STREAM_DEF)); test -n "$$rule" \
	  && sed "s/ + USE CLOCK$$/ + USE CLOCK + NONDEFAULTRULE $$rule/" $(STREAM_DEF) > $(CLOCK_BAD_DEF)
	@$(call clock_rule_stream,$(CLOCK_BAD_DEF),$(STREAM_GRT_LOG)) > $(CLOCK_BAD_DIR)/clean.txt 2>&1 \
	  && tail -n 1 $(CLOCK_BAD_DIR)/clean.txt \
	  || { cat $(CLOCK_BAD_DIR)/clean.txt; echo "FAIL clock-rules-bad: the partition's ruled copy does not pass"; exit 1; }
	$(call drop_rule,clknet_leaf_13_core_clk,$(CLOCK_BAD_DIR)/exempt.def)
	@$(call clock_rule_stream,$(CLOCK_BAD_DIR)/exempt.def,$(STREAM_GRT_LOG)) > $(CLOCK_BAD_DIR)/exempt.txt 2>&1 \
	  && grep -q 'exempt: 1 clock net at registers' $(CLOCK_BAD_DIR)/exempt.txt && tail -n 1 $(CLOCK_BAD_DIR)/exempt.txt \
	  || { cat $(CLOCK_BAD_DIR)/exempt.txt; echo "FAIL clock-rules-bad: the ruled copy without the rule on one net at registers does not pass"; exit 1; }
	{ cat $(STREAM_GRT_LOG); echo '$(ROUTER_DROPPED_RULE_LINE)'; } > $(CLOCK_BAD_DIR)/dropped.log
	awk '/^    - clknet_0_core_clk /{net=1} net && /^      \+ ROUTED /{for (i = 1; i < NF; i++) if ($$i == "(") break; print; \
	  printf "      NEW met2 TAPER ( %s %s ) ( * %d )\n", $$(i+1), $$(i+2), $$(i+2) + 50000; net=0; next} {print}' \
	  $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/taper.def
	awk '/^    - clknet_0_core_clk /{net=1} net && !moved && $$1 == "NEW" && $$3 == "TAPER" && $$4 == "(" && $$8 == "(" && NF == 11 \
	  {printf "      NEW %s TAPER ( 10000 10000 ) ( * 60000 )\n", $$2; moved=1; next} \
	  /;$$/{net=0} {print}' $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/moved.def
	sed 's/^    - clkbuf_0_core_clk sky130_/    - clkbuf_0_core_clk_renamed sky130_/' $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/no_cell.def
	sed '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/d' $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/no_rules.def
	sed 's/ + NONDEFAULTRULE [^ ]*//' $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/no_rule_nets.def
	awk '/^COMPONENTS [0-9]+ ;/ || /^NETS [0-9]+ ;/ {$$2 = $$2 + 1} \
	  /^    - clkbuf_0_core_clk sky130_/ {copy = $$0; sub(/clkbuf_0_core_clk sky130_fd_sc_hd__[a-z0-9_]+/, \
	    "inserted_clock_delay sky130_fd_sc_hd__clkbuf_4", copy); print copy} \
	  /^    - core_clk \( PIN core_clk \) \( clkbuf_0_core_clk A \)/ {sub(/\( clkbuf_0_core_clk A \)/, "( inserted_clock_delay A )")} \
	  {print} /^NETS [0-9]+ ;/ {print "    - inserted_clock_delay ( inserted_clock_delay X ) ( clkbuf_0_core_clk A ) + USE CLOCK ;"}' \
	  $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/inserted.def
	sed 's/^\(    - inserted_clock_delay (.*\) + USE CLOCK ;$$/\1 + USE SIGNAL ;/' $(CLOCK_BAD_DIR)/inserted.def \
	  > $(CLOCK_BAD_DIR)/inserted_signal.def
	sed '/^    - clknet_0_core_clk /s/ + NONDEFAULTRULE [^ ]*//' $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/root_rule_removed.def
	$(call drop_rule,clknet_leaf_4_core_clk,$(CLOCK_BAD_DIR)/gate_leaf_rule_removed.def)
	sed 's/^\(    - clkbuf_1_0__f_core_clk \)sky130_fd_sc_hd__[a-z0-9_]* /\1sky130_fd_sc_hd__and2_1 /' $(CLOCK_BAD_DEF) \
	  > $(CLOCK_BAD_DIR)/logic.def
	awk '/^NETS /{nets=NR} nets && NR > nets + 100000 {exit} {print}' $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/cut.def
	sed '/^    - clknet_0_core_clk /,/;$$/s/^      NEW met4 ( /      NEW met4 [ /' $(CLOCK_BAD_DEF) > $(CLOCK_BAD_DIR)/unparsed.def
	: > $(CLOCK_BAD_DIR)/empty.def
	head -n 40 $(STREAM_GRT_LOG) > $(CLOCK_BAD_DIR)/cut.log
	grep -v '^ *DIRECTION ' $(STD_LEF) > $(CLOCK_BAD_DIR)/no_direction.lef
	@sh scripts/expect_failure.sh clock-rules-bad $(CLOCK_BAD_DIR) \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DEF),$(CLOCK_BAD_DIR)/dropped.log)" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/taper.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/moved.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/no_cell.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/no_rules.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/no_rule_nets.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/inserted.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/inserted_signal.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/root_rule_removed.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/gate_leaf_rule_removed.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/logic.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/cut.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/unparsed.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/empty.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DIR)/missing.def,$(STREAM_GRT_LOG))" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DEF),$(CLOCK_BAD_DIR)/cut.log)" \
	  "$(call clock_rule_stream,$(CLOCK_BAD_DEF),$(CLOCK_BAD_DIR)/missing.log)" \
	  "$(call clock_rule,$(CLOCK_BAD_DIR)/missing.lef $(filter-out $(STD_LEF),$(CLOCK_RULE_LEFS))) --level meq_stream $(CLOCK_BAD_DEF) $(STREAM_GRT_LOG)" \
	  "$(call clock_rule,$(CLOCK_BAD_DIR)/no_direction.lef $(filter-out $(STD_LEF),$(CLOCK_RULE_LEFS))) --level meq_stream $(CLOCK_BAD_DEF) $(STREAM_GRT_LOG)" \
	  "python3 scripts/clock_rule.py --dropped '' --lef $(CLOCK_RULE_LEFS) --halo $(MACRO_HALO) --level meq_stream $(CLOCK_BAD_DEF) $(STREAM_GRT_LOG)"

# every check is seen to fail on a tightened limit and on a damaged copy of its facts
BAD_DIR = $(LAYOUT_CHECK_DIR)/bad
layout-checks-bad: $(FLAT_FACTS) $(LEVEL_FACTS)
	@rm -rf $(BAD_DIR); mkdir -p $(BAD_DIR)
	head -n 1000 $(FLAT_DIR)/$(SLOW_CORNER).jsonl > $(BAD_DIR)/cut.jsonl
	grep -v '"kind": "boundary"' $(FLAT_DIR)/$(FAST_CORNER).jsonl > $(BAD_DIR)/no_boundary.jsonl
	sed 's/"setup_wns": [-0-9.e]*/"setup_wns": "nan"/' $(FLAT_DIR)/$(SLOW_CORNER).jsonl > $(BAD_DIR)/unparsed.jsonl
	sed 's/"unannotated_loaded": [0-9]*/"unannotated_loaded": 3/' $(FLAT_DIR)/$(FAST_CORNER).jsonl > $(BAD_DIR)/unannotated.jsonl
	sed 's/"unmatched": [0-9]*/"unmatched": 72/' $(FLAT_DIR)/$(FAST_CORNER).jsonl > $(BAD_DIR)/unmatched.jsonl
	sed 's/"gates": [0-9]*/"gates": 0/' $(FLAT_DIR)/$(SLOW_CORNER).jsonl > $(BAD_DIR)/no_gates.jsonl
	sed 's/"hold_slack": [-0-9.e]*, "hold_pin"/"hold_slack": -0.02, "hold_pin"/' $(FLAT_DIR)/$(FAST_CORNER).jsonl > $(BAD_DIR)/gate_hold.jsonl
	grep -v '"kind": "reference", "clock": "ctl_clk"' $(FLAT_DIR)/$(SLOW_CORNER).jsonl > $(BAD_DIR)/no_reference.jsonl
	sed '/"kind": "reference", "clock": "core_clk"/s/"mean": [-0-9.e]*/"mean": "nan"/' $(FLAT_DIR)/$(FAST_CORNER).jsonl > $(BAD_DIR)/reference_unparsed.jsonl
	grep -v '"kind": "sink", "pin": "g_stream\[1\]\.u_stream/.*"type": "\(flop\|latch\)"' $(FLAT_DIR)/$(SLOW_CORNER).jsonl > $(BAD_DIR)/no_copy_registers.jsonl
	grep -v '"kind": "partition"' $(FLAT_DIR)/$(SLOW_CORNER).jsonl > $(BAD_DIR)/no_partitions.jsonl
	grep -v '"kind": "sink_no_derate"' $(FLAT_DIR)/$(SLOW_CORNER).jsonl > $(BAD_DIR)/no_underated.jsonl
	sed '0,/\("kind": "sink_no_derate", "pin": "g_stream\[2\][^,]*, "late": \)[-0-9.e]*/s//\1"nan"/' $(FLAT_DIR)/$(SLOW_CORNER).jsonl \
	  > $(BAD_DIR)/underated_unparsed.jsonl
	@# arrivals of the second pass that still carry the derates
	{ grep -v '"kind": "\(sink_no_derate\|end\)"' $(FLAT_DIR)/$(SLOW_CORNER).jsonl; \
	  sed -n 's/^{"kind": "sink", "pin": \("[^"]*"\), .*, "late": \([^,]*\), "early": \([^}]*\)}$$/{"kind": "sink_no_derate", "pin": \1, "late": \2, "early": \3}/p' \
	    $(FLAT_DIR)/$(SLOW_CORNER).jsonl; echo '{"kind": "end"}'; } > $(BAD_DIR)/still_derated.jsonl
	grep -v '"kind": "clock_entry' $(FLAT_DIR)/$(SLOW_CORNER).jsonl > $(BAD_DIR)/no_entries.jsonl
	sed '0,/\("kind": "clock_entry_no_derate", .*"root_late": \)[-0-9.e]*/s//\1"nan"/' $(FLAT_DIR)/$(SLOW_CORNER).jsonl \
	  > $(BAD_DIR)/entry_unparsed.jsonl
	grep -v '"block": 0' $(LEVEL_DIR)/meq_stream.jsonl > $(BAD_DIR)/no_cells.jsonl
	sed 's/"all_sram_area": [0-9.]*/"all_sram_area": 1.0/' build/meq_top/floorplan/sizes.json > $(BAD_DIR)/sizes.json
	@sh scripts/expect_failure.sh layout-checks-bad $(BAD_DIR) \
	  "python3 scripts/layout_checks.py clock-tree $(FLAT_FACTS) --target core_clk,0.001,0.001" \
	  "python3 scripts/layout_checks.py clock-tree $(BAD_DIR)/cut.jsonl" \
	  "python3 scripts/layout_checks.py clock-tree $(BAD_DIR)/no_copy_registers.jsonl" \
	  "python3 scripts/layout_checks.py clock-tree $(BAD_DIR)/no_partitions.jsonl" \
	  "python3 scripts/layout_checks.py clock-tree $(BAD_DIR)/no_underated.jsonl" \
	  "python3 scripts/layout_checks.py clock-tree $(BAD_DIR)/underated_unparsed.jsonl" \
	  "python3 scripts/layout_checks.py clock-tree $(BAD_DIR)/still_derated.jsonl" \
	  "python3 scripts/layout_checks.py clock-tree $(BAD_DIR)/no_entries.jsonl" \
	  "python3 scripts/layout_checks.py clock-tree $(BAD_DIR)/entry_unparsed.jsonl" \
	  "python3 scripts/layout_checks.py clock-tree $(FLAT_FACTS) --estimate $(FLAT_DIR)/$(FAST_CORNER).jsonl" \
	  "python3 scripts/layout_checks.py latency-points eco=$(FLAT_DIR)/$(SLOW_CORNER).jsonl $(FLAT_DIR)/$(SLOW_CORNER).jsonl" \
	  "python3 scripts/layout_checks.py latency-points eco=$(BAD_DIR)/no_entries.jsonl" \
	  "python3 scripts/layout_checks.py flat-timing $(FLAT_FACTS) --min-slack 100" \
	  "python3 scripts/layout_checks.py flat-timing $(FLAT_DIR)/$(SLOW_CORNER).jsonl $(BAD_DIR)/no_boundary.jsonl" \
	  "python3 scripts/layout_checks.py flat-timing $(BAD_DIR)/unparsed.jsonl" \
	  "python3 scripts/layout_checks.py flat-timing $(BAD_DIR)/unannotated.jsonl" \
	  "python3 scripts/layout_checks.py flat-timing $(BAD_DIR)/unmatched.jsonl" \
	  "python3 scripts/layout_checks.py flat-timing $(BAD_DIR)/no_gates.jsonl" \
	  "python3 scripts/layout_checks.py flat-timing $(BAD_DIR)/gate_hold.jsonl" \
	  "python3 scripts/layout_checks.py flat-timing $(BAD_DIR)/no_reference.jsonl" \
	  "python3 scripts/layout_checks.py flat-timing $(BAD_DIR)/reference_unparsed.jsonl" \
	  "python3 scripts/layout_checks.py hold-buffers $(LEVEL_FACTS) --limit 0.0001" \
	  "python3 scripts/layout_checks.py hold-buffers $(BAD_DIR)/no_cells.jsonl" \
	  "python3 scripts/layout_checks.py utilization $(LEVEL_FACTS) --sizes build/meq_top/floorplan/sizes.json --limit 0.1" \
	  "python3 scripts/layout_checks.py utilization $(LEVEL_DIR)/meq_top.jsonl --sizes build/meq_top/floorplan/sizes.json" \
	  "python3 scripts/layout_checks.py utilization $(LEVEL_FACTS) --sizes $(BAD_DIR)/sizes.json"

# the flow's own netlists, which leave out the antenna diodes, on the same parasitics must fail the flat
# timing check
FLOW_NETLIST_DIR = $(LAYOUT_CHECK_DIR)/flow_netlists
.PHONY: flat-timing-bad
flat-timing-bad: $(FLAT_SPEFS)
	@mkdir -p $(FLOW_NETLIST_DIR)
	@$(MAKE) --no-print-directory flat-timing LAYOUT_CHECK_DIR=$(FLOW_NETLIST_DIR) FLAT_SOURCE=final \
	  FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_PARTITION_NETLIST=$(STREAM_RESULTS)/6_final.v \
	  FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) \
	  FLAT_PARTITION_SPEF_SLOW=$(FLAT_PARTITION_SPEF_SLOW) FLAT_PARTITION_SPEF_FAST=$(FLAT_PARTITION_SPEF_FAST) \
	  > $(FLOW_NETLIST_DIR)/run.txt 2>&1; status=$$?; \
	grep -E '^  failed|^FAIL' $(FLOW_NETLIST_DIR)/run.txt; \
	if [ $$status -ne 0 ] && grep -q 'names of the parasitics are not in the netlists' $(FLOW_NETLIST_DIR)/run.txt; then \
	  echo "PASS flat-timing-bad: the flow's own netlists failed"; \
	else \
	  echo "FAIL flat-timing-bad: the flow's own netlists were not failed on their missing names (exit $$status)"; exit 1; \
	fi

# the router's mcon keep-out step, run on the level's global-route database with the sdfrtp entry taken
# out of its table, must stop the flow
MCON_BAD_DIR = $(LAYOUT_CHECK_DIR)/mcon_bad/$(LEVEL)
.PHONY: hidden-mcons-bad
hidden-mcons-bad:
	@test -f $(RESULTS)/5_1_grt.odb || { echo "FAIL hidden-mcons-bad: missing $(RESULTS)/5_1_grt.odb"; exit 1; }
	@mkdir -p $(MCON_BAD_DIR)
	@grep -v '^sky130_fd_sc_hd__sdfrtp_' flow/common/hidden_mcons.txt > $(MCON_BAD_DIR)/table.txt
	@printf 'read_db %s\nsource flow/common/pre_drt.tcl\n' $(RESULTS)/5_1_grt.odb > $(MCON_BAD_DIR)/step.tcl
	@HIDDEN_MCON_TABLE=$(MCON_BAD_DIR)/table.txt GDS_FILES=$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	  SC_LEF=$(STD_LEF) timeout 600 $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) $(MCON_BAD_DIR)/step.tcl \
	  > $(MCON_BAD_DIR)/step.log 2>&1; status=$$?; \
	grep -E 'NOT IN THE TABLE|^hidden mcons' $(MCON_BAD_DIR)/step.log; \
	if [ $$status -ne 0 ] && grep -q 'NOT IN THE TABLE' $(MCON_BAD_DIR)/step.log && ! grep -q '^mcon keep-outs' $(MCON_BAD_DIR)/step.log; then \
	  echo "PASS hidden-mcons-bad: the step stopped $(LEVEL) on a table without the sdfrtp entry"; \
	else \
	  echo "FAIL hidden-mcons-bad: the step did not stop $(LEVEL) (exit $$status), see $(MCON_BAD_DIR)/step.log"; exit 1; \
	fi

# static IR drop with each supply fed only at its met5 straps' ends on the level's west and east edges,
# where the architecture feeds them; the full sign-off run feeds every met5 strap, its block pins.
# A copy of the level's sign-off configuration gets the feed points that scripts/power_sources.py
# writes, and the sign-off command runs its power and IR-drop checks on it alone. The drop of each
# supply is then held to the level's share in a report of its own, which is written also when the run fails.
IR_EDGE_DIR = build/ir_edge
IR_EDGE_REPORT = $(IR_EDGE_DIR)/$(LEVEL).ir_drop.txt
.PHONY: ir-edge-feed ir-edge-bad signoff signoff-level
ir-edge-feed:
	@test -f $(RESULTS)/6_final.def || { echo "FAIL ir-edge-feed: missing $(RESULTS)/6_final.def"; exit 1; }
	@# the top counts each partition with the power of the partition's own full run, and with none without it
	@test $(LEVEL) != meq_top || test -f build/signoff/meq_stream/report.json \
	  || { echo "FAIL ir-edge-feed: the top needs the partition's full sign-off run in build/signoff/meq_stream"; exit 1; }
	mkdir -p $(IR_EDGE_DIR)
	python3 scripts/power_sources.py $(RESULTS)/6_final.def > $(IR_EDGE_DIR)/$(LEVEL).power.toml
	cat signoff/$(LEVEL).toml $(IR_EDGE_DIR)/$(LEVEL).power.toml > $(IR_EDGE_DIR)/$(LEVEL).toml
	timeout 3600 signoff run $(IR_EDGE_DIR)/$(LEVEL).toml --only power,ir -j $(SIGNOFF_JOBS) --out $(IR_EDGE_DIR)/$(LEVEL); \
	  run=$$?; python3 scripts/ir_edge_report.py $(LEVEL) $(IR_EDGE_DIR)/$(LEVEL)/report.json signoff/$(LEVEL).limits.toml \
	  > $(IR_EDGE_REPORT); report=$$?; cat $(IR_EDGE_REPORT); test $$run -eq 0 && test $$report -eq 0

# the share is seen to fail on damaged copies of the partition's edge-fed report: a drop over the share,
# a supply fed over its whole pins, a missing drop, an unparsed drop and a run without its power check
IR_EDGE_BAD_DIR = $(IR_EDGE_DIR)/bad
IR_EDGE_GOOD = $(IR_EDGE_DIR)/meq_stream/report.json
ir-edge-bad:
	@test -f $(IR_EDGE_GOOD) || { echo "FAIL ir-edge-bad: missing $(IR_EDGE_GOOD), from make ir-edge-feed LEVEL=meq_stream"; exit 1; }
	@rm -rf $(IR_EDGE_BAD_DIR); mkdir -p $(IR_EDGE_BAD_DIR)
	sed 's/"text": "[0-9.]* % (at most/"text": "1.6 % (at most/' $(IR_EDGE_GOOD) > $(IR_EDGE_BAD_DIR)/over.json
	sed 's/VSS at the [0-9]* points of power.sources/VSS over its 114 pin shapes on met5/' $(IR_EDGE_GOOD) > $(IR_EDGE_BAD_DIR)/pins.json
	sed 's/"name": "drop\/VSS"/"name": "drop\/VSS_X"/' $(IR_EDGE_GOOD) > $(IR_EDGE_BAD_DIR)/no_drop.json
	sed 's/"text": "\([0-9.]*\) % (at most/"text": "\1 per cent (at most/' $(IR_EDGE_GOOD) > $(IR_EDGE_BAD_DIR)/unparsed.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["power"]; print(json.dumps(report))' \
	  $(IR_EDGE_GOOD) > $(IR_EDGE_BAD_DIR)/no_power.json
	@sh scripts/expect_failure.sh ir-edge-bad $(IR_EDGE_BAD_DIR) \
	  "python3 scripts/ir_edge_report.py meq_stream $(IR_EDGE_BAD_DIR)/over.json signoff/meq_stream.limits.toml" \
	  "python3 scripts/ir_edge_report.py meq_stream $(IR_EDGE_BAD_DIR)/pins.json signoff/meq_stream.limits.toml" \
	  "python3 scripts/ir_edge_report.py meq_stream $(IR_EDGE_BAD_DIR)/no_drop.json signoff/meq_stream.limits.toml" \
	  "python3 scripts/ir_edge_report.py meq_stream $(IR_EDGE_BAD_DIR)/unparsed.json signoff/meq_stream.limits.toml" \
	  "python3 scripts/ir_edge_report.py meq_stream $(IR_EDGE_BAD_DIR)/no_power.json signoff/meq_stream.limits.toml" \
	  "python3 scripts/ir_edge_report.py meq_stream $(IR_EDGE_GOOD) $(IR_EDGE_BAD_DIR)/missing.limits.toml"

# the full sign-off of one level (SIGNOFF_ARGS=--record renews runs/signoff.csv), then its edge-fed IR-drop
# run; the partition goes first, since both the top's check of levels and its edge-fed run read the
# partition's full run
signoff-level:
	@test $(LEVEL) != meq_top || test -f build/signoff/meq_stream/report.json \
	  || { echo "FAIL signoff: the top needs the partition's full sign-off run, make signoff-level LEVEL=meq_stream"; exit 1; }
	timeout 14400 signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL)
	$(MAKE) ir-edge-feed LEVEL=$(LEVEL)
	$(MAKE) ir-edge-bad

# the release: every level built, both full sign-off runs in order, then the project's own checks of the
# routed layouts and of the elastic buffers on the RTL and the routed netlists, the hand-off views and the
# report of both crossings, the SRAM derates and paths, the core_clk latency at four points, the second
# build of the top and the pictures
OWN_CHECKS ?= layout-checks gray-bus-bad elastic elastic-netlist elastic-netlist-bad handoff handoff-check \
  handoff-compare crossing-report sram-derates sram-paths sram-paths-bad latency-points top-second pictures
signoff:
	$(MAKE) final-all
	$(MAKE) signoff-level LEVEL=meq_stream
	$(MAKE) signoff-level LEVEL=meq_top
	$(MAKE) $(OWN_CHECKS)
	@echo "signoff: both levels and the own checks ($(OWN_CHECKS)) done; verdicts in build/signoff/LEVEL/report.json"


# a floorplan judged at global route: clock trees, Gray buses and hold buffers on parasitics estimated from
# the placement, flat timing on parasitics estimated from the global routes, the lengths of the Gray and SRAM
# nets, the nets that pass the stack beside its upper SRAM, and a congestion map; each check fails the judge.
# The flat timing takes the global-route estimate because the placement estimate leaves the tie cells' nets
# without parasitics, which the flat check fails; the clock checks keep the placement estimate, which has
# been their basis in every floorplan record so far.
GRT_JUDGE_DIR = build/checks_grt
GRT_JUDGE = FLAT_SOURCE=estimated LAYOUT_CHECK_DIR=$(GRT_JUDGE_DIR) LEVEL_STAGE=5_1_grt \
  ESTIMATE_STREAM_DB=$(STREAM_RESULTS)/5_1_grt.odb ESTIMATE_TOP_DB=$(TOP_RESULTS)/5_1_grt.odb
GRT_JUDGE_ROUTES = $(GRT_JUDGE) LAYOUT_CHECK_DIR=$(GRT_JUDGE_DIR)/routes FLAT_ESTIMATE=global_routing
.PHONY: grt-judge
grt-judge:
	$(MAKE) $(GRT_JUDGE) $(GRT_JUDGE_DIR)/flat/estimated/meq_stream.v $(GRT_JUDGE_DIR)/flat/estimated/meq_top.v
	$(MAKE) $(GRT_JUDGE_ROUTES) $(GRT_JUDGE_DIR)/routes/flat/estimated/meq_stream.v $(GRT_JUDGE_DIR)/routes/flat/estimated/meq_top.v
	status=0; $(MAKE) -k $(GRT_JUDGE) clock-tree gray-bus hold-buffers || status=1; \
	  $(MAKE) $(GRT_JUDGE_ROUTES) flat-timing || status=1; exit $$status
	WIRE_DB=$(TOP_RESULTS)/5_1_grt.odb WIRE_OUT=$(GRT_JUDGE_DIR)/wires.jsonl \
	  timeout 900 $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/wire_probe.tcl > $(GRT_JUDGE_DIR)/wires.log 2>&1 \
	  || (tail -20 $(GRT_JUDGE_DIR)/wires.log; false)
	python3 scripts/layout_checks.py wires $(GRT_JUDGE_DIR)/wires.jsonl | tee $(GRT_JUDGE_DIR)/wires.txt
	PASS_DB=$(TOP_RESULTS)/5_1_grt.odb PASS_UPPER=u_align/u_align1.u_macro PASS_LOWER=u_align/u_align_local.u_macro \
	  PASS_OUT=$(GRT_JUDGE_DIR)/pass_nets.txt timeout 900 $(PNR_EXE) -exit -no_init scripts/pass_nets.tcl \
	  > $(GRT_JUDGE_DIR)/pass_nets.log 2>&1 || (tail -20 $(GRT_JUDGE_DIR)/pass_nets.log; false)
	grep '^pass nets:' $(GRT_JUDGE_DIR)/pass_nets.log
	python3 scripts/congestion_map.py build/meq_top/reports/sky130hd/meq_top/base/congestion.rpt \
	  $(GRT_JUDGE_DIR)/level/5_1_grt/meq_top.jsonl $(GRT_JUDGE_DIR)/meq_top_congestion.png
	grep -A10 'Final congestion report' build/meq_top/logs/sky130hd/meq_top/base/5_1_grt.log | tail -n 8
	REAL_DB=$(TOP_RESULTS)/5_1_grt.odb REAL_REPORT=$(GRT_JUDGE_DIR)/real_congestion.rpt \
	  timeout 900 $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/real_overflow.tcl > $(GRT_JUDGE_DIR)/real_overflow.log 2>&1 \
	  || (tail -20 $(GRT_JUDGE_DIR)/real_overflow.log; false)
	grep -A10 'Final congestion report' $(GRT_JUDGE_DIR)/real_overflow.log | tail -n 8

.PHONY: grt-judge-bad
grt-judge-bad:
	grep -v '"group": "gray"' $(GRT_JUDGE_DIR)/wires.jsonl > $(GRT_JUDGE_DIR)/no_gray.jsonl
	head -n 20 $(GRT_JUDGE_DIR)/wires.jsonl > $(GRT_JUDGE_DIR)/cut.jsonl
	@sh scripts/expect_failure.sh grt-judge-bad $(GRT_JUDGE_DIR) \
	  "python3 scripts/layout_checks.py wires $(GRT_JUDGE_DIR)/no_gray.jsonl" \
	  "python3 scripts/layout_checks.py wires $(GRT_JUDGE_DIR)/cut.jsonl"
