# Ahead of the clock tree: clock wire model, and the regfiles off the tree
#
# The platform models clock wires at 51 ohm/um, while the tree routes on M5 at
# 19 ohm/um; the tree builder sizes for the model that it is given.
#
# The tree builder puts macros on a tree of their own, which clocked the
# regfiles about 190 ps ahead of their registers (run tap-cts-1). Their clock
# pins are taken off the tree here, and cts_finish.tcl hangs them on the
# register tree's leaves once it is built. A clock that reaches only macros
# (a gate in front of one regfile or SRAM) keeps its macro, so that the tree
# builder sees the load when it balances that gate: taken off, the pin ended
# 670 ps after the port behind an unbuffered gate (run tap-4).

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::fbc_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set registers 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    lappend ::fbc_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_start: [llength $::fbc_macro_clock_pins] macro clock pins taken off the tree"
