# The margins beside the partitions closed to placement, around the tap cells
source $::env(FBC_SCRIPTS)/margins_r14.tcl
fbc_margin_block
