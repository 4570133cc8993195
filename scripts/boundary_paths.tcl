# Paths across the partition pins of fbc_top, on the partitions' views or flat, one corner a session (sta)

# Inputs
set project [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BOUNDARY_REPORT)]} {
  file delete -force $::env(BOUNDARY_REPORT)
}
foreach name {BOUNDARY_LEVEL BOUNDARY_CORNER BOUNDARY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "boundary_paths: $name is not set"
    exit 1
  }
}
set level $::env(BOUNDARY_LEVEL)
set corner $::env(BOUNDARY_CORNER)
if {$level ni {top flat} || $corner ni {ss ff}} {
  puts stderr "boundary_paths: level must be top or flat and corner ss or ff, not $level and $corner"
  exit 1
}
if {$level eq "top"} {
  set required {BOUNDARY_TOP_NETLIST BOUNDARY_TOP_SPEF BOUNDARY_TAP_VIEW BOUNDARY_COMB_VIEW}
} else {
  set required {BOUNDARY_TOP_NETLIST BOUNDARY_TOP_SPEF BOUNDARY_TAP_NETLIST BOUNDARY_TAP_SPEF
                BOUNDARY_COMB_NETLIST BOUNDARY_COMB_SPEF BOUNDARY_PATHS}
}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "boundary_paths: $name is not set for the $level session"
    exit 1
  }
  if {![file readable $::env($name)]} {
    puts stderr "boundary_paths: $name names no readable file ($::env($name))"
    exit 1
  }
}
set count [expr {[info exists ::env(BOUNDARY_COUNT)] ? $::env(BOUNDARY_COUNT) : 10}]
set checks {}
foreach check [expr {[info exists ::env(BOUNDARY_CHECKS)] ? $::env(BOUNDARY_CHECKS) : "setup hold"}] {
  if {$check ni {setup hold}} {
    puts stderr "boundary_paths: check must be setup or hold, not $check"
    exit 1
  }
  dict set checks $check [dict get {setup max hold min} $check]
}

# Libraries
# The kit's set as flat_timing.tcl reads it, and at the top the partitions'
# views, as the sign-off command reads them.
source [file join $project scripts kit_libraries.tcl]
set libraries [fbc_kit_libraries $corner]
if {$level eq "top"} {
  lappend libraries $::env(BOUNDARY_TAP_VIEW) $::env(BOUNDARY_COMB_VIEW)
}

# Output ports in the kit's cells carry timing groups that OpenSTA ignores.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# Netlists
set netlists [list top $::env(BOUNDARY_TOP_NETLIST)]
if {$level eq "flat"} {
  lappend netlists fbc_tap $::env(BOUNDARY_TAP_NETLIST) fbc_comb $::env(BOUNDARY_COMB_NETLIST)
}
foreach {name netlist} $netlists {
  read_verilog $netlist
}
link_design fbc_top

# Partition instances
# At the top a partition must link to its view. A missing view would leave a
# black box with no checks, and its paths would simply be absent.
set partitions {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {$cell ni {fbc_tap fbc_comb}} continue
  if {$level eq "top" && ![llength [get_lib_cells -quiet -of_objects $instance]]} {
    puts stderr "boundary_paths: [get_full_name $instance] ($cell) has no timing view"
    exit 1
  }
  if {$level eq "flat" && ![get_property $instance is_hierarchical]} {
    puts stderr "boundary_paths: [get_full_name $instance] ($cell) is not linked to its netlist"
    exit 1
  }
  dict set partitions [get_full_name $instance] $cell
}
if {[dict size $partitions] != 5} {
  puts stderr "boundary_paths: [dict size $partitions] partition instances, not 5"
  exit 1
}

# Parasitics
set spefs [list top $::env(BOUNDARY_TOP_SPEF)]
read_spef $::env(BOUNDARY_TOP_SPEF)
# Each partition's SPEF with its coupling capacitors grounded on their own
# nets, as in the partition's own sessions (scripts/partition_spef.tcl)
if {$level eq "flat"} {
  source [file join $project scripts partition_spef.tcl]
  dict for {instance cell} $partitions {
    set spef [dict get {fbc_tap BOUNDARY_TAP_SPEF fbc_comb BOUNDARY_COMB_SPEF} $cell]
    fbc_read_partition_spef $instance $::env($spef)
    lappend spefs $instance $::env($spef)
  }
}

# Constraints
set ::clock_tree_built 1
set sdc $project/flow/sdc/fbc_top.func.sdc
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Annotation
# A SPEF that does not fit its netlist only warns, so every loaded driver
# must have parasitics. A driver without loads (a spare SRAM output, an
# unused scan input) has no net in the SPEF and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation] != 2} {
  puts stderr "boundary_paths: cannot read report_parasitic_annotation"
  exit 1
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  set loaded [expr {$pin in {NULL ""}}]
  foreach vertex [expr {$loaded ? {} : [$pin vertices]}] {
    set edges [$vertex out_edge_iterator]
    if {[$edges has_next]} {
      set loaded 1
    }
    $edges finish
  }
  if {$loaded} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts stderr "boundary_paths: [llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 4]"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Where a path crosses a partition pin, and the slew at the first load past
# it: the pin itself at the top, a leaf pin inside or outside the partition
# in the flat design.
proc partition_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {[dict exists $::partitions $head] ? $head : ""}]
}

proc crossing_slew {path_end side} {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set here [partition_of [get_full_name $pin]]
    if {$previous ne "" && $here ne [lindex $previous 1] && [$pin is_load]} {
      return [format %.1f [get_property $pin slew_$side]]
    }
    set previous [list $pin $here]
  }
  return none
}

proc path_text {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  return [sta::redirect_string_end]
}

proc write_detail {report check index text} {
  puts $report "detail $check $index begin"
  foreach line [split [string trimright $text "\n"] "\n"] {
    puts $report "| $line"
  }
  puts $report "detail $check $index end"
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [expr {[partition_of [get_full_name $pin]] ne "" ? "partition" : "cell"}]
}

# Report
set report [open $::env(BOUNDARY_REPORT).partial w]
puts $report "boundary_paths $level"
puts $report "mode func"
puts $report "corner $corner"
puts $report "sdc $sdc"
foreach library $libraries {
  puts $report "library $library"
}
foreach {name netlist} $netlists {
  puts $report "netlist $name $netlist"
}
foreach {name spef} $spefs {
  puts $report "parasitics $name $spef"
}

# report_path_end prints in the format of the last report_checks.
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
sta::redirect_string_end

# Top: the worst boundary paths
# A path is on the boundary when it ends at a partition input (the view's
# setup or hold check) or starts at a partition output (its clock-to-output
# arc). Launches from a partition are found from the instance, since its
# output pins are no startpoints. A path from one partition to another is
# found both ways and kept once.
# A search frees the path ends of the one before, so each is read at once.
if {$level eq "top"} {
  set inputs {}
  foreach instance [dict keys $partitions] {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {[get_property $pin direction] ne "input" || [get_property [$pin liberty_port] is_clock]} continue
      lappend inputs $pin
    }
  }
  set launchers [get_cells [dict keys $partitions]]

  dict for {check side} $checks {
    set found {}
    foreach selection [list [list -to $inputs] [list -from $launchers]] {
      set taken 0
      foreach path_end [find_timing_paths -path_delay $side {*}$selection -sort_by_slack \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {$taken == $count} break
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set key [list [get_full_name $start] [get_full_name $end]]
        if {[dict exists $found $key]} continue
        set start_kind [pin_kind $start]
        set start_name [get_full_name $start]
        if {$start_kind eq "cell"} {
          set start_name [get_full_name [$start instance]]
        }
        set fields [list [ps [$path_end slack]] $start_kind $start_name [pin_kind $end] [get_full_name $end] \
                      [crossing_slew $path_end $side]]
        dict set found $key [list [$path_end slack] $fields [path_text $path_end]]
        incr taken
      }
    }
    if {![dict size $found]} {
      puts stderr "boundary_paths: no $check path crosses a partition pin"
      exit 1
    }

    set index 0
    foreach row [lrange [lsort -real -index 0 [dict values $found]] 0 [expr {$count - 1}]] {
      lassign $row slack fields text
      puts $report [join [concat path $check $index $fields] "\t"]
      write_detail $report $check $index $text
      incr index
    }
  }
}

# Flat: the same paths
# Each path is timed from the same startpoint (the instance of a top
# register) or through the same partition pin, and to the same endpoint or
# through the same partition pin, so that inside a partition the worst of
# its registers counts, as it does in the view.
if {$level eq "flat"} {
  set listing [open $::env(BOUNDARY_PATHS)]
  set wanted {}
  foreach line [split [read $listing] "\n"] {
    if {[lindex [split $line "\t"] 0] eq "path"} {
      lappend wanted [split $line "\t"]
    }
  }
  close $listing
  if {![llength $wanted]} {
    puts stderr "boundary_paths: no path lines in $::env(BOUNDARY_PATHS)"
    exit 1
  }

  foreach row $wanted {
    lassign $row - check index - start_kind start end_kind end
    set side [dict get {setup max hold min} $check]
    set selection {}
    switch $start_kind {
      cell {set object [sta::find_instance $start]; set option -from}
      port {set object [sta::find_pin $start]; set option -from}
      partition {set object [sta::find_pin $start]; set option -through}
      default {set object NULL}
    }
    if {$object in {NULL ""}} {
      puts stderr "boundary_paths: startpoint $start ($start_kind) is not in the flat design"
      exit 1
    }
    lappend selection $option $object
    switch $end_kind {
      cell - port {set object [sta::find_pin $end]; set option -to}
      partition {set object [sta::find_pin $end]; set option -through}
      default {set object NULL}
    }
    if {$object in {NULL ""}} {
      puts stderr "boundary_paths: endpoint $end ($end_kind) is not in the flat design"
      exit 1
    }
    lappend selection $option $object

    set worst ""
    foreach path_end [find_timing_paths -path_delay $side {*}$selection -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      puts $report [join [list flat $check $index none none none none] "\t"]
      continue
    }
    puts $report [join [list flat $check $index [ps [$worst slack]] [get_full_name [get_property $worst startpoint]] \
                          [get_full_name [get_property $worst endpoint]] [crossing_slew $worst $side]] "\t"]
    write_detail $report $check $index [path_text $worst]
  }
}

# The report is renamed into place when it is complete.
puts $report "end"
close $report
file rename -force $::env(BOUNDARY_REPORT).partial $::env(BOUNDARY_REPORT)
puts "boundary_paths: wrote $::env(BOUNDARY_REPORT) ($level, $corner)"
