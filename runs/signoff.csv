name,figure,value
packet_buffer-clutha,cell_area_um2,779087
packet_buffer-clutha,core_area_um2,1.44933e+06
packet_buffer-clutha,die_area_um2,1.5563e+06
packet_buffer-clutha,excepted_endpoints,20474
packet_buffer-clutha,exceptions,20
packet_buffer-clutha,hold_slack_ns,0.048875
packet_buffer-clutha,max_delays_ns,58
packet_buffer-clutha,period_ns,28
packet_buffer-clutha,power_mw,28.3302
packet_buffer-clutha,setup_slack_ns,-0.383119
packet_buffer-clutha,timed_endpoints,20187
packet_buffer-clutha,wire_length_um,2.16883e+06
packet_buffer-stock,cell_area_um2,778960
packet_buffer-stock,core_area_um2,1.44933e+06
packet_buffer-stock,die_area_um2,1.5563e+06
packet_buffer-stock,excepted_endpoints,20462
packet_buffer-stock,exceptions,18
packet_buffer-stock,hold_slack_ns,0.045616
packet_buffer-stock,max_delays_ns,58
packet_buffer-stock,period_ns,28
packet_buffer-stock,power_mw,28.3533
packet_buffer-stock,setup_slack_ns,-0.282961
packet_buffer-stock,timed_endpoints,20179
packet_buffer-stock,wire_length_um,2.26626e+06
