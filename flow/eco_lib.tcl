# The one library of the ECO stages on the routed database (flow/eco*.tcl): loading and
# constraints, snapshots, legalization, incremental and whole-block routes, repair with held nets,
# the write of a stage's results, the markers of sign-off's drc check, threshold-voltage twins,
# slew violators, and the clock tree of the skew rounds. A procedure that two stages use lives
# here and nowhere else.

set ::eco_flow_dir [file dirname [file normalize [info script]]]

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
  utl::info FLW 941 "wires of all $destroyed nets destroyed"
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
    utl::warn FLW 942 "$label: no global route to every pin of $net_name; the net and its driver are held"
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
  utl::info FLW 943 "dont_touch lifted from [llength [lsort -unique $::eco_held_nets]] held nets\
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

# threshold-voltage twins and slew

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

# the clock tree of the skew rounds: the sinks of clk, the tree above them, and their late arrivals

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
