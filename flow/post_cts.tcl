# bank clock pins
# each bank pin joins the clock net of the nearest leaf buffer that drives registers on the
# bank's own, ungated clock, so the bank is clocked with the registers beside it
set block [ord::get_db_block]

# follows a clock buffer back through buffers and inverters to the net it started from, and
# refuses one behind a clock gate
proc pmx_on_root {inst root_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net == "NULL"} {
      return 0
    }
    if {[$net getName] eq $root_name || [llength [$net getBTerms]] > 0} {
      return [expr {[$net getName] eq $root_name || [[lindex [$net getBTerms] 0] getName] eq $root_name}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![regexp {^(BUF|CLKBUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|CLKBUF|HB)} [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output == "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net == "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 923 "no leaf buffers of the register tree found"
}

foreach entry $::pmx_bank_clock_pins {
  lassign $entry bank_name root_net
  set bank [$block findInst $bank_name]
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach leaf $leaves {
    if {![pmx_on_root $leaf $root_net]} {
      continue
    }
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    utl::error FLW 925 "no leaf of $root_net found for $bank_name"
  }
  set leaf_net [[$best findITerm Y] getNet]
  $pin connect $leaf_net
  utl::info FLW 924 [format "%s clock joins %s, %.1f um from its pin" $bank_name [$leaf_net getName] \
    [ord::dbu_to_microns $best_distance]]
}

# port budgets move to the mean clock arrival once the tree exists, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
read_sdc $::env(PMX_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
