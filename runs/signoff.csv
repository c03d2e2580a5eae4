name,figure,value
mpie-1062,bench_record_cycles,90271
mpie-1062,cell_area_um2,8470.7
mpie-1062,core_area_um2,34091.4
mpie-1062,die_area_um2,35714.3
mpie-1062,excepted_endpoints,16
mpie-1062,exceptions,7
mpie-1062,hold_slack_ns,0.006933
mpie-1062,max_delays_ns,0.9412
mpie-1062,period_ns,0.9412
mpie-1062,power_mw,105.185
mpie-1062,setup_slack_ns,0.009492
mpie-1062,synth_cells,60578
mpie-1062,timed_endpoints,37257
mpie-1062,wire_length_um,550894
mpie-1125,bench_record_cycles,90271
mpie-1125,cell_area_um2,8549.33
mpie-1125,core_area_um2,34091.4
mpie-1125,die_area_um2,35714.3
mpie-1125,excepted_endpoints,16
mpie-1125,exceptions,7
mpie-1125,hold_slack_ns,0.005219
mpie-1125,max_delays_ns,0.8889
mpie-1125,period_ns,0.8889
mpie-1125,power_mw,108.191
mpie-1125,setup_slack_ns,0.008541
mpie-1125,synth_cells,60578
mpie-1125,timed_endpoints,37257
mpie-1125,wire_length_um,555110
