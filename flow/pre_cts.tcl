# clock wires are estimated on M5, where the tree's trunks are routed, in place of the platform's
# single figure, which is close to M2
set_wire_rc -clock -layer M5

# clock gates
# every gate is a leaf of the tree and drives its flops without buffers, so its own delay is the
# whole gap between its clock pin and its flops. the SLVT x8 gate takes 24 flops in about 25 ps at SS,
# but after routing one such net of 24 flops within 50 um reached a clock-pin slew of 67.6 ps at TT
# against the limit of 60 (run route-9), so a gate drives at most 18 flops within 40 um, about
# three quarters of that load.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
if {$gate_master == "NULL"} {
  utl::error FLW 941 "ICGx8DC_ASAP7_75t_SL not found"
}
set gate_flops 18
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
utl::info FLW 942 "[llength $gates] clock gates swapped to ICGx8DC_ASAP7_75t_SL"

# flop groups
# a group is cut in two across its longer side until each part holds at most gate_flops flops
# and spans at most gate_span in width plus height. wider groups gave the gate's net a clock
# slew over 60 ps at TT (run route-3).
set ::gate_span [expr {40 * [$block getDbUnitsPerMicron]}]
proc split_flops {pins groups} {
  set points [lmap pin $pins {list $pin {*}[lrange [$pin getAvgXY] 1 2]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups == 1} {
    if {$width + $height <= $::gate_span || [llength $pins] < 2} {
      return [list $pins]
    }
    set groups 2
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set low_groups [expr {$groups / 2}]
  set cut [expr {round([llength $pins] * double($low_groups) / $groups)}]
  set low [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [split_flops $low $low_groups] [split_flops $high [expr {$groups - $low_groups}]]]
}

# gate clones
# a gate with more flops is cloned with the same enable, one clone a group, each placed at the
# middle of its group
set gate_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  set groups [split_flops $pins [expr {int(ceil([llength $pins] / double($gate_flops)))}]]
  set index 0
  foreach group $groups {
    set driver $gate
    set group_net $net
    if {$index > 0} {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
      set group_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
      $group_net setSigType CLOCK
      foreach input {CLK ENA SE} {
        [$driver findITerm $input] connect [[$gate findITerm $input] getNet]
      }
      [$driver findITerm GCLK] connect $group_net
      foreach pin $group {
        $pin disconnect
        $pin connect $group_net
      }
    }
    set x 0
    set y 0
    foreach pin $group {
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $driver setLocation [expr {$x / [llength $group] - [$gate_master getWidth] / 2}] \
      [expr {$y / [llength $group] - [$gate_master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    lappend gate_nets $group_net
    incr index
  }
}
utl::info FLW 943 "[llength $gate_nets] clock gates of at most $gate_flops flops"
# each gate keeps a free site on either side in every legalization from here on
# (flow/pre_global_route.tcl repeats it for the global-route stage): in run one-3 each of the four
# V1.S.2 markers of the drc deck lay between a via on a gate's pin and a via on an abutting
# neighbor's pin, closer corner to corner than the deck allows and the router's rules hold
set_placement_padding -masters [$gate_master getName] -left 1 -right 1
detailed_placement

# gated nets
# the tree builder leaves the gated nets unbuffered. they are handed over as objects, since
# set_cts_config -skip_nets does not find the names with escaped brackets.
foreach net $gate_nets {
  cts::set_skip_clock_nets $net
}
