# the checks that run on every landing; 'make ci' is the test command

SIGNOFF_JOBS ?= 4

.PHONY: ci ci-model ci-units ci-bench ci-layout ci-equivalence ci-fourstate ci-checks

ci: ci-model ci-units ci-bench ci-layout ci-equivalence ci-fourstate ci-checks
	@echo "ci: all checks passed"

# reference model and the cases it writes
ci-model:
	python3 -m pytest -q -p no:cacheprovider model/
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat tests/cases

# unit benches of the units
ci-units:
	sh tests/unit/lane/run.sh
	sh tests/unit/core/run.sh
	sh tests/unit/top/run.sh
	sh tests/unit/stream/run.sh 18

# design description, testbench, coverage and mutants at each level
ci-bench:
	signoff run signoff/meq_stream.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/meq_stream.bench
	signoff run signoff/meq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/meq_top.bench

# both levels at full size to GDS, held to the floorplan, and their constraints judged on the placed designs
ci-layout:
	$(MAKE) final-all
	$(MAKE) early LEVEL=meq_stream
	$(MAKE) early LEVEL=meq_top

ci-equivalence:
	sh scripts/listed_open.sh equivalence_meq_stream $(MAKE) equivalence LEVEL=meq_stream
	sh scripts/listed_open.sh equivalence_meq_top $(MAKE) equivalence LEVEL=meq_top
	sh scripts/listed_open.sh equivalence_placed_meq_stream $(MAKE) equivalence-place LEVEL=meq_stream
	sh scripts/listed_open.sh equivalence_placed_meq_top $(MAKE) equivalence-place LEVEL=meq_top
	sh scripts/listed_open.sh equivalence_routed_meq_stream $(MAKE) equivalence-route LEVEL=meq_stream
	sh scripts/listed_open.sh equivalence_routed_meq_top $(MAKE) equivalence-route LEVEL=meq_top
	$(MAKE) equivalence-route-bad LEVEL=meq_stream
	$(MAKE) equivalence-route-bad LEVEL=meq_top

ci-fourstate:
	$(MAKE) fourstate fourstate-bad

# own checks of the RTL and the routed layouts, each also run on a bad input that must fail
ci-checks:
	$(MAKE) -j 3 taps-8 taps-16 taps-20
	$(MAKE) latency latency-bad
	$(MAKE) elastic elastic-bad elastic-netlist elastic-netlist-bad source-state-bad
	$(MAKE) bench-bad
	$(MAKE) grant-cosim grant-cosim-bad
	$(MAKE) scan-fourstate scan-fourstate-bad scan
	$(MAKE) layout-checks layout-checks-bad flat-timing-bad gray-bus-bad clock-rules-bad
	$(MAKE) latency-points top-second pictures pictures-bad
	$(MAKE) check-floorplan-bad pin-order-bad sram-derates sram-derates-bad
	$(MAKE) handoff handoff-check handoff-compare handoff-compare-bad handoff-sums-bad
	$(MAKE) hidden-mcons-bad LEVEL=meq_stream
	$(MAKE) hidden-mcons-bad LEVEL=meq_top
