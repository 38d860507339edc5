name,figure,value
gannet_sf,bench_mbist_window_end_ns,60378.3
gannet_sf,bench_mbist_window_start_ns,58257.7
gannet_sf,bench_road_cycles,238
gannet_sf,cell_area_um2,792252
gannet_sf,core_area_um2,2.80798e+06
gannet_sf,die_area_um2,2.88678e+06
gannet_sf,die_aspect_ratio,1.50002
gannet_sf,excepted_endpoints,2782
gannet_sf,exceptions,15
gannet_sf,hold_slack_ns,0.092218
gannet_sf,max_delays_ns,48.316
gannet_sf,period_ns,8.316
gannet_sf,power_mw,36.4973
gannet_sf,setup_slack_ns,0.927292
gannet_sf,synth_cells,25561
gannet_sf,timed_endpoints,59879
gannet_sf,wire_length_um,2.74546e+06
