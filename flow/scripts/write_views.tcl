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
read_sdc $::env(FBC_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
