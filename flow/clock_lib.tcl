# The library of the clock tree, which the clock-tree stage (flow/post_cts.tcl) and the ECO stages
# (flow/eco_lib.tcl) share: worst slack, threshold-voltage twins, the sinks and cells of the tree of
# clk with their late arrivals, the swaps that slow early branches, and the port registers.

# worst slack over both corners, in ps
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# the database instance of a cell of the timer; the timer's names lack the escapes of the database
# names (u_setup.seed_8[9] against u_setup.seed_8\[9\]), so cells are never looked up by name
proc db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

# threshold-voltage twins

# the twins of a master at the threshold voltages given (SL, L, R), in that order: NAME_ASAP7_75t_X
# where the library has it, which must have the same size and pin shapes (an error otherwise)
proc vt_twins {master vts} {
  set db [ord::get_db]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name match stem own]} {
    return {}
  }
  set twins {}
  foreach vt $vts {
    if {$vt eq $own} {
      continue
    }
    set twin [$db findMaster ${stem}$vt]
    if {$twin eq "NULL" || [llength [get_lib_cells -quiet ${stem}$vt]] == 0} {
      continue
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      error "$name and ${stem}$vt differ in size"
    }
    foreach mterm [$master getMTerms] {
      set other [$twin findMTerm [$mterm getName]]
      set box [$mterm getBBox]
      set other_box [expr {$other eq "NULL" ? "" : [$other getBBox]}]
      if {$other eq "NULL" || [$box xMin] != [$other_box xMin] || [$box yMin] != [$other_box yMin] ||
          [$box xMax] != [$other_box xMax] || [$box yMax] != [$other_box yMax]} {
        error "$name and ${stem}$vt differ at pin [$mterm getName]"
      }
    }
    lappend twins ${stem}$vt
  }
  return $twins
}

# the SLVT twin of an RVT or LVT master, or "" when there is none or it may not be used
proc slvt_twin {master} {
  if {![regexp {_ASAP7_75t_(R|L)$} [$master getName]]} {
    return ""
  }
  set twin [lindex [vt_twins $master SL] 0]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$twin ne "" && [string match $pattern $twin]} {
      return ""
    }
  }
  return $twin
}

# the slower twins of an SLVT or LVT master, slowest first: NAME_SL becomes NAME_R or NAME_L, and
# NAME_L becomes NAME_R; the platform bars clock gates from the resizer (DONT_USE_CELLS), but a gate
# that the tree already has may take its twin, so that list is not read here
proc slower_twins {master} {
  if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
    return [vt_twins $master {R L}]
  }
  if {[regexp {_ASAP7_75t_L$} [$master getName]]} {
    return [vt_twins $master {R}]
  }
  return {}
}

# the clock tree, for the clock-tree stage and the clock trim: the sinks of clk, the tree above
# them, and their late arrivals

# target spread of the sinks' late arrivals at the slow corner, in ps, with the constraints' 5%
# derates; these add about 5% of the arrival to each, and early and late slews a few ps more, so
# that 70 ps here stands for about 72 ps of skew without them (scripts/clock_insertion.tcl)
proc skew_target_spread {} {
  return 70.0
}

# every scan flop, every clock gate and the four bank clock pins on clk, as in
# scripts/clock_insertion.tcl
proc clock_sinks {block} {
  set sink_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^SDFH} [$master getName]] || [regexp {^ICG} [$master getName]]} {
      set pin_name CLK
    } elseif {[$master isBlock]} {
      set pin_name clk
    } else {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {[llength $pin] == 0} {
      error "[$inst getName] has no $pin_name pin in timing"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      error "[$inst getName]/$pin_name has no clock"
    }
    if {[get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    lappend sink_pins $pin
  }
  utl::info FLW 980 "[llength $sink_pins] sinks of clk"
  return $sink_pins
}

proc input_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

# the buffer or clock gate that drives a pin's net, or ""
proc tree_driver {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $drivers]
  if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
    return ""
  }
  return $cell
}

# the tree above the sinks, as a dict: cell_of (name to cell), below (name to the sinks under the
# cell), chain_of (name to the cells from it up to the root) and order (names, top down)
proc clock_tree {sink_pins} {
  set below [dict create]
  set cell_of [dict create]
  set chain_of [dict create]
  foreach pin $sink_pins {
    set cell [tree_driver $pin]
    set climb {}
    while {$cell ne ""} {
      set name [get_full_name $cell]
      if {[dict exists $chain_of $name]} {
        break
      }
      dict set cell_of $name $cell
      lappend climb $name
      set input_pin [expr {[regexp {^ICG} [get_property $cell ref_name]] ? "CLK" : "A"}]
      set cell [tree_driver [input_of $cell $input_pin]]
    }
    # the cells climbed here lie under the first one already known, or under the clock port
    set above [expr {$cell eq "" ? {} : [dict get $chain_of [get_full_name $cell]]}]
    foreach name [lreverse $climb] {
      set above [linsert $above 0 $name]
      dict set chain_of $name $above
    }
    set leaf [tree_driver $pin]
    if {$leaf ne ""} {
      foreach name [dict get $chain_of [get_full_name $leaf]] {
        dict lappend below $name $pin
      }
    }
  }
  set order {}
  dict for {name chain} $chain_of {
    lappend order [list [llength $chain] $name]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -index 1 $order]] {lindex $entry 1}]
  utl::info FLW 981 "[dict size $below] buffers and gates above the sinks"
  return [dict create below $below cell_of $cell_of chain_of $chain_of order $order]
}

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc range_of {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set value [late $pin]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list $low $high]
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Slows, top down, each cell of the tree with a sink under the floor, by its slower twin: a whole
# branch moves before its leaves do, in passes until one swaps nothing. A swap stays where the
# latest sink under the cell stays under the latest arrival less 1 ps, its clock slew rises by at
# most 10 ps and not above slew_cap, and the worst setup and hold slack over both corners stay at or
# above their limits. Returns a dict: swaps (cell, old master, new master, text) and refused (cell
# to the reason of its last refusal).
proc skew_swaps {tree floor latest setup_limit hold_limit slew_cap} {
  set below [dict get $tree below]
  set cell_of [dict get $tree cell_of]
  set latest_guard 1.0
  set slew_step 10.0
  set swaps {}
  set refused [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach name [dict get $tree order] {
      set pins [dict get $below $name]
      lassign [range_of $pins] low high
      if {$low >= $floor} {
        continue
      }
      set cell [dict get $cell_of $name]
      set inst [db_inst $cell]
      if {[$inst isDoNotTouch]} {
        continue
      }
      set master [$inst getMaster]
      set original [$master getName]
      set slew_before [worst_slew $pins]
      # a small step first where the sinks lack only a few ps
      set twins [slower_twins $master]
      if {$floor - $low <= 6.0} {
        set twins [lreverse $twins]
      }
      foreach twin $twins {
        replace_cell $cell $twin
        lassign [range_of $pins] new_low new_high
        set reason ""
        if {$new_high > $latest - $latest_guard} {
          set reason [format "latest sink below it %.1f ps" $new_high]
        } elseif {[worst_slew $pins] > min($slew_cap, $slew_before + $slew_step)} {
          set reason [format "clock slew %.1f ps" [worst_slew $pins]]
        } else {
          set setup [worst_setup]
          set hold [worst_hold]
          if {$setup < $setup_limit} {
            set reason [format "setup %.1f ps" $setup]
          } elseif {$hold < $hold_limit} {
            set reason [format "hold %.1f ps" $hold]
          }
        }
        if {$reason eq ""} {
          lappend swaps [list $name $original $twin [format "%s %s %s, %d sinks from %.1f-%.1f to\
            %.1f-%.1f ps" $name $original $twin [llength $pins] $low $high $new_low $new_high]]
          incr count
          break
        }
        replace_cell $cell $original
        dict set refused $name "$twin: $reason"
      }
    }
    utl::info FLW 983 "pass $pass: $count cells swapped"
    if {$count == 0} {
      break
    }
  }
  return [dict create swaps $swaps refused $refused]
}


# Port registers of clk: the registers reached from a data input through logic, and those that
# reach a data output. Port budgets are set on the mean clock arrival of these registers, so a port
# register whose clock comes more than late_ps after that mean leaves its leaf buffer (clkbuf_depth_*,
# flow/post_cts.tcl), or its clock gate leaves it, for the net above.

proc clocked {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[regexp {^(clk|clk_cfg|rst_n|rst_cfg_n|scan_)} $port] || $net eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo] > 0} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne [expr {$input ? "INPUT" : "OUTPUT"}]} {
          continue
        }
        if {[clocked $inst]} {
          dict set registers [$inst getName] $port
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next getIoType] eq [expr {$input ? "OUTPUT" : "INPUT"}] && [$next getNet] ne "NULL" &&
              ![[$next getNet] isSpecial]} {
            lappend todo [$next getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      return $other
    }
  }
  return NULL
}


proc port_registers_off_leaves {block late_ps} {
  set arrivals [dict create]
  dict for {name port} [port_registers $block] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq ""} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "clk"} {
      continue
    }
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  if {[dict size $arrivals] == 0} {
    error "no port register of clk found"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  utl::info FLW 966 "[dict size $arrivals] port registers of clk, mean clock arrival [format %.1f $mean] ps"

  # a late register's clock comes from a gate or a leaf buffer; where a leaf buffer of the tree step
  # (clkbuf_depth_*) drives the gate or the register, the gate or register moves to its input net
  set moved [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival - $mean <= $late_ps} {
      continue
    }
    set sink [[$block findInst $name] findITerm CLK]
    set driver [clock_driver $sink]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm CLK]
      set driver [clock_driver $sink]
    }
    set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    if {[dict exists $moved $sink_name]} {
      continue
    }
    if {$driver eq "NULL" || ![string match clkbuf_depth_* [[$driver getInst] getName]]} {
      utl::warn FLW 967 "$name is [format %.1f [expr {$arrival - $mean}]] ps late and has no leaf buffer to leave"
      continue
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    $sink disconnect
    $sink connect $upstream
    dict set moved $sink_name [$upstream getName]
    utl::info FLW 968 "$name [format %.1f [expr {$arrival - $mean}]] ps late: $sink_name moved to [$upstream getName]"
  }
  utl::info FLW 969 "[dict size $moved] clock pins moved off their leaf buffers"
}
