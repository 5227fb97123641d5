name,figure,value
ddc,bench_output_msps,491.59
ddc,bench_throttled_output_msps,265.67
ddc,cell_area_um2,9375.83
ddc,core_area_um2,26520.9
ddc,die_area_um2,27985.7
ddc,excepted_endpoints,1652
ddc,exceptions,8
ddc,hold_slack_ns,0.005214
ddc,max_delays_ns,10.941
ddc,period_ns,0.941
ddc,power_mw,41.5728
ddc,setup_slack_ns,0.082865
ddc,synth_cells,53640
ddc,timed_endpoints,47754
ddc,wire_length_um,260855
ddc_fast,bench_output_msps,568.29
ddc_fast,bench_throttled_output_msps,307.13
ddc_fast,cell_area_um2,9375.83
ddc_fast,core_area_um2,26520.9
ddc_fast,die_area_um2,27985.7
ddc_fast,excepted_endpoints,1652
ddc_fast,exceptions,8
ddc_fast,hold_slack_ns,0.005214
ddc_fast,max_delays_ns,10.8138
ddc_fast,period_ns,0.8138
ddc_fast,power_mw,47.8288
ddc_fast,setup_slack_ns,0.015456
ddc_fast,synth_cells,53640
ddc_fast,timed_endpoints,47754
ddc_fast,wire_length_um,260855
ddc_landscape,bench_output_msps,491.59
ddc_landscape,bench_throttled_output_msps,265.67
ddc_landscape,cell_area_um2,9195.99
ddc_landscape,core_area_um2,24160.7
ddc_landscape,die_area_um2,25559.6
ddc_landscape,excepted_endpoints,1652
ddc_landscape,exceptions,8
ddc_landscape,hold_slack_ns,0.006052
ddc_landscape,max_delays_ns,10.941
ddc_landscape,period_ns,0.941
ddc_landscape,power_mw,40.8359
ddc_landscape,setup_slack_ns,0.032268
ddc_landscape,synth_cells,52171
ddc_landscape,timed_endpoints,47754
ddc_landscape,wire_length_um,253574
ddc_wide,bench_output_msps,491.59
ddc_wide,bench_throttled_output_msps,265.67
ddc_wide,cell_area_um2,9506.52
ddc_wide,core_area_um2,26520.9
ddc_wide,die_area_um2,27985.7
ddc_wide,excepted_endpoints,1652
ddc_wide,exceptions,8
ddc_wide,hold_slack_ns,0.005987
ddc_wide,max_delays_ns,10.941
ddc_wide,period_ns,0.941
ddc_wide,power_mw,40.0308
ddc_wide,setup_slack_ns,0.028819
ddc_wide,synth_cells,54496
ddc_wide,timed_endpoints,49778
ddc_wide,wire_length_um,293114
