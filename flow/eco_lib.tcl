# The one library of the ECO stages on the routed database (flow/eco*.tcl): loading and
# constraints, snapshots, legalization, incremental and whole-block routes, repair with held nets,
# the write of a stage's results, the markers of sign-off's drc check, threshold-voltage twins,
# slew violators, and the clock tree of the skew rounds. A procedure that two stages use lives
# here and nowhere else.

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

# what each net connects and where each cell stands, so that only the nets that change are rerouted
proc eco_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return [list $nets $cells]
}

# port buffers
# chain stitching and hold repair after the flow's port buffers leave some ports on nets that also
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

# only new and resized cells move in legalization. new cells keep a site clear on each side:
# abutting a flop, a hold buffer can take every access point of the flop's scan pins.
proc eco_legalize {block cells_before} {
  set held {}
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend new_cells $name
      continue
    }
    lassign [dict get $cells_before $name] location orient master status
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# destroys the wires of every net whose pins changed, or whose cells moved or were resized, and of
# the nets named in extra; returns the number of nets
proc eco_destroy_changed {block nets_before cells_before extra} {
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      continue
    }
    lassign [dict get $cells_before $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient ||
        [[$inst getMaster] getName] ne $master} {
      dict set changed_cells $name 1
    }
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set touched [expr {$name in $extra || ![dict exists $nets_before $name] ||
                       [dict get $nets_before $name] ne $pins}]
    if {!$touched} {
      foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 960 "[dict size $changed_cells] cells moved or resized, wires of $destroyed nets destroyed"
  return $destroyed
}

# the detailed route after an incremental global route. when the router stops on a pin without an
# access point (DRT-1231), the wires of every net on the cells within 2 um of that pin's cell are
# destroyed and the route runs again, up to the given number of times; after that, or after an
# incremental route that ends with violations, the whole block is routed again (eco_route_block).
proc eco_detailed_route {block retries} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  for {set attempt 0} {$attempt <= $retries} {incr attempt} {
    if {![catch {tee -variable ::eco_route_log [list detailed_route {*}$route_args]} error]} {
      set violations [eco_route_violations $::eco_route_log]
      utl::info FLW 961 "detailed route done after $attempt restarts with $violations violations"
      if {$violations == 0} {
        return
      }
      # an incremental route that ends with violations has not converged in any run so far
      set pin_name "no pin"
      break
    }
    if {![regexp {Pin (\S+) does not have access point} $::eco_route_log line pin_name]} {
      error $error
    }
    # names keep their escapes in the database
    set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || $attempt == $retries} {
      break
    }
    # the wires of every net on the cells within 2 um of that cell
    set box [$inst getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set destroyed 0
    foreach near [$block getInsts] {
      set near_box [$near getBBox]
      if {[$near_box xMax] < $x0 || [$near_box xMin] > $x1 || [$near_box yMax] < $y0 ||
          [$near_box yMin] > $y1} {
        continue
      }
      foreach iterm [$near getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    utl::warn FLW 962 "no access point on $pin_name, wires of $destroyed nets within 2 um destroyed"
  }
  # a whole-block route on the incremental global route's guides stalled at 245 violations in
  # route-5 and at 116 in route-9, on M1 and M2 pin shapes; a new global route with the access points
  # of every pin computed again converged in every closing and fixing round
  utl::warn FLW 963 "incremental route stopped ($pin_name), the block is routed again from a new global route"
  eco_route_block $block eco_fallback
}

# the router's violation count after its last iteration, from its log
proc eco_route_violations {log} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "the detailed route's log gives no violation count"
  }
  return [lindex $counts end]
}

# every signal wire is destroyed and the block is routed again, globally and in detail, with the
# flow's layer adjustments and pin access; violations left after the detailed route stop the stage
proc eco_route_block {block label} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 916 "wires of all $destroyed nets destroyed"
  source [file join $::eco_flow_dir pre_global_route.tcl]
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt -verbose
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_$label.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  tee -variable ::eco_route_log [list detailed_route {*}$route_args]
  set violations [eco_route_violations $::eco_route_log]
  if {$violations > 0} {
    error "the whole-block route ended with $violations violations"
  }
}

# repair with held nets: where the global router's route of a net does not reach every pin, the
# resizer stops (RSZ-0074); such a net and its driver are set dont_touch, so that they keep their
# wires and extracted parasitics, and the repair runs again. eco_release_held lifts every such
# dont_touch once the repair is done.
set ::eco_held_nets {}
set ::eco_held_cells {}
proc eco_repair {label command} {
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    if {![catch {tee -variable ::eco_repair_log $command} error]} {
      return
    }
    if {![regexp {RSZ-0074\] .* for pin '(\S+)' and net '(\S+)'} $::eco_repair_log line pin_name net_name]} {
      error $error
    }
    if {$net_name in $::eco_held_nets} {
      error $error
    }
    set_dont_touch [get_nets $net_name]
    set cells [get_cells -of_objects [get_pins $pin_name]]
    set_dont_touch $cells
    lappend ::eco_held_nets $net_name
    lappend ::eco_held_cells {*}[lmap cell $cells {get_full_name $cell}]
    utl::warn FLW 917 "$label: no global route to every pin of $net_name; the net and its driver are held"
  }
  error "$label: stopped after $attempt nets without a global route to every pin"
}

proc eco_release_held {} {
  foreach net_name [lsort -unique $::eco_held_nets] {
    unset_dont_touch [get_nets $net_name]
  }
  foreach cell_name [lsort -unique $::eco_held_cells] {
    unset_dont_touch [get_cells $cell_name]
  }
  utl::info FLW 918 "dont_touch lifted from [llength [lsort -unique $::eco_held_nets]] held nets\
    and [llength [lsort -unique $::eco_held_cells]] cells"
  set ::eco_held_nets {}
  set ::eco_held_cells {}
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

# the results of a stage that changed wires: fill, supply connections, the database and
# constraints, then the extraction of the new wires and timing on them
proc eco_write_routed {block out label} {
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  eco_check_untouched $block
  write_db $out/5_route.odb
  write_sdc $out/5_route.sdc
  # extraction comes after the database is written, since it rewrites the wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/eco_output.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_output.spef
  }
  eco_report "after $label"
}

# the results of a stage that kept every wire: the database and constraints, and the input's
# extraction, which stays valid
proc eco_write_swapped {block out input} {
  eco_check_untouched $block
  write_db $out/5_route.odb
  write_sdc $out/5_route.sdc
  file copy -force $input/eco_output.spef $out/eco_output.spef
}

# markers of sign-off's drc check

# the markers of every failing rule: the items rule/NAME that the drc report lists and that do not
# pass; each marker of those rules in violations.txt names a box. A missing report, a report without
# a deck item that ran, or an unparsed line in violations.txt stops the round.
proc drc_markers {folder} {
  foreach file [list $folder/report.json $folder/drc/violations.txt] {
    if {![file isfile $file]} {
      error "missing $file: run the drc check of sign-off on the input's GDS first"
    }
  }
  set channel [open $folder/report.json]
  set report [read $channel]
  close $channel
  # items read {"name": "rule/NAME", "status": "STATUS", ...}
  if {![regexp {"name":\s*"deck",\s*"status":\s*"pass"} $report]} {
    error "the drc report in $folder has no deck item that ran"
  }
  set rules {}
  foreach {match rule status} [regexp -all -inline {"name":\s*"rule/([^"]+)",\s*"status":\s*"([a-z]+)"} $report] {
    if {$status ne "pass"} {
      lappend rules $rule
    }
  }
  set markers {}
  set channel [open $folder/drc/violations.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 0} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
      close $channel
      error "unparsed line in $folder/drc/violations.txt: $line"
    }
    if {[lindex $line 0] in $rules} {
      lappend markers $line
    }
  }
  close $channel
  utl::info FLW 990 "drc: failing rules [join $rules {, }], [llength $markers] markers"
  return $markers
}

# the placed standard cells whose outline holds the centre of a marker
proc marker_cells {block markers dbu} {
  set cells {}
  foreach marker $markers {
    lassign $marker rule x0 y0 x1 y1
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set found 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isCore] && ![[$inst getMaster] isFiller] &&
          [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
        if {[$inst getName] ni $cells} {
          lappend cells [$inst getName]
        }
        set found 1
      }
    }
    if {!$found} {
      error "drc: no cell under the $rule marker at [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]"
    }
  }
  return $cells
}

# moves a cell by one site to the side where its row has a free site or, failing that, where the
# cells in the way are the narrowest movable ones; returns the names of the cells in the way, which
# the legalizer then places elsewhere. fillers must be gone.
proc move_one_site {block name} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set site_width [[[$inst getMaster] getSite] getWidth]
  set best ""
  foreach step [list $site_width [expr {-$site_width}]] {
    set x0 [expr {$step > 0 ? [$box xMax] : [$box xMin] + $step}]
    set x1 [expr {$x0 + $site_width}]
    set row_found 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
        set row_found 1
      }
    }
    if {!$row_found} {
      continue
    }
    set in_way {}
    set width 0
    set movable 1
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        if {[$other getPlacementStatus] ne "PLACED" || ![[$other getMaster] isCore]} {
          set movable 0
        }
        lappend in_way [$other getName]
        incr width [$other_box getDX]
      }
    }
    if {$movable && ($best eq "" || $width < [lindex $best 1])} {
      set best [list $step $width $in_way]
    }
  }
  if {$best eq ""} {
    error "$name has no side with a free or movable site"
  }
  lassign $best step width in_way
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
  utl::info FLW 991 "$name moved by [expr {$step > 0 ? {+1} : {-1}}] site, in the way: [join $in_way {, }]"
  return $in_way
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
