# a history burst queued behind an active one in the regressor's engine 0, searched on the RTL

BURST_DIR ?= build/burst
BURST_JOBS ?= 2

.PHONY: burst-queue burst-queue-bad burst-sweep

# the engine alone at a request spacing of 12 cycles, and the top with lane errors 13 cycles apart, both at TAPS 18
burst-queue:
	python3 tests/burst/run.py run --out $(BURST_DIR)/run --jobs $(BURST_JOBS)

# mutant 23 of the top in both checks, and a missing solver, must each fail
burst-queue-bad:
	python3 tests/burst/run.py bad --out $(BURST_DIR)/bad --jobs $(BURST_JOBS)

# the engine at the burst length of every second TAPS from 8 to 20 and request spacings of 11 to 15 cycles
burst-sweep:
	python3 tests/burst/run.py sweep --out $(BURST_DIR)/sweep --jobs $(BURST_JOBS)
