# CI gate on the globally placed partition: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Constraint names
# The committed SDC is read here, not the flow's copy, and every warning it
# gives fails the gate, since a name that matches nothing only warns.
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [utl::redirectStringEnd]
if {$read_error} {
  fail "read_sdc stopped: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
    fail "SDC: $line"
  }
}

# Unconstrained and unclocked endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [utl::redirectStringEnd]]
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# Macros: fixed, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Supply pins: every one on a supply net, and every fixed instance reached by
# the grid. The cells are not on their rows yet, so the grid check looks at
# the macros only (-floorplanning).
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

# Each macro supply pin must carry grid vias that land on its own layer
proc via_bottom_layer {wire} {
  if {[$wire getTechVia] ne "NULL"} {
    return [[[$wire getTechVia] getBottomLayer] getName]
  }
  return [[[$wire getBlockVia] getBottomLayer] getName]
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne "NULL"} {
          lappend layers [[$geometry getTechLayer] getName]
        }
      }
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] &&
            [via_bottom_layer $wire] in $layers} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      fail "supply pin [$inst getName]/[$mterm getName] has no grid via"
    } else {
      puts "supply pin [$inst getName]/[$mterm getName]: $vias grid vias"
    }
  }
}

if {$failures} {
  puts "CI gate: $failures failures"
  exit 1
}
puts "CI gate: passed"
