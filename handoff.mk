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

# views of a level, relative to build/handoff
HANDOFF_VIEWS = $(addprefix $(1)/$(1),.gds .lef .v .pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_FILES = $(addprefix build/handoff/,$(call HANDOFF_VIEWS,$(LEVEL)))

# the SHA-256 of every view of both levels in path order, naming the run as the crossing report does
HANDOFF_SUMS = build/handoff/views.sha256
HANDOFF_RUN ?= $(CROSSING_RUN)

.PHONY: handoff handoff-level
handoff: macros
	$(MAKE) handoff-level LEVEL=meq_stream
	$(MAKE) handoff-level LEVEL=meq_top
	python3 scripts/handoff_sums.py write --root build/handoff --out $(HANDOFF_SUMS) --run "$(HANDOFF_RUN)" \
	  $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_VIEWS,$(level)))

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

# the top's reset pins, which its timing views and functional SDC note as timed against no clock outside
HANDOFF_RESET_PORTS_meq_top = core_rst_n ctl_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2
HANDOFF_RESET_PORTS = $(HANDOFF_RESET_PORTS_$(LEVEL))
HANDOFF_NOTES = $(if $(HANDOFF_RESET_PORTS),scripts/handoff_notes.py)

# timing view of each corner, in a session of its own; the slow one also writes the abstract, with every
# met5 shape of the supplies in their pins
$(HANDOFF)/$(LEVEL)_%.lib: export ABSTRACT_SUPPLY_PINS = all
$(HANDOFF)/$(LEVEL)_%.lib: $(HANDOFF)/$(LEVEL)_%.spef $(HANDOFF)/inputs.sha $(call HANDOFF_PARTITION_LIB,%) $(HANDOFF_NOTES)
	$(call abstract_run,$*,$(HANDOFF_LIB_$*),$(HANDOFF_DB),$(HANDOFF),$<,constraints/$(LEVEL).func.sdc,$(HANDOFF_MACRO_LIBS_$(LEVEL)) $(call HANDOFF_PARTITION_LIB,$*))
	$(if $(HANDOFF_NOTES),python3 $(HANDOFF_NOTES) lib $@ $(HANDOFF_RESET_PORTS) || { rm -f $@; false; })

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
$(HANDOFF)/$(LEVEL).%.sdc: $(HANDOFF)/$(LEVEL)_slow.spef $(HANDOFF)/inputs.sha $(call HANDOFF_PARTITION_LIB,slow) $(HANDOFF_NOTES)
	env -u FLOW_SCAN_FREE SDC_DB=$(HANDOFF_DB) SDC_LIBS="$(SLOW_LIB) $(HANDOFF_MACRO_LIBS_$(LEVEL)) $(call HANDOFF_PARTITION_LIB,slow)" \
	  SDC_SPEF=$< SDC_IN=constraints/$(LEVEL).$*.sdc SDC_OUT=$@.part \
	  timeout 600 $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/write_sdc.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; false)
	$(if $(and $(HANDOFF_NOTES),$(filter func,$*)),python3 $(HANDOFF_NOTES) sdc $@.part $(HANDOFF_RESET_PORTS))
	mv $@.part $@

# the views as an integrator reads them, one level and corner per session: the router reads the abstract
# among the kit's LEFs, the timing view and a netlist with one pin set (the one with supply pins once), and
# the timer times each level on its netlist, parasitics and constraints, the top on the partition's views
HANDOFF_CHECK = build/handoff/check
HANDOFF_KIT_LEFS = $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)
HANDOFF_LEFS_meq_stream = build/handoff/meq_stream/meq_stream.lef
HANDOFF_LEFS_meq_top    = build/handoff/meq_stream/meq_stream.lef build/handoff/meq_top/meq_top.lef
HANDOFF_CHECK_LIBS = $(HANDOFF_LIB_$(2)) $(HANDOFF_MACRO_LIBS_$(1)) $(if $(filter meq_top,$(1)),build/handoff/meq_stream/meq_stream_$(2).lib)

# $(call handoff_views,level,corner,views_dir,lefs,log,netlist_suffix)
define handoff_views
VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(3) VIEWS_LEFS="$(HANDOFF_KIT_LEFS) $(4)" VIEWS_LIBS="$(HANDOFF_CHECK_LIBS)" VIEWS_NETLIST=$(6) \
  timeout 600 $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/handoff_views.tcl > $(5) 2>&1
endef

# $(call handoff_timing,level,corner,netlist,sdc,spef,log)
define handoff_timing
TIMING_LEVEL=$(1) TIMING_CORNER=$(2) TIMING_LIBS="$(HANDOFF_CHECK_LIBS)" TIMING_NETLIST=$(3) TIMING_SDC=$(4) TIMING_SPEF=$(5) \
  timeout 900 $(TIMER_RUN) -threads $(CHECK_THREADS) scripts/handoff_timing.tcl > $(6) 2>&1
endef

# a probe passes only on exit 0 with its PASS line
HANDOFF_PASSED = grep -q '^PASS' $(1) || status=1;

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@mkdir -p $(HANDOFF_CHECK); rm -f $(HANDOFF_CHECK)/*.log; status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_views,$(level),$(corner),build/handoff/$(level),$(HANDOFF_LEFS_$(level)),$(HANDOFF_CHECK)/views_$(level)_$(corner).log) || status=1; \
	  $(call HANDOFF_PASSED,$(HANDOFF_CHECK)/views_$(level)_$(corner).log) \
	  $(call handoff_timing,$(level),$(corner),build/handoff/$(level)/$(level).v,build/handoff/$(level)/$(level).func.sdc,build/handoff/$(level)/$(level)_$(corner).spef,$(HANDOFF_CHECK)/timing_$(level)_$(corner).log) || status=1; \
	  $(call HANDOFF_PASSED,$(HANDOFF_CHECK)/timing_$(level)_$(corner).log)) \
	  $(call handoff_views,$(level),slow,build/handoff/$(level),$(HANDOFF_LEFS_$(level)),$(HANDOFF_CHECK)/views_$(level)_pg.log,.pg) || status=1; \
	  $(call HANDOFF_PASSED,$(HANDOFF_CHECK)/views_$(level)_pg.log)) \
	grep -h '^\(view\|timing\|PASS\|FAIL\)' $(HANDOFF_CHECK)/*.log > $(HANDOFF_CHECK)/report.txt; cat $(HANDOFF_CHECK)/report.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL handoff-check: a probe failed, see $(HANDOFF_CHECK)"; exit 1; fi; \
	echo "PASS handoff-check: $(words $(HANDOFF_LEVELS)) levels at $(words $(HANDOFF_CORNERS)) corners"

# each probe is seen to fail on a damaged copy of one of the partition's views: a timing view and a netlist
# with a pin renamed, an abstract without a pin, parasitics cut after 10,000 nets, and constraints without the clock
HANDOFF_BAD = build/handoff/bad
HANDOFF_GOOD = build/handoff/meq_stream
handoff-check-bad:
	@test -f $(HANDOFF_GOOD)/meq_stream_slow.lib || { echo "FAIL handoff-check-bad: no views in $(HANDOFF_GOOD), from make handoff"; exit 1; }
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/lib $(HANDOFF_BAD)/netlist
	sed 's/pin("cfg_adapt")/pin("cfg_adapt_renamed")/' $(HANDOFF_GOOD)/meq_stream_slow.lib > $(HANDOFF_BAD)/lib/meq_stream_slow.lib
	ln -s $(abspath $(HANDOFF_GOOD))/meq_stream.v $(HANDOFF_BAD)/lib/meq_stream.v
	sed 's/\bcfg_adapt\b/cfg_adapt_renamed/g' $(HANDOFF_GOOD)/meq_stream.v > $(HANDOFF_BAD)/netlist/meq_stream.v
	ln -s $(abspath $(HANDOFF_GOOD))/meq_stream_slow.lib $(HANDOFF_BAD)/netlist/meq_stream_slow.lib
	sed '/^  PIN cfg_adapt$$/,/^  END cfg_adapt$$/d' $(HANDOFF_GOOD)/meq_stream.lef > $(HANDOFF_BAD)/no_pin.lef
	awk '/^\*D_NET/ { nets++ } nets <= 10000' $(HANDOFF_GOOD)/meq_stream_slow.spef > $(HANDOFF_BAD)/cut.spef
	grep -v 'create_clock' $(HANDOFF_GOOD)/meq_stream.func.sdc > $(HANDOFF_BAD)/no_clock.sdc
	@sh scripts/expect_failure.sh handoff-check-bad $(HANDOFF_BAD) \
	  '$(call handoff_views,meq_stream,slow,$(HANDOFF_BAD)/lib,$(HANDOFF_LEFS_meq_stream),/dev/stdout)' \
	  '$(call handoff_views,meq_stream,slow,$(HANDOFF_BAD)/netlist,$(HANDOFF_LEFS_meq_stream),/dev/stdout)' \
	  '$(call handoff_views,meq_stream,slow,$(HANDOFF_GOOD),$(HANDOFF_BAD)/no_pin.lef,/dev/stdout)' \
	  '$(call handoff_timing,meq_stream,slow,$(HANDOFF_GOOD)/meq_stream.v,$(HANDOFF_GOOD)/meq_stream.func.sdc,$(HANDOFF_BAD)/cut.spef,/dev/stdout)' \
	  '$(call handoff_timing,meq_stream,slow,$(HANDOFF_GOOD)/meq_stream.v,$(HANDOFF_BAD)/no_clock.sdc,$(HANDOFF_GOOD)/meq_stream_slow.spef,/dev/stdout)'

# boundary paths of meq_top at ss and ff, timed flat on both levels' routed netlists and parasitics (those of
# the flat timing check) and in a harness that holds meq_top as one cell of its timing view. The view cannot
# hold the register that the port budgets count from, so the harness counts them from the clock edge at
# its port plus that register's clock arrival in the flat design.
COMPARE_DIR = build/handoff/compare
COMPARE_LIB_slow = $(SLOW_LIB)
COMPARE_LIB_fast = $(FAST_LIB)
COMPARE_TOP_SPEF_slow = $(FLAT_TOP_SPEF_SLOW)
COMPARE_TOP_SPEF_fast = $(FLAT_TOP_SPEF_FAST)
COMPARE_PARTITION_SPEF_slow = $(FLAT_PARTITION_SPEF_SLOW)
COMPARE_PARTITION_SPEF_fast = $(FLAT_PARTITION_SPEF_FAST)
# a slow-corner session on parasitics with one name that the netlist lacks, for the bad inputs
COMPARE_LIB_unplaced = $(SLOW_LIB)
COMPARE_TOP_SPEF_unplaced = $(COMPARE_DIR)/bad/unplaced.spef
COMPARE_PARTITION_SPEF_unplaced = $(FLAT_PARTITION_SPEF_SLOW)
COMPARE_VIEWS = build/handoff/meq_top

# 50 ps, the hold uncertainty, for slew and load interpolation in the view's tables and the ideal wires of
# the harness. The reset rows are timed and printed but not compared, because a timing view counts each
# reset pin from the clock pin with each register's insertion inside its arcs, while the flat top bounds
# the pin from the pin without insertion, so the two cannot agree.
COMPARE_BOUND ?= 0.05

# The comparison runs in OpenSTA: in the router's timer the harness's port delays lost their reference
# pin, so that no budget could be shifted.
COMPARE_TIMER ?= sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# the flat session also reads the clock arrival at the register that the top's hand-off SDC counts its
# budgets from, which is measured against the flat reference and not bounded
# $(call compare_flat,corner,report,handoff_sdc)
define compare_flat
COMPARE_MODE=flat COMPARE_CORNER=$(1) COMPARE_OUT=$(2) COMPARE_LIBS="$(COMPARE_LIB_$(1)) $(SRAM_LIBS)" \
  COMPARE_TOP_NETLIST=$(FLAT_TOP_NETLIST) COMPARE_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  COMPARE_TOP_SPEF=$(COMPARE_TOP_SPEF_$(1)) COMPARE_PARTITION_SPEF=$(COMPARE_PARTITION_SPEF_$(1)) \
  COMPARE_SDC=constraints/meq_top.func.sdc COMPARE_HANDOFF_SDC=$(3) \
  timeout 900 $(COMPARE_TIMER) scripts/handoff_compare.tcl > $(2).log 2>&1 \
  || { grep -v '^Warning' $(2).log | tail -5; false; }
endef

# the harness writes its constraints once as read, and is timed on them with the port delays shifted
# $(call compare_harness,corner,view_lib,sdc,flat_report,report)
define compare_harness
{ COMPARE_MODE=harness-sdc COMPARE_CORNER=$(1) COMPARE_OUT=$(5).read.sdc COMPARE_LIBS="$(COMPARE_LIB_$(1)) $(SRAM_LIBS) $(2)" \
  COMPARE_NETLIST=$(COMPARE_DIR)/harness.v COMPARE_SDC=$(3) \
  timeout 300 $(COMPARE_TIMER) scripts/handoff_compare.tcl > $(5).read.log 2>&1 \
  || { grep -v '^Warning' $(5).read.log | tail -5; false; }; } && \
python3 scripts/handoff_compare.py shift $(5).read.sdc $(4) $(5).sdc && \
{ COMPARE_MODE=harness COMPARE_CORNER=$(1) COMPARE_OUT=$(5) COMPARE_LIBS="$(COMPARE_LIB_$(1)) $(SRAM_LIBS) $(2)" \
  COMPARE_NETLIST=$(COMPARE_DIR)/harness.v COMPARE_SDC=$(5).sdc \
  timeout 300 $(COMPARE_TIMER) scripts/handoff_compare.tcl > $(5).log 2>&1 \
  || { grep -v '^Warning' $(5).log | tail -5; false; }; }
endef

# $(call compare_reports,flat_slow,flat_fast,harness_slow,harness_fast)
define compare_reports
python3 scripts/handoff_compare.py compare --flat $(1) $(2) --harness $(3) $(4) --bound $(COMPARE_BOUND)
endef

.PHONY: handoff-compare handoff-compare-bad
handoff-compare: $(FLAT_FILES)
	@for view in $(COMPARE_VIEWS)/meq_top.v $(COMPARE_VIEWS)/meq_top_slow.lib $(COMPARE_VIEWS)/meq_top_fast.lib $(COMPARE_VIEWS)/meq_top.func.sdc; do \
	  test -f $$view || { echo "FAIL handoff-compare: missing $$view, from make handoff"; exit 1; }; done
	@rm -rf $(COMPARE_DIR); mkdir -p $(COMPARE_DIR)
	python3 scripts/handoff_compare.py harness $(COMPARE_VIEWS)/meq_top.v $(COMPARE_DIR)/harness.v
	$(call compare_flat,slow,$(COMPARE_DIR)/flat_slow.txt,$(COMPARE_VIEWS)/meq_top.func.sdc)
	$(call compare_flat,fast,$(COMPARE_DIR)/flat_fast.txt,$(COMPARE_VIEWS)/meq_top.func.sdc)
	$(call compare_harness,slow,$(COMPARE_VIEWS)/meq_top_slow.lib,constraints/meq_top.func.sdc,$(COMPARE_DIR)/flat_slow.txt,$(COMPARE_DIR)/harness_slow.txt)
	$(call compare_harness,fast,$(COMPARE_VIEWS)/meq_top_fast.lib,constraints/meq_top.func.sdc,$(COMPARE_DIR)/flat_fast.txt,$(COMPARE_DIR)/harness_fast.txt)
	@$(call compare_reports,$(COMPARE_DIR)/flat_slow.txt,$(COMPARE_DIR)/flat_fast.txt,$(COMPARE_DIR)/harness_slow.txt,$(COMPARE_DIR)/harness_fast.txt) \
	  > $(COMPARE_DIR)/report.txt; status=$$?; cat $(COMPARE_DIR)/report.txt; exit $$status

# the comparison is seen to fail on a timing view without the soft_valid pin, on a sample budget of 4.6
# instead of 4.0 ns in the harness, on a hand-off SDC whose core_clk budgets count from a register that the
# flat design lacks, on parasitics that name a net the netlist lacks, and on damaged reports: a group
# missing, a slack unparsed, a report cut short, the fast corner missing and the hand-off reference's
# arrival missing
COMPARE_BAD = $(COMPARE_DIR)/bad
COMPARE_GOOD = $(addprefix $(COMPARE_DIR)/,flat_slow.txt flat_fast.txt harness_slow.txt harness_fast.txt)
handoff-compare-bad:
	@for report in $(COMPARE_GOOD); do \
	  test -f $$report || { echo "FAIL handoff-compare-bad: missing $$report, from make handoff-compare"; exit 1; }; done
	@rm -rf $(COMPARE_BAD); mkdir -p $(COMPARE_BAD)
	awk '/^    pin\("soft_valid"\) \{$$/ { skip = 1 } !skip { print } skip && /^    \}$$/ { skip = 0 }' \
	  $(COMPARE_VIEWS)/meq_top_slow.lib > $(COMPARE_BAD)/no_pin.lib
	@! grep -q 'pin("soft_valid")' $(COMPARE_BAD)/no_pin.lib || { echo "FAIL handoff-compare-bad: soft_valid still in the view"; exit 1; }
	sed 's/-max 4\.0 \[get_ports samp_\*\]/-max 4.6 [get_ports samp_*]/' constraints/meq_top.func.sdc > $(COMPARE_BAD)/budget.sdc
	@! cmp -s constraints/meq_top.func.sdc $(COMPARE_BAD)/budget.sdc || { echo "FAIL handoff-compare-bad: the sample budget was not changed"; exit 1; }
	sed -E 's/(-clock \[get_clocks \{core_clk\}\].*-reference_pin \[get_pins \{)[^}]*/\1u_missing\/CLK/' \
	  $(COMPARE_VIEWS)/meq_top.func.sdc > $(COMPARE_BAD)/no_reference.sdc
	@grep -q 'u_missing/CLK' $(COMPARE_BAD)/no_reference.sdc || { echo "FAIL handoff-compare-bad: the hand-off reference was not changed"; exit 1; }
	sed '0,/^\*\([0-9]*\) partition_clock_trunk$$/s//*\1 partition_clock_nowhere/' $(COMPARE_TOP_SPEF_slow) > $(COMPARE_BAD)/unplaced.spef
	@grep -q 'partition_clock_nowhere' $(COMPARE_BAD)/unplaced.spef || { echo "FAIL handoff-compare-bad: no parasitic name was changed"; exit 1; }
	grep -v '^group axi ' $(COMPARE_DIR)/harness_fast.txt > $(COMPARE_BAD)/no_group.txt
	sed '/^group soft /s/ setup [-0-9.]* / setup 2.3l9 /' $(COMPARE_DIR)/flat_slow.txt > $(COMPARE_BAD)/unparsed.txt
	grep -v '^end$$' $(COMPARE_DIR)/flat_fast.txt > $(COMPARE_BAD)/cut.txt
	grep -v '^handoff-reference core_clk ' $(COMPARE_DIR)/flat_slow.txt > $(COMPARE_BAD)/no_arrival.txt
	@! cmp -s $(COMPARE_DIR)/flat_slow.txt $(COMPARE_BAD)/no_arrival.txt || { echo "FAIL handoff-compare-bad: no hand-off reference line left out"; exit 1; }
	@sh scripts/expect_failure.sh handoff-compare-bad $(COMPARE_BAD) \
	  '$(call compare_harness,slow,$(COMPARE_BAD)/no_pin.lib,constraints/meq_top.func.sdc,$(COMPARE_DIR)/flat_slow.txt,$(COMPARE_BAD)/no_pin_slow.txt)' \
	  '$(call compare_harness,slow,$(COMPARE_VIEWS)/meq_top_slow.lib,$(COMPARE_BAD)/budget.sdc,$(COMPARE_DIR)/flat_slow.txt,$(COMPARE_BAD)/budget_slow.txt) && \
	    $(call compare_reports,$(COMPARE_DIR)/flat_slow.txt,$(COMPARE_DIR)/flat_fast.txt,$(COMPARE_BAD)/budget_slow.txt,$(COMPARE_DIR)/harness_fast.txt)' \
	  '$(call compare_flat,slow,$(COMPARE_BAD)/no_reference_slow.txt,$(COMPARE_BAD)/no_reference.sdc)' \
	  '$(call compare_flat,unplaced,$(COMPARE_BAD)/unplaced_slow.txt,$(COMPARE_VIEWS)/meq_top.func.sdc)' \
	  '$(call compare_reports,$(COMPARE_DIR)/flat_slow.txt,$(COMPARE_DIR)/flat_fast.txt,$(COMPARE_DIR)/harness_slow.txt,$(COMPARE_BAD)/no_group.txt)' \
	  '$(call compare_reports,$(COMPARE_BAD)/unparsed.txt,$(COMPARE_DIR)/flat_fast.txt,$(COMPARE_DIR)/harness_slow.txt,$(COMPARE_DIR)/harness_fast.txt)' \
	  '$(call compare_reports,$(COMPARE_DIR)/flat_slow.txt,$(COMPARE_BAD)/cut.txt,$(COMPARE_DIR)/harness_slow.txt,$(COMPARE_DIR)/harness_fast.txt)' \
	  'python3 scripts/handoff_compare.py compare --flat $(COMPARE_DIR)/flat_slow.txt --harness $(COMPARE_DIR)/harness_slow.txt \
	    --bound $(COMPARE_BOUND)' \
	  '$(call compare_reports,$(COMPARE_BAD)/no_arrival.txt,$(COMPARE_DIR)/flat_fast.txt,$(COMPARE_DIR)/harness_slow.txt,$(COMPARE_DIR)/harness_fast.txt)'

# two lists of view sums, by default the release's against the last make handoff; every view that differs, is
# missing or is extra is named and fails the comparison
HANDOFF_SUMS_RELEASE = runs/handoff-views.sha256
HANDOFF_SUMS_REFERENCE ?= $(HANDOFF_SUMS_RELEASE)
HANDOFF_SUMS_CANDIDATE ?= $(HANDOFF_SUMS)

.PHONY: handoff-sums-compare handoff-sums-table handoff-sums-bad
handoff-sums-compare:
	python3 scripts/handoff_sums.py compare $(HANDOFF_SUMS_REFERENCE) $(HANDOFF_SUMS_CANDIDATE)

# the release's list is kept in runs/ and rendered as the table of the integration notes
HANDOFF_SUMS_LIST ?= $(HANDOFF_SUMS)
handoff-sums-table:
	python3 scripts/handoff_sums.py table $(HANDOFF_SUMS_LIST) --copy $(HANDOFF_SUMS_RELEASE) --doc doc/integration.rst

# the comparison is seen to fail on copies of the list with a sum changed, a line missing, both, a line extra,
# a sum cut short, a view twice and no view, on a list that does not exist, and on the views themselves with
# a character of the partition's abstract changed; the list is seen to fail when the top's GDS is missing, and
# the table on a list that names no run and on a copy of the integration notes without the table's first line
HANDOFF_SUMS_BAD = build/handoff/sums_bad
HANDOFF_SUMS_SCRIPT = python3 scripts/handoff_sums.py
handoff-sums-bad:
	@test -f $(HANDOFF_SUMS) || { echo "FAIL handoff-sums-bad: no $(HANDOFF_SUMS), from make handoff"; exit 1; }
	@$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS) > /dev/null \
	  || { echo "FAIL handoff-sums-bad: $(HANDOFF_SUMS) does not match itself"; exit 1; }
	@rm -rf $(HANDOFF_SUMS_BAD); mkdir -p $(HANDOFF_SUMS_BAD)
	awk '!done && /^[0-9a-f]/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } 1' \
	  $(HANDOFF_SUMS) > $(HANDOFF_SUMS_BAD)/changed.sha256
	sed '/  meq_top\/meq_top\.v$$/d' $(HANDOFF_SUMS) > $(HANDOFF_SUMS_BAD)/missing.sha256
	sed '/  meq_top\/meq_top\.v$$/d' $(HANDOFF_SUMS_BAD)/changed.sha256 > $(HANDOFF_SUMS_BAD)/both.sha256
	{ cat $(HANDOFF_SUMS); sha256sum $(HANDOFF_SUMS) | sed 's|  .*|  meq_top/meq_top.def|'; } > $(HANDOFF_SUMS_BAD)/extra.sha256
	sed '/  meq_stream\/meq_stream\.lef$$/s/^[0-9a-f]//' $(HANDOFF_SUMS) > $(HANDOFF_SUMS_BAD)/cut.sha256
	{ cat $(HANDOFF_SUMS); grep -m 1 '^[0-9a-f]' $(HANDOFF_SUMS); } > $(HANDOFF_SUMS_BAD)/twice.sha256
	grep '^#' $(HANDOFF_SUMS) > $(HANDOFF_SUMS_BAD)/empty.sha256
	grep -v '^# run: ' $(HANDOFF_SUMS) > $(HANDOFF_SUMS_BAD)/no_run.sha256
	grep -v '^\.\. view checksums, ' doc/integration.rst > $(HANDOFF_SUMS_BAD)/no_table.rst
	@for bad in changed missing both extra cut twice empty no_run; do ! cmp -s $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/$$bad.sha256 \
	  || { echo "FAIL handoff-sums-bad: $$bad.sha256 is the good list"; exit 1; }; done
	@for view in $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_VIEWS,$(level))); do \
	  for folder in views partial; do mkdir -p $(HANDOFF_SUMS_BAD)/$$folder/$$(dirname $$view); \
	    ln -s $(abspath build/handoff)/$$view $(HANDOFF_SUMS_BAD)/$$folder/$$view; done; done
	rm $(HANDOFF_SUMS_BAD)/views/meq_stream/meq_stream.lef $(HANDOFF_SUMS_BAD)/partial/meq_top/meq_top.gds
	sed '0,/^  SIZE /s/^  SIZE /  SIZE  /' build/handoff/meq_stream/meq_stream.lef > $(HANDOFF_SUMS_BAD)/views/meq_stream/meq_stream.lef
	@! cmp -s build/handoff/meq_stream/meq_stream.lef $(HANDOFF_SUMS_BAD)/views/meq_stream/meq_stream.lef \
	  || { echo "FAIL handoff-sums-bad: the abstract was not changed"; exit 1; }
	@sh scripts/expect_failure.sh handoff-sums-bad $(HANDOFF_SUMS_BAD) \
	  '$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/changed.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/missing.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/both.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/extra.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/cut.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/twice.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/empty.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/absent.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) write --root $(HANDOFF_SUMS_BAD)/views --out $(HANDOFF_SUMS_BAD)/views.sha256 --run bad \
	    $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_VIEWS,$(level))) && \
	    $(HANDOFF_SUMS_SCRIPT) compare $(HANDOFF_SUMS) $(HANDOFF_SUMS_BAD)/views.sha256' \
	  '$(HANDOFF_SUMS_SCRIPT) write --root $(HANDOFF_SUMS_BAD)/partial --out $(HANDOFF_SUMS_BAD)/partial.sha256 --run bad \
	    $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_VIEWS,$(level)))' \
	  'cp doc/integration.rst $(HANDOFF_SUMS_BAD)/doc.rst && \
	    $(HANDOFF_SUMS_SCRIPT) table $(HANDOFF_SUMS_BAD)/no_run.sha256 --copy $(HANDOFF_SUMS_BAD)/kept.sha256 --doc $(HANDOFF_SUMS_BAD)/doc.rst' \
	  '$(HANDOFF_SUMS_SCRIPT) table $(HANDOFF_SUMS) --copy $(HANDOFF_SUMS_BAD)/kept.sha256 --doc $(HANDOFF_SUMS_BAD)/no_table.rst'
