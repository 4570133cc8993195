# Scan: every plain flop becomes a scan flop of the same drive and Vt
#
# Run ahead of the outline, so that the core is sized with the scan flops.
# Synthesis maps every flop to DFFHQNx1..x3, whose scan twins SDFHx1..x3
# have the same D, CLK and QN pins and the same polarity (QN is the inverse of
# the sampled input). The new flop keeps the old instance's name, so that the
# sign-off equivalence check pairs the registers. SE goes to scan_en; SI is
# left open here and joined by scan_stitch.tcl once the flops have a place.

set block [ord::get_db_block]
set db [ord::get_db]
set se_net [$block findNet scan_en]
if {$se_net eq "NULL"} {
  error "scan_swap: no scan_en net in [$block getName]"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set mname [[$inst getMaster] getName]
  if {[regexp {^SDFH} $mname]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $mname -> drive vt]} {
    # Any other register cell cannot be replaced by a scan flop
    if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $mname]} {
      lappend refused "[$inst getName] ($mname)"
    }
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_${vt} in the libraries"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  $inst rename "${name}__plain"
  set new [odb::dbInst_create $block $master $name 0 $module]
  if {$new eq "NULL"} {
    error "scan_swap: cannot create the scan flop $name"
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $se_net
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $refused] > 0} {
  error "scan_swap: [llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops"
