source $::env(FBC_SCRIPTS)/repair_setup.tcl

# Repair's new buffers out of the margins, then the margins open again. The
# clock trunks run along the south margin, and with the margins closed on
# to global route the top's status and scan paths came out 250 ps late
# (attempt 6 of fbc_top_r14).
detailed_placement -max_displacement $::env(FBC_MARGIN_DISPLACEMENT)
source $::env(FBC_SCRIPTS)/margins_r14.tcl
fbc_margin_lift
