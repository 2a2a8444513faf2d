name,figure,value
imr,bench_loop_cycles,24
imr,bench_mb_cycles,392
imr,cell_area_um2,8758
imr,core_area_um2,34226.8
imr,die_area_um2,36279.7
imr,excepted_endpoints,11940
imr,exceptions,18
imr,hold_slack_ns,0.00586
imr,max_delays_ns,13.676
imr,period_ns,1.176
imr,power_mw,56.2857
imr,setup_slack_ns,0.028664
imr,synth_cells,54269
imr,timed_endpoints,40558
imr,wire_length_um,424523
imr_eco,bench_loop_cycles,24
imr_eco,bench_mb_cycles,392
imr_eco,cell_area_um2,8773.65
imr_eco,core_area_um2,34226.8
imr_eco,die_area_um2,36279.7
imr_eco,eco_cells_changed,269
imr_eco,eco_moved_pct,0
imr_eco,excepted_endpoints,11940
imr_eco,exceptions,18
imr_eco,hold_slack_ns,0.006424
imr_eco,max_delays_ns,13.676
imr_eco,period_ns,1.176
imr_eco,power_mw,56.3024
imr_eco,setup_slack_ns,0.019464
imr_eco,synth_cells,54951
imr_eco,timed_endpoints,40566
imr_eco,wire_length_um,426477
