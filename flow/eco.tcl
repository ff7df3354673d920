# ECO round on the routed database: setup and hold repair against the extracted parasitics of the
# routed wires, then an incremental global and detailed route of the nets that the repair touched.
# It runs through the flow's run target in the environment of the routed variant, and writes
# 5_route.odb and 5_route.sdc of the ECO variant into PMX_ECO_RESULTS, where the flow's finish and
# GDS steps take them up (make eco).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set out $::env(PMX_ECO_RESULTS)
file mkdir $out
set block [ord::get_db_block]

# the constraints as after the tree: port budgets on the mean clock arrival, scan_en left free so
# that shift paths are repaired too
set ::clock_tree_built 1
read_sdc $::env(PMX_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# parasitics of the routed wires from flow/eco_extract.tcl, read once for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_input.spef
}

# report_worst_slack takes no corner here, so each figure is the worst over both corners
proc eco_report {label} {
  puts "ECO timing $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
eco_report "before the ECO"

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
lassign [eco_snapshot $block] nets_before cells_before

remove_fillers
global_route -start_incremental

# port buffers
# chain stitching and hold repair after the port buffers leave some ports on nets that also reach
# logic, so each such port gets a buffer of its own next to its pin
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
  set buffer [odb::dbInst_create $block $port_master port_buffer_eco_$port_index]
  set port_net [odb::dbNet_create $block port_net_eco_$port_index]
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

# slew is repaired to 60 ps below the Liberty limit, as margin for the difference between this
# extraction and sign-off's
set_max_transition 260 [current_design]
repair_design -verbose

# repair: setup first, then hold. the flow's 20 ps hold margin covers the gap between its estimated
# parasitics and extracted ones; here the parasitics are extracted, so the margin is 5 ps, which
# keeps the repair off the thousands of scan links that meet hold with less than 20 ps
set hold_margin 5
if {[info exists ::env(PMX_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(PMX_ECO_HOLD_MARGIN)
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_design -verbose

# only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] location orient master status
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# new cells keep a site clear on each side. abutting a flop, a hold buffer can take every access
# point of the flop's scan pins, and the router then stops with DRT-1231.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed, moved or were resized are destroyed and routed again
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
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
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
    incr rerouted
  }
}
utl::info FLW 952 "[dict size $changed_cells] cells moved or resized, wires of $rerouted nets destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

# the router can stop on a pin of a changed net next to changed cells when none of the pin's
# access points lies in the routing window that holds the pin (DRT-1231). destroying that net's
# wires and routing again found a new such pin on each attempt (run route-3), so after the first
# stop every signal wire is destroyed and the block is routed again on its guides.
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} error]} {
  if {![regexp {Pin (\S+) does not have access point} $route_log line pin_name]} {
    error $error
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::warn FLW 954 "no access point on $pin_name, wires of all $destroyed nets destroyed"
  detailed_route {*}$route_args
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file join [file dirname [info script]] eco_port_names.tcl]

write_db $out/5_route.odb
write_sdc $out/5_route.sdc

# timing after the ECO, on the new wires
# extraction comes after the database is written, since it rewrites the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco_output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_output.spef
}
eco_report "after the ECO"
