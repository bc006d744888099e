name,figure,value
rsv_slice,bench_engines,6
rsv_slice,bench_hits_per_kcycle,187.5
rsv_slice,bench_random_hits_per_kcycle,152.67
rsv_slice,cell_area_um2,13257.9
rsv_slice,core_area_um2,62828.6
rsv_slice,die_area_um2,67323.9
rsv_slice,excepted_endpoints,0
rsv_slice,exceptions,2
rsv_slice,hits_per_kcycle_per_engine,31.25
rsv_slice,hold_slack_ns,0.003024
rsv_slice,period_ns,1.06667
rsv_slice,power_mw,136.098
rsv_slice,setup_slack_ns,0.135969
rsv_slice,synth_cells,63096
rsv_slice,timed_endpoints,74592
rsv_slice,wire_length_um,968988
rsv_slice8,bench_engines,8
rsv_slice8,bench_hits_per_kcycle,250
rsv_slice8,bench_random_hits_per_kcycle,159.58
rsv_slice8,cell_area_um2,17449
rsv_slice8,core_area_um2,74077.9
rsv_slice8,die_area_um2,78953
rsv_slice8,excepted_endpoints,0
rsv_slice8,exceptions,2
rsv_slice8,hits_per_kcycle_per_engine,31.25
rsv_slice8,hold_slack_ns,0.005158
rsv_slice8,period_ns,1.06667
rsv_slice8,power_mw,163.448
rsv_slice8,setup_slack_ns,0.089794
rsv_slice8,synth_cells,76545
rsv_slice8,timed_endpoints,90336
rsv_slice8,wire_length_um,1.24507e+06
rsv_slice8_a1,bench_engines,8
rsv_slice8_a1,bench_hits_per_kcycle,250
rsv_slice8_a1,bench_random_hits_per_kcycle,159.58
rsv_slice8_a1,cell_area_um2,17449
rsv_slice8_a1,core_area_um2,74077.9
rsv_slice8_a1,die_area_um2,78953
rsv_slice8_a1,excepted_endpoints,0
rsv_slice8_a1,exceptions,2
rsv_slice8_a1,hits_per_kcycle_per_engine,31.25
rsv_slice8_a1,hold_slack_ns,0.005158
rsv_slice8_a1,period_ns,1.06667
rsv_slice8_a1,power_mw,163.449
rsv_slice8_a1,setup_slack_ns,0.089794
rsv_slice8_a1,synth_cells,76403
rsv_slice8_a1,timed_endpoints,90336
rsv_slice8_a1,wire_length_um,1.2452e+06
rsv_slice8_b0,bench_engines,8
rsv_slice8_b0,bench_hits_per_kcycle,250
rsv_slice8_b0,bench_random_hits_per_kcycle,159.58
rsv_slice8_b0,cell_area_um2,17406
rsv_slice8_b0,core_area_um2,74077.9
rsv_slice8_b0,die_area_um2,78953
rsv_slice8_b0,excepted_endpoints,0
rsv_slice8_b0,exceptions,2
rsv_slice8_b0,hits_per_kcycle_per_engine,31.25
rsv_slice8_b0,hold_slack_ns,0.005172
rsv_slice8_b0,period_ns,1.06667
rsv_slice8_b0,power_mw,138.025
rsv_slice8_b0,setup_slack_ns,0.142433
rsv_slice8_b0,synth_cells,76658
rsv_slice8_b0,timed_endpoints,90392
rsv_slice8_b0,wire_length_um,1.26431e+06
rsv_slice8_g1094,bench_engines,8
rsv_slice8_g1094,bench_hits_per_kcycle,250
rsv_slice8_g1094,bench_random_hits_per_kcycle,159.58
rsv_slice8_g1094,cell_area_um2,17246.3
rsv_slice8_g1094,core_area_um2,74077.9
rsv_slice8_g1094,die_area_um2,78953
rsv_slice8_g1094,excepted_endpoints,0
rsv_slice8_g1094,exceptions,2
rsv_slice8_g1094,hits_per_kcycle_per_engine,31.25
rsv_slice8_g1094,hold_slack_ns,0.003904
rsv_slice8_g1094,period_ns,0.914286
rsv_slice8_g1094,power_mw,189.692
rsv_slice8_g1094,setup_slack_ns,0.027505
rsv_slice8_g1094,synth_cells,76545
rsv_slice8_g1094,timed_endpoints,90336
rsv_slice8_g1094,wire_length_um,1.22711e+06
rsv_slice_eco,bench_engines,6
rsv_slice_eco,bench_hits_per_kcycle,187.5
rsv_slice_eco,bench_random_hits_per_kcycle,152.67
rsv_slice_eco,cell_area_um2,13345.5
rsv_slice_eco,core_area_um2,62828.6
rsv_slice_eco,die_area_um2,67323.9
rsv_slice_eco,eco_changed_pct,1.46697
rsv_slice_eco,excepted_endpoints,0
rsv_slice_eco,exceptions,2
rsv_slice_eco,hits_per_kcycle_per_engine,31.25
rsv_slice_eco,hold_slack_ns,0.000363
rsv_slice_eco,period_ns,1.06667
rsv_slice_eco,power_mw,136.133
rsv_slice_eco,setup_slack_ns,0.125925
rsv_slice_eco,synth_cells,63096
rsv_slice_eco,timed_endpoints,74592
rsv_slice_eco,wire_length_um,969806
