# Scratch route of ECO1's changed nets (eco1_route in common.tcl)
#
# Reads the placed design as DEF, holds every routed net as a special net,
# routes the nets that have no wire and writes their wires as wire codes,
# one net a line.

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO1_ROUTE_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold every routed net
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend routed $net
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco1 route: [llength $held] nets held, [llength $routed] to route"

# Keep-outs around the markers of an earlier round (eco1_route), one
# "layer x1 y1 x2 y2" line each in database units
if {[file exists $::env(ECO1_ROUTE_KEEPOUTS)]} {
  set handle [open $::env(ECO1_ROUTE_KEEPOUTS)]
  while {[gets $handle line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
    puts "eco1 route: keep-out on $layer at $x1 $y1 $x2 $y2"
  }
  close $handle
}

proc route_nets {} {
  global_route -verbose
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 {*}$route_args
}
route_nets

# Wire codes
set names {
  PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE
}
foreach name $names {
  dict set opcode [set odb::dbWireDecoder_$name] $name
}
set handle [open $::env(ECO1_ROUTE_CODES).tmp w]
foreach net $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set code {}
  while {1} {
    set op [dict get $opcode [$decoder next]]
    switch $op {
      END_DECODE { break }
      PATH { lappend code [list PATH [[$decoder getLayer] getName] [$decoder getWireType]] }
      JUNCTION { lappend code [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]] }
      POINT { lappend code [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]] }
      POINT_EXT { lappend code [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      TECH_VIA { lappend code [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      RECT {
        # A patch: its four offsets from the last point follow the opcode
        set at [$decoder getJunctionId]
        lappend code [list RECT [$wire getData $at] [$wire getData [expr {$at + 1}]] \
          [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend code [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM { lappend code [list BTERM [[$decoder getBTerm] getName]] }
      default { lappend code [list $op] }
    }
  }
  puts $handle [list [$net getName] $code]
}
close $handle
file rename -force $::env(ECO1_ROUTE_CODES).tmp $::env(ECO1_ROUTE_CODES)
