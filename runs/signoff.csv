name,figure,value
mte_engine,bench_cycles,8003
mte_engine,bench_flits_per_kcycle,1000
mte_engine,cell_area_um2,6944.02
mte_engine,core_area_um2,22096.3
mte_engine,die_area_um2,22381.6
mte_engine,excepted_endpoints,0
mte_engine,exceptions,3
mte_engine,hold_slack_ns,0.005287
mte_engine,period_ns,0.889
mte_engine,power_mw,55.427
mte_engine,setup_slack_ns,0.00059
mte_engine,synth_cells,34088
mte_engine,timed_endpoints,30673
mte_engine,wire_length_um,410938
mte_engine_eco1,bench_cycles,8159
mte_engine_eco1,bench_flits_per_kcycle,1000
mte_engine_eco1,cell_area_um2,6880.75
mte_engine_eco1,core_area_um2,22096.3
mte_engine_eco1,die_area_um2,22381.6
mte_engine_eco1,excepted_endpoints,0
mte_engine_eco1,exceptions,3
mte_engine_eco1,hold_slack_ns,0.008873
mte_engine_eco1,period_ns,0.889
mte_engine_eco1,power_mw,55.2438
mte_engine_eco1,setup_slack_ns,0.00259
mte_engine_eco1,synth_cells,33543
mte_engine_eco1,timed_endpoints,30669
mte_engine_eco1,wire_length_um,414131
mte_quad,bench_cycles,8003
mte_quad,bench_flits_per_kcycle,1000
mte_quad,cell_area_um2,6155.3
mte_quad,core_area_um2,106449
mte_quad,die_area_um2,106999
mte_quad,excepted_endpoints,278
mte_quad,exceptions,9
mte_quad,hold_slack_ns,0.010484
mte_quad,max_delays_ns,0.889
mte_quad,period_ns,0.889
mte_quad,power_mw,230.219
mte_quad,setup_slack_ns,0.003437
mte_quad,synth_cells,21728
mte_quad,timed_endpoints,36195
mte_quad,wire_length_um,423176
mte_quad_eco1,bench_cycles,8159
mte_quad_eco1,bench_flits_per_kcycle,1000
mte_quad_eco1,cell_area_um2,6105.97
mte_quad_eco1,core_area_um2,106449
mte_quad_eco1,die_area_um2,106999
mte_quad_eco1,excepted_endpoints,274
mte_quad_eco1,exceptions,9
mte_quad_eco1,hold_slack_ns,0.013263
mte_quad_eco1,max_delays_ns,0.889
mte_quad_eco1,period_ns,0.889
mte_quad_eco1,power_mw,229.424
mte_quad_eco1,setup_slack_ns,0.010703
mte_quad_eco1,synth_cells,21814
mte_quad_eco1,timed_endpoints,36034
mte_quad_eco1,wire_length_um,412255
