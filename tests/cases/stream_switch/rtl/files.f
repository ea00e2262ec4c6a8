tests/cases/packet_buffer/rtl/pb_sync.sv
tests/cases/packet_buffer/rtl/pb_clock_mux.sv
tests/cases/packet_buffer/rtl/pb_tcr.sv
tests/cases/packet_buffer/rtl/pb_async_fifo.sv
tests/cases/header_parser/rtl/hp_clock_gate.sv
tests/cases/header_parser/rtl/hp_record_fifo.sv
tests/cases/stream_switch/rtl/ss_link_reset.sv
tests/cases/stream_switch/rtl/ss_increment.sv
tests/cases/stream_switch/rtl/ss_rx_lane.sv
tests/cases/stream_switch/rtl/ss_ingress.sv
tests/cases/stream_switch/rtl/ss_region.sv
tests/cases/stream_switch/rtl/ss_bank.sv
tests/cases/stream_switch/rtl/ss_egress.sv
tests/cases/stream_switch/rtl/ss_tx_lane.sv
tests/cases/stream_switch/rtl/ss_stats.sv
tests/cases/stream_switch/rtl/ss_settings.sv
tests/cases/stream_switch/rtl/stream_switch.sv
tests/cases/stream_switch/rtl/stream_switch_reduced.sv
