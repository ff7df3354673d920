if {![info exists ::env(PMX_DB)] || ![file isfile $::env(PMX_DB)]} {
  puts "LAYOUT FAIL: PMX_DB is not set or names no file"
  exit 1
}
read_db $::env(PMX_DB)
set block [ord::get_db_block]

puts "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# pin shapes
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts "pin $name [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts "LAYOUT DONE [llength [$block getBTerms]]"
