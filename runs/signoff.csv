name,figure,value
ivs_engine,bench_feedback_cycles,45
ivs_engine,bench_pricing_cycles,2181
ivs_engine,cell_area_um2,15722.5
ivs_engine,core_area_um2,105078
ivs_engine,die_area_um2,108072
ivs_engine,excepted_endpoints,1056
ivs_engine,exceptions,10
ivs_engine,hold_slack_ns,0.006235
ivs_engine,max_delays_ns,0.937
ivs_engine,period_ns,0.937
ivs_engine,power_mw,362.652
ivs_engine,setup_slack_ns,0.018039
ivs_engine,synth_cells,85650
ivs_engine,timed_endpoints,77868
ivs_engine,wire_length_um,763851
ivs_engine_eco1,bench_feedback_cycles,45
ivs_engine_eco1,bench_pricing_cycles,2181
ivs_engine_eco1,cell_area_um2,15741.5
ivs_engine_eco1,core_area_um2,105078
ivs_engine_eco1,die_area_um2,108072
ivs_engine_eco1,excepted_endpoints,1076
ivs_engine_eco1,exceptions,10
ivs_engine_eco1,hold_slack_ns,0.007071
ivs_engine_eco1,max_delays_ns,0.937
ivs_engine_eco1,period_ns,0.937
ivs_engine_eco1,power_mw,362.676
ivs_engine_eco1,setup_slack_ns,0.018182
ivs_engine_eco1,synth_cells,85168
ivs_engine_eco1,timed_endpoints,77918
ivs_engine_eco1,wire_length_um,767702
ivs_engine_eco2,bench_feedback_cycles,45
ivs_engine_eco2,bench_pricing_cycles,2181
ivs_engine_eco2,cell_area_um2,15898.9
ivs_engine_eco2,core_area_um2,105078
ivs_engine_eco2,die_area_um2,108072
ivs_engine_eco2,excepted_endpoints,1076
ivs_engine_eco2,exceptions,10
ivs_engine_eco2,hold_slack_ns,0.007079
ivs_engine_eco2,max_delays_ns,0.937
ivs_engine_eco2,period_ns,0.937
ivs_engine_eco2,power_mw,362.68
ivs_engine_eco2,setup_slack_ns,0.01635
ivs_engine_eco2,synth_cells,84788
ivs_engine_eco2,timed_endpoints,77918
ivs_engine_eco2,wire_length_um,770252
ivs_engine_eco3,bench_feedback_cycles,45
ivs_engine_eco3,bench_pricing_cycles,2149
ivs_engine_eco3,cell_area_um2,15898.9
ivs_engine_eco3,core_area_um2,105078
ivs_engine_eco3,die_area_um2,108072
ivs_engine_eco3,excepted_endpoints,1076
ivs_engine_eco3,exceptions,10
ivs_engine_eco3,hold_slack_ns,0.006817
ivs_engine_eco3,max_delays_ns,0.937
ivs_engine_eco3,period_ns,0.937
ivs_engine_eco3,power_mw,362.68
ivs_engine_eco3,setup_slack_ns,0.016349
ivs_engine_eco3,synth_cells,85885
ivs_engine_eco3,timed_endpoints,77918
ivs_engine_eco3,wire_length_um,770329
ivs_engine_spares,bench_feedback_cycles,45
ivs_engine_spares,bench_pricing_cycles,2181
ivs_engine_spares,cell_area_um2,15898.9
ivs_engine_spares,core_area_um2,105078
ivs_engine_spares,die_area_um2,108072
ivs_engine_spares,excepted_endpoints,1076
ivs_engine_spares,exceptions,10
ivs_engine_spares,hold_slack_ns,0.007054
ivs_engine_spares,max_delays_ns,0.937
ivs_engine_spares,period_ns,0.937
ivs_engine_spares,power_mw,362.678
ivs_engine_spares,setup_slack_ns,0.018156
ivs_engine_spares,synth_cells,85168
ivs_engine_spares,timed_endpoints,77918
ivs_engine_spares,wire_length_um,769044
lattice_slice,bench_pricing_cycles,2181
lattice_slice,cell_area_um2,7430.14
lattice_slice,core_area_um2,17396.9
lattice_slice,die_area_um2,17707.4
lattice_slice,excepted_endpoints,0
lattice_slice,exceptions,4
lattice_slice,hold_slack_ns,0.009725
lattice_slice,period_ns,0.937
lattice_slice,power_mw,82.5965
lattice_slice,setup_slack_ns,0.02688
lattice_slice,synth_cells,44911
lattice_slice,timed_endpoints,26130
lattice_slice,wire_length_um,357318
