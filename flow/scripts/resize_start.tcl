# scan_mode is held at 0 by the flow's SDC, so port buffering and repair
# leave its net alone, and it reached ten loads across the die unbuffered
# (1.36 ns of slew, run top-2). The case is lifted for this repair only.
unset_case_analysis [get_ports scan_mode]

# Repeaters in the gaps for every net that crosses a partition, ahead of
# repair_design
source $::env(FBC_SCRIPTS)/repeaters.tcl
