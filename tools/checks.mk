# equivalence of the netlists with the RTL, the four-state run of the top, and router messages that a check reads

CHECK_DIR = build/checks

# equivalence
EQ_BLACKBOXES_meq_stream :=
EQ_BLACKBOXES_meq_top    := meq_stream

EQ_ENV = EQ_STD_LIB=$(SLOW_LIB) EQ_SRAM_LIBS="$(SRAM_LIBS)" EQ_RTL_FILES="$(RTL_FILES)" \
  EQ_BLACKBOXES="$(EQ_BLACKBOXES_$(LEVEL))" EQ_NETLIST=$(BUILD)/synth/netlist.v \
  EQ_STAGES=$(BUILD)/synth/stages EQ_ODB=$(RESULTS)/3_place.odb EQ_ROUTED_ODB=$(RESULTS)/6_final.odb \
  EQ_TECH_LEF=$(TECH_LEF) EQ_PNR=$(PNR_EXE) EQ_PLACED_NETLIST=$(EQ_PLACED_NETLIST)

.PHONY: equivalence equivalence-place equivalence-route equivalence-bad equivalence-route-bad fourstate fourstate-bad

equivalence: macros $(BUILD)/synth/netlist.v
	@$(EQ_ENV) sh tools/eqcheck/run.sh $(LEVEL) synth $(CHECK_DIR)/eqcheck/$(LEVEL)/synth

equivalence-place: macros
	@$(EQ_ENV) sh tools/eqcheck/run.sh $(LEVEL) place $(CHECK_DIR)/eqcheck/$(LEVEL)/place

equivalence-route: macros
	@$(EQ_ENV) sh tools/eqcheck/run.sh $(LEVEL) route $(CHECK_DIR)/eqcheck/$(LEVEL)/route

equivalence-bad: macros $(BUILD)/synth/netlist.v
	@$(EQ_ENV) sh tools/eqcheck/run.sh $(LEVEL) bad $(CHECK_DIR)/eqcheck/$(LEVEL)/bad

equivalence-route-bad: macros
	@$(EQ_ENV) sh tools/eqcheck/run.sh $(LEVEL) route-bad $(CHECK_DIR)/eqcheck/$(LEVEL)/route-bad
	@$(EQ_ENV) sh tools/eqcheck/run.sh $(LEVEL) route-sink $(CHECK_DIR)/eqcheck/$(LEVEL)/route-sink

# four-state run
fourstate:
	@sh tools/fourstate/run.sh good $(CHECK_DIR)/fourstate/good $(RTL_FILES)

fourstate-bad:
	@sh tools/fourstate/run.sh bad $(CHECK_DIR)/fourstate/bad $(RTL_FILES)

# the router's line for a net whose non-default rule its global route dropped, the net's name in group 1,
# and one such line for the clock-rule check's bad input
ROUTER_DROPPED_RULE := \[WARNING GRT-0273\] Disabled NDR \(to reduce congestion\) for net: (\S+)
ROUTER_DROPPED_RULE_LINE := [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk
