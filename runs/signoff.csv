name,figure,value
imr,bench_loop_cycles,24
imr,bench_mb_cycles,392
imr,cell_area_um2,8968.7
imr,core_area_um2,34226.8
imr,die_area_um2,36279.7
imr,excepted_endpoints,11444
imr,exceptions,18
imr,hold_slack_ns,0.006969
imr,max_delays_ns,13.676
imr,period_ns,1.176
imr,power_mw,59.9362
imr,setup_slack_ns,0.025457
imr,synth_cells,54269
imr,timed_endpoints,40136
imr,wire_length_um,431894
