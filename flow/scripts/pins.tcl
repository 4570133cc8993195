# Pin rows shared by the partitions
#
# Each partition places its pins on fixed tracks, so that a hop between
# neighbours (chain, reference, errors) is a straight wire across the channel.
# A pin is given by its slot, which counts tracks from the first pin track of
# its edge. West and east pins are on M4, south and north pins on M5.

proc fbc_compare_ports {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> bus_a bit_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> bus_b bit_b
  set order [string compare $bus_a $bus_b]
  if {$order != 0} {
    return $order
  }
  if {$bit_a eq ""} {
    return 0
  }
  return [expr {$bit_a - $bit_b}]
}

# Port names matching a glob, in bus order
proc fbc_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "No port matches $pattern"
  }
  return [lsort -command fbc_compare_ports $names]
}

# Track positions in microns along an edge: M4 rows for west and east, M5
# columns for south and north
proc fbc_tracks {edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$edge eq "west" || $edge eq "east"} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set coordinates [$grid getGridY]
  } else {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate [lsort -integer $coordinates] {
    lappend tracks [expr {double($coordinate) / $dbu}]
  }
  return $tracks
}

# First slot of an edge at or after a position in microns
proc fbc_slot_at {edge microns} {
  set slot 0
  foreach track [fbc_tracks $edge] {
    if {$track >= $microns} {
      return $slot
    }
    incr slot
  }
  utl::error FLW 903 "No $edge track at $microns um"
}

# Place a list of ports on an edge, by their centres, from a slot onwards, step slots apart, and
# return the slot after the last
proc fbc_place_row {names edge first_slot {step 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set tracks [fbc_tracks $edge]

  set slot $first_slot
  foreach name $names {
    if {$slot >= [llength $tracks]} {
      utl::error FLW 904 "The $edge edge has no track left for $name"
    }
    set along [lindex $tracks $slot]
    switch $edge {
      west  { set layer M4 ; set location [list 0.096 $along] ; set size {0.192 0.024} }
      east  { set layer M4 ; set location [list [expr {$die_width - 0.096}] $along] ; set size {0.192 0.024} }
      south { set layer M5 ; set location [list $along 0.096] ; set size {0.024 0.192} }
      north { set layer M5 ; set location [list $along [expr {$die_height - 0.096}]] ; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr slot $step
  }
  return $slot
}
