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

# Input slew and output load
# A view holds one setup and one hold value a pin, taken at a single input
# slew. Setup is taken at the slew limit that the view then carries on every
# input (view_limits.py), and hold at a sharp edge. The SDC's driving cell is
# skipped above, since it would override these slews, and its port load is
# taken off, since the top adds its own to the output tables.
set input_slew_limit $::env(FBC_VIEW_INPUT_SLEW)
set_input_transition -max $input_slew_limit [all_inputs -no_clocks]
set_input_transition -min 10 [all_inputs -no_clocks]
set_load 0 [all_outputs]

# OCV offsets of the inputs
# write_timing_model leaves the SDC's derates out, which made the top's run
# about 21 ps kinder in setup and 7 to 11 ps in hold than flat timing at the
# partitions' inputs (run top-4). Each data input's setup and hold values get
# the difference that the derates make to its worst path, timed from the clock
# port as the view is. A level with a second clock keeps its plain view.
set offsets $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).offsets
set offset_file [open $offsets w]
if {[llength [all_clocks]] == 1} {
  set_input_delay 0 -clock [all_clocks] [all_inputs -no_clocks]
  set inputs [all_inputs -no_clocks]
  foreach derates {on off} {
    if {$derates eq "off"} {
      unset_timing_derate
    }
    foreach port $inputs {
      foreach delay {max min} {
        set path [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        if {[llength $path]} {
          set slack($derates,$delay,[get_full_name $port]) [get_property $path slack]
        }
      }
    }
  }
  foreach port $inputs {
    set name [get_full_name $port]
    set setup 0.0
    set hold 0.0
    if {[info exists slack(on,max,$name)]} {
      set setup [expr {$slack(off,max,$name) - $slack(on,max,$name)}]
    }
    if {[info exists slack(on,min,$name)]} {
      set hold [expr {$slack(off,min,$name) - $slack(on,min,$name)}]
    }
    puts $offset_file [format "%s %.3f %.3f" $name $setup $hold]
  }
}
close $offset_file

set corner $::env(CORNERS)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view
exec python3 $::env(FBC_SCRIPTS)/view_limits.py $view $input_slew_limit $offsets
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
