name,figure,value
header_parser-clutha,bench_workload_end_ns,492254
header_parser-clutha,bench_workload_start_ns,1246
header_parser-clutha,cell_area_um2,558617
header_parser-clutha,core_area_um2,853320
header_parser-clutha,die_area_um2,935000
header_parser-clutha,excepted_endpoints,19860
header_parser-clutha,exceptions,15
header_parser-clutha,hold_slack_ns,0.019468
header_parser-clutha,max_delays_ns,104
header_parser-clutha,period_ns,28
header_parser-clutha,power_mw,7.14326
header_parser-clutha,setup_slack_ns,0
header_parser-clutha,synth_cells,33277
header_parser-clutha,timed_endpoints,18929
header_parser-clutha,wire_length_um,2.38041e+06
header_parser-stock,bench_workload_end_ns,492254
header_parser-stock,bench_workload_start_ns,1246
header_parser-stock,cell_area_um2,558229
header_parser-stock,core_area_um2,853320
header_parser-stock,die_area_um2,935000
header_parser-stock,excepted_endpoints,19854
header_parser-stock,exceptions,13
header_parser-stock,hold_slack_ns,-0.111451
header_parser-stock,max_delays_ns,104
header_parser-stock,period_ns,28
header_parser-stock,power_mw,6.95125
header_parser-stock,setup_slack_ns,1.76188
header_parser-stock,synth_cells,33277
header_parser-stock,timed_endpoints,18923
header_parser-stock,wire_length_um,2.45302e+06
packet_buffer-clutha,bench_workload_end_ns,132188
packet_buffer-clutha,bench_workload_start_ns,427.5
packet_buffer-clutha,cell_area_um2,779218
packet_buffer-clutha,core_area_um2,1.44933e+06
packet_buffer-clutha,die_area_um2,1.5563e+06
packet_buffer-clutha,excepted_endpoints,20513
packet_buffer-clutha,exceptions,20
packet_buffer-clutha,hold_slack_ns,0.029313
packet_buffer-clutha,max_delays_ns,58
packet_buffer-clutha,period_ns,28
packet_buffer-clutha,power_mw,28.4243
packet_buffer-clutha,setup_slack_ns,-0.114165
packet_buffer-clutha,synth_cells,43067
packet_buffer-clutha,timed_endpoints,20191
packet_buffer-clutha,wire_length_um,2.15673e+06
packet_buffer-stock,bench_workload_end_ns,132188
packet_buffer-stock,bench_workload_start_ns,427.5
packet_buffer-stock,cell_area_um2,779395
packet_buffer-stock,core_area_um2,1.44933e+06
packet_buffer-stock,die_area_um2,1.5563e+06
packet_buffer-stock,excepted_endpoints,20501
packet_buffer-stock,exceptions,18
packet_buffer-stock,hold_slack_ns,0.002485
packet_buffer-stock,max_delays_ns,58
packet_buffer-stock,period_ns,28
packet_buffer-stock,power_mw,28.4982
packet_buffer-stock,setup_slack_ns,-0.563142
packet_buffer-stock,synth_cells,43067
packet_buffer-stock,timed_endpoints,20183
packet_buffer-stock,wire_length_um,2.2544e+06
packet_buffer_r2-clutha,bench_workload_end_ns,130342
packet_buffer_r2-clutha,bench_workload_start_ns,427.5
packet_buffer_r2-clutha,cell_area_um2,802261
packet_buffer_r2-clutha,core_area_um2,1.5034e+06
packet_buffer_r2-clutha,die_area_um2,1.61646e+06
packet_buffer_r2-clutha,excepted_endpoints,21105
packet_buffer_r2-clutha,exceptions,20
packet_buffer_r2-clutha,hold_slack_ns,0.023184
packet_buffer_r2-clutha,max_delays_ns,58
packet_buffer_r2-clutha,period_ns,28
packet_buffer_r2-clutha,power_mw,28.5578
packet_buffer_r2-clutha,setup_slack_ns,0
packet_buffer_r2-clutha,synth_cells,44199
packet_buffer_r2-clutha,timed_endpoints,20768
packet_buffer_r2-clutha,wire_length_um,2.30009e+06
packet_buffer_r2-stock,bench_workload_end_ns,130342
packet_buffer_r2-stock,bench_workload_start_ns,427.5
packet_buffer_r2-stock,cell_area_um2,802193
packet_buffer_r2-stock,core_area_um2,1.5034e+06
packet_buffer_r2-stock,die_area_um2,1.61646e+06
packet_buffer_r2-stock,excepted_endpoints,21093
packet_buffer_r2-stock,exceptions,18
packet_buffer_r2-stock,hold_slack_ns,0.048669
packet_buffer_r2-stock,max_delays_ns,58
packet_buffer_r2-stock,period_ns,28
packet_buffer_r2-stock,power_mw,28.6215
packet_buffer_r2-stock,setup_slack_ns,1.06425
packet_buffer_r2-stock,synth_cells,44199
packet_buffer_r2-stock,timed_endpoints,20760
packet_buffer_r2-stock,wire_length_um,2.4053e+06
