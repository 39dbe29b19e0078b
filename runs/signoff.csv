name,figure,value
iksano_roi,bench_cycles_per_pixel,72
iksano_roi,bench_pixels_parallel,4
iksano_roi,bench_requant_latency_cycles,13
iksano_roi,cell_area_um2,8978.47
iksano_roi,core_area_um2,31255
iksano_roi,cycles_per_pixel_group,288
iksano_roi,die_area_um2,32344.4
iksano_roi,excepted_endpoints,2718
iksano_roi,exceptions,14
iksano_roi,hold_slack_ns,0.009638
iksano_roi,max_delays_ns,0.88888
iksano_roi,period_ns,0.88888
iksano_roi,power_mw,60.7861
iksano_roi,setup_slack_ns,0.089126
iksano_roi,synth_cells,53116
iksano_roi,timed_endpoints,38425
iksano_roi,wire_length_um,335065
iksano_roi_1250,bench_cycles_per_pixel,72
iksano_roi_1250,bench_pixels_parallel,4
iksano_roi_1250,bench_requant_latency_cycles,13
iksano_roi_1250,cell_area_um2,8978.47
iksano_roi_1250,core_area_um2,31255
iksano_roi_1250,cycles_per_pixel_group,288
iksano_roi_1250,die_area_um2,32344.4
iksano_roi_1250,excepted_endpoints,2718
iksano_roi_1250,exceptions,14
iksano_roi_1250,hold_slack_ns,0.009638
iksano_roi_1250,max_delays_ns,0.8
iksano_roi_1250,period_ns,0.8
iksano_roi_1250,power_mw,67.4085
iksano_roi_1250,setup_slack_ns,0.000246
iksano_roi_1250,synth_cells,53116
iksano_roi_1250,timed_endpoints,38425
iksano_roi_1250,wire_length_um,335065
