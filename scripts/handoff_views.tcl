set project [file normalize [file join [file dirname [info script]] ..]]

proc stop {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# settings
foreach variable {PMX_CORNER PMX_DB PMX_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
set corner $::env(PMX_CORNER)
set database $::env(PMX_DB)
set out $::env(PMX_OUT)
set parasitics ""
if {[info exists ::env(PMX_SPEF)]} {
  set parasitics $::env(PMX_SPEF)
}
if {$corner ni {SS TT FF}} {
  stop "unknown corner '$corner', expected SS, TT or FF"
}

# libraries of the corner
# the bank has a single typical view, which stands in at every corner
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

# inputs
set constraints $project/flow/pmx_func.sdc
set rules $platform/rcx_patterns.rules
set inputs [list $database $constraints $platform/liberty_suppressions.tcl {*}$libraries]
if {$parasitics eq ""} {
  lappend inputs $rules
} else {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}

# constraints of one mode
# a child session per mode writes the mode's constraints as they resolve on this database, because
# the port budgets of both modes name a reference pin and one session can't hold both modes
if {[info exists ::env(PMX_MODE)]} {
  set mode $::env(PMX_MODE)
  set mode_constraints $project/flow/pmx_$mode.sdc
  if {![file isfile $mode_constraints]} {
    stop "missing $mode_constraints"
  }
  source $platform/liberty_suppressions.tcl
  foreach file $libraries {
    read_liberty $file
  }
  read_db $database
  if {$parasitics ne ""} {
    read_spef $parasitics
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $mode_constraints} message]} {
    stop "constraints of $mode: $message"
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/pmx_$mode.sdc
  exit 0
}

# old views of the corner go first, so that nothing stale passes the final check
set liberty $out/pmx_$corner.lib
set corner_spef $out/pmx_$corner.spef
set abstract $out/pmx.lef
set insertion $out/pmx_${corner}_insertion.rpt
set modes {func shift}
set views [list $liberty $corner_spef $insertion]
if {$corner eq "SS"} {
  lappend views $abstract
  foreach mode $modes {
    lappend views $out/pmx_$mode.sdc
  }
}
file mkdir $out
file delete -force {*}$views

source $platform/liberty_suppressions.tcl
foreach file $libraries {
  read_liberty $file
}
read_db $database

# parasitics
# the extraction rules hold one process model, so every corner gets the same wire RC.
# a given SPEF is read as it is and copied under the corner's name.
if {$parasitics eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $corner_spef
  file delete -force pmx.totCap
  if {![file isfile $corner_spef]} {
    stop "extraction gave no parasitics, is $database routed?"
  }
  read_spef $corner_spef
} else {
  read_spef $parasitics
  file copy -force $parasitics $corner_spef
}

# constraints without driving cells
# write_timing_model adds the driving cell of the clock port to every arc, and the top level
# brings its own drivers, so these lines are left out of a temporary copy.
set source_channel [open $constraints]
set text [read $source_channel]
close $source_channel
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string match {*\\} $line]} {
      stop "set_driving_cell continues past one line in $constraints"
    }
    continue
  }
  lappend kept $line
}
set copy_channel [file tempfile copy pmx_views.sdc]
puts $copy_channel [join $kept \n]
close $copy_channel

# the port budgets measure the clock tree only once it is marked as built
set ::clock_tree_built 1
set status [catch {read_sdc $copy} message]
file delete $copy
if {$status} {
  stop "constraints: $message"
}
set_propagated_clock [all_clocks]

# views
write_timing_model -library_name pmx_$corner -cell_name pmx $liberty
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract
}

# insertion delay and mode constraints
# both come from child sessions on the parasitics of this corner. the insertion report keeps its
# figures whether or not they meet their limits, which the clock-insertion check judges.
set child [list openroad -exit -no_init -no_splash -threads [thread_count]]
set ::env(PMX_SPEF) $corner_spef
catch {exec {*}$child $project/scripts/clock_insertion.tcl 2>@1} report
set kept [lsearch -all -inline -regexp [split $report \n] {^(corner|  |insertion|skew|clk_cfg|CLOCK)}]
if {[llength [lsearch -all -regexp $kept {^(insertion|skew) }]] != 2} {
  stop "no insertion delay at $corner: [lindex [split $report \n] end]"
}
set report_channel [open $insertion w]
puts $report_channel [join $kept \n]
close $report_channel
if {$corner eq "SS"} {
  foreach mode $modes {
    set ::env(PMX_MODE) $mode
    if {[catch {exec {*}$child [info script] 2>@1} message]} {
      stop "constraints of $mode: [lindex [split $message \n] end]"
    }
  }
  unset ::env(PMX_MODE)
}
foreach file $views {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file was not written"
  }
}
puts "VIEWS PASS $corner: [join [lmap file $views {file tail $file}] {, }]"
