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
# leaf buffers, and the history write clock 120 ps ahead on its gate (the
# first tree of run tap-5, which was stopped).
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

# Each partition's pin-to-sink delay in seconds: the middle of the shortest
# and longest clock tree path in its slow timing view
proc fbc_partition_latencies {} {
  set latency [dict create]
  foreach library $::env(ADDITIONAL_LIBS) {
    if {![regexp {/(fbc_[a-z]+)_slow\.lib$} $library -> master]} {
      continue
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> shortest] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> longest]} {
      error "cts: no clock tree path in $library"
    }
    dict set latency $master [expr {($shortest + $longest) / 2 * 1e-12}]
    puts [format "cts: %s pin to sinks %.1f ps (%.1f to %.1f)" $master \
      [expr {($shortest + $longest) / 2}] $shortest $longest]
  }
  return $latency
}

set ::fbc_buffer_count 0
proc fbc_new_buffer {master from x y} {
  upvar #0 ::fbc_buffer_count count
  set block [ord::get_db_block]
  set buf [odb::dbInst_create $block $master "fbc_trunk_buf_$count"]
  set out [odb::dbNet_create $block "fbc_trunk_net_$count"]
  $out setSigType CLOCK
  [$buf findITerm A] connect $from
  [$buf findITerm Y] connect $out
  $buf setLocation [expr {int($x)}] [expr {int($y)}]
  $buf setPlacementStatus PLACED
  incr count
  return $buf
}

# Register clock pins below a region root, through buffers and clock gates
proc fbc_region_sinks {root} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[[$block findInst $root] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Mean slow-corner arrival over a set of register clock pins
proc fbc_mean_arrival {names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set sum 0.0
  set count 0
  # Compared by database name, which keeps the escapes that the timer drops
  dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $wanted $name] && [dict exists $corners slow]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts_finish_top: none of [llength $names] region sinks has a slow arrival"
  }
  return [expr {$sum / $count}]
}

# core_clk's trunk branches from the port: {head delays end_name sinks
# offset chain}, where delays are the BUFx2 delay buffers, chain every
# trunk buffer from the head down, and end_name a partition's clock pin (with
# its pin-to-sink delay as offset) or a region root (with its register sinks)
proc fbc_trunk_branches {} {
  set block [ord::get_db_block]
  set port_net [$block findNet core_clk]
  set latency [fbc_partition_latencies]
  set branches {}
  foreach iterm [$port_net getITerms] {
    set head [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match fbc_trunk_buf_* [$head getName]]} {
      continue
    }
    set delays {}
    set chain {}
    set inst $head
    while {1} {
      lappend chain $inst
      if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend delays $inst
      }
      set loads {}
      foreach it [[[$inst findITerm Y] getNet] getITerms] {
        if {[$it isInputSignal]} {
          lappend loads $it
        }
      }
      set next [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match fbc_trunk_buf_* [$next getName]]} {
        break
      }
      set inst $next
    }
    set end [lindex $loads 0]
    set end_inst [$end getInst]
    if {[[$end_inst getMaster] isBlock]} {
      lappend branches [list $head $delays "[$end_inst getName]/[[$end getMTerm] getName]" {} \
        [dict get $latency [[$end_inst getMaster] getName]] $chain]
    } else {
      lappend branches [list $head $delays [$end_inst getName] [fbc_region_sinks [$end_inst getName]] 0 $chain]
    }
  }
  return $branches
}

# A branch's slow-corner sink arrival in seconds: its registers' mean, or its
# partition pin's arrival with the partition's pin-to-sink delay
proc fbc_branch_arrival {branch} {
  lassign $branch head delays name sinks offset
  if {[llength $sinks]} {
    return [fbc_mean_arrival $sinks]
  }
  return [expr {[fbc_arrival $name] + $offset}]
}

# Trunk balance on the routed top, in the ECO
# The trunks of run top-4 were padded with placement parasitics, and after
# routing the north margins' trunks, which rise through a channel, came out
# up to 80 ps late. Each branch's sink arrival is measured again, the
# common time becomes the latest that every branch can reach by losing
# delay buffers at its head, and each head gains or loses BUFx2 buffers to
# meet it. Returns the names of the cells whose input net changed.
proc fbc_rebalance_trunks {} {
  set block [ord::get_db_block]
  set port_net [$block findNet core_clk]
  set step_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set count 0
  while {[$block findInst "fbc_trunk_buf_$count"] ne "NULL"} {
    incr count
  }
  set ::fbc_buffer_count [expr {$count + 1000}]
  set branches [fbc_trunk_branches]

  # One round, on the extracted parasitics: a changed net loses its
  # annotation, and a second measurement read every branch 30 to 50 ps early.
  # A BUFx2 at the head adds about 20 ps at SS.
  set ps 1e-12
  set step [expr {20 * $ps}]
  set changed {}
  set arrivals {}
  set target 0
  foreach branch $branches {
    lassign $branch head delays
    set arrival [fbc_branch_arrival $branch]
    lappend arrivals $arrival
    set target [expr {max($target, $arrival - [llength $delays] * $step)}]
  }
  puts [format "trunk balance: common time %.1f ps" [expr {$target / $ps}]]
  foreach branch $branches arrival $arrivals {
    lassign $branch head delays name sinks offset
    set extra [expr {int(round(($arrival - $target) / $step))}]
    set moves $extra
    while {$extra > 0 && [llength $delays]} {
      set gone [lindex $delays 0]
      set out [[$gone findITerm Y] getNet]
      set next {}
      foreach it [$out getITerms] {
        if {[$it isInputSignal]} {
          set next $it
        }
      }
      $next connect [[$gone findITerm A] getNet]
      lappend changed [[$next getInst] getName]
      odb::dbInst_destroy $gone
      odb::dbNet_destroy $out
      set delays [lrange $delays 1 end]
      incr extra -1
    }
    while {$extra < 0} {
      lassign [$head getLocation] x y
      set buf [fbc_new_buffer $step_master $port_net $x $y]
      [$head findITerm A] connect [[$buf findITerm Y] getNet]
      lappend changed [$buf getName] [$head getName]
      set head $buf
      incr extra
    }
    puts [format "trunk balance: %s at %.1f ps, %+d delay buffers, planned %.1f ps" $name \
      [expr {$arrival / $ps}] [expr {-$moves}] [expr {($arrival - $moves * $step) / $ps}]]
  }
  return $changed
}

# Leaves of a clock to its latest leaf
# The tree builder balances by its own wire model, and left ring_clk's leaves
# about 100 ps apart where the ring's synchronizers sit 270 um from its port
# (run top-5, 111.6 ps of flat skew). Each leaf buffer whose flops switch a
# step or more ahead of the latest leaf's gets BUFx2 delay buffers in front of
# it, one for each step.
proc fbc_balance_leaves {clock step_ps} {
  set sums [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    if {![dict exists $corners slow]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend sums [$net getName] [expr {[dict get $corners slow] * 1e12}]
  }
  set block [ord::get_db_block]
  set leaves {}
  dict for {name arrivals} $sums {
    set driver [fbc_driver [$block findNet $name]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list [$driver getInst] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  if {[llength $leaves] == 0} {
    error "fbc_balance_leaves: no buffered leaf of $clock"
  }
  set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  foreach inst [$block getInsts] {
    if {[regexp {^fbc_trunk_buf_([0-9]+)$} [$inst getName] -> index] && $index >= $::fbc_buffer_count} {
      set ::fbc_buffer_count [expr {$index + 1}]
    }
  }
  set step_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  set changed {}
  foreach leaf $leaves {
    lassign $leaf inst arrival
    set steps [expr {int(($latest - $arrival) / $step_ps + 0.5)}]
    if {$steps < 1} continue
    set input [$inst findITerm A]
    set from [$input getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $steps} {incr index} {
      set from [[[fbc_new_buffer $step_master $from $x $y] findITerm Y] getNet]
    }
    $input disconnect
    $input connect $from
    lappend changed [$inst getName]
    incr added $steps
  }
  puts [format "leaf balance: %s, %d leaves up to %.1f ps, %d delay buffers" $clock [llength $leaves] $latest $added]
  return $changed
}


# The same cell in the other threshold-voltage flavours that are slower
# (SLOWER 1) or faster than MASTER, in order of distance: SL < L < R
proc fbc_vt_variants {master slower} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return {}
  }
  set order {SL L R}
  set index [lsearch $order $flavour]
  set variants {}
  if {$slower} {
    foreach other [lrange $order [expr {$index + 1}] end] {
      lappend variants $stem$other
    }
  } else {
    foreach other [lreverse [lrange $order 0 [expr {$index - 1}]]] {
      lappend variants $stem$other
    }
  }
  set found {}
  foreach name $variants {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend found $name
    }
  }
  return $found
}

# Fine trunk balance by threshold voltage, in the ECO's second round
# The first round moves a branch in BUFx2 steps of about 20 ps, from an
# estimate of the trunks it reroutes: u_tap1's clock pin came out 2.9 ps and
# u_comb's 1.3 ps past their SS windows (run top-6). On the first round's
# extraction every trunk net is annotated, and a trunk buffer swapped for a
# flavour of the same footprint, whose wires stay as routed, moves its branch
# by about 4 to 8 ps. Each branch is brought to TARGET_PS, a swap at a time,
# while a swap brings it closer by half a picosecond or more. Returns the
# names of the swapped cells.
proc fbc_trim_trunks {target_ps tolerance_ps} {
  set ps 1e-12
  set target [expr {$target_ps * $ps}]
  set swapped {}
  foreach branch [fbc_trunk_branches] {
    lassign $branch head delays name sinks offset chain
    set start [fbc_branch_arrival $branch]
    set arrival $start
    set swaps 0
    while {abs($arrival - $target) > $tolerance_ps * $ps} {
      set slower [expr {$arrival < $target}]
      set best {}
      set best_error [expr {abs($arrival - $target) - 0.5 * $ps}]
      set best_arrival $arrival
      foreach inst $chain {
        set master [[$inst getMaster] getName]
        foreach other [fbc_vt_variants $master $slower] {
          replace_cell [$inst getName] $other
          set trial [fbc_branch_arrival $branch]
          replace_cell [$inst getName] $master
          if {abs($trial - $target) < $best_error} {
            set best [list $inst $other]
            set best_error [expr {abs($trial - $target)}]
            set best_arrival $trial
          }
        }
      }
      if {![llength $best]} {
        break
      }
      lassign $best inst other
      replace_cell [$inst getName] $other
      lappend swapped [$inst getName]
      set arrival $best_arrival
      incr swaps
    }
    puts [format "trunk trim: %s from %.1f to %.1f ps, %d swaps" $name \
      [expr {$start / $ps}] [expr {$arrival / $ps}] $swaps]
  }
  return [lsort -unique $swapped]
}
