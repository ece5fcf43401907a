name,figure,value
rfbe_chip,bench_bist_cycles,5137
rfbe_chip,bench_hextile_cycles_per_tile,1356
rfbe_chip,bench_hextile_port_cycles_per_tile,5709
rfbe_chip,bench_hextile_worst_tile_cycles,2445
rfbe_chip,bench_workload_port_from_ns,2.22457e+06
rfbe_chip,bench_workload_port_to_ns,4.89793e+06
rfbe_chip,bench_zrle_cycles_per_tile,5062
rfbe_chip,bench_zrle_port_cycles_per_tile,7296
rfbe_chip,cell_area_um2,1.1892e+06
rfbe_chip,core_area_um2,5.26257e+06
rfbe_chip,die_area_um2,9.49612e+06
rfbe_chip,excepted_endpoints,2614
rfbe_chip,exceptions,24
rfbe_chip,hold_slack_ns,0.043441
rfbe_chip,max_delays_ns,33.47
rfbe_chip,multicycles,-1
rfbe_chip,period_ns,8.47
rfbe_chip,power_mw,66.3584
rfbe_chip,setup_slack_ns,0.280279
rfbe_chip,synth_cells,36123
rfbe_chip,timed_endpoints,85963
rfbe_chip,wire_length_um,3.67735e+06
rfbe_deflate,bench_bist_cycles,5137
rfbe_deflate,bench_hextile_cycles_per_tile,1356
rfbe_deflate,bench_hextile_port_cycles_per_tile,5709
rfbe_deflate,bench_hextile_worst_tile_cycles,2445
rfbe_deflate,bench_workload_port_from_ns,2.22457e+06
rfbe_deflate,bench_workload_port_to_ns,4.89793e+06
rfbe_deflate,bench_zrle_cycles_per_tile,5062
rfbe_deflate,bench_zrle_port_cycles_per_tile,7296
rfbe_deflate,cell_area_um2,502805
rfbe_deflate,core_area_um2,1.4576e+06
rfbe_deflate,die_area_um2,1.482e+06
rfbe_deflate,excepted_endpoints,0
rfbe_deflate,exceptions,4
rfbe_deflate,hold_slack_ns,0.055412
rfbe_deflate,period_ns,8.47
rfbe_deflate,power_mw,26.1135
rfbe_deflate,setup_slack_ns,0.54142
rfbe_deflate,synth_cells,23794
rfbe_deflate,timed_endpoints,31852
rfbe_deflate,wire_length_um,1.73655e+06
