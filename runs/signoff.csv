name,figure,value
gannet_sf,bench_road_cycles,238
gannet_sf,cell_area_um2,773481
gannet_sf,core_area_um2,2.80798e+06
gannet_sf,die_area_um2,2.88678e+06
gannet_sf,die_aspect_ratio,1.50002
gannet_sf,excepted_endpoints,1682
gannet_sf,exceptions,13
gannet_sf,hold_slack_ns,0.03462
gannet_sf,max_delays_ns,48.316
gannet_sf,period_ns,8.316
gannet_sf,power_mw,47.804
gannet_sf,setup_slack_ns,0.838799
gannet_sf,synth_cells,34625
gannet_sf,timed_endpoints,31119
gannet_sf,wire_length_um,2.55312e+06
