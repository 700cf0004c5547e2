# the alignment-read latency, the scan shift of the routed netlists and the testbench's broken expectations

TEST_DIR ?= build/tests

.PHONY: latency latency-bad scan scan-bad scan-netlists scan-fourstate scan-fourstate-bad bench-bad

# the top-level testbench with the expectations of its tap-write and release checks broken on purpose
bench-bad:
	@sh tests/bench_bad.sh $(TEST_DIR)/bench_bad

# alignment read to transmit pins
latency:
	@sh tests/latency/run.sh good $(TEST_DIR)/latency/good

latency-bad:
	@sh tests/latency/run.sh stage $(TEST_DIR)/latency/stage
	@sh tests/latency/run.sh limit $(TEST_DIR)/latency/limit

# gate-level netlists of the layouts; a netlist given on the command line replaces its database's
SCAN_STREAM_DB ?= build/meq_stream/results/sky130hd/meq_stream/base/6_final.odb
SCAN_TOP_DB    ?= build/meq_top/results/sky130hd/meq_top/base/6_final.odb
SCAN_STREAM_NETLIST ?= $(TEST_DIR)/scan/netlists/meq_stream.v
SCAN_TOP_NETLIST    ?= $(TEST_DIR)/scan/netlists/meq_top.v

# $(call netlist_run,db,netlist)
define netlist_run
mkdir -p $(dir $(2))
NETLIST_DB=$(1) NETLIST_OUT=$(2) timeout 600 $(PNR_EXE) -exit -no_init -threads 4 tests/scan/write_netlist.tcl \
  > $(2).log 2>&1 || (tail -20 $(2).log; false)
endef

$(TEST_DIR)/scan/netlists/meq_stream.v: $(SCAN_STREAM_DB) tests/scan/write_netlist.tcl
	$(call netlist_run,$<,$@)

$(TEST_DIR)/scan/netlists/meq_top.v: $(SCAN_TOP_DB) tests/scan/write_netlist.tcl
	$(call netlist_run,$<,$@)

scan-netlists: $(SCAN_STREAM_NETLIST) $(SCAN_TOP_NETLIST)

# shift through all 16 chains
scan: scan-netlists
	@sh tests/scan/run.sh good $(SCAN_TOP_NETLIST) $(SCAN_STREAM_NETLIST) $(TEST_DIR)/scan/good

scan-bad: scan-netlists
	@SCAN_BAD_MODE=sce sh tests/scan/run.sh bad $(SCAN_TOP_NETLIST) $(SCAN_STREAM_NETLIST) $(TEST_DIR)/scan/sce
	@SCAN_BAD_MODE=cut sh tests/scan/run.sh bad $(SCAN_TOP_NETLIST) $(SCAN_STREAM_NETLIST) $(TEST_DIR)/scan/cut

# the same shift in four states with the kit's own cell models
scan-fourstate: scan-netlists
	@sh tools/scan/run.sh good $(SCAN_TOP_NETLIST) $(SCAN_STREAM_NETLIST) $(TEST_DIR)/scan/fourstate

scan-fourstate-bad: scan-netlists
	@sh tools/scan/run.sh bad $(SCAN_TOP_NETLIST) $(SCAN_STREAM_NETLIST) $(TEST_DIR)/scan/fourstate_bad
