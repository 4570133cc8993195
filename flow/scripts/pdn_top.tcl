# Power grid of the top: M8 and M9 over the die, M5 straps over the top's own
# cells, and the partitions joined from M8 to their M5 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the die
# M8 crosses the partitions' M5 straps and M9 carries the bumps' supply. A
# partition's current runs along its 0.12 um M5 straps to the nearest M8
# crossing, and with M8 at 10.8 um and seven-row stacks the own drop check
# read 2.8% at the straps over the coefficient regfiles (run top-5). M8 at
# 5.4 um and 0.8 um wide halves that run and doubles the stacks (1.6% on the
# same layout). Its offset keeps every M8 strap clear of the partitions'
# strap ends, where a partial crossing leaves a 32 nm via pad. A stack from
# M5 to M8 has at most seven rows of cuts, because pdngen sizes its M6 pad
# to the whole M8 strap (1.57 um tall against M6's maximum width of 0.64 um,
# run top-4), and seven rows make a 0.53 um pad. M5 over the top's own
# cells is at half the partitions' pitch, because a channel's buffers drew
# their current through one strap (run top-4). The via arrays between M8 and
# M9 use a wider cut pitch, because the default array breaks the kit's cut
# spacing there.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 straps are their supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {fbc_tap fbc_comb}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7

# Delay-line SRAM: M4 rails under the strip's M5 straps
define_pdn_grid -name ram -voltage_domains CORE -macro -cells {fakeram7_256x32} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid ram -layers {M4 M5}
