name,figure,value
engine,bench_coded_bits_per_kcycle,2667
engine,bench_cycles,17666
engine,cell_area_um2,6676.58
engine,core_area_um2,21746.4
engine,die_area_um2,22394.9
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.001751
engine,period_ns,0.8888
engine,power_mw,51.2432
engine,setup_slack_ns,0.010034
engine,synth_cells,39379
engine,timed_endpoints,44895
engine,wire_length_um,261664
tile,bench_coded_bits_per_kcycle,2667
tile,bench_cycles,17666
tile,cell_area_um2,4184.08
tile,core_area_um2,122281
tile,die_area_um2,125321
tile,excepted_endpoints,760
tile,exceptions,16
tile,hold_slack_ns,0.0089
tile,max_delays_ns,5.8888
tile,period_ns,0.8888
tile,power_mw,225.275
tile,setup_slack_ns,0.034593
tile,synth_cells,18951
tile,timed_endpoints,28673
tile,wire_length_um,421066
tile_eco,bench_coded_bits_per_kcycle,2667
tile_eco,bench_cycles,17703
tile_eco,cell_area_um2,4250.3
tile_eco,core_area_um2,122281
tile_eco,die_area_um2,125321
tile_eco,excepted_endpoints,888
tile_eco,exceptions,16
tile_eco,hold_slack_ns,0.008279
tile_eco,max_delays_ns,5.8888
tile_eco,period_ns,0.8888
tile_eco,power_mw,225.355
tile_eco,setup_slack_ns,0.034676
tile_eco,synth_cells,19409
tile_eco,timed_endpoints,29061
tile_eco,wire_length_um,425941
