# After the clock tree: macros onto the register tree, port budgets from the
# built tree, then timing repair
#
# Each macro clock pin that cts_start.tcl took off joins the register tree
# (fbc_hang_macro_pins), so that the macro is clocked with its registers.
#
# The port delays of the SDC count from the mean clock arrival, which only a
# built tree gives, so the SDC is read again before the repair (the flow's
# own repair after the tree is skipped with SKIP_CTS_REPAIR_TIMING).

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FBC_SCRIPTS)/cts_util.tcl

fbc_hang_macro_pins $::fbc_macro_clock_pins
fbc_firm_clock_drivers
detailed_placement
fbc_balance_macro_pins

global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(FBC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
