name,figure,value
gsel_part,bench_latency_cycles,7
gsel_part,cell_area_um2,386995
gsel_part,core_area_um2,1.32048e+06
gsel_part,die_area_um2,1.34068e+06
gsel_part,excepted_endpoints,6006
gsel_part,exceptions,6
gsel_part,hold_slack_ns,0.032088
gsel_part,max_delays_ns,22
gsel_part,period_ns,7.352
gsel_part,power_mw,32.0716
gsel_part,setup_slack_ns,0.373912
gsel_part,synth_cells,20867
gsel_part,timed_endpoints,18382
gsel_part,wire_length_um,1.34864e+06
gsel_top,bench_event_rate_khz,500.06
gsel_top,cell_area_um2,112716
gsel_top,core_area_um2,9.05793e+06
gsel_top,die_area_um2,9.17701e+06
gsel_top,excepted_endpoints,218
gsel_top,exceptions,20
gsel_top,hold_slack_ns,0.085977
gsel_top,max_delays_ns,12.652
gsel_top,period_ns,7.352
gsel_top,power_mw,137.233
gsel_top,setup_slack_ns,0.109213
gsel_top,synth_cells,2785
gsel_top,timed_endpoints,5415
gsel_top,wire_length_um,852552
