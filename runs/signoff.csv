name,figure,value
bifpn_neck,bench_layer_cycles,229212
bifpn_neck,bench_mbist_cycles,20488
bifpn_neck,bench_peak_from_ns,498145
bifpn_neck,bench_peak_to_ns,1.34635e+06
bifpn_neck,cell_area_um2,2.4452e+06
bifpn_neck,core_area_um2,6.88479e+06
bifpn_neck,die_area_um2,6.99712e+06
bifpn_neck,excepted_endpoints,984
bifpn_neck,exceptions,10
bifpn_neck,hold_slack_ns,0.04072
bifpn_neck,max_delays_ns,12.692
bifpn_neck,period_ns,7.692
bifpn_neck,power_mw,208.014
bifpn_neck,setup_slack_ns,-0.858039
bifpn_neck,synth_cells,120854
bifpn_neck,timed_endpoints,166424
bifpn_neck,wire_length_um,1.11609e+07
bifpn_neck_eco,bench_layer_cycles,229213
bifpn_neck_eco,bench_mbist_cycles,20488
bifpn_neck_eco,bench_peak_from_ns,496330
bifpn_neck_eco,bench_peak_to_ns,1.34454e+06
bifpn_neck_eco,cell_area_um2,2.44511e+06
bifpn_neck_eco,core_area_um2,6.88479e+06
bifpn_neck_eco,die_area_um2,6.99712e+06
bifpn_neck_eco,excepted_endpoints,984
bifpn_neck_eco,exceptions,10
bifpn_neck_eco,hold_slack_ns,0.012247
bifpn_neck_eco,max_delays_ns,12.692
bifpn_neck_eco,period_ns,7.692
bifpn_neck_eco,power_mw,208.057
bifpn_neck_eco,setup_slack_ns,0.171556
bifpn_neck_eco,synth_cells,120960
bifpn_neck_eco,timed_endpoints,166400
bifpn_neck_eco,wire_length_um,1.11342e+07
