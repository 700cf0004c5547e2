# top-level testbench at other values of TAPS, with the design's 18 as the control
TAPS_VALUES ?= 8 16 18 20

.PHONY: taps $(addprefix taps-,$(TAPS_VALUES))

taps: $(addprefix taps-,$(TAPS_VALUES))

# each value builds in its own folder, so that they can run side by side; the rule is a static pattern
# rule, because make looks for no implicit rule for a phony target
$(addprefix taps-,$(TAPS_VALUES)): taps-%:
	BUILD_DIR=$(CURDIR)/build/taps/$* sh tests/taps/run.sh $*
