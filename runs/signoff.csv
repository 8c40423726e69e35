name,figure,value
rsq_slice,bench_bucket_gbps,435.4
rsq_slice,bench_egress_gbps,435.4
rsq_slice,bench_egress_gbps_random,405.3
rsq_slice,cell_area_um2,6349.82
rsq_slice,core_area_um2,36628.8
rsq_slice,die_area_um2,37462.6
rsq_slice,excepted_endpoints,0
rsq_slice,exceptions,1
rsq_slice,hold_slack_ns,0.001141
rsq_slice,period_ns,1.176
rsq_slice,power_mw,64.3133
rsq_slice,setup_slack_ns,0.012105
rsq_slice,synth_cells,31381
rsq_slice,timed_endpoints,45109
rsq_slice,wire_length_um,540175
rsq_slice_eco,bench_bucket_gbps,435.4
rsq_slice_eco,bench_egress_gbps,435.4
rsq_slice_eco,cell_area_um2,6358.28
rsq_slice_eco,core_area_um2,36628.8
rsq_slice_eco,die_area_um2,37462.6
rsq_slice_eco,excepted_endpoints,0
rsq_slice_eco,exceptions,1
rsq_slice_eco,hold_slack_ns,0.000373
rsq_slice_eco,period_ns,1.176
rsq_slice_eco,power_mw,64.3204
rsq_slice_eco,setup_slack_ns,0.014668
rsq_slice_eco,synth_cells,31550
rsq_slice_eco,timed_endpoints,45109
rsq_slice_eco,wire_length_um,542206
rsq_top,bench_bucket_gbps,435.4
rsq_top,bench_egress_gbps,435.4
rsq_top,bench_egress_gbps_random,409.6
rsq_top,cell_area_um2,13105.5
rsq_top,core_area_um2,294786
rsq_top,die_area_um2,299958
rsq_top,excepted_endpoints,392
rsq_top,exceptions,16
rsq_top,hold_slack_ns,-0.075614
rsq_top,max_delays_ns,1.176
rsq_top,period_ns,1.176
rsq_top,power_mw,354.447
rsq_top,setup_slack_ns,-3.41535
rsq_top,synth_cells,67398
rsq_top,timed_endpoints,74560
rsq_top,wire_length_um,2.24145e+06
