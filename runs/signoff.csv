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
tile,bench_cycles,17703
tile,cell_area_um2,4243.86
tile,core_area_um2,122281
tile,die_area_um2,125321
tile,excepted_endpoints,888
tile,exceptions,16
tile,hold_slack_ns,0.004485
tile,max_delays_ns,5.8888
tile,period_ns,0.8888
tile,power_mw,225.444
tile,setup_slack_ns,0.026497
tile,synth_cells,19409
tile,timed_endpoints,29061
tile,wire_length_um,419940
