# Clock tree helpers shared by cts_finish.tcl and cts_finish_top.tcl

source /opt/signoff/sdc.tcl

proc fbc_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return $it
    }
  }
  return "NULL"
}

# Buffers from a leaf net up to NET, as a list of instances from NET down,
# or "NULL" if the leaf does not hang below NET through buffers
proc fbc_path_below {leaf net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$leaf getName] eq $net} {
      return $path
    }
    set drv [fbc_driver $leaf]
    if {$drv eq "NULL"} {
      return "NULL"
    }
    set inst [$drv getInst]
    if {![regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set path [linsert $path 0 $inst]
    set leaf [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Leaf nets of flops below NET: {leaf_net driver_x driver_y path}
proc fbc_leaves {net} {
  set block [ord::get_db_block]
  set seen [dict create]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [dict exists $seen [$leaf getName]]} {
      continue
    }
    dict set seen [$leaf getName] 1
    set path [fbc_path_below $leaf $net]
    if {$path eq "NULL"} {
      continue
    }
    set drv [fbc_driver $leaf]
    lassign [[$drv getInst] getLocation] x y
    lappend leaves [list $leaf $x $y $path]
  }
  return $leaves
}

proc fbc_nearest {leaves x y} {
  set best ""
  set best_d 0
  foreach leaf $leaves {
    set d [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $d < $best_d} {
      set best $leaf
      set best_d $d
    }
  }
  return $best
}


# Macro clock pins back onto the tree
# Each gets a leaf buffer of its own, a copy of the nearest leaf's buffer on
# the same parent net, placed at the pin. Hung on the leaf itself, a
# regfile's large clock pin made that leaf the latest of the design (534 ps
# flat, run top-2). A clock that reaches only macros has no leaves, and its
# pin goes back on its own net. fbc_balance_macro_pins then settles each
# pin's level in the tree.
proc fbc_hang_macro_pins {entries} {
  set block [ord::get_db_block]
  set leaf_cache [dict create]
  set count 0
  foreach entry $entries {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $leaf_cache $net_name]} {
      dict set leaf_cache $net_name [fbc_leaves $net_name]
    }
    set leaves [dict get $leaf_cache $net_name]
    if {[llength $leaves] == 0 || [llength [lindex [fbc_nearest $leaves $px $py] 3]] == 0} {
      $iterm connect [$block findNet $net_name]
      puts "macro clock: $inst_name/$pin_name back on $net_name, which has no buffered leaves"
      continue
    }
    set leaf [fbc_nearest $leaves $px $py]
    set model [lindex $leaf 3 end]
    set buf [odb::dbInst_create $block [$model getMaster] "fbc_macro_leaf_buf_$count"]
    set out [odb::dbNet_create $block "fbc_macro_leaf_net_$count"]
    $out setSigType CLOCK
    [$buf findITerm A] connect [[$model findITerm A] getNet]
    [$buf findITerm Y] connect $out
    $buf setLocation [expr {int($px)}] [expr {int($py)}]
    $buf setPlacementStatus PLACED
    $iterm connect $out
    incr count
    puts "macro clock: $inst_name/$pin_name on a leaf buffer beside [$model getName] of $net_name"
  }
}

# Slow-corner arrival of a rising clock edge at a pin, in seconds, midway
# between early and late
proc fbc_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners slow]} {
      return [dict get $corners slow]
    }
    return [lindex [dict values $corners] 0]
  }
  error "cts: no clock arrives at $pin_name"
}

# Slow-corner mean arrival at core_clk's register clock pins, in seconds
proc fbc_register_mean {} {
  set means [lindex [::clock_arrival::measure core_clk] 2]
  if {[dict exists $means slow]} {
    return [dict get $means slow]
  }
  return [lindex [dict values $means] 0]
}

# The clock net above NET whose driver is no buffer: a gate's output or a port
proc fbc_root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set drv [fbc_driver $net]
    if {$drv eq "NULL" || ![regexp {^(BUF|HB|CKBUF)} [[[$drv getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$drv getInst] findITerm A] getNet]
  }
  return $net
}

# Macro clock pins to the registers' mean arrival
# A macro pin's driver is either its own leaf buffer (fbc_hang_macro_pins) or
# a clock gate that clocks nothing else. That driver's input is tried on the
# nearest leaf's net and on each of the four nets above it, and stays where
# the pin switches nearest to the mean. Run after the tree, with placement
# parasitics: the regfile pins were 40 to 50 ps after the registers on their
# leaf buffers, and the history write clock 120 ps ahead on its gate (run
# tap-5).
proc fbc_balance_macro_pins {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set mean [fbc_register_mean]
  puts [format "macro balance: registers at %.1f ps" [expr {$mean * 1e12}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
        continue
      }
      set drv [fbc_driver $net]
      if {$drv eq "NULL"} {
        continue
      }
      set driver [$drv getInst]
      set master [[$driver getMaster] getName]
      set others 0
      foreach it [$net getITerms] {
        if {[$it isInputSignal] && ![[[$it getInst] getMaster] isBlock]} {
          incr others
        }
      }
      if {$others > 0} {
        continue
      }
      if {[string match fbc_macro_leaf_buf_* [$driver getName]]} {
        set input [$driver findITerm A]
      } elseif {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } else {
        continue
      }

      # Candidate nets: the nearest leaf and four levels above it
      set root [fbc_root_net [$input getNet]]
      lassign [$driver getLocation] dx dy
      set leaf [fbc_nearest [fbc_leaves [$root getName]] $dx $dy]
      if {$leaf eq ""} {
        continue
      }
      set candidates [list [$input getNet] [lindex $leaf 0]]
      foreach buffer [lrange [lreverse [lindex $leaf 3]] 0 3] {
        lappend candidates [[$buffer findITerm A] getNet]
      }

      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set best ""
      set best_off 0
      foreach candidate [lsort -unique $candidates] {
        $input connect $candidate
        estimate_parasitics -placement
        set off [expr {abs([fbc_arrival $pin] - $mean)}]
        if {$best eq "" || $off < $best_off} {
          set best $candidate
          set best_off $off
        }
      }
      $input connect $best
      puts [format "macro balance: %s on %s, %.1f ps from the mean" $pin [$best getName] [expr {$best_off * 1e12}]]
    }
  }
  estimate_parasitics -placement
}

proc fbc_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock firming: no master $name"
  }
  return $master
}

# Clock drivers over the slew that the tree builder leaves, after the tree
#
# The tree builder sizes at the slow corner for its own slew target, while
# sign-off limits clock pins to 60 ps at TT, about 90 ps at SS (the kit's
# BUFx8 output transition at TT is 0.67 of that at SS). Leaf buffers over
# FBC_CLOCK_SLEW_SS ps at SS go up one size (BUFx4 to BUFx8 to BUFx12f), and a
# clock gate that drives macro clock pins with no buffer behind it (a gate in
# front of a regfile alone: 454 ps at its pin in run tap-4) goes to the x4
# gate of its flavour. The slews come from placement parasitics after the
# tree, or from the session's extracted ones in an ECO (PARASITICS spef).
proc fbc_firm_clock_drivers {{parasitics placement}} {
  set block [ord::get_db_block]
  set limit [expr {[info exists ::env(FBC_CLOCK_SLEW_SS)] ? $::env(FBC_CLOCK_SLEW_SS) : 80}]

  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^ICGx1_ASAP7_75t_([LRS]L?)$} $master -> flavour]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set macros 0
    set others 0
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        continue
      }
      if {[[[$it getInst] getMaster] isBlock]} {
        incr macros
      } else {
        incr others
      }
    }
    if {$macros > 0 && $others == 0} {
      $inst swapMaster [fbc_master ICGx4_ASAP7_75t_$flavour]
      puts "clock firming: [$inst getName] $master to ICGx4, $macros macro clock pins"
      incr gates
    }
  }

  set next {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set buffers 0
  for {set round 0} {$round < 2} {incr round} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match clkbuf* [$inst getName]] || ![dict exists $next $master]} {
        continue
      }
      # Tree nets have plain names, unlike some of the sinks' instances
      set slew 0
      foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
        if {[get_property $pin direction] eq "input"} {
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      if {$slew > $limit} {
        $inst swapMaster [fbc_master [dict get $next $master]]
        puts [format "clock firming: %s %s to %s, %.1f ps at SS" [$inst getName] $master [dict get $next $master] $slew]
        incr changed
      }
    }
    incr buffers $changed
    if {$changed == 0} {
      break
    }
  }
  puts "clock firming: $gates clock gates and $buffers clock buffers upsized"
}
