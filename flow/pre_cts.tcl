# clock wires are estimated on M5, where the tree's trunks are routed, in place of the platform's
# single figure, which is close to M2
set_wire_rc -clock -layer M5

# bank clock pins
# the tree builder puts macro clock pins on a tree of their own, which clocks the banks well ahead
# of the registers around them. the pins are taken off the clock here and joined to the register
# tree's nearest leaf once the tree is built.
set block [ord::get_db_block]
set ::pmx_bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net == "NULL"} {
    utl::error FLW 921 "[$inst getName] has no clock"
  }
  lappend ::pmx_bank_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 922 "[llength $::pmx_bank_clock_pins] bank clock pins held out of the tree"
