# ring_clk's leaf buffers on one stage of the top: for each leaf, the delay
# buffers of the ECO's leaf balance ahead of it, its driver, and the slow
# corner's latest rising arrival (ps, with the SDC's derates) at its input
# and over its sinks. A probe for the run record, not a check: it prints
# figures and passes no verdict.
#
# Inputs: RING_LEAVES_DB (a routed database), RING_LEAVES_SDC and
# RING_LEAVES_SPEF (that stage's extraction). Output lines "ring_leaves:".
#
#   RING_LEAVES_DB=.../6_final.odb RING_LEAVES_SDC=.../6_final.sdc \
#   RING_LEAVES_SPEF=.../6_final.spef openroad -no_init -exit scripts/ring_leaves.tcl

foreach name {RING_LEAVES_DB RING_LEAVES_SDC RING_LEAVES_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ring_leaves: FAIL $name not given or not found"
    exit 1
  }
}
source [file join [file dirname [info script]] kit_libraries.tcl]
foreach library [fbc_kit_libraries ss] {
  read_liberty $library
}
read_db $::env(RING_LEAVES_DB)
read_sdc $::env(RING_LEAVES_SDC)
read_spef $::env(RING_LEAVES_SPEF)
set_propagated_clock [all_clocks]
report_wns

# Latest rising arrival at a pin in ps, or none
proc latest {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time none
  while {[$paths has_next]} {
    set path [$paths next]
    set now [expr {[$path arrival] * 1e12}]
    if {$time eq "none" || $now > $time} {
      set time $now
    }
  }
  $paths finish
  return $time
}

proc ps {time} {
  return [expr {$time eq "none" ? "none" : [format %.1f $time]}]
}

set block [ord::get_db_block]
set leaves [get_cells -quiet clkbuf_leaf_*_ring_clk]
if {[llength $leaves] == 0} {
  puts "ring_leaves: FAIL no leaf buffer of ring_clk"
  exit 1
}
foreach leaf $leaves {
  set name [get_name $leaf]
  # Delay buffers between the leaf and its tree driver
  set steps 0
  set iterm [[$block findInst $name] findITerm A]
  while {1} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match fbc_trunk_buf_* [$driver getName]]} {
      break
    }
    incr steps
    set iterm [$driver findITerm A]
  }
  set parent [expr {$driver eq "NULL" ? "port" : [$driver getName]}]
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
    if {[get_property $pin direction] eq "input"} {
      set time [latest $pin]
      if {$time ne "none"} {
        lappend sinks $time
      }
    }
  }
  set sinks [lsort -real $sinks]
  puts [format "ring_leaves: %-24s steps %d parent %-24s input %s sinks %s to %s" $name $steps $parent \
    [ps [latest [get_pins $name/A]]] [ps [lindex $sinks 0]] [ps [lindex $sinks end]]]
}
