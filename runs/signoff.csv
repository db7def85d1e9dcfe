name,figure,value
whitethroat,bench_tap_rate_mps,705.22
whitethroat,cell_area_um2,8363.55
whitethroat,core_area_um2,64670.5
whitethroat,die_area_um2,67019.6
whitethroat,excepted_endpoints,10523
whitethroat,exceptions,29
whitethroat,hold_slack_ns,0.014037
whitethroat,max_delays_ns,15.82
whitethroat,period_ns,0.709
whitethroat,power_mw,273.639
whitethroat,setup_slack_ns,0.032718
whitethroat,synth_cells,45735
whitethroat,timed_endpoints,38263
whitethroat,wire_length_um,815863
