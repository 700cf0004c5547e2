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

# the one-page report of both crossings, from the Gray-bus check of the routed top and this run
CROSSING_RUN ?= the build in build/
.PHONY: crossing-report
crossing-report: gray-bus elastic
	python3 scripts/crossing_report.py --gray build/checks/gray/final/table.jsonl --gray-report build/checks/gray_bus_final.txt \
	  --elastic $(ELASTIC_DIR)/results.jsonl --elastic-report $(ELASTIC_DIR)/results.txt --run "$(CROSSING_RUN)" \
	  --out doc/crossing_report.rst
