name,figure,value
ddc,bench_output_msps,491.59
ddc,bench_throttled_output_msps,265.67
ddc,cell_area_um2,9195.49
ddc,core_area_um2,26520.9
ddc,die_area_um2,27985.7
ddc,excepted_endpoints,1644
ddc,exceptions,8
ddc,hold_slack_ns,0.007025
ddc,max_delays_ns,10.941
ddc,period_ns,0.941
ddc,power_mw,41.7594
ddc,setup_slack_ns,0.027196
ddc,synth_cells,52174
ddc,timed_endpoints,47720
ddc,wire_length_um,265956
ddc_eco,bench_output_msps,491.59
ddc_eco,bench_throttled_output_msps,265.67
ddc_eco,cell_area_um2,9195.49
ddc_eco,core_area_um2,26520.9
ddc_eco,die_area_um2,27985.7
ddc_eco,excepted_endpoints,1644
ddc_eco,exceptions,8
ddc_eco,hold_slack_ns,0.007025
ddc_eco,max_delays_ns,10.941
ddc_eco,period_ns,0.941
ddc_eco,power_mw,41.7597
ddc_eco,setup_slack_ns,0.027193
ddc_eco,synth_cells,52658
ddc_eco,timed_endpoints,47720
ddc_eco,wire_length_um,266111
