name,figure,value
imr,bench_loop_cycles,24
imr,bench_mb_cycles,392
imr,cell_area_um2,8765.34
imr,core_area_um2,34226.8
imr,die_area_um2,36279.7
imr,excepted_endpoints,11940
imr,exceptions,18
imr,hold_slack_ns,0.007175
imr,max_delays_ns,13.676
imr,period_ns,1.176
imr,power_mw,56.2893
imr,setup_slack_ns,0.02726
imr,synth_cells,54269
imr,timed_endpoints,40558
imr,wire_length_um,424791
imr_1ghz,bench_loop_cycles,24
imr_1ghz,bench_mb_cycles,392
imr_1ghz,cell_area_um2,9431.32
imr_1ghz,core_area_um2,34226.8
imr_1ghz,die_area_um2,36279.7
imr_1ghz,excepted_endpoints,11920
imr_1ghz,exceptions,18
imr_1ghz,hold_slack_ns,0.007891
imr_1ghz,max_delays_ns,13.5
imr_1ghz,period_ns,1
imr_1ghz,power_mw,66.8425
imr_1ghz,setup_slack_ns,0.028588
imr_1ghz,synth_cells,58829
imr_1ghz,timed_endpoints,40538
imr_1ghz,wire_length_um,440908
imr_1ghz_eco,bench_loop_cycles,24
imr_1ghz_eco,bench_mb_cycles,392
imr_1ghz_eco,cell_area_um2,9442.88
imr_1ghz_eco,core_area_um2,34226.8
imr_1ghz_eco,die_area_um2,36279.7
imr_1ghz_eco,eco_cells_changed,295
imr_1ghz_eco,eco_moved_pct,0
imr_1ghz_eco,excepted_endpoints,11920
imr_1ghz_eco,exceptions,18
imr_1ghz_eco,hold_slack_ns,0.006728
imr_1ghz_eco,max_delays_ns,13.5
imr_1ghz_eco,period_ns,1
imr_1ghz_eco,power_mw,66.867
imr_1ghz_eco,setup_slack_ns,0.028715
imr_1ghz_eco,synth_cells,58959
imr_1ghz_eco,timed_endpoints,40546
imr_1ghz_eco,wire_length_um,442290
imr_eco,bench_loop_cycles,24
imr_eco,bench_mb_cycles,392
imr_eco,cell_area_um2,8778.71
imr_eco,core_area_um2,34226.8
imr_eco,die_area_um2,36279.7
imr_eco,eco_cells_changed,287
imr_eco,eco_moved_pct,0
imr_eco,excepted_endpoints,11940
imr_eco,exceptions,18
imr_eco,hold_slack_ns,0.007333
imr_eco,max_delays_ns,13.676
imr_eco,period_ns,1.176
imr_eco,power_mw,56.307
imr_eco,setup_slack_ns,0.02873
imr_eco,synth_cells,54420
imr_eco,timed_endpoints,40566
imr_eco,wire_length_um,426618
