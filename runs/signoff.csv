name,figure,value
meq_stream,bench_cycles_per_symbol,4.25
meq_stream,cell_area_um2,233081
meq_stream,core_area_um2,607958
meq_stream,die_area_um2,655128
meq_stream,excepted_endpoints,0
meq_stream,exceptions,5
meq_stream,hold_slack_ns,0.142678
meq_stream,period_ns,9.412
meq_stream,power_mw,46.8838
meq_stream,setup_slack_ns,0.061394
meq_stream,synth_cells,19204
meq_stream,timed_endpoints,16431
meq_stream,wire_length_um,958062
