# Timing view at one corner and the abstract LEF of a partition
#
# The session holds one corner only (CORNERS on the command line), because
# with several loaded every view gets the slow corner's clock-to-output.
# The views come from the routed database with its extracted parasitics. An
# early copy for the top's floorplan and placement can be taken from the
# clock tree stage (FBC_VIEW_STAGE = 4_1_cts), with placement parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr {[info exists ::env(FBC_VIEW_STAGE)] ? $::env(FBC_VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The committed SDC without the clock port's driver, which write_timing_model
# would add to every arc. Port delays count from the built tree.
set ::fbc_timing_view 1
set ::clock_tree_built 1
rename set_driving_cell fbc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FBC_SDC)
rename set_driving_cell {}
rename fbc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Input slew
# A view holds one setup and one hold value a pin, taken at a single input
# slew. Setup is taken at the slew limit that the view then carries on every
# input (view_limits.py), and hold at a sharp edge, so that the top can never
# time a partition input kinder than the partition would be timed flat. The
# SDC's driving cell is skipped above, since it would override these slews.
set input_slew_limit $::env(FBC_VIEW_INPUT_SLEW)
set_input_transition -max $input_slew_limit [all_inputs -no_clocks]
set_input_transition -min 10 [all_inputs -no_clocks]

set corner $::env(CORNERS)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view
exec python3 $::env(FBC_SCRIPTS)/view_limits.py $view $input_slew_limit
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
