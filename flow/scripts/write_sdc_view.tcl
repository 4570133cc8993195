# Hand-off SDC of one mode (FBC_VIEW_MODE) of a routed level
#
# The committed SDCs source the sign-off command's at_mean_arrival, which
# picks the register clock pin nearest the mean clock arrival of the built
# tree. This session reads the routed database with its extraction and the
# mode's SDC as sign-off reads it (the flow's FBC_FLOW switch off), and
# writes the constraints back out with that reference pin resolved, so that
# chip integration needs no file of this project or of the command.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(FBC_VIEW_MODE)
set sdc $::env(FBC_VIEW_SDC)
set out $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$mode.sdc

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

unset -nocomplain ::env(FBC_FLOW)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out
puts "write_sdc_view: $out"
