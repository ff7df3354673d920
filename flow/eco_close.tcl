# Closing ECO round on the routed database of the first ECO round (flow/eco.tcl):
#  - port registers of clk whose clock arrives late are taken off their leaf buffer,
#  - the wires at the drc deck's markers from sign-off of the first round's GDS are routed again,
#  - setup and hold are repaired against the routed wires' parasitics with a margin,
# then every signal wire is routed again from a new global route. It runs through the flow's run target in
# the environment of the first round's variant and writes 5_route.odb and 5_route.sdc of the closing
# variant into PMX_ECO_RESULTS, where the flow's finish and GDS steps take them up (make eco-close).
# PMX_ECO_DRC names the sign-off folder of the drc run on the first round's GDS.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
file mkdir $out

eco_load $out/eco_input.spef "the closing round"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# margins for the difference between this extraction and the one after the route: the first
# round's whole-block route moved setup by 9.7 ps and hold by 8.7 ps from its repair (run route-4)
set setup_margin 10
set hold_margin 10
# a port register this far after the mean of the port registers is taken off its leaf buffer; the
# limit is 50 ps, and the flow's arrivals at the slow corner include the 5% late derate
set port_late_ps 40

# drc markers
# the failing rules' markers come from the library (drc_markers); the signal nets with a shape of
# the rule's layer within 50 nm of a marker are routed again
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  if {[$shape getTechVia] ne "NULL"} {
    return [[[[$shape getTechVia] getTopLayer] getLowerLayer] getName]
  }
  return [[[[$shape getVia] getTopLayer] getLowerLayer] getName]
}

proc drc_nets {block markers dbu} {
  if {[llength $markers] == 0} {
    return {}
  }
  set boxes {}
  foreach marker $markers {
    lassign $marker rule x0 y0 x1 y1
    # the rule's layer is its name's first field, V1 for V1.S.2
    set layer [lindex [split $rule .] 0]
    lappend boxes [list $layer [expr {round($x0 * $dbu) - 50}] [expr {round($y0 * $dbu) - 50}] \
                     [expr {round($x1 * $dbu) + 50}] [expr {round($y1 * $dbu) + 50}]]
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 &&
              [$shape yMax] >= $y0 && [shape_layer $shape] eq $layer} {
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  set names [dict keys $nets]
  utl::info FLW 965 "drc: wires of [llength $names] nets at the markers: [join $names {, }]"
  if {[llength $names] < [llength $markers] / 2} {
    error "drc: [llength $markers] markers, but only [llength $names] nets have a shape of the rule's layer at them"
  }
  return $names
}

# the whole-block route below routes these nets again with every other one; they are listed so
# that the log names the nets at the markers
set drc_nets [drc_nets $block [drc_markers $::env(PMX_ECO_DRC)] $dbu]

# the netlist and placement before any change; from here the global router follows every change
remove_fillers
lassign [eco_snapshot $block] nets_before cells_before
global_route -start_incremental

# port registers of clk (flow/clock_lib.tcl): a late one leaves its leaf buffer
port_registers_off_leaves $block $port_late_ps

# repair: setup first, then hold; slew is repaired to 60 ps below the Liberty limit
set_max_transition 260 [current_design]
# on the first round's database the global router takes some nets' routes from wires that reach
# only some of their pins, and the resizer then stops (RSZ-0074); eco_repair holds such a net and
# its driver for the repair, and eco_release_held lifts the hold before the route
eco_repair setup [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose]
eco_repair hold [list repair_timing -hold -hold_margin $hold_margin -verbose]
# no repair_design here: it visits every net and stops on each such route, and the first round left
# no slew or load miss that sign-off counts; the few cells added here are hold buffers
eco_release_held
eco_legalize $block $cells_before
if {[env_var_exists_and_non_empty PMX_ECO_DRY_RUN]} {
  eco_report "after the repair, on the old parasitics"
  exit 0
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_close.rpt

# the whole block is routed again, globally and in detail
# on this database an incremental detailed route stopped on DRT-1231 at a scan pin, and a restart
# after destroying the wires around it, as well as a whole-block route on the guides of the
# incremental global route, ended with 146 and 245 violations that 60 iterations did not remove
# (run route-5): the global router's routes of the first round's nets do not reach every pin
# (RSZ-0074 above). so every signal wire is destroyed, and the guides come from a new global route,
# with the flow's pin access and layer adjustments.
eco_route_block $block eco_close
eco_write_routed $block $out "the closing round"
