# Header parser sign-off, one variant at a time (signoff run signoff/header_parser.toml -D variant=clutha -D stitcher=clutha)

include = ["signoff/header_parser.limits.toml", "signoff/header_parser.$stitcher.toml"]
name = "header_parser-$variant"
design = "designs/header_parser.json"

[vars]
variant = "stock"
stitcher = "stock"

[files]
synth = "build/header_parser/results/ihp-sg13g2/header_parser/base/1_2_yosys.v"
odb = "build/header_parser/results/ihp-sg13g2/header_parser/$variant/6_final.odb"
gds = "build/header_parser/results/ihp-sg13g2/header_parser/$variant/6_final.gds"

# The parse clock's period is the flow configuration's PARSE_PERIOD, which both modes must be given here too
[[mode]]
name = "func"
sdc = ["tests/cases/header_parser/flow/func.sdc"]
vars = { PARSE_PERIOD = "28" }

[[mode]]
name = "shift"
sdc = ["tests/cases/header_parser/flow/shift.sdc"]
vars = { PARSE_PERIOD = "28" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { "sg13g2_sdf*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains, their ports and scan enable are stitched into the placed database, and every scan flop sees scan enable at 0 in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_parse_n", "rst_class_n"]
modes = ["func"]
reason = "each domain reset, the link reset that combines them and the divider's reset reach the logic through their own pb_sync chains"

[[crossing]]
scheme = "other"
from = ["tcr_rst_n"]
reason = "the tester releases the test-control register's reset while tcr_clk is stopped"

# Power of the workload run, counted over its traffic alone
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
