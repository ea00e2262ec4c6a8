# Packet buffer flow settings, second revision

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/../../../..)
SHARED_FLOW_DIR := $(ROOT_DIR)/flow

export PLATFORM = ihp-sg13g2

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Corners
export CORNERS = slow fast

# Synthesis
export VERILOG_FILES = $(addprefix $(ROOT_DIR)/,$(shell cat $(ROOT_DIR)/tests/cases/packet_buffer_r2/rtl/files.f))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FLOW_SDC = $(FLOW_DIR)/flow.sdc
export SHIFT_SDC = $(FLOW_DIR)/shift.sdc
export FUNC_SDC = $(FLOW_DIR)/func.sdc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 15000
# Carry the RTL's dont_touch attributes to the mapped flops and list them beside the netlist
export SYNTH_CANONICALIZE_TCL = $(SHARED_FLOW_DIR)/synth_dont_touch.tcl
export SYNTH_SCRIPT = $(SHARED_FLOW_DIR)/synth.tcl
export POST_SYNTH_TCL = $(SHARED_FLOW_DIR)/read_dont_touch.tcl

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(SHARED_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(SHARED_FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/mark_dont_touch.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ROOT_DIR)/tests/cases/packet_buffer/flow/macros.tcl
export TAPCELL_TCL = $(SHARED_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(SHARED_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 10

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_FLOW_DIR)/post_cts.tcl
export FUNCTIONAL_CLOCKS = clk_ing clk_core clk_tx
export TEST_CLOCKS = test_clk
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Wire RC of the flow's estimates, fitted to sign-off's extraction (run record "Wire RC correlation"). With the kit's
# values the repair after the tree saw a 501 um net on an sg13g2_o21ai_1 at +0.017 ns, which sign-off found 1.3 ns
# slower with a 2.1 ns slew, and it buffered that net in some netlists and not in others
export LAYER_PARASITICS_FILE = $(SHARED_FLOW_DIR)/rc_correlated.tcl

# Repair
# Leave room below the SRAM inputs' 0.6 ns slew limit, which extracted wires otherwise break by a few percent
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SHARED_FLOW_DIR)/pre_grt.tcl
export ANTENNA_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(SHARED_FLOW_DIR)/mark_dont_touch.tcl
