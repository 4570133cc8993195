# Power grid of fbc_top_r14: pdn_top.tcl's grid with M8 on the global
# router's rows
#
# Each M5 to M8 stack leaves a 0.534 um M6 pad, and the router's rows are
# 0.57 um tall from the die's south edge. M8 at a 5.7 um pitch (ten rows),
# with 2.85 um (five rows) from a VSS strap to its VDD strap, puts every
# strap's middle 0.285 um into a row, so each pad fills one row and rows 2
# and 7 of every ten over the partitions are the only ones without an M6
# track. The offset also keeps every M8 strap clear of the partitions' strap
# ends (doc/plan.rst, Power).

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the die
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 2.05 -pitch 5.7 -offset 3.195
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
