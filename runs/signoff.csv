name,figure,value
rqc,bench_lines_per_cycle,1
rqc,bench_random_lanes_tag37_lines_per_cycle,1
rqc,bench_random_lanes_tag37_records_per_cycle,4
rqc,bench_random_lanes_tag6_lines_per_cycle,1
rqc,bench_random_lanes_tag6_records_per_cycle,4
rqc,bench_random_lanes_tag7_lines_per_cycle,1
rqc,bench_random_lanes_tag7_records_per_cycle,4
rqc,bench_records_per_cycle,4
rqc,bench_single_port_lines_per_cycle,0.65
rqc,bench_single_port_records_per_cycle,2.599
rqc,bench_single_tag_lines_per_cycle,1
rqc,bench_single_tag_records_per_cycle,4
rqc,cell_area_um2,13424
rqc,core_area_um2,108697
rqc,die_area_um2,110140
rqc,excepted_endpoints,324
rqc,exceptions,16
rqc,hold_slack_ns,-0.002565
rqc,max_delays_ns,15.943
rqc,period_ns,0.943
rqc,power_mw,77.505
rqc,setup_slack_ns,0.006654
rqc,synth_cells,53975
rqc,timed_endpoints,73836
rqc,wire_length_um,1.13136e+06
rqc_slice,bench_lines_per_cycle,1
rqc_slice,bench_random_lanes_tag37_lines_per_cycle,1
rqc_slice,bench_random_lanes_tag37_records_per_cycle,4
rqc_slice,bench_random_lanes_tag6_lines_per_cycle,1
rqc_slice,bench_random_lanes_tag6_records_per_cycle,4
rqc_slice,bench_random_lanes_tag7_lines_per_cycle,1
rqc_slice,bench_random_lanes_tag7_records_per_cycle,4
rqc_slice,bench_records_per_cycle,4
rqc_slice,bench_single_port_lines_per_cycle,0.65
rqc_slice,bench_single_port_records_per_cycle,2.599
rqc_slice,bench_single_tag_lines_per_cycle,1
rqc_slice,bench_single_tag_records_per_cycle,4
rqc_slice,cell_area_um2,6021.09
rqc_slice,core_area_um2,13589.7
rqc_slice,die_area_um2,14128.1
rqc_slice,excepted_endpoints,0
rqc_slice,exceptions,2
rqc_slice,hold_slack_ns,0.005498
rqc_slice,period_ns,0.943
rqc_slice,power_mw,64.9355
rqc_slice,setup_slack_ns,0.021409
rqc_slice,synth_cells,30611
rqc_slice,timed_endpoints,35288
rqc_slice,wire_length_um,291455
rqc_slice_b0,bench_lines_per_cycle,1
rqc_slice_b0,bench_random_lanes_tag37_lines_per_cycle,1
rqc_slice_b0,bench_random_lanes_tag37_records_per_cycle,4
rqc_slice_b0,bench_random_lanes_tag6_lines_per_cycle,1
rqc_slice_b0,bench_random_lanes_tag6_records_per_cycle,4
rqc_slice_b0,bench_random_lanes_tag7_lines_per_cycle,1
rqc_slice_b0,bench_random_lanes_tag7_records_per_cycle,4
rqc_slice_b0,bench_records_per_cycle,4
rqc_slice_b0,bench_single_port_lines_per_cycle,0.65
rqc_slice_b0,bench_single_port_records_per_cycle,2.599
rqc_slice_b0,bench_single_tag_lines_per_cycle,1
rqc_slice_b0,bench_single_tag_records_per_cycle,4
rqc_slice_b0,cell_area_um2,6026.45
rqc_slice_b0,core_area_um2,13589.7
rqc_slice_b0,die_area_um2,14128.1
rqc_slice_b0,excepted_endpoints,0
rqc_slice_b0,exceptions,2
rqc_slice_b0,hold_slack_ns,0.005988
rqc_slice_b0,period_ns,0.943
rqc_slice_b0,power_mw,64.937
rqc_slice_b0,setup_slack_ns,0.021298
rqc_slice_b0,synth_cells,30611
rqc_slice_b0,timed_endpoints,35288
rqc_slice_b0,wire_length_um,291168
