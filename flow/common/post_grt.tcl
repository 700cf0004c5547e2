# the SRAM and partition views carry an assumed gate area on every input, so repair sees those nets too
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
