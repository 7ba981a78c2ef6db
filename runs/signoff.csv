name,figure,value
pfe_tile,bench_cycles,33810
pfe_tile,bench_pairs_per_cycle,15.222
pfe_tile,bench_stall_cycles,14931
pfe_tile,cell_area_um2,9533.12
pfe_tile,core_area_um2,12386.8
pfe_tile,die_area_um2,12386.8
pfe_tile,excepted_endpoints,0
pfe_tile,exceptions,1
pfe_tile,hold_slack_ns,0.005375
pfe_tile,period_ns,0.7407
pfe_tile,power_mw,36.6267
pfe_tile,setup_slack_ns,0.014551
pfe_tile,synth_cells,45323
pfe_tile,timed_endpoints,65961
pfe_tile,wire_length_um,308300
pfe_tile_eco,bench_cycles,33810
pfe_tile_eco,bench_pairs_per_cycle,15.222
pfe_tile_eco,bench_stall_cycles,15123
pfe_tile_eco,cell_area_um2,8440.7
pfe_tile_eco,core_area_um2,12386.8
pfe_tile_eco,die_area_um2,12386.8
pfe_tile_eco,excepted_endpoints,0
pfe_tile_eco,exceptions,2
pfe_tile_eco,hold_slack_ns,0.004821
pfe_tile_eco,period_ns,0.7407
pfe_tile_eco,power_mw,35.7082
pfe_tile_eco,setup_slack_ns,0.013118
pfe_tile_eco,synth_cells,41834
pfe_tile_eco,timed_endpoints,45316
pfe_tile_eco,wire_length_um,284163
pfe_top,bench_cycles,33810
pfe_top,bench_pairs_per_cycle,15.222
pfe_top,bench_stall_cycles,14931
pfe_top,cell_area_um2,6412.25
pfe_top,core_area_um2,194628
pfe_top,die_area_um2,196624
pfe_top,excepted_endpoints,1432
pfe_top,exceptions,25
pfe_top,hold_slack_ns,0.003917
pfe_top,max_delays_ns,0.7407
pfe_top,period_ns,0.7407
pfe_top,power_mw,443.697
pfe_top,setup_slack_ns,0.009994
pfe_top,synth_cells,20572
pfe_top,timed_endpoints,53824
pfe_top,wire_length_um,1.00622e+06
pfe_top_eco,bench_cycles,33810
pfe_top_eco,bench_pairs_per_cycle,15.222
pfe_top_eco,bench_stall_cycles,15123
pfe_top_eco,cell_area_um2,6532.51
pfe_top_eco,core_area_um2,194628
pfe_top_eco,die_area_um2,196624
pfe_top_eco,excepted_endpoints,1432
pfe_top_eco,exceptions,26
pfe_top_eco,hold_slack_ns,0.004211
pfe_top_eco,max_delays_ns,0.7407
pfe_top_eco,period_ns,0.7407
pfe_top_eco,power_mw,436.649
pfe_top_eco,setup_slack_ns,0.008073
pfe_top_eco,synth_cells,20603
pfe_top_eco,timed_endpoints,44204
pfe_top_eco,wire_length_um,1.01356e+06
