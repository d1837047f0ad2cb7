name,figure,value
buea_crx,bench_block_cycles,406
buea_crx,cell_area_um2,1.06106e+06
buea_crx,core_area_um2,4.25688e+06
buea_crx,die_area_um2,4.34926e+06
buea_crx,die_aspect_ratio,1.4
buea_crx,excepted_endpoints,894
buea_crx,exceptions,25
buea_crx,hold_slack_ns,0.176322
buea_crx,max_delays_ns,9.76562
buea_crx,period_ns,9.76562
buea_crx,power_mw,194.852
buea_crx,setup_slack_ns,0.216714
buea_crx,synth_cells,85021
buea_crx,timed_endpoints,74520
buea_crx,wire_length_um,4.33046e+06
