name,figure,value
meq_stream,bench_cycles_per_symbol,4.25
meq_stream,cell_area_um2,219928
meq_stream,core_area_um2,508988
meq_stream,die_area_um2,550903
meq_stream,excepted_endpoints,0
meq_stream,exceptions,6
meq_stream,hold_slack_ns,0.137795
meq_stream,period_ns,9.412
meq_stream,power_mw,37.0477
meq_stream,setup_slack_ns,0.342776
meq_stream,synth_cells,16895
meq_stream,timed_endpoints,20224
meq_stream,wire_length_um,830728
meq_top,bench_cycles_per_symbol,4.25
meq_top,cell_area_um2,182804
meq_top,core_area_um2,4.68088e+06
meq_top,die_area_um2,4.87785e+06
meq_top,die_aspect,1.61469
meq_top,excepted_endpoints,382
meq_top,exceptions,16
meq_top,hold_slack_ns,0.114384
meq_top,max_delays_ns,5
meq_top,period_ns,9.412
meq_top,power_mw,235.268
meq_top,setup_slack_ns,1.13444
meq_top,synth_cells,9723
meq_top,timed_endpoints,22176
meq_top,wire_length_um,1.85746e+06
