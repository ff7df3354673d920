set block [ord::get_db_block]

# the input port behind a net, past buffers, inverters and clock gates, or the instance that drives it
proc scan_trace_back {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# remove a buffer chain or tie cell that drives nothing
proc scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^TIE} $master_name]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine over the bounding box of the units, in east-west bands
# the band count balances the run along each band against the north-south jog inside it, which for n
# evenly spread flops is about sqrt(n * height / (3 * width))
proc scan_serpentine {units} {
  set points {}
  foreach unit $units {
    set x 0
    set y 0
    set flops [lindex $unit 1]
    foreach flop $flops {
      lassign [scan_centre $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    lappend points [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $unit]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set bands [expr {max(1, round(sqrt([llength $units] * double($height) / (3.0 * $width))))}]
  set band_height [expr {$height / $bands + 1}]

  set keyed {}
  foreach point $points {
    lassign $point x y unit
    set band [expr {($y - $y_min) / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# cut an ordered unit list into runs whose lengths differ by at most one
# a synchronizer that does not fit the rest of a run, or would end it, is held for the start of the
# next run, so every run ends on a plain flop
proc scan_cut {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 1]]
  }
  set runs {}
  set held {}
  set next 0
  for {set k 0} {$k < $count} {incr k} {
    set target [expr {$total / $count + ($k < $total % $count)}]
    set run {}
    set length 0
    set pending $held
    set held {}
    while {$length < $target} {
      if {[llength $pending] > 0} {
        set pending [lassign $pending unit]
      } elseif {$next < [llength $units]} {
        set unit [lindex $units $next]
        incr next
      } else {
        break
      }
      lassign $unit sync flops
      set room [expr {$target - $length}]
      if {[llength $flops] < $room || ([llength $flops] == $room && !$sync)} {
        lappend run $unit
        incr length [llength $flops]
      } else {
        lappend held $unit
      }
    }
    set held [concat $pending $held]

    # out of plain flops at the end of the last run, so the held synchronizers go ahead of the last one
    if {$length < $target} {
      set last [llength $run]
      while {$last > 0 && [lindex $run $last-1 0]} {
        incr last -1
      }
      if {$last == 0} {
        return {}
      }
      set run [linsert $run $last-1 {*}$held]
      set held {}
    }
    lappend runs [concat {*}[lmap unit $run {lindex $unit 1}]]
  }
  if {[llength $held] > 0 || $next < [llength $units]} {
    return {}
  }
  return $runs
}

# scan flops by clock domain, synchronizer stages by lane
set plain [dict create clk {} clk_cfg {}]
set lanes [dict create]
set lane_domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set name [$inst getName]
  set domain [scan_trace_back [[$inst findITerm CLK] getNet]]
  if {$domain ne "clk" && $domain ne "clk_cfg"} {
    utl::error FLW 931 "$name is clocked from '$domain', not from clk or clk_cfg"
  }
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    utl::error FLW 932 "$name has no QN net"
  }

  # flat synthesis names a synchronizer flop path.stage\[bit\]\[stage\], or path.stage\[stage\] for one bit
  if {[regexp {^(.+)\.stage((?:\\?\[[0-9]+\\?\])+)(\$.*)?$} $name -> path indices]} {
    set indices [regexp -all -inline {[0-9]+} $indices]
    set lane [join [list $path {*}[lrange $indices 0 end-1]] /]
    dict set lanes $lane [lindex $indices end] $inst
    dict lappend lane_domains $lane $domain
  } else {
    dict lappend plain $domain [list 0 [list $inst]]
  }
}

# synchronizer units
set units $plain
dict for {lane stages} $lanes {
  set count [dict size $stages]
  set flops {}
  for {set stage 0} {$stage < $count} {incr stage} {
    if {![dict exists $stages $stage]} {
      utl::error FLW 933 "synchronizer $lane has no stage $stage"
    }
    set flop [dict get $stages $stage]
    if {$stage > 0 && [scan_trace_back [[$flop findITerm D] getNet]] ne [lindex $flops end]} {
      utl::error FLW 934 "synchronizer $lane stage $stage is not fed by stage [expr {$stage - 1}]"
    }
    lappend flops $flop
  }
  set domain [lsort -unique [dict get $lane_domains $lane]]
  if {[llength $domain] != 1} {
    utl::error FLW 935 "synchronizer $lane spans clocks $domain"
  }
  dict lappend units $domain [list 1 $flops]
}

# chain order by clock branch
# a flop's scan input is timed from its chain neighbor, whose clock may come through another clock gate.
# the tree builder balances the branches behind different gates only coarsely (251 ps of skew at SS in
# run cts-4), and hold repair on those scan inputs stopped after 8,373 buffers with 4,605 endpoints still
# failing at FF. so the units behind one clock net, which share a subtree, follow each other: each
# branch is walked in its own serpentine and the branches in a serpentine of their centres, so the
# chain changes branch once a branch, not at every other flop. the cut into chains follows this order.
proc scan_by_branch {units} {
  set branches [dict create]
  foreach unit $units {
    set net [[[lindex $unit 1 0] findITerm CLK] getNet]
    dict lappend branches [$net getName] $unit
  }
  set groups {}
  dict for {net branch} $branches {
    lappend groups [list 0 [concat {*}[lmap unit $branch {lindex $unit 1}]] $branch]
  }
  set ordered {}
  foreach group [scan_serpentine $groups] {
    lappend ordered {*}[scan_serpentine [lindex $group 2]]
  }
  utl::info FLW 923 "[dict size $branches] clock branches in the chain order"
  return $ordered
}

# chains 0 to 6 share clk, chain 7 takes clk_cfg
set core_flops [llength [dict get $plain clk]]
set config_flops [llength [dict get $plain clk_cfg]]
if {$core_flops < 7 || $config_flops < 1} {
  utl::error FLW 936 "$core_flops plain flops on clk and $config_flops on clk_cfg, too few for the chains"
}
set chains [scan_cut [scan_by_branch [dict get $units clk]] 7]
set config_chain [scan_cut [scan_by_branch [dict get $units clk_cfg]] 1]
if {$chains eq {} || $config_chain eq {}} {
  utl::error FLW 937 "no chain end free of synchronizers"
}
lappend chains {*}$config_chain

set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
if {$stitched != $flop_count} {
  utl::error FLW 938 "$stitched of $flop_count scan flops placed in chains"
}

# scan ports
for {set k 0} {$k < 8} {incr k} {
  if {[$block findBTerm "scan_in\[$k\]"] eq "NULL" || [$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
    utl::error FLW 939 "scan_in\[$k\] or scan_out\[$k\] port missing"
  }
}

# stitch
set total_wire 0.0
for {set k 0} {$k < 8} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }

  set wire 0
  set last_position [scan_centre [lindex $chain 0]]
  foreach flop $chain {
    set scan_data [$flop findITerm SI]
    set placeholder [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $previous
    scan_prune $placeholder
    set previous [[$flop findITerm QN] getNet]

    set position [scan_centre $flop]
    incr wire [expr {abs([lindex $position 0] - [lindex $last_position 0]) +
                     abs([lindex $position 1] - [lindex $last_position 1])}]
    set last_position $position
  }

  # scan_out moves from its tie cell to the last flop
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  scan_prune $constant

  set domain [expr {$k < 7 ? "clk" : "clk_cfg"}]
  set wire_um [ord::dbu_to_microns $wire]
  set total_wire [expr {$total_wire + $wire_um}]
  utl::info FLW 940 [format "scan chain %d on %s: %d flops, %.1f um flop to flop" \
    $k $domain [llength $chain] $wire_um]
}
utl::info FLW 922 [format "%d scan flops in 8 chains, %.1f um flop to flop" $stitched $total_wire]
