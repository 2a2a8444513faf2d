name,figure,value
imr,bench_loop_cycles,24
imr,bench_mb_cycles,392
imr,cell_area_um2,8852.07
imr,core_area_um2,34226.8
imr,die_area_um2,36279.7
imr,excepted_endpoints,11892
imr,exceptions,18
imr,hold_slack_ns,0.007131
imr,max_delays_ns,13.676
imr,period_ns,1.176
imr,power_mw,56.3203
imr,setup_slack_ns,0.028226
imr,synth_cells,55530
imr,timed_endpoints,40620
imr,wire_length_um,419403
imr_1ghz,bench_loop_cycles,24
imr_1ghz,bench_mb_cycles,392
imr_1ghz,cell_area_um2,9522.82
imr_1ghz,core_area_um2,34226.8
imr_1ghz,die_area_um2,36279.7
imr_1ghz,excepted_endpoints,11892
imr_1ghz,exceptions,18
imr_1ghz,hold_slack_ns,0.007151
imr_1ghz,max_delays_ns,13.5
imr_1ghz,period_ns,1
imr_1ghz,power_mw,66.9891
imr_1ghz,setup_slack_ns,0.02666
imr_1ghz,synth_cells,60914
imr_1ghz,timed_endpoints,40628
imr_1ghz,wire_length_um,448680
imr_1ghz_eco,bench_loop_cycles,24
imr_1ghz_eco,bench_mb_cycles,392
imr_1ghz_eco,cell_area_um2,9522.82
imr_1ghz_eco,core_area_um2,34226.8
imr_1ghz_eco,die_area_um2,36279.7
imr_1ghz_eco,eco_cells_added,0
imr_1ghz_eco,eco_cells_moved,0
imr_1ghz_eco,eco_cells_removed,0
imr_1ghz_eco,eco_cells_resized,0
imr_1ghz_eco,excepted_endpoints,11892
imr_1ghz_eco,exceptions,18
imr_1ghz_eco,hold_slack_ns,0.006863
imr_1ghz_eco,max_delays_ns,13.5
imr_1ghz_eco,period_ns,1
imr_1ghz_eco,power_mw,67.0167
imr_1ghz_eco,setup_slack_ns,0.026648
imr_1ghz_eco,synth_cells,60914
imr_1ghz_eco,timed_endpoints,40632
imr_1ghz_eco,wire_length_um,451066
imr_eco,bench_loop_cycles,24
imr_eco,bench_mb_cycles,392
imr_eco,cell_area_um2,8852.07
imr_eco,core_area_um2,34226.8
imr_eco,die_area_um2,36279.7
imr_eco,eco_cells_added,0
imr_eco,eco_cells_moved,0
imr_eco,eco_cells_removed,0
imr_eco,eco_cells_resized,0
imr_eco,excepted_endpoints,11892
imr_eco,exceptions,18
imr_eco,hold_slack_ns,0.007623
imr_eco,max_delays_ns,13.676
imr_eco,period_ns,1.176
imr_eco,power_mw,56.3424
imr_eco,setup_slack_ns,0.026048
imr_eco,synth_cells,55530
imr_eco,timed_endpoints,40624
imr_eco,wire_length_um,421767
imr_rq8,bench_loop_cycles,22
imr_rq8,bench_mb_cycles,360
imr_rq8,cell_area_um2,10790.3
imr_rq8,core_area_um2,37987.3
imr_rq8,die_area_um2,40148.4
imr_rq8,excepted_endpoints,11860
imr_rq8,exceptions,18
imr_rq8,hold_slack_ns,0.006896
imr_rq8,max_delays_ns,13.676
imr_rq8,period_ns,1.176
imr_rq8,power_mw,57.2468
imr_rq8,setup_slack_ns,0.027525
imr_rq8,synth_cells,71662
imr_rq8,timed_endpoints,42938
imr_rq8,wire_length_um,506193
imr_rq8_eco,bench_loop_cycles,22
imr_rq8_eco,bench_mb_cycles,360
imr_rq8_eco,cell_area_um2,10790.3
imr_rq8_eco,core_area_um2,37987.3
imr_rq8_eco,die_area_um2,40148.4
imr_rq8_eco,eco_cells_added,0
imr_rq8_eco,eco_cells_moved,0
imr_rq8_eco,eco_cells_removed,0
imr_rq8_eco,eco_cells_resized,0
imr_rq8_eco,excepted_endpoints,11860
imr_rq8_eco,exceptions,18
imr_rq8_eco,hold_slack_ns,0.007184
imr_rq8_eco,max_delays_ns,13.676
imr_rq8_eco,period_ns,1.176
imr_rq8_eco,power_mw,57.2734
imr_rq8_eco,setup_slack_ns,0.027312
imr_rq8_eco,synth_cells,71662
imr_rq8_eco,timed_endpoints,42942
imr_rq8_eco,wire_length_um,509635
