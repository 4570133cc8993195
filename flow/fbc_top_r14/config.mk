# fbc_top_r14: the top of release 1.1 (ECO1's RTL, the ECO'd combiner's
# views) laid out again from synthesis, on a grid aligned to the global
# router's rows and with the buses in bands

include $(dir $(lastword $(MAKEFILE_LIST)))../../eco/eco1/fbc_top.mk

# Floorplan
# Release 1.3's die and core, so the partitions, the SRAM and the pins keep
# their places
export FBC_OUTLINE_TCL = $(FBC_SCRIPTS)/outline_top_r14.tcl
export FBC_DIE_AREA = 0 0 604.314 123.12
export FBC_CORE_AREA = 1.08 1.08 603.234 122.04

# The margins beside the partitions are closed to placement from the tap
# cells to the end of the resize step (margins_r14.tcl), so that the plan
# and its repair see every cell in a gap. Legalization moves the cells that
# global placement leaves there into the gaps, up to a partition's width
# away. Each south pin keeps a window for its port buffer.
export POST_TAPCELL_TCL = $(FBC_SCRIPTS)/tapcell_finish_r14.tcl
export FBC_MARGIN_DISPLACEMENT = 150 10
export FBC_PORT_WINDOW = 2.0

# Power
export PDN_TCL = $(FBC_SCRIPTS)/pdn_top_r14.tcl

# Repeaters on the bus plan: bands in um from the die's south edge, router
# rows of 0.57 um from there, and rows 2 and 7 of every ten left to the
# grid's M6 pads (doc/plan.rst, Repeaters)
export PRE_RESIZE_TCL = $(FBC_SCRIPTS)/resize_start_r14.tcl
export POST_RESIZE_TCL = $(FBC_SCRIPTS)/resize_finish_r14.tcl
export FBC_ROUTER_ROW = 0.57
export FBC_BLOCKED_ROWS = 2 7
export FBC_STRAP_END_ROWS = 11 204
export FBC_BAND_ROW_NETS = 5
export FBC_BUS_BANDS = reset_scan {7.5 13.0} error {22.0 41.0} donor {41.5 47.0} \
  delay_line {50.0 64.0} config_status {70.0 112.0}
