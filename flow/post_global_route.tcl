# Port buffers after the global route's repair, in the one flow (PMX_FLOW=one)
# the flow's port buffers come before scan stitching and hold repair, which leave the scan-out ports
# on nets that also reach logic (eight of them on run one-2's global route), so each such port gets
# a buffer of its own next to its pin (eco_port_buffers), which is legalized and routed globally
# here, before the detailed route. the port nets then take their ports' names again
# (flow/eco_port_names.tcl). the chain leaves this to its first ECO stage.
if {[info exists ::env(PMX_FLOW)] && $::env(PMX_FLOW) eq "one"} {
  source [file join [file dirname [info script]] eco_lib.tcl]
  set block [ord::get_db_block]
  global_route -start_incremental
  set count [eco_port_buffers $block grt]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_buffers.rpt
  source [file join [file dirname [info script]] eco_port_names.tcl]
  estimate_parasitics -global_routing
  utl::info FLW 924 "$count ports buffered after the global route's repair"
}
