name,figure,value
rfbe_chip,power_mw,63.3804
rfbe_deflate,bench_bist_cycles,5137
rfbe_deflate,bench_hextile_cycles_per_tile,1356
rfbe_deflate,bench_hextile_port_cycles_per_tile,5709
rfbe_deflate,bench_hextile_worst_tile_cycles,2445
rfbe_deflate,bench_workload_port_from_ns,2.22457e+06
rfbe_deflate,bench_workload_port_to_ns,4.89793e+06
rfbe_deflate,bench_zrle_cycles_per_tile,5062
rfbe_deflate,bench_zrle_port_cycles_per_tile,7296
rfbe_deflate,cell_area_um2,522286
rfbe_deflate,core_area_um2,1.4576e+06
rfbe_deflate,die_area_um2,1.482e+06
rfbe_deflate,excepted_endpoints,0
rfbe_deflate,exceptions,4
rfbe_deflate,hold_slack_ns,0.016715
rfbe_deflate,period_ns,8.47
rfbe_deflate,power_mw,26.1737
rfbe_deflate,setup_slack_ns,0.054154
rfbe_deflate,synth_cells,23839
rfbe_deflate,timed_endpoints,31768
rfbe_deflate,wire_length_um,1.77425e+06
