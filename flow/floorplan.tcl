# The four banks form a 2 x 2 group at the east end of the core. Their pins sit on the west edge, so the
# western pair is mirrored and all pin edges face the channel in the middle of the group.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  utl::error FLW 911 "expected four banks, found [llength $banks]"
}

set master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# group position
# place_macro moves each bank up until its pins are on M4 tracks, so the north row is aimed a pitch lower
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set east_column [expr {$core_right - $::env(PMX_EAST_STRIP) - $bank_width}]
set west_column [expr {$east_column - $::env(PMX_CHANNEL_WIDTH) - $bank_width}]
set south_row $core_bottom
set north_row [expr {$core_top - $bank_height - $track_pitch}]
if {$west_column - $core_left < 0.25 * ($core_right - $core_left)} {
  utl::error FLW 912 "core too narrow for the bank group"
}
if {$north_row - $south_row < $bank_height + 2 * $::env(MACRO_ROWS_HALO_Y)} {
  utl::error FLW 913 "core too low for two banks"
}

# banks 0 and 1 in the west column, 2 and 3 in the east, even banks south
foreach inst $banks x [list $west_column $west_column $east_column $east_column] \
    y [list $south_row $north_row $south_row $north_row] \
    orientation {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 914 "[$inst getName] lies outside the core"
  }
}

# output registers
# the registers that drive the primitive link are held to the strip between the group and the east
# edge. the detailed placer keeps cells outside the group off the region, so a column along the
# edge is left for the port buffers that placement adds later.
set strip_left [ord::microns_to_dbu [expr {$east_column + $bank_width + $::env(MACRO_ROWS_HALO_X)}]]
set strip_right [ord::microns_to_dbu [expr {$core_right - $::env(PMX_PORT_COLUMN)}]]
set region [odb::dbRegion_create $block output_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_left [$core yMin] $strip_right [$core yMax]
set group [odb::dbGroup_create $region output_registers]

foreach bterm [$block getBTerms] {
  if {![string match pr_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  while {$net != "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^SDFH} $master_name]} {
      $group addInst $driver
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
utl::info FLW 915 "[llength [$group getInsts]] output registers held east of the banks"
