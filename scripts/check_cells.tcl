# Placed cell count and SLVT share of a placed or routed database.
#   PMX_DB=<odb> openroad -exit -no_init -no_splash scripts/check_cells.tcl
# Taps, fill, decap and tie cells are left out of both counts. Exits with status 1 on a miss or
# when the database cannot be read.

set project [file normalize [file join [file dirname [info script]] ..]]
set database $project/build/flow/results/asap7/pmx/base/6_final.odb
if {[info exists ::env(PMX_DB)]} {
  set database $::env(PMX_DB)
}

# targets
# the planned size is the corrected estimate of the specification's size table; the first
# estimate of about 50,000 left out the file's read multiplexers, the pipelined products, the
# hold buffers and the tree
set planned_cells 86000
set cell_margin 0.10
set slvt_limit 32.0

if {![file exists $database]} {
  puts "CELLS FAIL: missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "CELLS FAIL: [$inst getName] is not placed"
    exit 1
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "CELLS FAIL: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set high [expr {round($planned_cells * (1 + $cell_margin))}]
puts [format "placed cells %d (planned about %d, at most %d accepted)" $cells $planned_cells $high]
puts [format "SLVT cells %d, %.1f%% (limit %.0f%%)" $slvt $share $slvt_limit]

set failed 0
if {$cells > $high} {
  puts "CELLS FAIL: placed cell count more than 10% above the planned size"
  set failed 1
}
if {$share > $slvt_limit} {
  puts "CELLS FAIL: SLVT share over the limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "CELLS PASS"
