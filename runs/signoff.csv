name,figure,value
gsel_part,bench_latency_cycles,7
gsel_part,cell_area_um2,406213
gsel_part,core_area_um2,1.32048e+06
gsel_part,die_area_um2,1.34068e+06
gsel_part,excepted_endpoints,6144
gsel_part,exceptions,6
gsel_part,hold_slack_ns,0.057657
gsel_part,max_delays_ns,22
gsel_part,period_ns,7.352
gsel_part,power_mw,26.5762
gsel_part,setup_slack_ns,0.126243
gsel_part,synth_cells,21006
gsel_part,timed_endpoints,18523
gsel_part,wire_length_um,1.44332e+06
gsel_top,bench_event_rate_khz,500.06
gsel_top,cell_area_um2,100293
gsel_top,core_area_um2,9.05793e+06
gsel_top,die_area_um2,9.17701e+06
gsel_top,excepted_endpoints,1614
gsel_top,exceptions,22
gsel_top,hold_slack_ns,0.072196
gsel_top,max_delays_ns,32.652
gsel_top,period_ns,7.352
gsel_top,power_mw,112.537
gsel_top,setup_slack_ns,0.292438
gsel_top,synth_cells,2816
gsel_top,timed_endpoints,5475
gsel_top,wire_length_um,866399
gsel_top_eco,bench_event_rate_khz,500.06
gsel_top_eco,cell_area_um2,112319
gsel_top_eco,core_area_um2,9.05793e+06
gsel_top_eco,die_area_um2,9.17701e+06
gsel_top_eco,excepted_endpoints,1564
gsel_top_eco,exceptions,22
gsel_top_eco,hold_slack_ns,0.083153
gsel_top_eco,max_delays_ns,32.652
gsel_top_eco,period_ns,7.352
gsel_top_eco,power_mw,139.19
gsel_top_eco,setup_slack_ns,0.399297
gsel_top_eco,synth_cells,2795
gsel_top_eco,timed_endpoints,5428
gsel_top_eco,wire_length_um,854502
