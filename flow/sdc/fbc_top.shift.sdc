# fbc_top, scan shift mode (ps, fF)

# core_clk and ring_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is left free. OpenSTA passes no clock through an ICG whose SE is
# held at 1, so that case would leave every gated flop and macro unclocked.
# Free, the gated branches are timed as their enables allow, which covers the
# open gates of shift.
# scan_mode is high in test, so the reset pins reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and regfile views are typical only, so they get 10% instead of 5%.
# The regfiles exist only in the flat netlist, not on the partition views, and
# an empty list would set the derate on the whole design, so each is checked.
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
    set_timing_derate -late -cell_check 1.10 $cells
  }
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports out_*]

# Port delays
# They count from the mean clock arrival at the registers, not from the clock
# pin. Chip integration must time its side of every port the same way.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# West: donor samples, half the shift period
set_input_delay {*}$core_outside -max 5000 [get_ports don_*]
set_input_delay {*}$core_outside -min 0 [get_ports don_*]

# East: corrected samples, half the shift period
set_output_delay {*}$core_outside -max 5000 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# North: register ring
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# South: resets and scan
# Chains 0 to 10 are on core_clk and chain 11 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_south_in [get_ports [concat core_rst_n scan_en scan_mode $core_scan_in]]
set ring_south_in [get_ports {ring_rst_n scan_in[11]}]
set core_south_out [get_ports $core_scan_out]
set ring_south_out [get_ports {scan_out[11]}]

set_input_delay {*}$core_outside -max 5000 $core_south_in
set_input_delay {*}$core_outside -min 0 $core_south_in
set_input_delay {*}$ring_outside -max 5000 $ring_south_in
set_input_delay {*}$ring_outside -min 0 $ring_south_in
set_output_delay {*}$core_outside -max 5000 $core_south_out
set_output_delay {*}$core_outside -min 0 $core_south_out
set_output_delay {*}$ring_outside -max 5000 $ring_south_out
set_output_delay {*}$ring_outside -min 0 $ring_south_out

# Ring crossings
# The clocks are asynchronous. Every crossing is a two-stage synchronizer or a
# register held stable by the image or status handshake, so the path is bounded
# to one core_clk period and the hold check between unrelated edges is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# scan_en's input delay is referred to core_clk, so its paths into the ring
# flops' scan enables are timed as a crossing, 6.7 ns over the crossing's
# bound in run top-2. The pin is constant while either clock shifts, so it
# gets one shift period instead. A netlist before scan insertion has no such
# path, so the bound is set only where scan flops exist.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# With scan_mode high the core reset synchronizer passes its pin straight
# through, so the pin reaches the ring node's synchronizer of the core reset.
# That path gets the port's own 5000 ps on top of the crossing's bound, and
# the 450 ps planned sink arrival that the port delay counts from, because the
# bound does not drop the reference pin's latency (212 ps short in run top-2).
set_max_delay 6450 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ring_clk]

# Likewise the ring reset pin reaches the core's synchronizer of the ring
# reset (u_status.u_ring_sync), with the same bound.
set_max_delay 6450 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]
