# Clock trim on the routed database of the timing stage (flow/eco_timing.tcl): clock buffers and
# clock gates whose every sink is early take a slower twin of their master (LVT or RVT for SLVT),
# which has the same outline and pins, so no wire changes and the input's extraction stays valid.
# It runs through the flow's run target in the environment of its input's variant and writes
# 5_route.odb and 5_route.sdc of the variant NAME_trim (make eco-trim) into PMX_ECO_RESULTS.
#
# The tree's sinks are those of scripts/clock_insertion.tcl: every scan flop, every clock gate and
# the four bank clock pins on clk. Route-7's late arrivals at SS spread over 93.7 ps (212.2 to
# 305.9), and the tree's cells are all SLVT. The sinks below one leaf buffer or one gate stand
# within a few ps of each other, so the spread lies between branches; the early branches are the
# configuration, link-input, file, setup and reorder registers and the clock gates' own pins.
# Slowing the first cell of a branch moves every sink below it by the same amount: paths inside the
# branch keep their slack, and paths that leave or enter it lose or gain that amount. The round
# works on the late arrivals of the slow corner, with the constraints' 5% derates, and raises the
# sinks under a floor, the latest arrival less the target spread (flow/eco_lib.tcl, skew_swaps).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
set input $::env(PMX_ECO_INPUT)
file mkdir $out

eco_load $input/eco_output.spef "the clock trim"
set block [ord::get_db_block]

# floors of the worst setup and hold slack over both corners, in ps; the lower of each and its
# level before the step holds
set setup_floor 5.0
set hold_floor 4.0

set sink_pins [clock_sinks $block]
set tree [clock_tree $sink_pins]
lassign [range_of $sink_pins] earliest latest
set slew_cap [worst_slew $sink_pins]
set setup_before [worst_setup]
set hold_before [worst_hold]
set setup_limit [expr {min($setup_floor, $setup_before)}]
set hold_limit [expr {min($hold_floor, $hold_before)}]
set floor [expr {$latest - [skew_target_spread]}]
utl::info FLW 982 [format "late arrivals %.1f to %.1f ps, floor %.1f, clock slew up to %.1f ps;\
  setup %.1f and hold %.1f ps, floors %.1f and %.1f" $earliest $latest $floor $slew_cap \
  $setup_before $hold_before $setup_limit $hold_limit]

set result [skew_swaps $tree $floor $latest $setup_limit $hold_limit $slew_cap]
set swaps [dict get $result swaps]
set refused [dict get $result refused]
foreach swap $swaps {
  puts "swapped [lindex $swap 3]"
}

# the cells that keep sinks under the floor, with the reason why the last twin tried was refused,
# and the sinks under the floor
set below [dict get $tree below]
set kept 0
foreach name [dict get $tree order] {
  lassign [range_of [dict get $below $name]] low high
  if {$low < $floor && [dict exists $refused $name]} {
    incr kept
    puts [format "kept %s (%.1f ps): %s" $name $low [dict get $refused $name]]
  }
}
foreach pin $sink_pins {
  if {[late $pin] < $floor} {
    puts [format "under the floor: %s %.1f ps" [get_full_name $pin] [late $pin]]
  }
}
lassign [range_of $sink_pins] earliest_after latest_after
utl::info FLW 984 [format "%d cells swapped; late arrivals %.1f to %.1f ps (spread %.1f,\
  before %.1f); %d cells with early sinks kept" [llength $swaps] $earliest_after $latest_after \
  [expr {$latest_after - $earliest_after}] [expr {$latest - $earliest}] $kept]
eco_report "after the clock trim, on the same wires"
if {[worst_setup] < $setup_limit || [worst_hold] < $hold_limit} {
  error "the swaps took setup or hold under the floors"
}

eco_write_swapped $block $out $input
