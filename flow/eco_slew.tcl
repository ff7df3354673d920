# Slew round on the routed database of the second threshold-voltage round (flow/eco_vt.tcl on the
# fixing round's database): the driver of every net with a pin over the slew limit less a margin,
# at either corner, on the routed wires' parasitics, takes the SLVT twin of its master. The twins
# have the same outline and pins (flow/eco_lib.tcl checks both), so no wire changes and the
# extraction of the fixing round stays valid. A faster driver only shortens its paths, so the
# round stops with an error where hold falls below zero and below its level before the round. It runs
# through the flow's run target in the environment of the second threshold-voltage variant and
# writes 5_route.odb and 5_route.sdc of the variant NAME_slew into PMX_ECO_RESULTS (make eco-slew).
#
# The fixing round repairs slew with buffers and sizes, which changes wires: a routed database can
# only be rerouted here as a whole (run route-6), and that route moves timing and lengthens other
# nets. Three pins were over the 320 ps limit after it, on two nets of an x1 driver each with about
# 21 and 23 fF of wire: the drive of the driver, not the wire alone, sets their slew.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
set input $::env(PMX_ECO_INPUT)
file mkdir $out

eco_load $input/eco_output.spef "the slew round"
set block [ord::get_db_block]

# slew limits in ps, the unit of the constraints: the cells' Liberty limit, and the level above
# which a net's driver is swapped; the margin stands for the difference between this timer and
# sign-off's (none so far on this extraction) and for a pin that the swap brings only just under
set slew_limit 320
set select_slew 300
set hold_before [worst_hold]

# the drivers of the nets over the level, in passes until one swaps nothing; the pins that the last
# pass finds over the level are listed with the reason why their driver stays: a net driven by a
# port or a macro, a held cell, a cell without a twin, or a driver that is SLVT already
set swapped [slew_vt_swaps $select_slew]
foreach line $swapped {
  puts "swapped $line"
}
utl::info FLW 972 "[llength $swapped] drivers swapped to SLVT"
eco_report "after the slew round, on the same wires"

set hold_after [worst_hold]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "the swaps took hold from $hold_before to $hold_after ps"
}
set pins [slew_violators $slew_limit]
utl::info FLW 973 "[llength $pins] pins over the $slew_limit ps limit after the round: [join $pins {, }]"

set_max_transition $slew_limit [current_design]
eco_write_swapped $block $out $input
