# Static IR drop of the top, with each partition's current drawn along its straps
#
#   TOP_IR_DB=build/flow/fbc_top/results/asap7/fbc_top/eco/6_final.odb \
#     openroad -no_init -no_splash -threads 4 -exit scripts/check_top_ir.tcl
#
# Run from the project's root, after the sign-off runs of every level, whose
# power reports, partition databases and IR logs it reads from build/signoff
# (TOP_IR_SIGNOFF). TOP_IR_WORK takes the solver's files, and
# TOP_IR_PARTITION_SCALE multiplies every partition's power.
#
# The runs are named as their levels unless TOP_IR_TOP_RUN names the top's run
# (fbc_top_eco1), whose limits file then sets the top's share, and
# TOP_IR_RUNS names each partition's as MASTER=RUN (fbc_comb=fbc_comb_eco1).
#
# The sign-off command gives a hardened partition's power to its instance, and
# OpenROAD's solver ties that instance to the middle of each of its supply
# straps, so the partition seems to draw all of its current at mid-height.
# Here the partition's supply pins become plain M5 wires of the top, and small
# stand-in cells on them draw its power where its own cells sit. The database
# is changed in memory only.

proc fail {message} {
  puts "top_ir: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Sign-off power report, one row an instance
proc read_power {path} {
  if {![file readable $path]} {
    fail "no power report $path"
  }
  set file [open $path]
  set header [gets $file]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $file
    fail "$path: header not recognized"
  }
  set watts [dict create]
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    set total [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $total] || $total < 0} {
      close $file
      fail "$path line $number not parsed: $line"
    }
    dict set watts [lindex $fields 0] $total
  }
  close $file
  if {[dict size $watts] == 0} {
    fail "$path lists no instance"
  }
  return $watts
}

# A partition's own drop, from its sign-off run
proc own_drop {path} {
  if {![file readable $path]} {
    fail "no IR log $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%\s*$} $text -> percent]
      || ![string is double -strict $percent]} {
    fail "$path: no Percentage drop line"
  }
  return $percent
}

# Point of a partition in the top's coordinates
proc to_top {inst x y} {
  lassign [$inst getOrigin] ox oy
  switch [$inst getOrient] {
    R0 { return [list [expr {$ox + $x}] [expr {$oy + $y}]] }
    R90 { return [list [expr {$ox - $y}] [expr {$oy + $x}]] }
    R180 { return [list [expr {$ox - $x}] [expr {$oy - $y}]] }
    R270 { return [list [expr {$ox + $y}] [expr {$oy - $x}]] }
    MY { return [list [expr {$ox - $x}] [expr {$oy + $y}]] }
    MX { return [list [expr {$ox + $x}] [expr {$oy - $y}]] }
    MYR90 { return [list [expr {$ox - $y}] [expr {$oy - $x}]] }
    MXR90 { return [list [expr {$ox + $y}] [expr {$oy + $x}]] }
  }
  fail "[$inst getName]: orientation [$inst getOrient] not handled"
}

proc box_to_top {inst box} {
  lassign $box x0 y0 x1 y1
  lassign [to_top $inst $x0 $y0] ax ay
  lassign [to_top $inst $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# M5 supply boxes of a master, in its own coordinates
proc strap_boxes {master net} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $boxes]
}

if {[catch {

set top_db [setting TOP_IR_DB ""]
set signoff_dir [setting TOP_IR_SIGNOFF build/signoff]
set top_run [setting TOP_IR_TOP_RUN fbc_top]
set work_dir [setting TOP_IR_WORK build/signoff/top_ir]
set scale [setting TOP_IR_PARTITION_SCALE 1]
set partitions {fbc_tap fbc_comb}
foreach master $partitions {
  dict set runs $master $master
}
foreach entry [setting TOP_IR_RUNS ""] {
  if {![regexp {^([^=]+)=(.+)$} $entry -> master run] || $master ni $partitions} {
    fail "TOP_IR_RUNS entry $entry is not MASTER=RUN for one of $partitions"
  }
  dict set runs $master $run
}
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set nets {VDD VSS}
if {![string is double -strict $scale] || $scale <= 0} {
  fail "TOP_IR_PARTITION_SCALE is not a positive number: $scale"
}
file mkdir $work_dir

# Limits
# The top's share is the locked limit of its sign-off, and a partition and
# the top together may drop 3%.
set limits_file signoff/$top_run.limits.toml
if {![file readable $limits_file]} {
  fail "no $limits_file"
}
set file [open $limits_file]
set text [read $file]
close $file
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> top_limit]} {
  fail "$limits_file: no ir_drop_pct"
}
set total_limit 3.0

# Typical corner, as the sign-off command's power and drop
set supply 0.7

# Layer resistance of the flow's extraction
# The two files are run in an interpreter that knows only set_layer_rc and
# set_wire_rc, so that any other command in them stops the check.
set rc_reader [interp create -safe]
interp eval $rc_reader {
  set resistance [dict create]
  proc set_layer_rc {args} {
    global resistance
    set option [dict create {*}$args]
    if {[dict exists $option -layer]} {
      set name [dict get $option -layer]
    } else {
      set name [dict get $option -via]
    }
    if {[dict exists $option -resistance]} {
      dict set resistance $name [dict get $option -resistance]
    }
  }
  proc set_wire_rc {args} {}
}
foreach path [list $flow_home/platforms/asap7/setRC.tcl flow/scripts/final_rc.tcl] {
  if {![file readable $path]} {
    fail "no $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {interp eval $rc_reader $text} message]} {
    fail "$path not parsed: $message"
  }
}
set layer_rc [interp eval $rc_reader {set resistance}]
interp delete $rc_reader

# Top database
if {$top_db eq "" || ![file readable $top_db]} {
  fail "no top database (TOP_IR_DB=$top_db)"
}
read_db $top_db
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]

# Sources: the block pins of each net, all on one layer
# The solver feeds a net over every block pin, so pins on a lower layer would
# feed the grid there too. They stop the check.
set pin_level 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  set layers {}
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [$box getTechLayer]
        incr count
      }
    }
  }
  if {$count == 0} {
    fail "$name has no block pins to feed it"
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] > 1} {
    fail "$name has block pins on [lmap layer $layers {$layer getName}]"
  }
  set pin_level [expr {max($pin_level, [$layers getRoutingLevel])}]
  set sources($name) "$count [$layers getName] pins"
}

# Ohms per square of each metal, and per cut
set level 0
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    set level [$layer getRoutingLevel]
  } elseif {$type ne "CUT" || $level == 0} {
    continue
  }
  if {$level > $pin_level || ($type eq "CUT" && $level == $pin_level)} {
    break
  }
  set name [$layer getName]
  if {![dict exists $layer_rc $name]} {
    fail "no resistance for $name in the flow's RC settings"
  }
  set kohms [dict get $layer_rc $name]
  if {$type eq "ROUTING"} {
    set ohms [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
  } else {
    set ohms [expr {$kohms * 1000.0}]
  }
  $layer setResistance $ohms
  lappend resistance_table $name [format %.4g $ohms]
}
puts "top_ir: ohms per square or cut: $resistance_table"

# Top instances' power, from the sign-off run's power report
# The report gives the partitions nothing, because the command takes each
# partition's power from the partition's own run. They get theirs below.
set top_watts [read_power $signoff_dir/$top_run/power/instances.tsv]
set inst_watts [dict create]
set found 0
set missing 0
set partition_insts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $top_watts $name]} {
    incr missing
    continue
  }
  incr found
  if {[lsearch -exact $partitions [$master getName]] >= 0} {
    dict lappend partition_insts [$master getName] $inst
    continue
  }
  set watts [dict get $top_watts $name]
  # Each SRAM counts at least the 2 mW that the IR limit assumes
  if {[$master isBlock]} {
    set watts [expr {max($watts, 0.002)}]
  }
  dict set inst_watts $inst $watts
}
if {$missing > 0 || $found != [dict size $top_watts]} {
  fail "power report and $top_db differ: $missing instances not in the report,\
    [expr {[dict size $top_watts] - $found}] not in the database"
}
foreach master $partitions {
  if {![dict exists $partition_insts $master]} {
    fail "no instance of partition $master in $top_db"
  }
}

# Stand-in cells
# One master for each net, with a small M5 pin, read as LEF so that the
# timer's network knows it.
set stub_um 0.048
set stub_half [expr {round($stub_um * $dbu / 2)}]
set lef [open $work_dir/stubs.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS"
foreach name $nets {
  set use [expr {[[$block findNet $name] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  puts $lef "MACRO top_ir_$name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $stub_um BY $stub_um ;"
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0 0 $stub_um $stub_um ;\n    END\n  END $name\nEND top_ir_$name\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef $work_dir/stubs.lef

# Partitions
# Each cell's power goes to the nearest strap of each net, in segments of
# 1.08 um, the pitch of that net's rails, along it. Macros are spread over
# their area in steps of about 1 um.
set segment [expr {round(1.08 * $dbu)}]
set step [expr {1.0 * $dbu}]
set m5 [$tech findLayer M5]
set stub_owner [dict create]
foreach master_name $partitions {
  set master [$db findMaster $master_name]
  set run $signoff_dir/[dict get $runs $master_name]
  set part_watts [read_power $run/power/instances.tsv]
  foreach name $nets {
    set own($master_name,$name) [own_drop $run/ir/$name.log]
  }
  if {![file readable $run/layout/final.odb]} {
    fail "no database of $master_name at $run/layout/final.odb"
  }
  set part_db [odb::dbDatabase_create]
  odb::read_db $part_db $run/layout/final.odb
  set part_block [[$part_db getChip] getBlock]
  set die [$part_block getDieArea]
  if {[$die dx] != [$master getWidth] || [$die dy] != [$master getHeight]} {
    fail "$master_name: its database is [$die dx] x [$die dy], the abstract [$master getWidth] x [$master getHeight]"
  }

  foreach name $nets {
    set straps($name) [strap_boxes $master $name]
    if {[llength $straps($name)] == 0} {
      fail "$master_name has no M5 pins on $name"
    }
    set own_boxes {}
    foreach bterm [[$part_block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend own_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {[lsort -integer -index 0 $own_boxes] ne $straps($name)} {
      fail "$master_name: the abstract's $name straps differ from its database's"
    }
    foreach box $straps($name) {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 < 2 * $stub_half} {
        fail "$master_name: $name strap at x $x0 is narrower than a stand-in pin"
      }
    }
  }

  array unset load
  set total 0.0
  set found 0
  set missing 0
  foreach inst [$part_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $part_watts $name]} {
      incr missing
      continue
    }
    incr found
    set watts [dict get $part_watts $name]
    if {[[$inst getMaster] isBlock]} {
      set watts [expr {max($watts, 0.002)}]
    }
    if {$watts <= 0} continue
    set total [expr {$total + $watts}]
    set box [$inst getBBox]
    set columns [expr {max(1, int(ceil([$box getDX] / $step)))}]
    set rows [expr {max(1, int(ceil([$box getDY] / $step)))}]
    set share [expr {$watts / ($columns * $rows)}]
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$box xMin] + ($i + 0.5) * [$box getDX] / $columns}]
      for {set j 0} {$j < $rows} {incr j} {
        set y [expr {[$box yMin] + ($j + 0.5) * [$box getDY] / $rows}]
        foreach net $nets {
          set nearest -1
          set distance inf
          set k 0
          foreach strap $straps($net) {
            set d [expr {abs(([lindex $strap 0] + [lindex $strap 2]) / 2.0 - $x)}]
            if {$d < $distance} {
              set distance $d
              set nearest $k
            }
            incr k
          }
          lassign [lindex $straps($net) $nearest] x0 y0 x1 y1
          set pieces [expr {max(1, round(double($y1 - $y0) / $segment))}]
          set piece [expr {int(floor(($y - $y0) * $pieces / double($y1 - $y0)))}]
          set piece [expr {min(max($piece, 0), $pieces - 1)}]
          set key $net,$nearest,$piece
          if {[info exists load($key)]} {
            set load($key) [expr {$load($key) + $share}]
          } else {
            set load($key) $share
          }
        }
      }
    }
  }
  if {$missing > 0 || $found != [dict size $part_watts]} {
    fail "$master_name: power report and database differ: $missing instances not in the\
      report, [expr {[dict size $part_watts] - $found}] not in the database"
  }
  set partition_mw($master_name) [expr {$total * $scale * 1000.0}]
  odb::dbDatabase_destroy $part_db

  # Each instance: its straps become top wires, stand-ins draw its power
  foreach inst [dict get $partition_insts $master_name] {
    set inst_name [$inst getName]
    foreach net_name $nets {
      set net [$block findNet $net_name]
      set iterm [$inst findITerm $net_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        fail "$inst_name: $net_name pin not on net $net_name"
      }
      set seen {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M5"} {
          lappend seen [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      set placed {}
      foreach box $straps($net_name) {
        lappend placed [box_to_top $inst $box]
      }
      if {[lsort $seen] ne [lsort $placed]} {
        fail "$inst_name: $net_name straps not where its orientation puts them"
      }
      set wire [odb::dbSWire_create $net ROUTED]
      foreach box $placed {
        odb::dbSBox_create $wire $m5 {*}$box STRIPE
      }
      $iterm disconnect

      set stub_master [$db findMaster top_ir_$net_name]
      set k 0
      foreach box $straps($net_name) {
        lassign $box x0 y0 x1 y1
        set pieces [expr {max(1, round(double($y1 - $y0) / $segment))}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
          if {![info exists load($net_name,$k,$piece)]} continue
          set x [expr {($x0 + $x1) / 2}]
          set y [expr {round($y0 + ($piece + 0.5) * ($y1 - $y0) / $pieces)}]
          lassign [to_top $inst $x $y] tx ty
          set stub [odb::dbInst_create $block $stub_master top_ir_${inst_name}_${net_name}_${k}_$piece]
          $stub setLocation [expr {$tx - $stub_half}] [expr {$ty - $stub_half}]
          $stub setPlacementStatus FIRM
          [$stub findITerm $net_name] connect $net
          dict set inst_watts $stub [expr {$load($net_name,$k,$piece) * $scale}]
          dict set stub_owner $net_name [$stub getName] $inst_name
        }
        incr k
      }
    }
  }
}
puts "top_ir: [tcl::mathop::+ {*}[lmap net $nets {dict size [dict get $stub_owner $net]}]] stand-in cells, [join [lmap master $partitions {format "%s %.2f mW" $master $partition_mw($master)}] {, }]"
if {$scale != 1} {
  puts "top_ir: partition power scaled by $scale"
}

# Solve
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
dict for {inst watts} $inst_watts {
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

set failures {}
foreach net_name $nets {
  set voltage_file $work_dir/$net_name.voltage.csv
  file delete -force $voltage_file
  utl::redirectStringBegin
  set failed [catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]
  set report [utl::redirectStringEnd]
  set log [open $work_dir/$net_name.log w]
  puts $log $report
  close $log
  foreach line [split $report \n] {
    if {[regexp {^\[(WARNING|ERROR) PSM} $line]} {
      fail "$net_name: $line (and more in $work_dir/$net_name.log)"
    }
  }
  if {$failed} {
    fail "$net_name: analyze_power_grid stopped: $message"
  }
  if {![regexp -line {^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V\s*$} $report -> solver_worst]} {
    fail "$net_name: no worst drop in the solver's report ($work_dir/$net_name.log)"
  }

  # Node voltages at every instance and stand-in
  if {![file readable $voltage_file]} {
    fail "$net_name: no voltage file"
  }
  set file [open $voltage_file]
  set header [gets $file]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $file
    fail "$voltage_file: header not recognized"
  }
  set ground [expr {[[$block findNet $net_name] getSigType] eq "GROUND"}]
  set owners [dict get $stub_owner $net_name]
  set worst -1.0
  array unset at_partition
  array unset partition_at
  set stubs_seen 0
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^(.*),([^,]*),([^,]*),([^,]*),([^,]*),([^,]*)$} $line -> inst_name terminal layer x y volts]
        || ![string is double -strict $volts]} {
      close $file
      fail "$voltage_file line $number not parsed: $line"
    }
    set drop [expr {$ground ? $volts : $supply - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst_name ($x, $y)"
    }
    if {[dict exists $owners $inst_name]} {
      incr stubs_seen
      set owner [dict get $owners $inst_name]
      if {![info exists at_partition($owner)] || $drop > $at_partition($owner)} {
        set at_partition($owner) $drop
        set partition_at($owner) "($x, $y)"
      }
    }
  }
  close $file
  if {$stubs_seen != [dict size $owners]} {
    fail "$net_name: $stubs_seen of [dict size $owners] stand-in cells in the voltage file"
  }

  # The solver's worst node can lie off the instances
  set worst [expr {max($worst, $solver_worst)}]
  set top_pct [expr {100.0 * $worst / $supply}]
  puts [format "top_ir: %s top grid %.2f%% (%.1f mV) at %s, fed at %s" \
    $net_name $top_pct [expr {$worst * 1000}] $worst_at $sources($net_name)]
  if {$top_pct > $top_limit} {
    lappend failures [format "%s at the top %.2f%% over %.1f%%" $net_name $top_pct $top_limit]
  }
  foreach master_name $partitions {
    foreach inst [dict get $partition_insts $master_name] {
      set inst_name [$inst getName]
      if {![info exists at_partition($inst_name)]} {
        fail "$net_name: no voltage at $inst_name's straps"
      }
      set part_pct [expr {100.0 * $at_partition($inst_name) / $supply}]
      set sum [expr {$part_pct + $own($master_name,$net_name)}]
      puts [format "top_ir: %s %s straps %.2f%% at %s + own %.2f%% = %.2f%%" \
        $net_name $inst_name $part_pct $partition_at($inst_name) $own($master_name,$net_name) $sum]
      if {$sum > $total_limit} {
        lappend failures [format "%s %s with the top %.2f%% over %.1f%%" $net_name $inst_name $sum $total_limit]
      }
    }
  }
}

if {[llength $failures]} {
  fail [join $failures {; }]
}
puts "top_ir: PASS"

} message]} {
  puts $::errorInfo
  fail "stopped: $message"
}
