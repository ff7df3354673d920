# Port buffers after the global route's repair
# the flow's port buffers come before scan stitching and hold repair, which leave the scan-out ports
# on nets that also reach logic (eight of them on run one-2's global route), so each such port gets
# a buffer of its own next to its pin (eco_port_buffers), which is legalized and routed globally
# here, before the detailed route. the port nets then take their ports' names again
# (flow/eco_port_names.tcl).
source [file join [file dirname [info script]] eco_lib.tcl]
set block [ord::get_db_block]
global_route -start_incremental
set count [eco_port_buffers $block grt]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_buffers.rpt
source [file join [file dirname [info script]] eco_port_names.tcl]
estimate_parasitics -global_routing
utl::info FLW 924 "$count ports buffered after the global route's repair"

# clock-gate pin access
# the gate's CLK pin carries its own V1 under short M1 stubs at either end, and a router via on a
# stub lands 18 to 21 nm corner to corner from it, under the deck's 23 nm (V1.S.2, runs one-3 and
# one-4). the router's rules do not hold that spacing, so a V1 blockage covers both stubs of every
# gate until the route is done. the timing stage removes them again (flow/eco_timing.tcl).
set tech [[ord::get_db] getTech]
set cut_layer [$tech findLayer V1]
set gate_height [[[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL] getHeight]
set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set blockages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx8DC_ASAP7_75t_SL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  foreach {x0 x1} {230 335 2263 2368} {
    if {$orient eq "R0"} {
      set y0 [expr {round(163 * $nm)}]
      set y1 [expr {round(200 * $nm)}]
    } elseif {$orient eq "MX"} {
      set y0 [expr {$gate_height - round(200 * $nm)}]
      set y1 [expr {$gate_height - round(163 * $nm)}]
    } else {
      utl::error FLW 926 "[$inst getName] stands in orientation $orient"
    }
    odb::dbObstruction_create $block $cut_layer [expr {$x + round($x0 * $nm)}] [expr {$y + $y0}] \
      [expr {$x + round($x1 * $nm)}] [expr {$y + $y1}]
    incr blockages
  }
}
utl::info FLW 927 "$blockages V1 blockages over the clock gates' CLK stubs"
