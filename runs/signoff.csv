name,figure,value
whitethroat,bench_tap_rate_mps,705.11
whitethroat,cell_area_um2,8267.14
whitethroat,core_area_um2,64670.5
whitethroat,die_area_um2,67019.6
whitethroat,excepted_endpoints,10523
whitethroat,exceptions,29
whitethroat,hold_slack_ns,0.013132
whitethroat,max_delays_ns,15.82
whitethroat,period_ns,0.709
whitethroat,power_mw,271.892
whitethroat,setup_slack_ns,0.032357
whitethroat,synth_cells,45735
whitethroat,timed_endpoints,38263
whitethroat,wire_length_um,785215
