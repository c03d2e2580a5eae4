name,figure,value
mpie,bench_record_cycles,90271
mpie,cell_area_um2,8416.39
mpie,core_area_um2,34091.4
mpie,die_area_um2,35714.3
mpie,excepted_endpoints,16
mpie,exceptions,7
mpie,hold_slack_ns,0.004645
mpie,max_delays_ns,0.9412
mpie,period_ns,0.9412
mpie,power_mw,104.274
mpie,setup_slack_ns,0.014296
mpie,synth_cells,60282
mpie,timed_endpoints,36837
mpie,wire_length_um,555725
