# Procedures of the threshold-voltage, fixing and slew rounds (flow/eco_vt.tcl, flow/eco_fix.tcl,
# flow/eco_slew.tcl): the SLVT twin of a master, and the pins over a slew limit.

# the SLVT twin of a master: NAME_ASAP7_75t_R or _L becomes NAME_ASAP7_75t_SL, with the same size
# and the same pin shapes, or "" when there is none or it may not be used
proc slvt_twin {master} {
  set db [ord::get_db]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name match stem vt]} {
    return ""
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet ${stem}SL]] == 0} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern ${stem}SL]} {
      return ""
    }
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "$name and ${stem}SL differ in size"
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    set box [$mterm getBBox]
    set other_box [expr {$other eq "NULL" ? "" : [$other getBBox]}]
    if {$other eq "NULL" || [$box xMin] != [$other_box xMin] || [$box yMin] != [$other_box yMin] ||
        [$box xMax] != [$other_box xMax] || [$box yMax] != [$other_box yMax]} {
      error "$name and ${stem}SL differ at pin [$mterm getName]"
    }
  }
  return ${stem}SL
}

# pins over a limit at either corner, from the checker's report; a line of the report that is
# neither a header nor a pin is an error
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  tee -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line match pin]} {
      error "unparsed line in the slew report: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
