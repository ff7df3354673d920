# Fixing ECO round on the routed database of the threshold-voltage round (flow/eco_vt.tcl):
#  - every net with a pin over the slew limit less a margin, or over its capacitance limit, at
#    either corner, on the routed wires' parasitics, is repaired by the resizer (buffers and driver
#    sizes), with every other net held;
#  - a cell under a marker of a failing V1 rule of sign-off's drc check on the threshold-voltage
#    round's GDS moves by one site: each such marker so far lay between a via that the router put
#    on the cell's pin and a via of the cell's own layout, and the router's access points on a pin
#    follow the cell's offset from the M1 tracks, which one site (54 nm, one and a half tracks)
#    changes;
#  - setup and hold are repaired with a margin;
# then every signal wire is routed again from a new global route. It runs through the flow's run target
# in the environment of the threshold-voltage variant and writes 5_route.odb and 5_route.sdc of the
# fixing variant into PMX_ECO_RESULTS, where the flow's finish and GDS steps take them up
# (make eco-fix). PMX_ECO_INPUT names the threshold-voltage round's results, PMX_ECO_DRC the
# sign-off folder of the drc run on its GDS.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
set input $::env(PMX_ECO_INPUT)
file mkdir $out

eco_load $input/eco_output.spef "the fixing round"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slew limits in ps, the unit of the constraints. the Liberty limit of the cells is 320 ps; a net is
# repaired when a pin reads more than 280 ps, and the resizer works to 240 ps, since its estimate of
# a new net's wire is shorter than the routed wire
set slew_limit 320
set select_slew 280
set repair_slew 240

set pins [slew_violators $slew_limit]
utl::info FLW 992 "[llength $pins] pins over the $slew_limit ps limit"
set targets {}
foreach pin [slew_violators $select_slew] {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {$net ni $targets} {
    lappend targets $net
  }
}
utl::info FLW 993 "[llength $targets] nets with a pin over $select_slew ps: [join $targets {, }]"

# capacitance
# the routed wire of a net can be longer than the estimate that the flow's repair saw, so a net
# over its driver's limit is repaired to 20% under it, which the whole-block route below keeps
set cap_margin 20
set cap_nets {}
foreach pin [capacitance_violators] {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {$net ni $cap_nets} {
    lappend cap_nets $net
  }
  if {$net ni $targets} {
    lappend targets $net
  }
}
utl::info FLW 998 "[llength $cap_nets] nets over their capacitance limit: [join $cap_nets {, }]"

# the V1 markers of the drc check and the cells under them
set markers [drc_markers $::env(PMX_ECO_DRC)]
set v1_markers {}
foreach marker $markers {
  if {[string match V1.* [lindex $marker 0]]} {
    lappend v1_markers $marker
  } else {
    utl::warn FLW 994 "drc marker [join $marker { }] is not on V1 and is left to sign-off"
  }
}

# the netlist and placement before any change; from here the global router follows every change
remove_fillers
lassign [eco_snapshot $block] nets_before cells_before
global_route -start_incremental

# eco_legalize holds every cell that was PLACED with the same master; the cells in the way of a
# moved cell are given up to the legalizer by marking them as moved in its copy of the snapshot
set cells_legalize $cells_before
foreach name [marker_cells $block $v1_markers $dbu] {
  foreach other [move_one_site $block $name] {
    dict set cells_legalize $other [lreplace [dict get $cells_legalize $other] 3 3 MOVED]
  }
}

# the resizer sees only the selected nets: every other net is held
if {[llength $targets] > 0} {
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $targets]
  set_max_transition $repair_slew [current_design]
  repair_design -cap_margin $cap_margin -verbose
  unset_dont_touch [get_nets *]
}

# the block is routed again as a whole below, which moved setup and hold by about 10 ps from the
# repair in route-4 and route-5; setup and hold are repaired first with that margin, as in the
# closing round. where the global router's route of a net does not reach every pin, the resizer
# stops (RSZ-0074); such a net and its driver are held for the repair (eco_repair), and the hold is
# lifted before the route.
set setup_margin 10
set hold_margin 10
set_max_transition $slew_limit [current_design]
eco_repair setup [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose]
eco_repair hold [list repair_timing -hold -hold_margin $hold_margin -verbose]
eco_release_held

eco_legalize $block $cells_legalize
eco_report "after the repair, new nets estimated"
if {[env_var_exists_and_non_empty PMX_ECO_DRY_RUN]} {
  exit 0
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt

# the whole block is routed again, from a new global route, as in the closing round. an
# incremental detailed route of the changed nets on this database stopped on DRT-1231 at
# u_lane0.g_entry[0].first[16]/SE, a pin of a net that no change touched (the same pin as on
# route-4's database); after that cell's nets were destroyed, it stopped again at
# u_lane0.g_entry[5].second[47]/SE, and computing every pin's access points first changed nothing
# (run route-6). so every signal wire is destroyed, and the guides come from a new global route
# with the flow's pin access and layer adjustments.
eco_route_block $block eco_fix
set_max_transition $slew_limit [current_design]
eco_write_routed $block $out "the fixing round"
set pins [slew_violators $slew_limit]
utl::info FLW 995 "[llength $pins] pins over the $slew_limit ps limit after the round"
set pins [capacitance_violators]
utl::info FLW 999 "[llength $pins] pins over their capacitance limit after the round"
