# instances and library masters of a database, listed for scripts/size_table.py

foreach variable {PMX_DB PMX_LIST} {
  if {![info exists ::env($variable)]} {
    puts "SIZE TABLE FAIL: $variable not set"
    exit 1
  }
}
if {![file exists $::env(PMX_DB)]} {
  puts "SIZE TABLE FAIL: missing $::env(PMX_DB)"
  exit 1
}
read_db $::env(PMX_DB)
set block [ord::get_db_block]
set out [open $::env(PMX_LIST) w]

# masters with their pin directions
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set pins {}
    foreach mterm [$master getMTerms] {
      lappend pins "[$mterm getName]:[$mterm getIoType]"
    }
    puts $out [join [list master [$master getName] [$master getType] [$master isBlock] {*}$pins] \t]
  }
}

# instances
foreach inst [$block getInsts] {
  puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] [$inst isPlaced]] \t]
}
puts $out end
close $out
