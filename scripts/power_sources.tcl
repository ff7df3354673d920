# Writes the feed points of the chip's grid onto the block's M7 straps, as the [power] sources of
# signoff/pmx.toml, between its "power sources" marker lines. The chip's M8 straps are taken to cross
# the block every 21.6 um, and each M7 strap of a net is fed where it meets that net's M8 strap.
#   PMX_DB=<routed odb> openroad -exit -no_init -no_splash scripts/power_sources.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set database $project/build/flow/results/asap7/pmx/base/6_final.odb
if {[info exists ::env(PMX_DB)]} {
  set database $::env(PMX_DB)
}
if {![file exists $database]} {
  puts "POWER SOURCES FAIL: missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]

set chip_pitch 21.6
set offsets {VDD 5.4 VSS 16.2}

set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set centers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] == "NULL" || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend centers [format %.3f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
  }
  set centers [lsort -unique -real $centers]
  if {[llength $centers] == 0} {
    puts "POWER SOURCES FAIL: no M7 straps on $net_name"
    exit 1
  }
  set points {}
  set y [expr {[ord::dbu_to_microns [$core yMin]] + [dict get $offsets $net_name]}]
  while {$y < [ord::dbu_to_microns [$core yMax]]} {
    foreach x $centers {
      lappend points [format {["M7", %s, %.3f]} $x $y]
    }
    set y [expr {$y + $chip_pitch}]
  }
  lappend lines "power.sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $centers] straps, [llength $points] feed points"
}

set config_path $project/signoff/pmx.toml
set handle [open $config_path]
set text [read $handle]
close $handle
set begin "# power sources: written by scripts/power_sources.tcl from the routed database"
set end "# power sources end"
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  puts "POWER SOURCES FAIL: marker lines not found in $config_path"
  exit 1
}
set text "[string range $text 0 [expr {$first - 1}]]$begin\n[join $lines \n]\n[string range $text $last end]"
set handle [open $config_path w]
puts -nonewline $handle $text
close $handle
puts "POWER SOURCES written to $config_path"
