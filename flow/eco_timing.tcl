# Timing stage on the routed database of the main flow, against the routed wires' parasitics
# (flow/eco_extract.tcl). Every change is a threshold-voltage twin of the same outline and pins, so no
# wire changes, nothing is routed again and the extraction stays valid:
#  - the cells of every path that misses setup by less than 3 ps take their SLVT twins;
#  - the driver of every net with a pin over 300 ps of slew (the Liberty limit is 320) takes its SLVT
#    twin;
#  - the cells of every path that misses hold by less than 2 ps take a slower twin where setup keeps
#    its floor (3 ps), and so does the launch flop of a path that still misses.
# It runs through the flow's run target in the environment of the routed variant and writes
# 5_route.odb, 5_route.sdc and the extraction of the variant NAME_timing into PMX_ECO_RESULTS (make
# eco-timing). What still misses setup, hold, slew or capacitance after it is listed; sign-off judges it.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
file mkdir $out

eco_load $out/eco_input.spef "the timing stage"
set block [ord::get_db_block]

# margins in ps, the unit of the constraints, for the difference between this timer and sign-off's
set setup_margin 3
set hold_margin 2
set slew_limit 320
set select_slew 300

set swaps [setup_vt_swaps $setup_margin]
utl::info FLW 975 "[llength $swaps] cells swapped to SLVT for setup"
set slew_swaps [slew_vt_swaps $select_slew]
utl::info FLW 919 "[llength $slew_swaps] drivers swapped to SLVT for slew"
set setup_floor [expr {min($setup_margin, [worst_setup])}]
set hold_swaps [hold_vt_swaps $hold_margin $setup_floor]
utl::info FLW 976 "[llength $hold_swaps] cells swapped to a slower twin for hold"

# launch flops of hold misses
# a flop that feeds the next flop through one RVT cell leaves nothing on the path to slow but the
# flop itself (run one-4: two bias_value to pick_bias paths at -2.6 ps at FF), so the launch flop
# takes its slower twin where setup keeps its floor and the worst hold slack does not fall
set work {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 \
                -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    lappend work [list [get_property $path endpoint] [get_cells -of_objects $start]]
  }
}
foreach item $work {
  lassign $item endpoint cell
  set slack [get_property $endpoint slack_min]
  set inst [db_inst $cell]
  set original [[$inst getMaster] getName]
  if {$slack >= $hold_margin || [$inst isDoNotTouch] || ![regexp {^(SDF|DFF)} $original]} {
    continue
  }
  set hold_before [worst_hold]
  foreach twin [slower_twins [$inst getMaster]] {
    replace_cell $cell $twin
    if {[get_property $endpoint slack_min] > $slack && [worst_setup] >= $setup_floor &&
        [worst_hold] >= $hold_before} {
      lappend hold_swaps "[$inst getName] $original $twin"
      break
    }
    replace_cell $cell $original
  }
}
utl::info FLW 925 "[llength $hold_swaps] cells swapped to a slower twin for hold, launch flops included"
foreach line [concat $swaps $slew_swaps $hold_swaps] {
  puts "swapped $line"
}
eco_report "after the timing stage, on the same wires"

set_max_transition $slew_limit [current_design]
set misses {}
if {[worst_setup] < 0} {
  lappend misses [format "setup %.1f ps" [worst_setup]]
}
if {[worst_hold] < 0} {
  lappend misses [format "hold %.1f ps" [worst_hold]]
}
set pins [slew_violators $slew_limit]
if {[llength $pins] > 0} {
  lappend misses "[llength $pins] pins over $slew_limit ps of slew: [join $pins {, }]"
}
set pins [capacitance_violators]
if {[llength $pins] > 0} {
  lappend misses "[llength $pins] pins over their capacitance limit: [join $pins {, }]"
}
foreach miss $misses {
  utl::warn FLW 977 "left after the timing stage: $miss"
}

# clock-gate blockages
# the V1 blockages over the clock gates' CLK stubs only guided the detailed route
# (flow/post_global_route.tcl), and neither the final database nor the abstract keeps them
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 928 "$removed V1 blockages removed"

eco_check_untouched $block
write_db $out/5_route.odb
write_sdc $out/5_route.sdc
file copy -force $out/eco_input.spef $out/eco_output.spef
