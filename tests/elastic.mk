# elastic-buffer and alignment-buffer occupancy at +-100 ppm with 200 symbols of lane skew

ELASTIC_DIR ?= build/elastic
ELASTIC_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
ELASTIC_SOURCES := $(RTL_FILES) \
  $(ELASTIC_SRAM)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(ELASTIC_SRAM)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tb/meq_tb_pkg.sv tb/meq_tb_peer.sv tb/meq_tb_axi.sv tb/meq_tb.sv \
  tests/elastic/elastic_tb.sv
ELASTIC_FILES := $(ELASTIC_DIR)/files.f
ELASTIC_SIM = $(call sim_run,meq_elastic_tb,$(abspath $(ELASTIC_FILES)),{cache})

.PHONY: elastic elastic-bad FORCE

# the file list is written again only when it changes
$(ELASTIC_FILES): FORCE
	@mkdir -p $(ELASTIC_DIR)
	@for file in $(ELASTIC_SOURCES); do test -f $$file || { echo "FAIL elastic: missing $$file"; exit 1; }; \
	  realpath $$file; done > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the four settings side by side, one thread each
elastic: $(ELASTIC_FILES)
	python3 tests/elastic/run.py run --simulator "$(ELASTIC_SIM)" --out $(ELASTIC_DIR)

# a lane at +1,000 ppm, a skew of 260 symbols and damaged copies of the results must each fail
elastic-bad: elastic
	python3 tests/elastic/run.py bad --simulator "$(ELASTIC_SIM)" --good $(ELASTIC_DIR)/results.jsonl --out $(ELASTIC_DIR)/bad

# the same run on the routed netlists that make final-all leaves, the partition's as module meq_stream, judged
# by the bench's verdict and the lanes' status registers; the probe's names are not in the netlists
ELASTIC_NETLIST_DIR ?= $(ELASTIC_DIR)/netlist
ELASTIC_TOP_NETLIST ?= build/meq_top/results/sky130hd/meq_top/base/6_final.v
ELASTIC_STREAM_NETLIST ?= build/meq_stream/results/sky130hd/meq_stream/base/6_final.v
ELASTIC_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ELASTIC_NETLIST_ARGS = --top $(ELASTIC_TOP_NETLIST) --partition $(ELASTIC_STREAM_NETLIST) \
  --library rtl/meq_pkg.sv $(ELASTIC_CELLS)/primitives.v $(ELASTIC_CELLS)/sky130_fd_sc_hd.v \
    $(ELASTIC_SRAM)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(ELASTIC_SRAM)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  --bench tb/meq_tb_pkg.sv tb/meq_tb_peer.sv tb/meq_tb_axi.sv tb/meq_tb.sv
ELASTIC_NETLIST_SIM = $(call sim_netlist_run,meq_tb,{files},{cache})

.PHONY: elastic-netlist elastic-netlist-bad

elastic-netlist:
	python3 tests/elastic/run.py netlist --simulator "$(ELASTIC_NETLIST_SIM)" $(ELASTIC_NETLIST_ARGS) --out $(ELASTIC_NETLIST_DIR)

# copies of the top with a status register's flop tied high, a missing partition netlist and damaged copies
# of the results must each fail
elastic-netlist-bad: elastic-netlist
	python3 tests/elastic/run.py netlist-bad --simulator "$(ELASTIC_NETLIST_SIM)" $(ELASTIC_NETLIST_ARGS) \
	  --good $(ELASTIC_NETLIST_DIR)/results.jsonl --out $(ELASTIC_NETLIST_DIR)/bad

# the one-page report of both crossings, from the Gray-bus check of the routed top and this run
CROSSING_RUN ?= the build in build/
.PHONY: crossing-report
crossing-report: gray-bus elastic
	python3 scripts/crossing_report.py --gray build/checks/gray/final/table.jsonl --gray-report build/checks/gray_bus_final.txt \
	  --elastic $(ELASTIC_DIR)/results.jsonl --elastic-report $(ELASTIC_DIR)/results.txt --run "$(CROSSING_RUN)" \
	  --out doc/crossing_report.rst

# the commit stamp of the elastic runs and the report is seen to fail, instead of naming no commit, on a copy of
# its script below the top of the work tree and on a git folder that does not exist
SOURCE_STATE_BAD_DIR = build/checks/source_state_bad
.PHONY: source-state-bad
source-state-bad:
	@rm -rf $(SOURCE_STATE_BAD_DIR); mkdir -p $(SOURCE_STATE_BAD_DIR)/scripts
	@python3 scripts/source_state.py > $(SOURCE_STATE_BAD_DIR)/good.txt \
	  || { cat $(SOURCE_STATE_BAD_DIR)/good.txt; echo "FAIL source-state-bad: no commit for this work tree"; exit 1; }
	cp scripts/source_state.py $(SOURCE_STATE_BAD_DIR)/scripts/
	@sh scripts/expect_failure.sh source-state-bad $(SOURCE_STATE_BAD_DIR) \
	  'python3 $(SOURCE_STATE_BAD_DIR)/scripts/source_state.py' \
	  'GIT_DIR=$(SOURCE_STATE_BAD_DIR)/no_git python3 scripts/source_state.py'
