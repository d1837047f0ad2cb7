name,figure,value
buea_crx,bench_block_cycles,406
buea_crx,cell_area_um2,1.06908e+06
buea_crx,core_area_um2,4.25688e+06
buea_crx,die_area_um2,4.34926e+06
buea_crx,die_aspect_ratio,1.4
buea_crx,excepted_endpoints,890
buea_crx,exceptions,25
buea_crx,hold_slack_ns,0.162875
buea_crx,max_delays_ns,9.76562
buea_crx,period_ns,9.76562
buea_crx,power_mw,195.991
buea_crx,setup_slack_ns,0.245955
buea_crx,synth_cells,85021
buea_crx,timed_endpoints,74520
buea_crx,wire_length_um,4.35456e+06
buea_crx-gain,bench_block_cycles,406
buea_crx-gain,bench_hunt_blanks_h0,28
buea_crx-gain,bench_hunt_blanks_h1,0
buea_crx-gain,bench_hunt_blanks_h2,0
buea_crx-gain,bench_hunt_blanks_h3,0
buea_crx-gain,cell_area_um2,1.07039e+06
buea_crx-gain,core_area_um2,4.25688e+06
buea_crx-gain,die_area_um2,4.34926e+06
buea_crx-gain,die_aspect_ratio,1.4
buea_crx-gain,excepted_endpoints,890
buea_crx-gain,exceptions,25
buea_crx-gain,hold_slack_ns,0.159663
buea_crx-gain,max_delays_ns,9.76562
buea_crx-gain,period_ns,9.76562
buea_crx-gain,power_mw,196.086
buea_crx-gain,setup_slack_ns,0.245954
buea_crx-gain,synth_cells,84147
buea_crx-gain,timed_endpoints,74540
buea_crx-gain,wire_length_um,4.38535e+06
buea_crx6,bench_block_cycles,406
buea_crx6,bench_drain_cycles,9363
buea_crx6,bench_holdoff_dropped,5232
buea_crx6,bench_hunt_blanks_h0,28
buea_crx6,bench_hunt_blanks_h1,0
buea_crx6,bench_hunt_blanks_h2,0
buea_crx6,bench_hunt_blanks_h3,0
buea_crx6,cell_area_um2,1.44493e+06
buea_crx6,core_area_um2,5.92583e+06
buea_crx6,die_area_um2,6.06162e+06
buea_crx6,die_aspect_ratio,1.4
buea_crx6,excepted_endpoints,902
buea_crx6,exceptions,25
buea_crx6,hold_slack_ns,0.159079
buea_crx6,max_delays_ns,9.76562
buea_crx6,period_ns,9.76562
buea_crx6,power_mw,288.791
buea_crx6,setup_slack_ns,0.305129
buea_crx6,synth_cells,111251
buea_crx6,timed_endpoints,100218
buea_crx6,wire_length_um,5.66046e+06
buea_crx6lp,bench_block_cycles,406
buea_crx6lp,bench_drain_cycles,9363
buea_crx6lp,bench_holdoff_dropped,5232
buea_crx6lp,bench_hunt_blanks_h0,28
buea_crx6lp,bench_hunt_blanks_h1,0
buea_crx6lp,bench_hunt_blanks_h2,0
buea_crx6lp,bench_hunt_blanks_h3,0
buea_crx6lp,cell_area_um2,1.32698e+06
buea_crx6lp,core_area_um2,5.75478e+06
buea_crx6lp,die_area_um2,5.88855e+06
buea_crx6lp,die_aspect_ratio,1.4
buea_crx6lp,excepted_endpoints,902
buea_crx6lp,exceptions,25
buea_crx6lp,hold_slack_ns,0.129279
buea_crx6lp,max_delays_ns,9.76562
buea_crx6lp,period_ns,9.76562
buea_crx6lp,power_mw,218.41
buea_crx6lp,setup_slack_ns,0.285694
buea_crx6lp,synth_cells,94201
buea_crx6lp,timed_endpoints,105008
buea_crx6lp,wire_length_um,5.35161e+06
buea_crx6sp,bench_block_cycles,406
buea_crx6sp,bench_drain_cycles,9363
buea_crx6sp,bench_holdoff_dropped,5232
buea_crx6sp,bench_hunt_blanks_h0,28
buea_crx6sp,bench_hunt_blanks_h1,0
buea_crx6sp,bench_hunt_blanks_h2,0
buea_crx6sp,bench_hunt_blanks_h3,0
buea_crx6sp,cell_area_um2,1.36203e+06
buea_crx6sp,core_area_um2,5.75478e+06
buea_crx6sp,die_area_um2,5.88855e+06
buea_crx6sp,die_aspect_ratio,1.4
buea_crx6sp,excepted_endpoints,898
buea_crx6sp,exceptions,25
buea_crx6sp,hold_slack_ns,0.055816
buea_crx6sp,max_delays_ns,9.76562
buea_crx6sp,period_ns,9.76562
buea_crx6sp,power_mw,217.619
buea_crx6sp,setup_slack_ns,0.156959
buea_crx6sp,synth_cells,93233
buea_crx6sp,timed_endpoints,104570
buea_crx6sp,wire_length_um,5.3662e+06
buea_crx6sp-settle,bench_block_cycles,406
buea_crx6sp-settle,bench_drain_cycles,9363
buea_crx6sp-settle,bench_holdoff_dropped,5232
buea_crx6sp-settle,bench_hunt_blanks_h0,28
buea_crx6sp-settle,bench_hunt_blanks_h1,0
buea_crx6sp-settle,bench_hunt_blanks_h2,0
buea_crx6sp-settle,bench_hunt_blanks_h3,0
buea_crx6sp-settle,cell_area_um2,1.34736e+06
buea_crx6sp-settle,core_area_um2,5.75478e+06
buea_crx6sp-settle,die_area_um2,5.88855e+06
buea_crx6sp-settle,die_aspect_ratio,1.4
buea_crx6sp-settle,excepted_endpoints,898
buea_crx6sp-settle,exceptions,25
buea_crx6sp-settle,hold_slack_ns,0.120467
buea_crx6sp-settle,max_delays_ns,9.76562
buea_crx6sp-settle,period_ns,9.76562
buea_crx6sp-settle,power_mw,218.905
buea_crx6sp-settle,setup_slack_ns,0.386911
buea_crx6sp-settle,synth_cells,93004
buea_crx6sp-settle,timed_endpoints,105021
buea_crx6sp-settle,wire_length_um,5.37293e+06
