# Ahead of the floorplan: Vt start, scan flops and outline

source $::env(FBC_SCRIPTS)/lvt_start.tcl
source $::env(FBC_SCRIPTS)/scan_swap.tcl
source $::env(FBC_OUTLINE_TCL)
