# Top level on the partitions' placed views

export DESIGN_NAME = fbc_top
export DESIGN_NICKNAME = fbc_top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# Packages are read first. The partitions come from their Liberty views, so
# their RTL is not read.
TOP_RTL = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export VERILOG_FILES = $(COMMON_RTL) \
                       $(filter %_pkg.sv,$(TOP_RTL)) $(filter-out %_pkg.sv,$(TOP_RTL))
export SDC_FILE = $(FLOW_DIR)/sdc/fbc_top.func.sdc
# The SDC again after the tree (cts_finish.tcl)
export FBC_SDC := $(FLOW_DIR)/sdc/fbc_top.func.sdc

# Scan chains: CLOCK:SCAN_IN:SCAN_OUT
export FBC_SCAN_CHAINS = core_clk:scan_in[10]:scan_out[10] ring_clk:scan_in[11]:scan_out[11]

# Partition views and the delay-line SRAM
# FBC_PARTITION_BOXES = 1 synthesizes the top with the partitions as black
# boxes read from their RTL, for the CI netlist checks that run before any
# partition is placed.
PARTITION_RESULTS = $(PROJECT_DIR)/build/flow/$(1)/results/asap7/$(1)/base
ifeq ($(FBC_PARTITION_BOXES),1)
export VERILOG_FILES += $(sort $(wildcard $(PROJECT_DIR)/rtl/tap/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/comb/*.sv))
export SYNTH_BLACKBOXES = fbc_tap fbc_comb
# The hierarchy's cost estimate stops on a black box with no cells.
export SYNTH_HIERARCHICAL = 0
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
else
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(call PARTITION_RESULTS,fbc_tap)/fbc_tap.lef \
                         $(call PARTITION_RESULTS,fbc_comb)/fbc_comb.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(call PARTITION_RESULTS,fbc_tap)/fbc_tap_slow.lib \
                         $(call PARTITION_RESULTS,fbc_comb)/fbc_comb_slow.lib
export ADDITIONAL_GDS = $(call PARTITION_RESULTS,fbc_tap)/6_final.gds \
                        $(call PARTITION_RESULTS,fbc_comb)/6_final.gds
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(call PARTITION_RESULTS,fbc_tap)/fbc_tap_fast.lib \
                        $(call PARTITION_RESULTS,fbc_comb)/fbc_comb_fast.lib
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The die is one row: the west strip at 50% for the delay line and the top's
# logic, then the partitions 10 um apart, 4.32 um of rows above and below them
# and 5 um at the east end for the out_ buffers.
export FBC_OUTLINE_TCL = $(FBC_SCRIPTS)/outline_top.tcl
export MACRO_PLACEMENT_TCL = $(FBC_SCRIPTS)/macros_fbc_top.tcl
export FBC_STRIP_UTILIZATION = 0.50
export FBC_CHANNEL = 10.0
export FBC_EDGE_STRIP = 4.32
export FBC_EAST_STRIP = 5.0
# The macro placer checks its halo even around fixed macros, and the stock
# 10 um does not fit a partition into the core height.
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# Repeaters: one in each gap from which a net still crosses a partition
# (repeaters.tcl, sized in doc/plan.rst), inserted ahead of repair_design
export PRE_RESIZE_TCL = $(FBC_SCRIPTS)/resize_start.tcl
export FBC_REPEATER_CELL = BUFx6f_ASAP7_75t_L
# Setup repair keeps every buffer, because its unbuffering took out five of
# the repeaters (run top-5).
export SKIP_BUFFER_REMOVAL = 1
# Long top nets are repaired to 80% of the slew limit, since three of them
# ended over 320 ps at SS after the ECO's repair on wire-load models (run
# top-5).
export SLEW_MARGIN = 20

# Power: M8 and M9, joined to the partitions' M5 pins
export PDN_TCL = $(FBC_SCRIPTS)/pdn_top.tcl

# Clock tree: the top's flops padded to the planned sink arrival, and trunks
# to the partitions' clock pins that leave each partition's own pin-to-sink
# delay (from its slow timing view) before that arrival
export PRE_CTS_TCL = $(FBC_SCRIPTS)/cts_start_top.tcl
export POST_CTS_TCL = $(FBC_SCRIPTS)/cts_finish_top.tcl
export FBC_SINK_ARRIVAL = 450

# The ECO's second round trims every trunk branch to this sink arrival at SS
# (ps), the middle of the sink window in the integration notes (Clock
# latency budgets): 200 ps at a tap's clock pin and 310 ps at the combiner's.
export FBC_SINK_TARGET = 475

# ECO hold margin: a view's output tables come from the slowest path inside
# the partition, which flat timing read 8 to 9 ps kinder in hold at FF than
# the top's run on the views (run top-4)
export FBC_ECO_HOLD_MARGIN = 10

# Final report: M8 and M9 resistance
export PRE_FINAL_REPORT_TCL = $(FBC_SCRIPTS)/final_rc.tcl

# Placement and routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.55
