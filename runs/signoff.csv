name,figure,value
whitethroat,bench_tap_rate_mps,705.22
whitethroat,cell_area_um2,7873.71
whitethroat,core_area_um2,63510.5
whitethroat,die_area_um2,65838.6
whitethroat,excepted_endpoints,10523
whitethroat,exceptions,29
whitethroat,hold_slack_ns,0.015129
whitethroat,max_delays_ns,15.82
whitethroat,period_ns,0.709
whitethroat,power_mw,139.436
whitethroat,setup_slack_ns,0.031224
whitethroat,synth_cells,36770
whitethroat,timed_endpoints,39379
whitethroat,wire_length_um,800602
