name,figure,value
lane,bench_bin_cycles,2236
lane,cell_area_um2,625066
lane,core_area_um2,920743
lane,die_area_um2,927391
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.051551
lane,period_ns,6.25
lane,power_mw,44.0131
lane,setup_slack_ns,0.037453
lane,synth_cells,28157
lane,timed_endpoints,23686
lane,wire_length_um,1.17366e+06
