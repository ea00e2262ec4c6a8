name,figure,value
packet_buffer-clutha,cell_area_um2,779065
packet_buffer-clutha,core_area_um2,1.44933e+06
packet_buffer-clutha,die_area_um2,1.5563e+06
packet_buffer-clutha,hold_slack_ns,0.049469
packet_buffer-clutha,period_ns,28
packet_buffer-clutha,power_mw,28.3212
packet_buffer-clutha,setup_slack_ns,-0.346775
packet_buffer-clutha,wire_length_um,2.16775e+06
packet_buffer-stock,cell_area_um2,778960
packet_buffer-stock,core_area_um2,1.44933e+06
packet_buffer-stock,die_area_um2,1.5563e+06
packet_buffer-stock,hold_slack_ns,0.045616
packet_buffer-stock,period_ns,28
packet_buffer-stock,power_mw,28.3533
packet_buffer-stock,setup_slack_ns,-0.282961
packet_buffer-stock,wire_length_um,2.26626e+06
