# Packet buffer sign-off, second revision, one variant at a time (signoff run signoff/packet_buffer_r2.toml -D variant=clutha -D stitcher=clutha)

include = ["signoff/packet_buffer_r2.limits.toml", "signoff/packet_buffer_r2.$stitcher.toml"]
name = "packet_buffer_r2-$variant"
design = "designs/packet_buffer_r2.json"

[vars]
variant = "stock"
stitcher = "stock"

[files]
synth = "build/packet_buffer_r2/results/ihp-sg13g2/packet_buffer_r2/base/1_2_yosys.v"
odb = "build/packet_buffer_r2/results/ihp-sg13g2/packet_buffer_r2/$variant/6_final.odb"
gds = "build/packet_buffer_r2/results/ihp-sg13g2/packet_buffer_r2/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/packet_buffer_r2/flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["tests/cases/packet_buffer_r2/flow/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { "sg13g2_sdf*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains, their ports and scan enable are stitched into the placed database, and every scan flop sees scan enable at 0 in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.write_gray", "*_fifo.read_gray", "*_fifo.read_bin", "*_fifo.read_alive", "*u_core.queue_ready"]
reason = "Gray pointers of the asynchronous FIFOs (synthesis merges each top Gray bit with the top binary bit), the read side's alive flag and the core's queue-ready flags, each into a pb_sync chain"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.storage"]
reason = "FIFO words, read only after the synchronised write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_ing_n", "rst_core_n", "rst_tx_n"]
modes = ["func"]
reason = "each domain reset and each link reset, which combines two of them, reaches the logic through its own pb_sync chain"

[[crossing]]
scheme = "other"
from = ["tcr_rst_n"]
reason = "the tester releases the test-control register's reset while tcr_clk is stopped"

[[allow]]
what = "unread_input"
names = ["mgmt_wdata*"]
reason = "the management registers are narrower than the 32-bit write data, so its top bits are unread"

# Power of the workload run, counted over its traffic alone
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
