# Clock tree helpers shared by cts_finish.tcl and cts_finish_top.tcl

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
  for {set depth 0} {$depth < 24} {incr depth} {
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


# Macro clock pins back onto the tree: each joins the leaf net of its clock's
# register tree whose driver lies nearest to it. A clock that reaches only
# macros has no leaves. With a twin in FBC_MACRO_CLOCK_TWIN (NET:TWIN pairs)
# the pin gets a copy of the buffer path from the twin's gate to its nearest
# leaf; without one it goes back on its own net, one gate delay after the
# gate's own clock pin.
proc fbc_hang_macro_pins {entries} {
  set block [ord::get_db_block]
  set twins [dict create]
  if {[info exists ::env(FBC_MACRO_CLOCK_TWIN)]} {
    foreach pair $::env(FBC_MACRO_CLOCK_TWIN) {
      lassign [split $pair :] net twin
      dict set twins $net $twin
    }
  }

  set leaf_cache [dict create]
  set chain_count 0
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
    if {[llength $leaves] > 0} {
      set leaf [fbc_nearest $leaves $px $py]
      $iterm connect [lindex $leaf 0]
      puts "macro clock: $inst_name/$pin_name on leaf [[lindex $leaf 0] getName] of $net_name"
      continue
    }

    if {![dict exists $twins $net_name]} {
      $iterm connect [$block findNet $net_name]
      puts "macro clock: $inst_name/$pin_name back on $net_name, which has no register leaves"
      continue
    }

    # Copy of the twin clock's path
    set twin [dict get $twins $net_name]
    if {![dict exists $leaf_cache $twin]} {
      dict set leaf_cache $twin [fbc_leaves $twin]
    }
    set twin_leaves [dict get $leaf_cache $twin]
    if {[llength $twin_leaves] == 0} {
      error "macro clock: twin clock $twin has no register leaves"
    }
    set path [lindex [fbc_nearest $twin_leaves $px $py] 3]
    set from [$block findNet $net_name]
    foreach model $path {
      set buf [odb::dbInst_create $block [$model getMaster] "fbc_macro_clk_buf_$chain_count"]
      set out [odb::dbNet_create $block "fbc_macro_clk_net_$chain_count"]
      $out setSigType CLOCK
      [$buf findITerm A] connect $from
      [$buf findITerm Y] connect $out
      $buf setLocation [expr {int($px)}] [expr {int($py)}]
      $buf setPlacementStatus PLACED
      set from $out
      incr chain_count
    }
    $iterm connect $from
    puts "macro clock: $inst_name/$pin_name on a copy of ${twin}'s path, [llength $path] buffers"
  }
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
# gate of its flavour.
proc fbc_firm_clock_drivers {} {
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
    estimate_parasitics -placement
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
