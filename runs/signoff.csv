name,figure,value
whitethroat,bench_tap_rate_mps,705.22
whitethroat,cell_area_um2,7923.5
whitethroat,core_area_um2,63510.5
whitethroat,die_area_um2,65838.6
whitethroat,excepted_endpoints,10558
whitethroat,exceptions,29
whitethroat,hold_slack_ns,0.013739
whitethroat,max_delays_ns,15.82
whitethroat,period_ns,0.709
whitethroat,power_mw,138.502
whitethroat,setup_slack_ns,0.027705
whitethroat,synth_cells,36779
whitethroat,timed_endpoints,39722
whitethroat,wire_length_um,822304
whitethroat_1500,bench_tap_rate_mps,749.63
whitethroat_1500,cell_area_um2,7812.14
whitethroat_1500,core_area_um2,63510.5
whitethroat_1500,die_area_um2,65838.6
whitethroat_1500,excepted_endpoints,10558
whitethroat_1500,exceptions,29
whitethroat_1500,hold_slack_ns,0.015984
whitethroat_1500,max_delays_ns,15.778
whitethroat_1500,period_ns,0.667
whitethroat_1500,power_mw,143.372
whitethroat_1500,setup_slack_ns,0.037813
whitethroat_1500,synth_cells,35954
whitethroat_1500,timed_endpoints,39886
whitethroat_1500,wire_length_um,808009
whitethroat_eco1,bench_tap_rate_mps,705.22
whitethroat_eco1,cell_area_um2,7946.17
whitethroat_eco1,core_area_um2,63510.5
whitethroat_eco1,die_area_um2,65838.6
whitethroat_eco1,excepted_endpoints,10557
whitethroat_eco1,exceptions,29
whitethroat_eco1,hold_slack_ns,0.015131
whitethroat_eco1,max_delays_ns,15.82
whitethroat_eco1,period_ns,0.709
whitethroat_eco1,power_mw,139.46
whitethroat_eco1,setup_slack_ns,0.031178
whitethroat_eco1,synth_cells,36920
whitethroat_eco1,timed_endpoints,39489
whitethroat_eco1,wire_length_um,806315
whitethroat_i2,bench_tap_rate_mps,705.22
whitethroat_i2,cell_area_um2,6188.19
whitethroat_i2,core_area_um2,43465.3
whitethroat_i2,die_area_um2,45394.5
whitethroat_i2,excepted_endpoints,9482
whitethroat_i2,exceptions,29
whitethroat_i2,hold_slack_ns,0.01311
whitethroat_i2,max_delays_ns,15.82
whitethroat_i2,period_ns,0.709
whitethroat_i2,power_mw,109.984
whitethroat_i2,setup_slack_ns,0.03518
whitethroat_i2,synth_cells,28252
whitethroat_i2,timed_endpoints,33812
whitethroat_i2,wire_length_um,505136
whitethroat_i2_eco1,bench_tap_rate_mps,705.22
whitethroat_i2_eco1,cell_area_um2,6236.16
whitethroat_i2_eco1,core_area_um2,43465.3
whitethroat_i2_eco1,die_area_um2,45394.5
whitethroat_i2_eco1,excepted_endpoints,9481
whitethroat_i2_eco1,exceptions,29
whitethroat_i2_eco1,hold_slack_ns,0.013476
whitethroat_i2_eco1,max_delays_ns,15.82
whitethroat_i2_eco1,period_ns,0.709
whitethroat_i2_eco1,power_mw,109.888
whitethroat_i2_eco1,setup_slack_ns,0.038173
whitethroat_i2_eco1,synth_cells,28247
whitethroat_i2_eco1,timed_endpoints,33809
whitethroat_i2_eco1,wire_length_um,513992
