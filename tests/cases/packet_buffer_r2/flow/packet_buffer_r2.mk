# Packet buffer, second revision, full size

export DESIGN_NAME = packet_buffer
export DESIGN_NICKNAME = packet_buffer_r2
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Floorplan
export DIE_AREA = 0 0 1740 929
export CORE_AREA = 20 20 1720 909
export CLUTHA_SETUP = $(FLOW_DIR)/clutha.setup
