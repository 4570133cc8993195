# scan_mode's case is lifted for this repair only (resize_start.tcl)
unset_case_analysis [get_ports scan_mode]

# Repeaters on the bus plan, ahead of repair_design
source $::env(FBC_SCRIPTS)/repeaters_r14.tcl
