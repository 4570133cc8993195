# Tap partition: four copies under fbc_top

export DESIGN_NAME = fbc_tap
export DESIGN_NICKNAME = fbc_tap

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export VERILOG_FILES = $(COMMON_RTL) $(sort $(wildcard $(PROJECT_DIR)/rtl/tap/*.sv))
export SDC_FILE = $(FLOW_DIR)/sdc/fbc_tap.func.sdc
# The SDC again after the tree (cts_finish.tcl)
export FBC_SDC := $(FLOW_DIR)/sdc/fbc_tap.func.sdc

# Scan chains: CLOCK:SCAN_IN:SCAN_OUT
export FBC_SCAN_CHAINS = core_clk:scan_in[0]:scan_out[0] core_clk:scan_in[1]:scan_out[1]

# Regfiles
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan
# 52% of the core holds cells and regfiles, and the height is shared by every
# partition so that they line up at the top.
export FBC_UTILIZATION = 0.52
export FBC_CORE_HEIGHT = 110.16
# Frozen at RTL freeze: the width that 52% gave from the scan netlist
export FBC_CORE_WIDTH = 114.21
export MACRO_PLACEMENT_TCL = $(FBC_SCRIPTS)/macros_fbc_tap.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08

# Power: M1 to M5, pins on M5
export PDN_TCL = $(FBC_SCRIPTS)/pdn_partition.tcl

# Placement and routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
# The chain inputs at the foot of the west edge overflowed M2 and M4 by 43
# at an M2 adjustment of 0.55 and by 6 at 0.45 (run tap-5)
export FBC_GRT_M2 = 0.35
