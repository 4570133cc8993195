# Pins of the combiner partition
#
# West faces u_tap3 and the rest of the die: partial sums in, errors and the
# delay-line word out, samples in. East faces the die's east port. The
# configuration and status buses come and go over the partitions on M6, so
# they drop in from the north, and clock, reset and scan are on the south.

source $::env(FBC_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]

# West: the chain at the heights of the tap partition's chain_out_ pins, and
# the errors at the heights of its err_in_ pins, past the slots that its
# ref_ pins (valid, band and a 56-bit word) take
set first [fbc_slot_at west 2.0]
set chain [fbc_ports chain_in_*]
fbc_place_row $chain west $first 2
set slot [expr {$first + 2 * ([llength $chain] + 1 + 2 + 56)}]
set slot [fbc_place_row [fbc_ports err_out_*] west $slot 2]
set slot [fbc_place_row [fbc_ports smp_*] west $slot 2]
fbc_place_row [fbc_ports dly_*] west $slot 2

# East: corrected samples
fbc_place_row [fbc_ports out_*] east $first 2

# North: applied configuration in, status out, centred
set names [concat [fbc_ports cfg_*] [fbc_ports sts_*]]
set middle [fbc_slot_at north [expr {$die_width / 2}]]
fbc_place_row $names north [expr {$middle - [llength $names]}] 2

# South: clock in the middle, reset and scan beside it
set middle [fbc_slot_at south [expr {$die_width / 2}]]
fbc_place_row core_clk south $middle
fbc_place_row {scan_mode scan_en core_rst_n} south [expr {$middle - 12}] 4
fbc_place_row [concat [fbc_ports scan_in*] [fbc_ports scan_out*]] south [expr {$middle + 4}] 4
