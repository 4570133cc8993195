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

