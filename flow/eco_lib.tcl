# The library of the two ECO stages on the routed database (flow/eco_timing.tcl, flow/eco_trim.tcl)
# and of the port buffers after the global route (flow/post_global_route.tcl): loading and
# constraints, port buffers, the write of a stage's results, slew and capacitance violators, and
# threshold-voltage twins for setup, slew and hold. The clock tree's procedures are in
# flow/clock_lib.tcl. A procedure that two scripts use lives in one of the two and nowhere else.

set ::eco_flow_dir [file dirname [file normalize [info script]]]
source [file join $::eco_flow_dir clock_lib.tcl]

# the constraints as after the tree: port budgets on the mean clock arrival, scan_en left free so
# that shift paths are repaired too
proc eco_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PMX_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

# report_worst_slack takes no corner here, so each figure is the worst over both corners
proc eco_report {label} {
  puts "ECO timing $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# loads the routed database of the stage's input with the constraints, reads the routed wires'
# parasitics once for each corner, and reports timing before the stage
proc eco_load {spef label} {
  load_design 5_route.odb 5_route.sdc
  eco_constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  eco_report "before $label"
}

# port buffers
# scan stitching and hold repair after the flow's port buffers leave some ports on nets that also
# reach logic, so each such port gets a BUFx2 of its own next to its pin, named port_buffer_TAG_N on
# the net port_net_TAG_N; the callers legalize and route it
proc eco_port_buffers {block tag} {
  set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  set port_index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 0 || [lsearch -glob $masters TIE*] >= 0} {
      continue
    }
    if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $port_master port_buffer_${tag}_$port_index]
    set port_net [odb::dbNet_create $block port_net_${tag}_$port_index]
    incr port_index
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 953 "port [$bterm getName] buffered by [$buffer getName]"
  }
  return $port_index
}

# no stage leaves a dont_touch behind: a held cell or net would bar the next stage's repair from
# the path through it
proc eco_check_untouched {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held "cell [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held "net [$net getName]"
    }
  }
  if {[llength $held] > 0} {
    error "[llength $held] objects keep a dont_touch: [join [lrange $held 0 19] {, }]"
  }
}

# the results of a stage that kept every wire: the database and constraints, and the input's
# extraction, which stays valid
proc eco_write_swapped {block out input} {
  eco_check_untouched $block
  write_db $out/5_route.odb
  write_sdc $out/5_route.sdc
  file copy -force $input/eco_output.spef $out/eco_output.spef
}

# pins over a limit at either corner, from the checker's report; a line of the report that is
# neither a header nor a pin is an error
proc check_violators {check title} {
  tee -variable report [list report_check_types -$check -violators]
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq $title || [string match Pin* $line] || [string match ---* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line match pin]} {
      error "unparsed line in the $title report: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  return [check_violators max_slew "max slew"]
}

# pins over their Liberty capacitance limit
proc capacitance_violators {} {
  return [check_violators max_capacitance "max capacitance"]
}

# timing rounds on the routed wires: threshold-voltage twins keep every wire

# a cell of the timer that a swap round may give another master: a standard cell that exists in
# the database, holds no dont_touch and has no pin on a clock net (the clock tree keeps its cells)
proc swappable {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the cells of every path that misses setup by less than margin ps take the SLVT twin of their
# master, in rounds until one swaps nothing; the clock tree keeps its cells. Returns the swaps as
# lines "cell old new".
proc setup_vt_swaps {margin} {
  set swapped {}
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 \
                 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set count 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        # the cell is taken from the timer's object, never looked up by name (db_inst)
        set cell [get_cells -of_objects $pin]
        set inst [db_inst $cell]
        # the clock tree keeps its cells
        if {![swappable $inst]} {
          continue
        }
        set twin [slvt_twin [$inst getMaster]]
        if {$twin eq ""} {
          continue
        }
        lappend swapped "[$inst getName] [[$inst getMaster] getName] $twin"
        replace_cell $cell $twin
        incr count
      }
    }
    utl::info FLW 978 "round $round: [llength $paths] endpoints under the margin, $count cells swapped to SLVT"
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# the driver of every net with a pin over select_slew ps at either corner takes the SLVT twin of its
# master, in passes until one swaps nothing; the pins that the last pass finds over the level are
# listed with the reason why their driver stays: a net driven by a port or a macro, a held cell, a
# cell without a twin, or a driver that is SLVT already. Returns the swaps as lines.
proc slew_vt_swaps {select_slew} {
  set swapped {}
  set swapped_cells [dict create]
  for {set pass 0} {$pass < 5} {incr pass} {
    set count 0
    set left {}
    set pass_cells [dict create]
    foreach pin [slew_violators $select_slew] {
      set net [get_nets -of_objects [get_pins $pin]]
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $drivers] != 1} {
        lappend left "$pin (net [get_full_name $net] has no single driving cell pin)"
        continue
      }
      set cell [get_cells -of_objects $drivers]
      set inst [db_inst $cell]
      set master [$inst getMaster]
      if {[dict exists $pass_cells [$inst getName]]} {
        continue
      }
      dict set pass_cells [$inst getName] 1
      if {[dict exists $swapped_cells [$inst getName]]} {
        lappend left "$pin (driver [get_full_name $cell] took its SLVT twin in an earlier pass)"
        continue
      }
      if {[$master isBlock] || [$inst isDoNotTouch] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        lappend left "$pin (driver [get_full_name $cell] is a macro, held, or drives a clock net)"
        continue
      }
      set twin [slvt_twin $master]
      if {$twin eq ""} {
        lappend left "$pin (driver [get_full_name $cell] [$master getName] has no usable SLVT twin)"
        continue
      }
      lappend swapped "[get_full_name $cell] [$master getName] $twin for $pin"
      dict set swapped_cells [$inst getName] 1
      replace_cell $cell $twin
      incr count
    }
    utl::info FLW 970 "pass $pass: $count drivers swapped to SLVT"
    if {$count == 0} {
      break
    }
  }
  foreach line [lsort -unique $left] {
    utl::warn FLW 971 "over $select_slew ps and left: $line"
  }
  return $swapped
}

# the cells of every path that misses hold by less than margin ps take a slower twin of their
# master (RVT, then LVT, for SLVT; RVT for LVT), one cell at a time from the endpoint back, where the
# worst setup slack over both corners stays at or above setup_limit and the path gains; flops and
# the clock tree keep their cells. Returns the swaps as lines "cell old new".
proc hold_vt_swaps {margin setup_limit} {
  set swapped {}
  for {set round 0} {$round < 5} {incr round} {
    # each path's endpoint and cells are read before any change: a swap, or a later search,
    # leaves the timer's path objects stale
    set work {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 \
                    -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {$cell ni $cells} {
          lappend cells $cell
        }
      }
      lappend work [list [get_property $path endpoint] $cells]
    }
    if {[llength $work] == 0} {
      break
    }
    set count 0
    foreach item $work {
      lassign $item endpoint cells
      foreach cell [lreverse $cells] {
        set slack [get_property $endpoint slack_min]
        if {$slack >= $margin} {
          break
        }
        set inst [db_inst $cell]
        if {![swappable $inst] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        set original [[$inst getMaster] getName]
        foreach twin [slower_twins [$inst getMaster]] {
          replace_cell $cell $twin
          if {[get_property $endpoint slack_min] > $slack && [worst_setup] >= $setup_limit} {
            lappend swapped "[$inst getName] $original $twin"
            incr count
            break
          }
          replace_cell $cell $original
        }
      }
    }
    utl::info FLW 974 "hold round $round: [llength $work] endpoints under $margin ps, $count cells swapped to a slower twin"
    if {$count == 0} {
      break
    }
  }
  return $swapped
}
