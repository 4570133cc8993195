# ECO1 in the combiner: a disabled band's corrected sample leaves as zero
#
# Each of the 28 output bits of u_donor is a mux of the corrected sample and
# the donor sample, selected by stage5_enable. We find, in the fan-in of each
# out_i and out_q register, the one gate that reads both the bit's sample_5
# register and the select, and tie its sample input to the value that a zero
# sample gives. The delay-line copy shares the gate but loads only with the
# select high, so it needs no change.

source $::env(ECO1_SCRIPTS)/common.tcl
eco1_open
eco1_slack "release database"

set block [ord::get_db_block]
set before [eco1_cells]
set clock_wires [eco1_clock_wires]

# Registers by name
set registers [eco1_registers]
proc eco1_register_output {registers name} {
  set inst [dict get $registers $name]
  return [[$inst findITerm QN] getNet]
}

# Select copies, polarity against stage5_enable
set select {}
dict for {name polarity} [eco1_copies [eco1_register_output $registers stage5_enable]] {
  dict set select $name [expr {1 - $polarity}]
}

# Mux gate of each output bit
set ties {}
set old_nets {}
foreach part {i q} {
  for {set bit 0} {$bit < 14} {incr bit} {
    set output [dict get $registers "u_donor/out_${part}\[$bit\]"]
    set sample {}
    dict for {name polarity} [eco1_copies [eco1_register_output $registers "u_donor/sample_${part}_5\[$bit\]"]] {
      dict set sample $name [expr {1 - $polarity}]
    }
    set found {}
    foreach gate [eco1_cone [$output findITerm D] 6] {
      set data_pin {}
      set select_pin {}
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net_name [[$iterm getNet] getName]
        if {[dict exists $sample $net_name]} {
          set data_pin $iterm
        } elseif {[dict exists $select $net_name]} {
          set select_pin $iterm
        }
      }
      if {$data_pin ne "" && $select_pin ne ""} {
        lappend found [list $gate $data_pin [dict get $sample [[$data_pin getNet] getName]]]
      }
    }
    if {[llength $found] != 1} {
      error "eco1: out_${part}\[$bit\] has [llength $found] gates that read both its sample and the select"
    }
    lassign [lindex $found 0] gate data_pin polarity
    puts "eco1: out_${part}\[$bit\] mux [$gate getName] ([[$gate getMaster] getName]) pin [[$data_pin getMTerm] getName] on [[$data_pin getNet] getName], tied to $polarity"
    lassign [eco1_tie $data_pin $polarity eco1_mute_${part}$bit] tie old new
    lappend ties $tie
    lappend old_nets [$old getName]
  }
}
set swept {}
foreach name $old_nets {
  lappend swept [$block findNet $name]
}
lappend old_nets {*}[eco1_sweep $swept]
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
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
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
