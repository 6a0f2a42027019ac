name,figure,value
lane,bench_bin_cycles,2236
lane,cell_area_um2,622484
lane,core_area_um2,924067
lane,die_area_um2,930715
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.021298
lane,period_ns,6.25
lane,power_mw,43.9854
lane,setup_slack_ns,0.07246
lane,synth_cells,28167
lane,timed_endpoints,23686
lane,wire_length_um,1.16513e+06
onehunga_bf,bench_bin_cycles,2236
onehunga_bf,cell_area_um2,770167
onehunga_bf,core_area_um2,3.14342e+06
onehunga_bf,die_area_um2,6.99532e+06
onehunga_bf,excepted_endpoints,40
onehunga_bf,exceptions,8
onehunga_bf,hold_slack_ns,0.04131
onehunga_bf,period_ns,6.25
onehunga_bf,power_mw,218.006
onehunga_bf,setup_slack_ns,0.055843
onehunga_bf,synth_cells,23129
onehunga_bf,timed_endpoints,34274
onehunga_bf,wire_length_um,4.30528e+06
