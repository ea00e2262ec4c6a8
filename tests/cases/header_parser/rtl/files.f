tests/cases/packet_buffer/rtl/pb_sync.sv
tests/cases/packet_buffer/rtl/pb_clock_mux.sv
tests/cases/packet_buffer/rtl/pb_tcr.sv
tests/cases/header_parser/rtl/hp_pkg.sv
tests/cases/header_parser/rtl/hp_clock_gate.sv
tests/cases/header_parser/rtl/hp_record_fifo.sv
tests/cases/header_parser/rtl/hp_parser.sv
tests/cases/header_parser/rtl/hp_settings.sv
tests/cases/header_parser/rtl/hp_stats.sv
tests/cases/header_parser/rtl/hp_classifier.sv
tests/cases/header_parser/rtl/header_parser.sv
tests/cases/header_parser/rtl/header_parser_reduced.sv
