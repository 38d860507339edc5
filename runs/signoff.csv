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
