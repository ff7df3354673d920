# Buffer step of the skew rounds, on the routed database of the slew round (flow/eco_slew.tcl): a
# sink of clk whose late arrival at the slow corner lies more than 5 ps under the floor of the swap
# step (the latest arrival less the target spread, flow/eco_lib.tcl) once that step has run, and
# which shares its net with other cells of the tree, gets a buffer of its own in front of its clock
# pin.
# The swap step slows only cells whose sinks are all early, so it cannot move such a sink. The swap
# step is tried here and undone, so that only the sinks that it leaves under the floor are
# buffered; on route-7's database it left one clock gate, u_rob.u_first_gate.u_icg_clone_8, on a
# net of the sixth level at 219.3 ps, the earliest sink of the block and 86 ps before the latest.
# The gate's 23 flops come 24 ps after it.
#
# The buffer (BUFx2, LVT) stands beside the sink, and only it moves in legalization. An incremental
# route of the changed nets stopped on scan-enable pins of untouched flops with no access point
# (DRT-1231), a new one at each restart, as in earlier rounds. With the access points of every pin
# computed again first, as before the flow's global route, the router took the whole block on the
# incremental global route's guides, and converged (run route-8). It runs through the flow's run
# target in the environment of the slew variant and writes 5_route.odb, 5_route.sdc and the
# extracted eco_output.spef of the variant NAME_skewbuf into PMX_ECO_RESULTS (make
# eco-skew-buffer).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
set input $::env(PMX_ECO_INPUT)
file mkdir $out

eco_load $input/eco_output.spef "the buffer step"
set block [ord::get_db_block]

set buffer_master BUFx2_ASAP7_75t_L
set sink_pins [clock_sinks $block]
set tree [clock_tree $sink_pins]
set cell_of [dict get $tree cell_of]
lassign [range_of $sink_pins] earliest latest
set floor [expr {$latest - [skew_target_spread]}]

# the swap step, tried here and undone: the sinks that it leaves more than 5 ps under the floor on
# a net that drives other cells of the tree too get a buffer, which adds about 25 ps
set slew_cap [worst_slew $sink_pins]
set setup_limit [expr {min(5.0, [worst_setup])}]
set hold_limit [expr {min(4.0, [worst_hold])}]
set swaps [dict get [skew_swaps $tree $floor $latest $setup_limit $hold_limit $slew_cap] swaps]
set targets {}
foreach pin $sink_pins {
  set arrival [late $pin]
  if {$arrival >= $floor - 5.0 || [tree_driver $pin] eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set shared 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[dict exists $cell_of [get_full_name [get_cells -of_objects $load]]]} {
      set shared 1
      break
    }
  }
  if {$shared} {
    lappend targets $pin
    utl::info FLW 985 [format "%s at %.1f ps after the swaps shares net %s with cells of the tree" \
      [get_full_name $pin] $arrival [get_full_name $net]]
  }
}
foreach swap [lreverse $swaps] {
  lassign $swap name original
  replace_cell [dict get $cell_of $name] $original
}
lassign [range_of $sink_pins] undone_earliest undone_latest
if {abs($undone_earliest - $earliest) > 0.01 || abs($undone_latest - $latest) > 0.01} {
  error "the swaps were not undone: late arrivals $undone_earliest to $undone_latest ps"
}
utl::info FLW 986 [format "late arrivals %.1f to %.1f ps, floor %.1f; %d sinks to buffer" \
  $earliest $latest $floor [llength $targets]]
# with no sink to buffer the database passes on unchanged, with its wires and extraction
if {[llength $targets] == 0} {
  utl::info FLW 988 "no sink to buffer: the database passes on unchanged"
  eco_write_swapped $block $out $input
  exit 0
}

remove_fillers
lassign [eco_snapshot $block] nets_before cells_before
global_route -start_incremental
set micron [$block getDbUnitsPerMicron]
set index 0
foreach pin $targets {
  set inst [db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  insert_buffer -buffer_cell $buffer_master -load_pins $pin -buffer_name skew_buffer_$index \
    -net_name skew_net_$index -location $location
  incr index
}
eco_legalize $block $cells_before
# the access points of every pin again, as before the flow's global route
pin_access
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_skew.rpt
eco_destroy_changed $block $nets_before $cells_before {}
eco_detailed_route $block 3

eco_write_routed $block $out "the buffer step"
foreach pin $targets {
  utl::info FLW 987 [format "%s now at %.1f ps" [get_full_name $pin] [late $pin]]
}
