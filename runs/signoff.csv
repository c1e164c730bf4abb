name,figure,value
crx,bench_decode_cycles,4239
crx,cell_area_um2,581164
crx,core_area_um2,7.2478e+06
crx,die_area_um2,7.36548e+06
crx,excepted_endpoints,380
crx,exceptions,8
crx,hold_slack_ns,0.176134
crx,max_delays_ns,10
crx,period_ns,12.5
crx,power_mw,102.179
crx,setup_slack_ns,1.99663
crx,synth_cells,33654
crx,timed_endpoints,64138
crx,wire_length_um,3.47384e+06
