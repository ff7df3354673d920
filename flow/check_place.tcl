set project [file normalize [file join [file dirname [info script]] ..]]
set database $project/build/flow/results/asap7/pmx/base/3_place.odb
if {[info exists ::env(PMX_DB)]} {
  set database $::env(PMX_DB)
}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

if {![file exists $database]} {
  puts "FAIL: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $library_dir/fakeram7_64x256.lib

# constraints that match nothing
# every object query in the SDCs must find something, so the queries are counted while each mode is read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [checked_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}

foreach mode {shift func} {
  set unmatched {}
  if {[catch {source $project/flow/pmx_$mode.sdc} message]} {
    fail "pmx_$mode.sdc does not read: $message"
  }
  foreach query $unmatched {
    fail "pmx_$mode.sdc: $query matches nothing"
  }
}

# unconstrained endpoints
# the functional mode is read last and stays loaded
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
set setup_report [sta::redirect_string_end]
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)\.$} $line -> count what]} {
    fail "check_setup: $count $what"
  }
}

# macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  fail "expected four banks, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins in all are not connected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] == "NULL"} {
    fail "supply net $net missing"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: clean"
