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

# the enable and test-enable nets now reach every clone of their gate
repair_design

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
