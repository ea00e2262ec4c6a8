# Header parser, full size

export DESIGN_NAME = header_parser
export DESIGN_NICKNAME = header_parser
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Constraints
# Parse clock period (ns) that every SDC reads, the shortest that the stock flow closed at the slow corner after extraction
# in the period search (run record "Header parser period search")
export PARSE_PERIOD = 28

# Floorplan
export DIE_AREA = 0 0 1100 850
export CORE_AREA = 20 20 1080 830
export CLUTHA_SETUP = $(FLOW_DIR)/clutha.setup
