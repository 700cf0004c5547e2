# hand-off views of both levels in build/handoff/LEVEL, from the routed layouts; the partition goes first,
# since the top's timing views read the partition's

HANDOFF_LEVELS := meq_stream meq_top
HANDOFF = build/handoff/$(LEVEL)
HANDOFF_DB = $(RESULTS)/6_final.odb
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# corners: cell library and the kit's extraction rules; the typical parasitics are the flow's own
# extraction with the nominal rules
HANDOFF_LIB_slow    = $(SLOW_LIB)
HANDOFF_LIB_typical = $(TYP_LIB)
HANDOFF_LIB_fast    = $(FAST_LIB)
HANDOFF_RULES_slow = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
HANDOFF_RULES_fast = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# macros inside each level, with the partition's own hand-off view of the same corner at the top
HANDOFF_MACRO_LIBS_meq_stream = $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
HANDOFF_MACRO_LIBS_meq_top    = $(SRAM_LIBS)
HANDOFF_PARTITION_LIB = $(if $(filter meq_top,$(LEVEL)),build/handoff/meq_stream/meq_stream_$(1).lib)

# the partition keeps met5 open for the straps that continue its own, as its view for the top does; the
# top keeps every layer obstructed
HANDOFF_LEF_VIEW_meq_stream = abstract
HANDOFF_LEF_VIEW_meq_top    = closed

HANDOFF_FILES = $(addprefix $(HANDOFF)/$(LEVEL),.gds .lef .v .pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff handoff-level
handoff: macros
	$(MAKE) handoff-level LEVEL=meq_stream
	$(MAKE) handoff-level LEVEL=meq_top

handoff-level: $(HANDOFF_FILES)
	@echo "handoff $(LEVEL): $(words $(HANDOFF_FILES)) views in $(HANDOFF)"

# every view of a level is redone when the content of the routed layout, the constraints or the scripts changes
$(HANDOFF)/inputs.sha: FORCE
	@test -f $(HANDOFF_DB) || { echo "FAIL handoff: missing $(HANDOFF_DB)"; exit 1; }
	@$(call stamp,$@,$(addprefix $(RESULTS)/6_final,.odb .gds .v .spef) $(foreach mode,$(HANDOFF_MODES),constraints/$(LEVEL).$(mode).sdc) \
	  $(addprefix flow/common/,abstract.tcl extract_corner.tcl macro_views.py gds_pins.py write_netlist.tcl write_sdc.tcl))

# layout, with the pin shapes on their drawing layers
$(HANDOFF)/$(LEVEL).gds: $(HANDOFF)/inputs.sha
	python3 flow/common/gds_pins.py $(RESULTS)/6_final.gds $@

# parasitics of each corner
$(HANDOFF)/$(LEVEL)_typical.spef: $(HANDOFF)/inputs.sha
	cp $(RESULTS)/6_final.spef $@

$(HANDOFF)/$(LEVEL)_%.spef: $(HANDOFF)/inputs.sha
	EXTRACT_DB=$(HANDOFF_DB) EXTRACT_RULES=$(HANDOFF_RULES_$*) EXTRACT_SPEF=$@.part \
	  timeout 1800 $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/extract_corner.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; false)
	mv $@.part $@

# timing view of each corner, in a session of its own; the slow one also writes the abstract, with every
# met5 shape of the supplies in their pins
$(HANDOFF)/$(LEVEL)_%.lib: export ABSTRACT_SUPPLY_PINS = all
$(HANDOFF)/$(LEVEL)_%.lib: $(HANDOFF)/$(LEVEL)_%.spef $(HANDOFF)/inputs.sha $(call HANDOFF_PARTITION_LIB,%)
	$(call abstract_run,$*,$(HANDOFF_LIB_$*),$(HANDOFF_DB),$(HANDOFF),$<,constraints/$(LEVEL).func.sdc,$(HANDOFF_MACRO_LIBS_$(LEVEL)) $(call HANDOFF_PARTITION_LIB,$*))

$(HANDOFF)/$(LEVEL).lef: $(HANDOFF)/$(LEVEL)_slow.lib
	python3 flow/common/macro_views.py $(HANDOFF_LEF_VIEW_$(LEVEL)) $(HANDOFF)/$(LEVEL)_bloated.lef $@

# netlists, with and without supply pins
$(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL).pg.v &: $(HANDOFF)/inputs.sha
	NETLIST_DB=$(HANDOFF_DB) NETLIST_OUT=$@.part NETLIST_PG_OUT=$(HANDOFF)/$(LEVEL).pg.v.part \
	  timeout 600 $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/write_netlist.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; false)
	mv $(HANDOFF)/$(LEVEL).pg.v.part $(HANDOFF)/$(LEVEL).pg.v
	mv $@.part $@

# constraints of each mode as the timer reads them on the routed layout at the slow corner, so that
# port budgets name the register clock pin that stands at the mean clock arrival
$(HANDOFF)/$(LEVEL).%.sdc: $(HANDOFF)/$(LEVEL)_slow.spef $(HANDOFF)/inputs.sha $(call HANDOFF_PARTITION_LIB,slow)
	env -u FLOW_SCAN_FREE SDC_DB=$(HANDOFF_DB) SDC_LIBS="$(SLOW_LIB) $(HANDOFF_MACRO_LIBS_$(LEVEL)) $(call HANDOFF_PARTITION_LIB,slow)" \
	  SDC_SPEF=$< SDC_IN=constraints/$(LEVEL).$*.sdc SDC_OUT=$@.part \
	  timeout 600 $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/write_sdc.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; false)
	mv $@.part $@

