name,figure,value
iksano_roi,bench_cycles_per_pixel,72
iksano_roi,bench_pixels_parallel,4
iksano_roi,bench_requant_latency_cycles,13
iksano_roi,cell_area_um2,8961.01
iksano_roi,core_area_um2,31255
iksano_roi,cycles_per_pixel_group,288
iksano_roi,die_area_um2,32344.4
iksano_roi,excepted_endpoints,2716
iksano_roi,exceptions,14
iksano_roi,hold_slack_ns,0.007835
iksano_roi,max_delays_ns,0.88888
iksano_roi,period_ns,0.88888
iksano_roi,power_mw,60.5164
iksano_roi,setup_slack_ns,0.040398
iksano_roi,synth_cells,53124
iksano_roi,timed_endpoints,38421
iksano_roi,wire_length_um,332810
