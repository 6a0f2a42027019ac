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
onehunga_bf,bench_bin_cycles,2236
onehunga_bf,cell_area_um2,779152
onehunga_bf,core_area_um2,3.1503e+06
onehunga_bf,die_area_um2,6.98844e+06
onehunga_bf,excepted_endpoints,40
onehunga_bf,exceptions,8
onehunga_bf,hold_slack_ns,0.037576
onehunga_bf,period_ns,6.25
onehunga_bf,power_mw,222.651
onehunga_bf,setup_slack_ns,0.010219
onehunga_bf,synth_cells,22672
onehunga_bf,timed_endpoints,34049
onehunga_bf,wire_length_um,4.28162e+06
