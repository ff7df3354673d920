# Procedures of the closing ECO round (flow/eco_close.tcl): constraints, a snapshot of the netlist
# and placement, legalization of new and resized cells only, destruction of the wires that a change
# breaks, and the incremental detailed route with its fallback.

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
# destroyed and the route runs again, up to the given number of times; after that every signal wire is destroyed and the block
# is routed again on its guides.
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
      # an incremental route that ends with violations does not converge; routing the whole block
      # again on its guides did in every run so far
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
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::warn FLW 963 "incremental route stopped ($pin_name), wires of all $destroyed nets destroyed"
  tee -variable ::eco_route_log [list detailed_route {*}$route_args]
  set violations [eco_route_violations $::eco_route_log]
  if {$violations > 0} {
    error "the whole-block route ended with $violations violations"
  }
}

# the router's violation count after its last iteration, from its log
proc eco_route_violations {log} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "the detailed route's log gives no violation count"
  }
  return [lindex $counts end]
}
