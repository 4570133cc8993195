# Clock at every register and macro clock pin in shift mode (sta), from SHIFT_NETLIST (file list), SHIFT_SDC, SHIFT_TOP and SHIFT_LIBERTY (file list, the kit's SS files by default)

proc fail {text} {
  puts "shift_clocks: FAIL $text"
  exit 1
}
foreach name {SHIFT_NETLIST SHIFT_SDC SHIFT_TOP} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {![info exists ::env(SHIFT_LIBERTY)]} {
  source [file join [file dirname [file normalize [info script]]] kit_libraries.tcl]
  set ::env(SHIFT_LIBERTY) [fbc_kit_libraries ss]
}
foreach file [concat $::env(SHIFT_LIBERTY) $::env(SHIFT_NETLIST) $::env(SHIFT_SDC)] {
  if {![file readable $file]} {
    fail "$file is not readable"
  }
}

# Libraries, netlists and the shift SDC
# Output ports in the kit's cells carry timing groups that OpenSTA ignores.
suppress_msg 1212
foreach library $::env(SHIFT_LIBERTY) {
  if {[catch {read_liberty $library} message]} {
    fail "$library is not read: $message"
  }
}
foreach netlist $::env(SHIFT_NETLIST) {
  if {[catch {read_verilog $netlist} message]} {
    fail "$netlist is not read: $message"
  }
}
if {[catch {link_design $::env(SHIFT_TOP)} message]} {
  fail "$::env(SHIFT_TOP) does not link: $message"
}
if {[catch {read_sdc $::env(SHIFT_SDC)} message]} {
  fail "$::env(SHIFT_SDC) is not read: $message"
}

# A cell without a Liberty view would hide its clock pins. Tap and end cap
# cells have no pins in the netlist, so only a black box with a connected pin
# counts.
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [llength [get_lib_cells -quiet -of_objects $instance]]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[llength [get_nets -quiet -of_objects $pin]]} {
      fail "[get_full_name $instance] has no Liberty view"
    }
  }
}

# Clock pins: every register's, and every pin that Liberty marks as a clock
# (macros, clock gates)
set pins [all_registers -clock_pins]
foreach lib_cell [get_lib_cells */*] {
  set ports {}
  foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
    if {[get_property $lib_pin is_clock]} {
      lappend ports [get_name $lib_pin]
    }
  }
  if {![llength $ports]} continue
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin lib_pin_name] in $ports} {
        lappend pins $pin
      }
    }
  }
}
set pins [lsort -unique $pins]
if {![llength $pins]} {
  fail "no clock pin in $::env(SHIFT_TOP)"
}

# A pin is clocked when a clock arrives on both its rising and falling
# transitions. An ICG whose SE is held at 1 still passes the falling edge in
# OpenSTA, so a test on any clock at all would pass the pins behind it.
sta::worst_slack_cmd max
set unclocked {}
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set missing {}
  foreach transition {rise fall} {
    set clocked 0
    if {$vertex ne "" && $vertex ne "NULL"} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        if {[regexp {\(clock (?:prop|ideal)\)} [[$paths next] tag]]} {
          set clocked 1
        }
      }
      $paths finish
    }
    if {!$clocked} {
      lappend missing $transition
    }
  }
  if {[llength $missing]} {
    lappend unclocked "[get_full_name $pin] ([join $missing " and "])"
  }
}

if {[llength $unclocked]} {
  puts "shift_clocks: FAIL [llength $unclocked] of [llength $pins] clock pins have no clock, for example:"
  foreach line [lrange [lsort $unclocked] 0 9] {
    puts "  $line"
  }
  exit 1
}
puts "shift_clocks: PASS [llength $pins] clock pins"
