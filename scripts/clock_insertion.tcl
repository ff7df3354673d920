# Insertion delay and skew of clk at one corner, over every scan flop, every clock gate and the
# four bank clock pins, and the same figures of clk_cfg over its flops, which have no limit of their
# own. Insertion is the latest late arrival with the constraints' 5% derates, the
# figure that the cluster balances against. Skew is the latest arrival less the earliest at the
# corner without the derates: a tree's skew is the spread of its arrivals, and the derates, which
# sign-off's timing checks apply to every path, would add about a tenth of the insertion delay to
# any tree, a balanced one too. The skew with the derates (latest late less earliest early
# arrival) is printed as well. Run once a corner, each in a session of its own:
#   PMX_CORNER=SS openroad -exit -no_init -no_splash scripts/clock_insertion.tcl
# PMX_DB and PMX_SPEF name the routed database and its parasitics; PMX_SPEF=placement estimates them
# from placement instead, for a database before routing. The script exits with status 1 when a
# limit is missed, a sink has no clock arrival or an input is missing.

set project [file normalize [file join [file dirname [info script]] ..]]
set results $project/build/flow/results/asap7/pmx/base
set database $results/6_final.odb
set parasitics $results/6_final.spef
set corner SS
foreach {variable name} {PMX_DB database PMX_SPEF parasitics PMX_CORNER corner} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

set insertion_limit 350.0
set skew_limit 80.0
set bank_count 4

proc stop {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

# libraries of the corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![dict exists {SS 1 TT 1 FF 1} $corner]} {
  stop "unknown corner $corner"
}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach pattern [list asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib* ] {
    foreach file [glob -nocomplain $library_dir/$pattern] {
      if {[string match *SIMPLE_RVT_FF_nldm_250407* $file]} {
        continue
      }
      lappend libraries $file
    }
  }
}
lappend libraries $library_dir/fakeram7_64x256.lib
if {[llength $libraries] != 16} {
  stop "expected 16 Liberty files at $corner, found [llength $libraries]"
}
set inputs [list $database {*}$libraries]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

foreach file $libraries {
  read_liberty $file
}
read_db $database
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # the tree is built and routed on M5 and above, where the platform's single clock figure is
  # about 2.2 times too resistive
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $project/flow/pmx_func.sdc
set_propagated_clock [all_clocks]

# sinks of clk
set block [ord::get_db_block]
set sinks {}
set cfg_sinks {}
set counts [dict create flop 0 gate 0 bank 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    set kind flop
    set pin_name CLK
  } elseif {[regexp {^ICG} $master]} {
    set kind gate
    set pin_name CLK
  } elseif {[[$inst getMaster] isBlock]} {
    set kind bank
    set pin_name clk
  } else {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {[llength $pin] == 0} {
    stop "[$inst getName] has no $pin_name pin in timing"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    stop "[$inst getName]/$pin_name has no clock"
  }
  if {[get_name [lindex $clocks 0]] eq "clk_cfg" && $kind eq "flop"} {
    lappend cfg_sinks [list $kind [$inst getName] $pin]
  }
  if {[get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  lappend sinks [list $kind [$inst getName] $pin]
  dict incr counts $kind
}
if {[dict get $counts bank] != $bank_count} {
  stop "[dict get $counts bank] bank clock pins on clk, expected $bank_count"
}
if {[dict get $counts flop] == 0 || [dict get $counts gate] == 0} {
  stop "no flops or no clock gates found on clk"
}
if {[llength $cfg_sinks] == 0} {
  stop "no flops found on clk_cfg"
}

# late and early arrival range over sinks, as latest, its sink, earliest, its sink
proc arrival_range {sinks} {
  set latest 0
  set earliest 1e9
  foreach sink $sinks {
    lassign $sink kind name pin
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      stop "$name has no clock arrival"
    }
    if {$late > $latest} {
      set latest $late
      set latest_sink $name
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_sink $name
    }
  }
  return [list $latest $latest_sink $earliest $earliest_sink]
}

# arrivals
set latest 0
set earliest 1e9
set latest_sink ""
set earliest_sink ""
foreach kind {flop gate bank} {
  dict set kind_latest $kind 0
  dict set kind_earliest $kind 1e9
}
foreach sink $sinks {
  lassign $sink kind name pin
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    stop "$name has no clock arrival"
  }
  if {$late > $latest} {
    set latest $late
    set latest_sink $name
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_sink $name
  }
  dict set kind_latest $kind [expr {max([dict get $kind_latest $kind], $late)}]
  dict set kind_earliest $kind [expr {min([dict get $kind_earliest $kind], $early)}]
}
set derated_skew [expr {$latest - $earliest}]
lassign [arrival_range $cfg_sinks] cfg_latest cfg_latest_sink cfg_earliest
set cfg_derated_skew [expr {$cfg_latest - $cfg_earliest}]
set derated_earliest $earliest
set derated_earliest_sink $earliest_sink

# skew without the derates
unset_timing_derate
set skew_latest 0
set skew_earliest 1e9
foreach sink $sinks {
  lassign $sink kind name pin
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    stop "$name has no clock arrival without the derates"
  }
  if {$late > $skew_latest} {
    set skew_latest $late
    set skew_latest_sink $name
  }
  if {$early < $skew_earliest} {
    set skew_earliest $early
    set skew_earliest_sink $name
  }
}
set skew [expr {$skew_latest - $skew_earliest}]
lassign [arrival_range $cfg_sinks] cfg_skew_latest cfg_skew_latest_sink cfg_skew_earliest \
  cfg_skew_earliest_sink
set cfg_skew [expr {$cfg_skew_latest - $cfg_skew_earliest}]

puts "corner $corner, [llength $sinks] sinks of clk ([dict get $counts flop] flops,\
  [dict get $counts gate] clock gates, [dict get $counts bank] bank clock pins)"
foreach kind {flop gate bank} {
  puts [format "  %-5s insertion %6.1f to %6.1f ps" $kind [dict get $kind_earliest $kind] \
    [dict get $kind_latest $kind]]
}
puts [format "insertion %.1f ps at %s (limit %.0f)" $latest $latest_sink $insertion_limit]
puts [format "skew %.1f ps, from %.1f ps at %s to %.1f ps at %s, without derates (limit %.0f)" \
  $skew $skew_earliest $skew_earliest_sink $skew_latest $skew_latest_sink $skew_limit]
puts [format "  with the derates %.1f ps, earliest early arrival %.1f ps at %s" $derated_skew \
  $derated_earliest $derated_earliest_sink]
puts [format "clk_cfg %d flops, insertion %.1f ps at %s; skew %.1f ps, from %.1f ps at %s to\
  %.1f ps at %s, without derates; with them %.1f ps" [llength $cfg_sinks] $cfg_latest \
  $cfg_latest_sink $cfg_skew $cfg_skew_earliest $cfg_skew_earliest_sink $cfg_skew_latest \
  $cfg_skew_latest_sink $cfg_derated_skew]

set failed 0
if {$latest > $insertion_limit} {
  puts "CLOCK FAIL: insertion over the limit"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "CLOCK FAIL: skew over the limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "CLOCK PASS $corner"
