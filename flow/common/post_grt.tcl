# the SRAM and partition views carry a gate area on every input, so repair sees those nets too
repair_antennas -iterations 5 -ratio_margin 30

# Antenna repair puts repeaters on long nets after repair_design has run, and left their inputs up to
# 3.4 ns of slew at the top. Loads and slews are repaired again, and the moved nets routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
