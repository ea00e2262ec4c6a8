tests/cases/packet_buffer/rtl/pb_sync.sv
tests/cases/packet_buffer/rtl/pb_clock_mux.sv
tests/cases/packet_buffer/rtl/pb_tcr.sv
tests/cases/packet_buffer/rtl/pb_async_fifo.sv
tests/cases/packet_buffer/rtl/pb_ingress.sv
tests/cases/packet_buffer_r2/rtl/pb_core.sv
tests/cases/packet_buffer_r2/rtl/pb_transmit.sv
tests/cases/packet_buffer_r2/rtl/packet_buffer.sv
