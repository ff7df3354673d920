set project [file normalize [file join [file dirname [info script]] ..]]

proc stop {message} {
  puts "TIMING FAIL: $message"
  exit 1
}

foreach variable {PMX_CORNER PMX_DB PMX_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
set corner $::env(PMX_CORNER)
set database $::env(PMX_DB)
set parasitics $::env(PMX_SPEF)
if {$corner ni {SS TT FF}} {
  stop "unknown corner '$corner', expected SS, TT or FF"
}

# libraries of the corner, as the views take them
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set library_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $library_dir/asap7sc7p5t_$name
  }
}
lappend libraries $library_dir/fakeram7_64x256.lib

set constraints $project/flow/pmx_func.sdc
foreach file [list $database $parasitics $constraints $platform/liberty_suppressions.tcl {*}$libraries] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}

source $platform/liberty_suppressions.tcl
foreach file $libraries {
  read_liberty $file
}
read_db $database
read_spef $parasitics

# flat constraints as the model sees them
# write_timing_model sets the port delays and the derates aside, but its arrivals at the outputs
# still carry the set_load of the constraints, so the loads stay and the rest goes.
set source_channel [open $constraints]
set text [read $source_channel]
close $source_channel
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    if {[string match {*\\} $line]} {
      stop "[lindex $line 0] continues past one line in $constraints"
    }
    continue
  }
  lappend kept $line
}
set copy_channel [file tempfile copy pmx_check_views.sdc]
puts $copy_channel [join $kept \n]
close $copy_channel
set ::clock_tree_built 1
set status [catch {read_sdc $copy} message]
file delete $copy
if {$status} {
  stop "constraints: $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

proc picoseconds {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts "ports [llength $inputs] inputs [llength $outputs] outputs"

# insertion delay of each clock
foreach clock $clocks {
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  if {[llength $pins] == 0} {
    stop "no register clock pins on $clock"
  }
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  foreach edge {rise fall} {
    set start [get_property $source arrival_max_$edge]
    if {![string is double -strict $start]} {
      stop "$clock has no $edge arrival at its source"
    }
    set latest -1e9
    set earliest 1e9
    foreach pin $pins {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        stop "[get_full_name $pin] has no $edge arrival of $clock"
      }
      set latest [expr {max($latest, $late)}]
      set earliest [expr {min($earliest, $early)}]
    }
    puts "tree max $clock $edge [format %.4f [expr {$latest - $start}]] [llength $pins]"
    puts "tree min $clock $edge [format %.4f [expr {$earliest - $start}]] [llength $pins]"
  }
}

# clock to output
# input delays are not set yet, so every path that reaches an output starts at a register
foreach clock $clocks {
  set_output_delay 0 -clock [get_clocks $clock] $outputs
  foreach edge {rise fall} {
    set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to $outputs -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set port [get_full_name [get_property $end endpoint]]
      puts "output $port $clock $edge [picoseconds [$end data_arrival_time]]"
    }
  }
  unset_output_delay -clock [get_clocks $clock] $outputs
}

# setup and hold at the inputs
# the margins follow write_timing_model: data arrival less the capture clock's latency plus the
# check, taken at every endpoint and the largest kept. a max delay on a reset input is no clock
# check, so its slack would give another figure.
foreach clock $clocks {
  set_input_delay 0 -clock [get_clocks $clock] $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -rise_to [get_clocks $clock] -path_delay min_max \
                  -group_path_count 20 -endpoint_path_count 1]
      set worst [dict create]
      foreach end $ends {
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set check [$end margin]
        if {[$end min_max] eq "max"} {
          set kind setup
          set value [expr {$arrival - $latency + $check}]
        } else {
          set kind hold
          set value [expr {$latency - $arrival + $check}]
        }
        if {![dict exists $worst $kind] || $value > [dict get $worst $kind]} {
          dict set worst $kind $value
        }
      }
      dict for {kind value} $worst {
        puts "$kind $name $clock $edge [picoseconds $value]"
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $inputs
}

puts "TIMING DONE $corner"
