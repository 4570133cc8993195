# Pins of the tap partition

source $::env(FBC_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]

# West: partial sums and history words from the previous partition
# They sit below the history regfile, which fills the north-west corner.
set first [fbc_slot_at west 2.0]
set slot [fbc_place_row [fbc_ports chain_in_*] west $first 2]
fbc_place_row [fbc_ports ref_in_*] west $slot 2

# East: the same words to the next partition, at the same heights
# The errors from the combiner follow them, below the coefficient regfiles.
set slot [fbc_place_row [fbc_ports chain_out_*] east $first 2]
set slot [fbc_place_row [fbc_ports ref_out_*] east $slot 2]
fbc_place_row [fbc_ports err_in_*] east $slot 2

# South: clock in the middle, reset, scan and the position tie beside it
set middle [fbc_slot_at south [expr {$die_width / 2}]]
fbc_place_row core_clk south $middle
fbc_place_row {cfg_westmost scan_mode scan_en core_rst_n} south [expr {$middle - 16}] 4
fbc_place_row [concat [fbc_ports scan_in*] [fbc_ports scan_out*]] south [expr {$middle + 4}] 4
