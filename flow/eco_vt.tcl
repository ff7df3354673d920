# Threshold-voltage ECO on the routed database of the closing round (flow/eco_close.tcl): the cells
# of every path that misses setup by less than the margin take the SLVT twin of their master. The
# twins have the same outline and pins, so no wire changes and the closing round's extraction stays
# valid. It runs through the flow's run target in the environment of the closing variant and writes
# 5_route.odb and 5_route.sdc of the variant NAME_vt into PMX_ECO_RESULTS (make eco-vt).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
set input $::env(PMX_ECO_INPUT)
file mkdir $out

eco_load $input/eco_output.spef "the threshold-voltage round"
set block [ord::get_db_block]

# setup margin in ps, the unit of the constraints, for the difference between this timer and
# sign-off's
set margin 3

set swapped [setup_vt_swaps $margin]
foreach line $swapped {
  puts "swapped $line"
}
utl::info FLW 979 "[llength $swapped] cells swapped to SLVT"
eco_report "after the threshold-voltage round, on the same wires"

eco_write_swapped $block $out $input
