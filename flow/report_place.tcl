set project [file normalize [file join [file dirname [info script]] ..]]
set results $project/build/flow/results/asap7/pmx/base
if {[info exists ::env(PMX_RESULTS)]} {
  set results $::env(PMX_RESULTS)
}
set platform /opt/orfs/flow/platforms/asap7

define_corners slow fast
foreach {corner view} {slow SS fast FF} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${view}_nldm_*.lib*]] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}
# PMX_STAGE names a later database, such as 4_cts, whose clocks are then propagated
set stage 3_place
if {[info exists ::env(PMX_STAGE)]} {
  set stage $::env(PMX_STAGE)
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $platform/setRC.tcl
if {$stage ne "3_place"} {
  # clock wires as the flow estimates them from the tree on (flow/pre_cts.tcl)
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# slack by corner
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst 0.0
    set total 0.0
    set count 0
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr count
    }
    puts [format "%-5s %-5s wns %8.1f ps  tns %11.1f ps  %6d endpoints" $corner $check $worst $total $count]
  }
}

# worst setup paths by unit
# the unit is the first level of the instance name, so flattened registers still show their module
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_0-9]+)} $name -> unit]} {
    return $unit
  }
  return top
}

set by_unit {}
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  dict incr by_unit $key
}
puts "\nfailing setup endpoints at slow, by start and end unit"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts [format "%6d  %s" $count $key]
}

puts ""
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -format end
