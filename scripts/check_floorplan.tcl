set project [file normalize [file join [file dirname [info script]] ..]]
set results $project/build/flow/results/asap7/pmx/base
set config $project/flow/config.mk
set floorplan_db $results/2_1_floorplan.odb
set placed_db $results/3_place.odb
foreach {variable name} {PMX_CONFIG config PMX_FLOORPLAN_DB floorplan_db PMX_DB placed_db} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

# targets
set target_utilization 48.0
set utilization_tolerance 1.0
set target_aspect 1.6
set aspect_tolerance 0.02
set minimum_channel 20.0
set tap_pitch 25.0
set top_layer M7
set sides {
  west  {vl_* fl_*}
  east  {pr_*}
  south {cfg_* scan_* clk clk_cfg rst_n rst_cfg_n}
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# flow settings
set settings {}
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  global settings config
  if {![dict exists $settings $name]} {
    fail "$name is not set in $config"
    return ""
  }
  return [dict get $settings $name]
}

if {[setting MAX_ROUTING_LAYER] eq $top_layer} {
  pass "MAX_ROUTING_LAYER $top_layer"
} else {
  fail "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not $top_layer"
}
if {[setting CORE_UTILIZATION] == $target_utilization} {
  pass "CORE_UTILIZATION $target_utilization"
} else {
  fail "CORE_UTILIZATION is '[setting CORE_UTILIZATION]', not $target_utilization"
}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]

foreach file [list $floorplan_db $placed_db] {
  if {![file exists $file]} {
    fail "$file not found"
    exit 1
  }
}

# utilization after the scan swap, at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
  pass [format "utilization %.2f%% at the floorplan" $utilization]
} else {
  fail [format "utilization %.2f%% at the floorplan, target %.1f%% +- %.1f" \
    $utilization $target_utilization $utilization_tolerance]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $target_aspect) <= $aspect_tolerance} {
  pass [format "core aspect %.3f" $aspect]
} else {
  fail [format "core aspect %.3f, target %.2f" $aspect $target_aspect]
}
odb::dbDatabase_destroy $floorplan

# placed design
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 4} {
  fail "expected four banks, found [llength $banks]"
  exit 1
}

# bank group
# the pin edge of each bank is found from its signal pins, so a wrong orientation shows as a pin edge
# facing away from the channel
set group_left [$core xMax]
set group_right [$core xMin]
foreach inst $banks {
  set box [$inst getBBox]
  set group_left [expr {min($group_left, [$box xMin])}]
  set group_right [expr {max($group_right, [$box xMax])}]
}
set group_middle [expr {($group_left + $group_right) / 2}]

set west_edge {}
set east_edge {}
foreach inst $banks {
  set name [$inst getName]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    set position [$iterm getAvgXY]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [lindex $position 0]} {
      lappend pin_x [lindex $position 1]
    }
  }
  set pins_east [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > $centre}]
  if {$centre < $group_middle} {
    lappend west_edge [$box xMax]
    set faces_channel $pins_east
  } else {
    lappend east_edge [$box xMin]
    set faces_channel [expr {!$pins_east}]
  }
  if {$faces_channel} {
    pass "$name [$inst getOrient], pins face the channel"
  } else {
    fail "$name [$inst getOrient], pins face away from the channel"
  }

  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set south_gap [um [expr {[$box yMin] - [$core yMin]}]]
  set north_gap [um [expr {[$core yMax] - [$box yMax]}]]
  if {min($south_gap, $north_gap) >= $row_height} {
    fail "$name is not flush with the north or south core edge"
  }
}
if {[llength $west_edge] != 2 || [llength $east_edge] != 2} {
  fail "the banks do not form two columns"
} else {
  set channel [um [expr {[tcl::mathfunc::min {*}$east_edge] - [tcl::mathfunc::max {*}$west_edge]}]]
  if {$channel >= $minimum_channel} {
    pass [format "channel %.2f um" $channel]
  } else {
    fail [format "channel %.2f um, at least %.1f needed" $channel $minimum_channel]
  }
}
set east_strip [um [expr {[$core xMax] - $group_right}]]
set west_area [um [expr {$group_left - [$core xMin]}]]
if {$east_strip < $west_area} {
  pass [format "group at the east end, %.2f um from the core edge" $east_strip]
} else {
  fail "the bank group is not at the east end"
}

# rows and keep-outs
set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $tap_pitch} {
    incr short_rows
  }
}
if {$short_rows == 0} {
  pass "no row shorter than $tap_pitch um"
} else {
  fail "$short_rows rows shorter than $tap_pitch um"
}

set halo_dx [ord::microns_to_dbu $halo_x]
set halo_dy [ord::microns_to_dbu $halo_y]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach bank $banks {
    set keep_out [$bank getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo_dx && [$box xMin] < [$keep_out xMax] + $halo_dx &&
        [$box yMax] > [$keep_out yMin] - $halo_dy && [$box yMin] < [$keep_out yMax] + $halo_dy} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] is inside the keep-out of [$bank getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs of $halo_x x $halo_y um clear"
}

# pins
proc side_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name on [$layer getName], above $top_layer"
      }
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {[$layer getName] ne $top_layer} {
          fail "supply pin $name on [$layer getName], not $top_layer"
        }
        continue
      }
      set expected ""
      dict for {side patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set expected $side
          }
        }
      }
      set actual [side_of $box $die]
      if {$expected eq ""} {
        fail "pin $name has no side"
      } elseif {$actual ne $expected} {
        incr misplaced
        fail "pin $name on the $actual edge, not $expected"
      }
    }
  }
}
if {$misplaced == 0} {
  pass "pins on their sides"
}

# clock pin
# bank 0 covers the middle of the south edge, so clk may stand up to 20 um from it
set clock_box [[$block findBTerm clk] getBBox]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $die_middle)}]]
if {$clock_offset <= 20.0} {
  pass "clk [format %.1f $clock_offset] um from the middle of the south edge"
} else {
  fail "clk [format %.1f $clock_offset] um from the middle of the south edge, more than 20"
}

# scan
# repair buffers may stand between scan_en and the flops, so each enable is traced back through them
proc source_port {net} {
  set seen 0
  while {$net != "NULL" && $seen < 64} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return ""
}

set scan_flops 0
set plain_flops 0
set loose_enables 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master_name]} {
    incr scan_flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_enables
      if {$loose_enables <= 5} {
        fail "[$inst getName] SE is not on scan_en"
      }
    }
  } elseif {[regexp {^ICG} $master_name]} {
    incr clock_gates
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_enables
      fail "clock gate [$inst getName] SE is not on scan_en"
    }
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "[$inst getName] is a $master_name, not a scan flop"
    }
  }
}
if {$plain_flops == 0 && $loose_enables == 0 && $scan_flops > 0} {
  pass "$scan_flops scan flops and $clock_gates clock gates, every SE on scan_en"
} elseif {$scan_flops == 0} {
  fail "no scan flops"
}

# scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# chains are followed through buffers and inverters as well, because repair and hold fixing can put
# them on the scan wires
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net == "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

set chain_position [dict create]
set chains {}
set broken_chains 0
for {set k 0} {$k < 8} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set chain {}
  lappend chains {}
  if {$scan_in == "NULL" || [$block findBTerm "scan_out\[$k\]"] == "NULL"} {
    fail "scan_in\[$k\] or scan_out\[$k\] is missing"
    incr broken_chains
    continue
  }
  set net [$scan_in getNet]
  set where "scan_in\[$k\]"
  set complete 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $k: $where feeds [llength $loads] scan loads, not one"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$k\]"} {
        fail "chain $k ends on $load"
        break
      }
      set complete 1
      break
    }
    set name [$load getName]
    if {[dict exists $chain_position $name]} {
      fail "chain $k: $name already stands in chain [lindex [dict get $chain_position $name] 0]"
      break
    }
    dict set chain_position $name [list $k [llength $chain]]
    lappend chain $load
    set net [[$load findITerm QN] getNet]
    set where $name
  }
  if {!$complete} {
    incr broken_chains
  }
  lset chains $k $chain
}
if {$broken_chains == 0} {
  pass "8 scan chains from scan_in to scan_out"
}

set unchained 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $chain_position [$inst getName]]} {
    incr unchained
    if {$unchained <= 5} {
      fail "[$inst getName] is in no scan chain"
    }
  }
}
if {$unchained == 0 && $scan_flops > 0} {
  pass "every scan flop in exactly one chain"
} elseif {$unchained > 5} {
  fail "$unchained scan flops in no chain"
}

# chains 0 to 6 on clk, chain 7 on clk_cfg
set core_lengths {}
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  set clock [expr {$k < 7 ? "clk" : "clk_cfg"}]
  set foreign 0
  foreach flop $chain {
    if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} {
      incr foreign
    }
  }
  if {$foreign > 0} {
    fail "chain $k: $foreign of [llength $chain] flops not clocked by $clock"
  }
  if {$k < 7} {
    lappend core_lengths [llength $chain]
  }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest <= 1 && $shortest > 0} {
  pass "chains 0 to 6 hold $shortest to $longest flops, chain 7 holds [llength [lindex $chains 7]]"
} else {
  fail "chains 0 to 6 hold $shortest to $longest flops"
}

# synchronizers
# a synchronizer flop is named path.stage\[bit\]\[stage\], or path.stage\[stage\] for one bit
set lanes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^SDFH} [[$inst getMaster] getName]] &&
      [regexp {^(.+)\.stage((?:\\?\[[0-9]+\\?\])+)(\$.*)?$} $name -> path indices]} {
    set indices [regexp -all -inline {[0-9]+} $indices]
    dict set lanes [join [list $path {*}[lrange $indices 0 end-1]] /] [lindex $indices end] $name
  }
}
set misplaced_stages 0
dict for {lane stages} $lanes {
  set previous ""
  for {set stage 0} {$stage < [dict size $stages]} {incr stage} {
    if {![dict exists $stages $stage] || ![dict exists $chain_position [dict get $stages $stage]]} {
      incr misplaced_stages
      fail "synchronizer $lane stage $stage is missing or in no chain"
      break
    }
    lassign [dict get $chain_position [dict get $stages $stage]] k position
    if {$stage > 0 && [list $k $position] ne [list [lindex $previous 0] [expr {[lindex $previous 1] + 1}]]} {
      incr misplaced_stages
      fail "synchronizer $lane stage $stage does not follow stage [expr {$stage - 1}]"
    }
    if {$stage == 0 && $position == [llength [lindex $chains $k]] - 1} {
      incr misplaced_stages
      fail "chain $k ends on the first stage of synchronizer $lane"
    }
    set previous [list $k $position]
  }
}
if {[dict size $lanes] == 0} {
  fail "no synchronizer flops found"
} elseif {$misplaced_stages == 0} {
  pass "[dict size $lanes] synchronizers in stage order, none ending a chain on its first stage"
}

# output registers
set west_registers 0
foreach bterm [$block getBTerms] {
  if {![string match pr_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set register ""
  for {set step 0} {$step < 8 && $net != "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name]} {
      set register $inst
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$register eq ""} {
    puts "note: [$bterm getName] is driven by logic, not straight from a register"
    continue
  }
  lassign [$register getLocation] x y
  if {$x < $group_right} {
    incr west_registers
    if {$west_registers <= 5} {
      fail "output register [$register getName] for [$bterm getName] is west of the bank group"
    }
  }
}
if {$west_registers == 0} {
  pass "output registers east of the bank group"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
