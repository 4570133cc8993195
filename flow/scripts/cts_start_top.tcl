# Ahead of the top's clock tree: a root of its own for each region's sinks
#
# The top's own core_clk sinks lie in the west strip, in the channels between
# the partitions, in the east strip and in the margins north and south of the
# partitions. Built as one tree from the port, they
# spread from 344 to 511 ps (run top-2). Each region gets a root buffer at its
# sinks' centre and a tree of its own, and cts_finish_top.tcl drives each root
# from the port through a trunk padded like a partition's.

source $::env(FBC_SCRIPTS)/cts_start.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Partition outlines, west to east
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fbc_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set boxes [lsort -integer -index 0 $boxes]

# Sinks by region: the channel or strip west of the Nth partition
# (channel_N, the east strip is channel_5), and the margins south and north
# of the Nth partition. A region of a channel that also took the margins
# along its partition spanned 114 um of thin strip, which put 212 flop clock
# pins over the slew limit and the input registers 111 ps late (run top-3).
set port_net [$block findNet core_clk]
set regions [dict create]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set region ""
  set west 0
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1} {
      set region [expr {$y < $y0 ? "south_$west" : "north_$west"}]
      break
    }
    if {$x >= $x1} {
      incr west
    }
  }
  if {$region eq ""} {
    set region "channel_$west"
  }
  dict lappend regions $region $iterm
}
set ::fbc_partition_boxes $boxes

# Region roots
set root_master [$db findMaster BUFx8_ASAP7_75t_L]
set ::fbc_region_roots {}
set tree_nets {}
dict for {region iterms} $regions {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set buf [odb::dbInst_create $block $root_master "fbc_region_root_$region"]
  set net [odb::dbNet_create $block "fbc_region_clk_$region"]
  $net setSigType CLOCK
  [$buf findITerm A] connect $port_net
  [$buf findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buf setPlacementStatus PLACED
  lappend ::fbc_region_roots [$buf getName]
  lappend tree_nets [$net getName]
  puts "cts_start_top: region $region, $count sinks on [$net getName]"
}
detailed_placement

# Trees for the region roots, ring_clk and the gated clocks only
# Listed nets get a tree and nothing else does, so the port's own net is left
# for the trunks, and each clock gate's output is named.
lappend tree_nets ring_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
puts "cts_start_top: trees on [llength $tree_nets] nets"
