# settings of the timing ECO after detailed routing, read by that stage alone

# parasitics of each corner with the sign-off's rules: the kit's maximum at the slow corner, its minimum at the fast one
ECO_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
ECO_EXTRACT_RULES := slow $(ECO_RULES_DIR)/rules.openrcx.sky130A.max.calibre fast $(ECO_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# repairs run only where a slack or limit is missed; the hold margin is the routed repair's
ECO_SETUP_MARGIN := 0.0
ECO_HOLD_MARGIN := 0.05
ECO_SLEW_MARGIN := 10
ECO_CAP_MARGIN := 10

# no clocks are balanced unless the level names them
ECO_BALANCE_CLOCKS :=
ECO_BALANCE_AIM := 0.15
ECO_BALANCE_CELLS :=
ECO_PARTITION_ARRIVALS :=
ECO_ENTRY_CELLS :=
-include flow/$(LEVEL)/eco.mk

ECO_ENV = ECO_EXTRACT_RULES="$(ECO_EXTRACT_RULES)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_BALANCE_CLOCKS="$(ECO_BALANCE_CLOCKS)" \
  ECO_BALANCE_AIM=$(ECO_BALANCE_AIM) ECO_BALANCE_CELLS="$(ECO_BALANCE_CELLS)" \
  ECO_PARTITION_ARRIVALS=$(ECO_PARTITION_ARRIVALS) ECO_ENTRY_CELLS="$(ECO_ENTRY_CELLS)" \
  ECO_RULE_SCRIPT=$(CURDIR)/scripts/clock_rule.py ECO_RULE_DROPPED='$(ROUTER_DROPPED_RULE)' \
  ECO_RULE_LEFS="$(abspath $(ECO_RULE_LEFS))" ECO_RULE_HALO="$(MACRO_HALO)"

# the clock-rule check's cell views at each level, so that the stage can route again the clock nets that
# lost the tree's rule
ECO_RULE_LEFS = $(filter-out build/meq_stream/abstract/meq_stream.lef,$(CLOCK_RULE_LEFS)) \
  $(if $(filter meq_top,$(LEVEL)),build/meq_stream/abstract/meq_stream.lef)
