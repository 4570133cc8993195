# Scan: stitch the scan flops into chains by location
#
# Run after the first global placement. FBC_SCAN_CHAINS lists one chain a
# word as CLOCK:SCAN_IN_PORT:SCAN_OUT_PORT. Each flop belongs to the clock
# port that its CLK pin traces back to through buffers, inverters and clock
# gates, and the flops of one clock are shared out among that clock's chains,
# so no chain changes clock and no lockup latch is needed. Within a clock the
# flops are ordered as a serpentine over bands of rows, then cut into equal
# runs, one a chain.
#
# A synchronizer's first stage (the stage1 flop of an fbc_sync or
# fbc_reset_sync instance) is followed in its chain by the flop that it feeds,
# whose SI joins the first stage's output net: the first stage then still
# feeds only the next flop, and no chain ends on it.
#
# The last flop of a chain drives its scan_out port through a new buffer, the
# tie cell that held the port low is removed, and the chains are written to
# RESULTS_DIR/scan_chains.txt for the shift simulation.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

proc fbc_driver_iterm {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return $it
    }
  }
  return "NULL"
}

# Clock port behind a clock pin: follow buffers, inverters and clock gates
proc fbc_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bt [$net getBTerms] {
      return [$bt getName]
    }
    set drv [fbc_driver_iterm $net]
    if {$drv eq "NULL"} {
      return ""
    }
    set inst [$drv getInst]
    set mname [[$inst getMaster] getName]
    if {[string match ICG* $mname]} {
      set in [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $mname]} {
      set in [$inst findITerm A]
    } else {
      return ""
    }
    set net [$in getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The flop whose D is fed by a synchronizer's first stage, directly or through
# one gate
proc fbc_sync_partner {inst} {
  set qn [[$inst findITerm QN] getNet]
  set nets [list $qn]
  foreach it [$qn getITerms] {
    if {[$it isInputSignal] && ![string match SDFH* [[[$it getInst] getMaster] getName]]} {
      set out [[$it getInst] getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
  foreach net $nets {
    foreach it [$net getITerms] {
      set other [$it getInst]
      if {[[$it getMTerm] getName] eq "D" && [string match SDFH* [[$other getMaster] getName]]} {
        return $other
      }
    }
  }
  return "NULL"
}

# Flops by clock port
array set flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clk [[$inst findITerm CLK] getNet]
  set root [expr {$clk eq "NULL" ? "" : [fbc_clock_root $clk]}]
  if {$root eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend flops($root) $inst
}
if {[llength $unclocked] > 0} {
  error "scan_stitch: [llength $unclocked] scan flops trace to no clock port: [lrange $unclocked 0 9]"
}

# Synchronizer first stages
# The design as synthesis elaborated it lists every fbc_sync and
# fbc_reset_sync instance, by the flat name of its stage1 register. The flops
# carry that name with the cell type after it, and a bit index on a bus
# (u_ring_node.u_core_sync.stage1$_SDFF_PN0_). The RTL files themselves are
# not read, since the flow drops VERILOG_FILES after synthesis.
set stage_list $::env(OBJECTS_DIR)/sync_stages.txt
set commands [list \
  "read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil" \
  "hierarchy -top $::env(DESIGN_NAME)" \
  {setattr -set fbc_first_stage 1 fbc_sync$*/w:stage1 fbc_reset_sync$*/w:stage1} \
  flatten \
  "select -write $stage_list a:fbc_first_stage"]
exec -ignorestderr $::env(YOSYS_EXE) -q -l $::env(LOG_DIR)/3_1_sync_stages.log -p [join $commands "; "]
set stage_file [open $stage_list]
set stages [lmap line [split [string trim [read $stage_file]] "\n"] {regsub {^[^/]*/} $line {}}]
close $stage_file

set first_stages [dict create]
foreach stage $stages {
  set found 0
  foreach clock [array names flops] {
    foreach inst $flops($clock) {
      set name [string map {\\ {} / .} [$inst getName]]
      if {[string first $stage $name] == 0 &&
          [regexp {^(\[[0-9]+\])?(\$|$)} [string range $name [string length $stage] end]]} {
        dict set first_stages [$inst getName] 1
        incr found
      }
    }
  }
  if {!$found} {
    error "scan_stitch: synchronizer stage $stage matches no scan flop"
  }
}
puts "scan_stitch: [llength $stages] synchronizers, [dict size $first_stages] first-stage flops"

# Chains by clock
array set chains_of {}
foreach spec $::env(FBC_SCAN_CHAINS) {
  lassign [split $spec :] clock sin sout
  lappend chains_of($clock) [list $sin $sout]
}
foreach clock [array names flops] {
  if {![info exists chains_of($clock)]} {
    error "scan_stitch: [llength $flops($clock)] flops on $clock, which has no chain"
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report {}
foreach clock [lsort [array names chains_of]] {
  if {![info exists flops($clock)]} {
    error "scan_stitch: chains are planned on $clock, which clocks no flop"
  }
  # Serpentine order over bands of eight rows
  set keyed {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  # lsort is stable: name, then position along the band, then band
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 3]
  }

  # Synchronizer first stages take their partner along
  set partner_of [dict create]
  set taken [dict create]
  foreach inst $order {
    if {[dict exists $first_stages [$inst getName]]} {
      set p [fbc_sync_partner $inst]
      if {$p eq "NULL"} {
        error "scan_stitch: synchronizer stage [$inst getName] feeds no flop"
      }
      dict set partner_of [$inst getName] $p
      dict set taken [$p getName] 1
    }
  }
  set ordered {}
  foreach inst $order {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $partner_of [$inst getName]]} {
      lappend ordered [dict get $partner_of [$inst getName]]
    }
  }

  # Equal runs, one a chain; a synchronizer pair is never cut
  set nchains [llength $chains_of($clock)]
  set total [llength $ordered]
  set start 0
  for {set c 0} {$c < $nchains} {incr c} {
    lassign [lindex $chains_of($clock) $c] sin sout
    set end [expr {($c + 1) * $total / $nchains}]
    while {$end < $total && $end > $start &&
           [dict exists $partner_of [[lindex $ordered [expr {$end - 1}]] getName]]} {
      incr end
    }
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    if {[llength $members] == 0} {
      error "scan_stitch: chain $sin is empty"
    }

    set in_bterm [$block findBTerm $sin]
    set out_bterm [$block findBTerm $sout]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      error "scan_stitch: no port $sin or $sout"
    }
    set prev_net [$in_bterm getNet]
    set prev ""
    foreach inst $members {
      set si [$inst findITerm SI]
      if {$prev ne "" && [dict exists $partner_of [$prev getName]] &&
          [dict get $partner_of [$prev getName]] eq $inst} {
        # Second stage of a synchronizer: SI on the first stage's output
        $si connect [[$prev findITerm QN] getNet]
      } else {
        $si connect $prev_net
      }
      set prev $inst
      set prev_net [[$inst findITerm QN] getNet]
      if {$prev_net eq "NULL"} {
        set prev_net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
        [$inst findITerm QN] connect $prev_net
      }
    }

    # scan_out: drop the tie cell, drive the port from the last flop
    set out_net [$out_bterm getNet]
    set drv [fbc_driver_iterm $out_net]
    if {$drv ne "NULL"} {
      set tie [$drv getInst]
      $drv disconnect
      set used 0
      foreach it [$tie getITerms] {
        if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    set buf [odb::dbInst_create $block $buffer "[regsub -all {[^A-Za-z0-9]+} $sout _]scan_buf"]
    [$buf findITerm A] connect $prev_net
    [$buf findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buf setLocation $x $y
    $buf setPlacementStatus PLACED

    lappend report [list $clock $sin $sout [llength $members] [lmap i $members {$i getName}]]
    puts "scan_stitch: chain $sin -> $sout on $clock, [llength $members] flops"
  }
}

# Chains for the shift simulation
set fh [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $fh "# Scan chains of $::env(DESIGN_NAME), written by flow/scripts/scan_stitch.tcl"
puts $fh "# chain CLOCK SCAN_IN SCAN_OUT LENGTH, then one flop a line from scan_in"
foreach item $report {
  lassign $item clock sin sout n names
  puts $fh "chain $clock $sin $sout $n"
  foreach name $names {
    puts $fh "  [string map {\\ {}} $name]"
  }
}
close $fh
