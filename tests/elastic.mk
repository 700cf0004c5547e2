# elastic-buffer and alignment-buffer occupancy at +-100 ppm with 200 symbols of lane skew

ELASTIC_DIR ?= build/elastic
ELASTIC_BENCH := $(ELASTIC_DIR)/obj/meq_elastic_tb
ELASTIC_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
ELASTIC_SOURCES := $(RTL_FILES) \
  $(ELASTIC_SRAM)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(ELASTIC_SRAM)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tb/meq_tb_pkg.sv tb/meq_tb_peer.sv tb/meq_tb_axi.sv tb/meq_tb.sv \
  tests/elastic/elastic_tb.sv

.PHONY: elastic elastic-bad

$(ELASTIC_BENCH): $(ELASTIC_SOURCES)
	@mkdir -p $(ELASTIC_DIR)
	@echo "building the elastic-buffer testbench (log in $(ELASTIC_DIR)/build.log)"
	@timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module meq_elastic_tb \
	  --Mdir $(ELASTIC_DIR)/obj -o meq_elastic_tb $(ELASTIC_SOURCES) > $(ELASTIC_DIR)/build.log 2>&1 \
	  || (tail -20 $(ELASTIC_DIR)/build.log; echo "FAIL elastic: the testbench did not build"; false)

# the four settings side by side, one thread each
elastic: $(ELASTIC_BENCH)
	python3 tests/elastic/run.py run --bench $(ELASTIC_BENCH) --out $(ELASTIC_DIR)

# a lane at +1,000 ppm, a skew of 260 symbols and damaged copies of the results must each fail
elastic-bad: elastic
	python3 tests/elastic/run.py bad --bench $(ELASTIC_BENCH) --good $(ELASTIC_DIR)/results.jsonl --out $(ELASTIC_DIR)/bad

# the one-page report of both crossings, from the Gray-bus check of the routed top and this run
CROSSING_RUN ?= the build in build/
.PHONY: crossing-report
crossing-report: gray-bus elastic
	python3 scripts/crossing_report.py --gray build/checks/gray/final/table.jsonl --gray-report build/checks/gray_bus_final.txt \
	  --elastic $(ELASTIC_DIR)/results.jsonl --elastic-report $(ELASTIC_DIR)/results.txt --run "$(CROSSING_RUN)" \
	  --out doc/crossing_report.rst
