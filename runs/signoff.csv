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
