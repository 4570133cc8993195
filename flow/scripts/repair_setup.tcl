# Setup repair on the global placement, ahead of legalization
#
# Timing-driven placement sizes for wire load only. Here we size, buffer and
# swap Vt against the placement parasitics, so that the detailed placement
# starts from the repaired netlist.

estimate_parasitics -placement
repair_timing_helper -setup

# New buffers onto the supplies
global_connect
