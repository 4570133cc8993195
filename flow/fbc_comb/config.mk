# Combiner partition: one copy under fbc_top

export DESIGN_NAME = fbc_comb
export DESIGN_NICKNAME = fbc_comb

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export VERILOG_FILES = $(COMMON_RTL) $(sort $(wildcard $(PROJECT_DIR)/rtl/comb/*.sv))
export SDC_FILE = $(FLOW_DIR)/sdc/fbc_comb.func.sdc
# The SDC again after the tree (cts_finish.tcl)
export FBC_SDC := $(FLOW_DIR)/sdc/fbc_comb.func.sdc

# Scan chains: CLOCK:SCAN_IN:SCAN_OUT
export FBC_SCAN_CHAINS = core_clk:scan_in[0]:scan_out[0] core_clk:scan_in[1]:scan_out[1]

# Floorplan
# 58% of the core holds cells, at the height shared by every partition.
export FBC_UTILIZATION = 0.58
export FBC_CORE_HEIGHT = 110.16
# Frozen at RTL freeze: the width that 58% gave from the scan netlist
export FBC_CORE_WIDTH = 62.532

# Power: M1 to M5, pins on M5
export PDN_TCL = $(FBC_SCRIPTS)/pdn_partition.tcl

# Placement and routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.65
