# pin sides
# the south pins stay west of the bank group, where the configuration, scan and reset logic is placed
set block [ord::get_db_block]
set die [$block getDieArea]
set group_left [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set group_left [expr {min($group_left, [[$inst getBBox] xMin])}]
  }
}
set south_end [expr {[ord::dbu_to_microns $group_left] - 10}]

set_io_pin_constraint -region left:* -pin_names [get_ports {vl_* fl_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {pr_*}]
set_io_pin_constraint -region bottom:0-$south_end \
  -pin_names [get_ports {cfg_* scan_* clk_cfg rst_n rst_cfg_n}]

# clock pin
# the middle of the south edge lies under bank 0, so clk stands just west of the bank group, as
# near the middle as its port buffer can be placed
place_pin -pin_name clk -layer M5 -location [list [expr {[ord::dbu_to_microns $group_left] - 3}] 0.042] \
  -force_to_die_boundary
