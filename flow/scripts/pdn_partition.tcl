# Power grid of a partition: M1 and M2 rails, M5 straps, pins on M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M5 straps are the partition's supply pins, which the top reaches from
# its M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros
# Their supply pins are M4 rails across the full width, which the core's M5
# straps cross. Straps of the macro grid's own would stop at its halo and
# float, so the macro grid only adds the vias.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
if {[llength $macro_masters]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
                $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  add_pdn_connect -grid macros -layers {M4 M5}
}
