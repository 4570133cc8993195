# ECO1 in the top: the core's band enables reset to 0
#
# The four band_enable registers of u_image's applied image take a
# synchronous reset to 1 through an AO21 on their D pin, D = A1 A2 + R, where
# R is the core reset after its scan bypass. Each AO21 becomes a NAND2 and a
# NOR2, D = A1 A2 !R, so that the registers reset to 0 and load as before.

source $::env(ECO1_SCRIPTS)/common.tcl
eco1_open
eco1_slack "release database"

set block [ord::get_db_block]
set before [eco1_cells]
set clock_wires [eco1_clock_wires]

# Core reset: the gate that reads the synchronizer's last stage
set registers [eco1_registers]
set stage2 [dict get $registers u_core_reset.stage2]
set reset_gates {}
foreach iterm [[[$stage2 findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        dict set reset_gates [[$output getNet] getName] [[$output getNet] getName]
      }
    }
  }
}

# Band enables: bits 70 to 67 of the applied image
set new_cells {}
set old_nets {}
set removed {}
for {set bit 67} {$bit <= 70} {incr bit} {
  set register [dict get $registers "u_image.applied\[$bit\]"]
  if {![string match *_SDFFE_PN1P_ [$register getName]]} {
    error "eco1: [$register getName] has no reset to 1"
  }
  set d_net [[$register findITerm D] getNet]
  set gate [[eco1_driver $d_net] getInst]
  set master [[$gate getMaster] getName]
  if {![regexp {^AO21x[0-9]+_ASAP7_75t_(.*)$} $master - flavour]} {
    error "eco1: [$register getName] has $master on its D pin"
  }

  # R must be a buffered copy of the reset gate's output
  set reset_net [[$gate findITerm B] getNet]
  set source $reset_net
  while {![dict exists $reset_gates [$source getName]]} {
    set driver [eco1_driver $source]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "eco1: pin B of [$gate getName] is not the core reset"
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  puts "eco1: [$register getName] D from [$gate getName] ($master), reset on [$reset_net getName]"

  set a1 [[$gate findITerm A1] getNet]
  set a2 [[$gate findITerm A2] getNet]
  lassign [$gate getLocation] x y
  set nand [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_$flavour] eco1_enable_nand_$bit]
  set nor [odb::dbInst_create $block [[ord::get_db] findMaster NOR2x1_ASAP7_75t_$flavour] eco1_enable_nor_$bit]
  set inner [odb::dbNet_create $block eco1_enable_$bit]
  lappend removed [$gate getName]
  odb::dbInst_destroy $gate
  foreach cell [list $nand $nor] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
  }
  [$nand findITerm A] connect $a1
  [$nand findITerm B] connect $a2
  [$nand findITerm Y] connect $inner
  [$nor findITerm A] connect $inner
  [$nor findITerm B] connect $reset_net
  [$nor findITerm Y] connect $d_net
  lappend old_nets $a1 $a2 $reset_net $d_net
}
eco1_slack "after the change, old wires"

# Repair
repair_design -verbose
repair_timing -hold -hold_margin 0 -verbose
repair_timing -setup -skip_pin_swap -verbose

# Placement of new and resized cells
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  }
}
puts "eco1: [llength $new_cells] new or resized cells"
eco1_place $new_cells 2.0

# Route only the nets whose pins changed
set rerouted {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net $old_nets {
  dict set rerouted [$net getName] $net
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco1_placed.odb
set routed [eco1_route]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco1_summary $before $clock_wires [lsort -unique [concat [dict keys $rerouted] $routed]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file dirname $::env(ECO1_DB)]/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
