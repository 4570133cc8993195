# Settings shared by every level, read from each level's config.mk

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FBC_SCRIPTS = $(FLOW_DIR)/scripts

# RTL
# The synthesis view of fbc_clock_gate is the kit's ICG cell, so the latch
# model in rtl/common is left out.
COMMON_RTL = $(PROJECT_DIR)/rtl/common/fbc_pkg.sv \
             $(filter-out %/fbc_pkg.sv %/fbc_clock_gate.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
             $(FLOW_DIR)/synth/fbc_clock_gate.sv

# Synthesis
# Mapping is done at the slow corner. The first Vt gives the flops and the
# clock buffers, and RVT stays in the list for the ICG cell.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the partitions' typical timing views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Floorplan
export PLACE_SITE = asap7sc7p5t
export FBC_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FBC_SCRIPTS)/floorplan_start.tcl
export FBC_OUTLINE_TCL = $(FBC_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FBC_SCRIPTS)/pins_$(DESIGN_NAME).tcl
export POST_MACRO_PLACE_TCL = $(FBC_SCRIPTS)/keepout.tcl

# Scan: flops swapped ahead of the outline (floorplan_start.tcl), chains
# stitched by location after the first global placement. FBC_SCAN_CHAINS
# comes from each level.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FBC_SCRIPTS)/scan_stitch.tcl

# The flow reads the SDC with scan_en free, so that shift paths get hold
# repair (see the SDCs).
export FBC_FLOW = 1

# Placement
export POST_GLOBAL_PLACE_TCL = $(FBC_SCRIPTS)/connect_supplies.tcl
export POST_RESIZE_TCL = $(FBC_SCRIPTS)/repair_setup.tcl

# Clock tree: M5 wire model and the macros' clock pins off the tree
# (cts_start.tcl), then macros onto the register leaves, the SDC again with
# the built tree's mean arrival, and the repair (cts_finish.tcl)
export PRE_CTS_TCL = $(FBC_SCRIPTS)/cts_start.tcl
export POST_CTS_TCL = $(FBC_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Timing views: the input slew at which their setup values are taken, which
# they then carry as every data input's limit (write_views.tcl). A
# partition's own outputs reach the next partition's chain inputs with up to
# 167 ps at SS (run top-5), which 120 ps did not cover.
export FBC_VIEW_INPUT_SLEW = 200
# The kit's default_max_transition at every corner (ps), which sign-off's
# electrical check applies to the kit's cells (the ECO's slew pass)
export FBC_SLEW_LIMIT = 320

# Global route: capacity by layer (grt_layers.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FBC_SCRIPTS)/grt_layers.tcl
export SKIP_REPORT_METRICS = 1

# Fake macros carry no layout
export GDS_ALLOW_EMPTY = fake.*
