# sinks at one depth
# the tree builder hangs single sinks straight on its last level, one buffer earlier than the
# clustered sinks below their leaf buffers, so each such group of sinks gets a leaf buffer too
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_count 0
foreach buffer [$block getInsts] {
  set name [$buffer getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} {
    continue
  }
  set net [[$buffer findITerm Y] getNet]
  if {[string match *clk_cfg* [$net getName]]} {
    continue
  }
  set loads {}
  set x 0
  set y 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      continue
    }
    lappend loads [get_pins [$inst getName]/[[$pin getMTerm] getName]]
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  if {[llength $loads] == 0} {
    continue
  }
  set location [list [expr {double($x) / [llength $loads] / $dbu}] \
    [expr {double($y) / [llength $loads] / $dbu}]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $loads \
    -location $location -buffer_name clkbuf_depth_$leaf_count -net_name clknet_depth_$leaf_count
  incr leaf_count
}
utl::info FLW 945 "$leaf_count leaf buffers added below the last tree level"
detailed_placement

# port budgets move to the mean clock arrival once the tree exists, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
read_sdc $::env(PMX_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_lib.tcl]
set block [ord::get_db_block]

# design rules with margins: the routed wire of a net is longer than its placement estimate, so
# slew and load are repaired to 20% under their limits. the enable and test-enable nets now reach
# every clone of their gate.
repair_design -slew_margin 20 -cap_margin 20 -verbose

# port registers of clk
# a port register whose clock comes this far after the mean of the port registers leaves its leaf
# buffer for the net above it; the limit of port skew is 50 ps
port_registers_off_leaves $block 40

# tree balancing
# the clock nets are estimated again first, since the repair above changed nets. the cells that
# drive sinks (leaf buffers, clock gates) and whose sinks are all early take a slower twin
# (skew_swaps); the levels above keep their SLVT buffers, which hold the insertion delay, and
# slowing them in run one-1 raised it by about 115 ps. an early sink on a net that also drives
# cells of the tree gets a buffer of its own. hold is repaired below, so only setup bounds a swap.
estimate_parasitics -placement
set sink_pins [clock_sinks $block]
set tree [clock_tree $sink_pins]
set cell_of [dict get $tree cell_of]
set leaves [dict create]
foreach pin $sink_pins {
  set driver [tree_driver $pin]
  if {$driver ne ""} {
    dict set leaves [get_full_name $driver] 1
  }
}
dict set tree order [lmap name [dict get $tree order] {
  if {![dict exists $leaves $name]} continue
  set name
}]
lassign [range_of $sink_pins] earliest latest
set floor [expr {$latest - [skew_target_spread]}]
set slew_cap [worst_slew $sink_pins]
set setup_limit [expr {min(0.0, [worst_setup])}]
utl::info FLW 946 [format "before balancing: late arrivals %.1f to %.1f ps, floor %.1f, %d leaf cells,\
  setup %.1f" $earliest $latest $floor [dict size $leaves] [worst_setup]]
set swaps [dict get [skew_swaps $tree $floor $latest $setup_limit -1e9 $slew_cap] swaps]
# the swaps leave the parasitics of the changed cells' nets pending, and the buffer insertion and
# repair below refuse that state (EST-0104, run one-3)
estimate_parasitics -placement
set targets {}
foreach pin $sink_pins {
  if {[late $pin] >= $floor - 5.0 || [tree_driver $pin] eq ""} {
    continue
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    if {[dict exists $cell_of [get_full_name [get_cells -of_objects $load]]]} {
      lappend targets $pin
      break
    }
  }
}
set micron [$block getDbUnitsPerMicron]
set index 0
foreach pin $targets {
  lassign [[db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name skew_buffer_$index \
    -net_name skew_net_$index -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr index
}
estimate_parasitics -placement
foreach swap $swaps {
  puts "swapped [lindex $swap 3]"
}
lassign [range_of $sink_pins] earliest latest
utl::info FLW 947 [format "%d cells swapped, %d sinks buffered; late arrivals %.1f to %.1f ps" \
  [llength $swaps] [llength $targets] $earliest $latest]

# timing repair with margins for the step from these estimates to the routed wires
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 20 -verbose
detailed_placement
global_connect
check_placement -verbose
