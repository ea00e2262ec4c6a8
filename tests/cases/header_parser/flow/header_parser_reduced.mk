# Reduced header parser

export DESIGN_NAME = header_parser_reduced
export DESIGN_NICKNAME = header_parser_reduced
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Constraints
# Parse clock period (ns) that every SDC reads, a placeholder until the period search sets it
export PARSE_PERIOD = 35

# Floorplan
export DIE_AREA = 0 0 720 720
export CORE_AREA = 20 20 700 700
export CLUTHA_SETUP = $(FLOW_DIR)/clutha_reduced.setup
