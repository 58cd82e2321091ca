name,figure,value
lattice_slice,bench_pricing_cycles,2181
lattice_slice,cell_area_um2,7598.98
lattice_slice,core_area_um2,17396.9
lattice_slice,die_area_um2,17707.4
lattice_slice,excepted_endpoints,0
lattice_slice,exceptions,4
lattice_slice,hold_slack_ns,0.007202
lattice_slice,period_ns,0.937
lattice_slice,power_mw,82.9433
lattice_slice,setup_slack_ns,0.023846
lattice_slice,synth_cells,44911
lattice_slice,timed_endpoints,26130
lattice_slice,wire_length_um,363359
