name,figure,value
gannet_sf,bench_road_cycles,238
gannet_sf,cell_area_um2,750748
gannet_sf,core_area_um2,2.80798e+06
gannet_sf,die_area_um2,2.88678e+06
gannet_sf,die_aspect_ratio,1.50002
gannet_sf,excepted_endpoints,1682
gannet_sf,exceptions,13
gannet_sf,hold_slack_ns,0.070733
gannet_sf,max_delays_ns,48.316
gannet_sf,period_ns,8.316
gannet_sf,power_mw,40.0141
gannet_sf,setup_slack_ns,0.742735
gannet_sf,synth_cells,26649
gannet_sf,timed_endpoints,32875
gannet_sf,wire_length_um,2.5159e+06
gannet_sf_eco1,bench_road_cycles,238
gannet_sf_eco1,cell_area_um2,750748
gannet_sf_eco1,core_area_um2,2.80798e+06
gannet_sf_eco1,die_area_um2,2.88678e+06
gannet_sf_eco1,die_aspect_ratio,1.50002
gannet_sf_eco1,excepted_endpoints,1682
gannet_sf_eco1,exceptions,13
gannet_sf_eco1,hold_slack_ns,0.070728
gannet_sf_eco1,max_delays_ns,48.316
gannet_sf_eco1,period_ns,8.316
gannet_sf_eco1,power_mw,40.0145
gannet_sf_eco1,setup_slack_ns,0.742753
gannet_sf_eco1,synth_cells,26680
gannet_sf_eco1,timed_endpoints,32875
gannet_sf_eco1,wire_length_um,2.51679e+06
