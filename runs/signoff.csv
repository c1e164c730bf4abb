name,figure,value
crx,bench_decode_cycles,4239
crx,cell_area_um2,600998
crx,core_area_um2,7.2478e+06
crx,die_area_um2,7.36548e+06
crx,excepted_endpoints,380
crx,exceptions,8
crx,hold_slack_ns,0.176994
crx,max_delays_ns,10
crx,period_ns,12.5
crx,power_mw,61.8696
crx,setup_slack_ns,1.94396
crx,synth_cells,34641
crx,timed_endpoints,64292
crx,wire_length_um,3.60301e+06
crx_compact,bench_decode_cycles,4239
crx_compact,cell_area_um2,585967
crx_compact,core_area_um2,5.19714e+06
crx_compact,die_area_um2,5.29687e+06
crx_compact,excepted_endpoints,380
crx_compact,exceptions,8
crx_compact,hold_slack_ns,0.164
crx_compact,max_delays_ns,10
crx_compact,period_ns,12.5
crx_compact,power_mw,60.0485
crx_compact,setup_slack_ns,1.24098
crx_compact,synth_cells,33684
crx_compact,timed_endpoints,64284
crx_compact,wire_length_um,3.47896e+06
crx_deep,bench_decode_cycles,4239
crx_deep,cell_area_um2,692669
crx_deep,core_area_um2,1.31672e+07
crx_deep,die_area_um2,1.33257e+07
crx_deep,excepted_endpoints,380
crx_deep,exceptions,8
crx_deep,hold_slack_ns,0.177993
crx_deep,max_delays_ns,10
crx_deep,period_ns,12.5
crx_deep,power_mw,89.3517
crx_deep,setup_slack_ns,1.94569
crx_deep,synth_cells,38143
crx_deep,timed_endpoints,70602
crx_deep,wire_length_um,6.4409e+06
crx_eco1,bench_decode_cycles,4239
crx_eco1,cell_area_um2,581411
crx_eco1,core_area_um2,7.2478e+06
crx_eco1,die_area_um2,7.36548e+06
crx_eco1,excepted_endpoints,380
crx_eco1,exceptions,8
crx_eco1,hold_slack_ns,0.165258
crx_eco1,max_delays_ns,10
crx_eco1,period_ns,12.5
crx_eco1,power_mw,102.24
crx_eco1,setup_slack_ns,1.99594
crx_eco1,synth_cells,33706
crx_eco1,timed_endpoints,64124
crx_eco1,wire_length_um,3.47945e+06
crx_eco2,bench_decode_cycles,4239
crx_eco2,cell_area_um2,587924
crx_eco2,core_area_um2,7.2478e+06
crx_eco2,die_area_um2,7.36548e+06
crx_eco2,excepted_endpoints,380
crx_eco2,exceptions,8
crx_eco2,hold_slack_ns,0.109015
crx_eco2,max_delays_ns,10
crx_eco2,period_ns,12.5
crx_eco2,power_mw,60.2556
crx_eco2,setup_slack_ns,2.10267
crx_eco2,synth_cells,33684
crx_eco2,timed_endpoints,64274
crx_eco2,wire_length_um,3.5484e+06
crx_fast,bench_decode_cycles,4241
crx_fast,cell_area_um2,600998
crx_fast,core_area_um2,7.2478e+06
crx_fast,die_area_um2,7.36548e+06
crx_fast,excepted_endpoints,380
crx_fast,exceptions,8
crx_fast,hold_slack_ns,0.176994
crx_fast,max_delays_ns,10
crx_fast,period_ns,10
crx_fast,power_mw,69.6017
crx_fast,setup_slack_ns,0.768957
crx_fast,synth_cells,34641
crx_fast,timed_endpoints,64292
crx_fast,wire_length_um,3.60301e+06
