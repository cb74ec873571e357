name,figure,value
reggiano,bench_tone_cycles,4
reggiano,cell_area_um2,16084
reggiano,core_area_um2,73911.7
reggiano,die_area_um2,76493.6
reggiano,die_aspect,1.19974
reggiano,excepted_endpoints,0
reggiano,exceptions,2
reggiano,hold_slack_ns,0.007733
reggiano,logic_power_mw,31.285
reggiano,period_ns,0.892857
reggiano,power_mw,128.433
reggiano,setup_slack_ns,0.020586
reggiano,synth_cells,90412
reggiano,timed_endpoints,74459
reggiano,wire_length_um,738813
reggiano_b,bench_tone_cycles,4
reggiano_b,cell_area_um2,16084.5
reggiano_b,core_area_um2,73911.7
reggiano_b,die_area_um2,76493.6
reggiano_b,die_aspect,1.19974
reggiano_b,excepted_endpoints,0
reggiano_b,exceptions,2
reggiano_b,hold_slack_ns,0.004947
reggiano_b,logic_power_mw,31.2883
reggiano_b,period_ns,0.892857
reggiano_b,power_mw,128.436
reggiano_b,setup_slack_ns,0.019746
reggiano_b,synth_cells,90412
reggiano_b,timed_endpoints,74459
reggiano_b,wire_length_um,738824
