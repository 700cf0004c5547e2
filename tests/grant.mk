# the regressor's history-port arbitration: a cycle model (tests/grant/grant_model.c) run beside the RTL, and
# the enumeration of how late a burst's entries are granted, which the LMS loop delay of the specification
# (Update) takes its grant wait from (runs/lms-loop-delay.rst)

GRANT_DIR ?= build/grant
GRANT_THREADS ?= 8
GRANT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
GRANT_SOURCES := rtl/meq_pkg.sv rtl/meq_clock_gate.sv rtl/meq_sram_512x32.sv rtl/meq_regressor.sv \
  $(GRANT_SRAM)/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tests/grant/grant_cosim.sv
GRANT_FILES := $(GRANT_DIR)/files.f
GRANT_SIM = $(call sim_run,grant_cosim_tb,$(abspath $(GRANT_FILES)),$(abspath $(GRANT_DIR))/cache)
# request and sample loads in percent of cycles: light, medium, every unit nearly always asking
GRANT_LOADS := 3:25 8:50 20:90

.PHONY: grant-cosim grant-cosim-bad grant-delay grant-delay-bad FORCE
# the longest wait, in cycles, that the specification's LMS loop delay allows for a burst's entries
GRANT_STALL_LIMIT := 2
# the burst length of the enumeration, ceil(TAPS / 2); the co-simulation checks the model at the RTL's 9
GRANT_BURST ?= 9

$(GRANT_FILES): FORCE
	@mkdir -p $(GRANT_DIR)
	@for file in $(GRANT_SOURCES); do test -f $$file || { echo "FAIL grant: missing $$file"; exit 1; }; \
	  realpath $$file; done > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# 200,000 cycles at each load; each run must end with GRANT COSIM PASS and exit 0
grant-cosim: $(GRANT_FILES)
	@for load in $(GRANT_LOADS); do \
	  req=$${load%%:*}; samp=$${load##*:}; log=$(GRANT_DIR)/cosim-$$req-$$samp.log; \
	  $(GRANT_SIM) $(abspath tests/grant/grant_model.c) +cycles=200000 +request_percent=$$req \
	    +sample_percent=$$samp > $$log 2>&1; status=$$?; \
	  line=$$(grep '^cycles ' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^GRANT COSIM PASS' $$log; then echo "PASS grant-cosim load $$req/$$samp: $$line"; \
	  else echo "FAIL grant-cosim load $$req/$$samp (exit $$status): $$line, see $$log"; exit 1; fi; \
	done

# the model without the write port's rule must disagree with the RTL and fail
grant-cosim-bad: $(GRANT_FILES)
	@log=$(GRANT_DIR)/cosim-bad.log; \
	$(GRANT_SIM) $(abspath tests/grant/grant_model_bad.c) +cycles=20000 +request_percent=20 +sample_percent=90 \
	  > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^MISMATCH' $$log && ! grep -q '^GRANT COSIM PASS' $$log; then \
	  echo "PASS grant-cosim-bad: the bad model fails (exit $$status): $$(grep "^cycles " $$log)"; \
	else echo "FAIL grant-cosim-bad: the bad model was not caught (exit $$status), see $$log"; exit 1; fi

# the enumeration, after the model has been seen to agree with the RTL and to fail when broken;
# about 50 minutes at 5 threads at TAPS 18
grant-delay: grant-cosim grant-cosim-bad
	$(CC) -O2 -fopenmp -DGRANT_ENUMERATE -DBURST=$(GRANT_BURST) -o $(GRANT_DIR)/enumerate-$(GRANT_BURST) \
	  tests/grant/grant_model.c
	@out=$(GRANT_DIR)/delay-$(GRANT_BURST).txt; \
	$(GRANT_DIR)/enumerate-$(GRANT_BURST) $(GRANT_THREADS) $(GRANT_STALL_LIMIT) > $$out.new; status=$$?; \
	mv $$out.new $$out; cat $$out; exit $$status

# the same enumeration over other units' requests within 2 cycles of the burst, which holds the longest
# stall, against a limit of 1: it must fail with exit 2
grant-delay-bad:
	@mkdir -p $(GRANT_DIR)
	$(CC) -O2 -fopenmp -DGRANT_ENUMERATE -DSTART=2 -o $(GRANT_DIR)/enumerate-near tests/grant/grant_model.c
	@$(GRANT_DIR)/enumerate-near $(GRANT_THREADS) 1 > $(GRANT_DIR)/delay-bad.txt; status=$$?; \
	if [ $$status -eq 2 ]; then echo "PASS grant-delay-bad: $$(tail -1 $(GRANT_DIR)/delay-bad.txt)"; \
	else echo "FAIL grant-delay-bad: exit $$status where 2 was due, see $(GRANT_DIR)/delay-bad.txt"; exit 1; fi
