# ECO round on the routed database: setup and hold repair against the extracted parasitics of the
# routed wires, then an incremental global and detailed route of the nets that the repair touched.
# It runs through the flow's run target in the environment of the routed variant, and writes
# 5_route.odb and 5_route.sdc of the ECO variant into PMX_ECO_RESULTS, where the flow's finish and
# GDS steps take them up (make eco).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
file mkdir $out

# parasitics of the routed wires from flow/eco_extract.tcl
eco_load $out/eco_input.spef "the ECO"
set block [ord::get_db_block]
lassign [eco_snapshot $block] nets_before cells_before

remove_fillers
global_route -start_incremental

# port buffers (eco_port_buffers)
eco_port_buffers $block eco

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

eco_legalize $block $cells_before

# wires of the nets whose pins changed, moved or were resized are destroyed and routed again
eco_destroy_changed $block $nets_before $cells_before {}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the router can stop on a pin of a changed net next to changed cells when none of the pin's
# access points lies in the routing window that holds the pin (DRT-1231). destroying that net's
# wires and routing again found a new such pin on each attempt (run route-3), so after the first
# stop the whole block is routed again from a new global route.
eco_detailed_route $block 0

source [file join [file dirname [info script]] eco_port_names.tcl]
eco_write_routed $block $out "the ECO"
