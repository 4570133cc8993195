# Ahead of the floorplan: Vt start and outline

source $::env(FBC_SCRIPTS)/lvt_start.tcl
source $::env(FBC_OUTLINE_TCL)
