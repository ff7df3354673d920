# Markers of sign-off's drc check, for the fixing ECO round (flow/eco_fix.tcl).

# the markers of every failing rule: the items rule/NAME that the drc report lists and that do not
# pass; each marker of those rules in violations.txt names a box. A missing report, a report without
# a deck item that ran, or an unparsed line in violations.txt stops the round.
proc drc_markers {folder} {
  foreach file [list $folder/report.json $folder/drc/violations.txt] {
    if {![file isfile $file]} {
      error "missing $file: run the drc check of sign-off on the input's GDS first"
    }
  }
  set channel [open $folder/report.json]
  set report [read $channel]
  close $channel
  # items read {"name": "rule/NAME", "status": "STATUS", ...}
  if {![regexp {"name":\s*"deck",\s*"status":\s*"pass"} $report]} {
    error "the drc report in $folder has no deck item that ran"
  }
  set rules {}
  foreach {match rule status} [regexp -all -inline {"name":\s*"rule/([^"]+)",\s*"status":\s*"([a-z]+)"} $report] {
    if {$status ne "pass"} {
      lappend rules $rule
    }
  }
  set markers {}
  set channel [open $folder/drc/violations.txt]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 0} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
      close $channel
      error "unparsed line in $folder/drc/violations.txt: $line"
    }
    if {[lindex $line 0] in $rules} {
      lappend markers $line
    }
  }
  close $channel
  utl::info FLW 990 "drc: failing rules [join $rules {, }], [llength $markers] markers"
  return $markers
}

# the placed standard cells whose outline holds the centre of a marker
proc marker_cells {block markers dbu} {
  set cells {}
  foreach marker $markers {
    lassign $marker rule x0 y0 x1 y1
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set found 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isCore] && ![[$inst getMaster] isFiller] &&
          [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
        if {[$inst getName] ni $cells} {
          lappend cells [$inst getName]
        }
        set found 1
      }
    }
    if {!$found} {
      error "drc: no cell under the $rule marker at [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]"
    }
  }
  return $cells
}

# moves a cell by one site to the side where its row has a free site or, failing that, where the
# cells in the way are the narrowest movable ones; returns the names of the cells in the way, which
# the legalizer then places elsewhere. fillers must be gone.
proc move_one_site {block name} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set site_width [[[$inst getMaster] getSite] getWidth]
  set best ""
  foreach step [list $site_width [expr {-$site_width}]] {
    set x0 [expr {$step > 0 ? [$box xMax] : [$box xMin] + $step}]
    set x1 [expr {$x0 + $site_width}]
    set row_found 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
        set row_found 1
      }
    }
    if {!$row_found} {
      continue
    }
    set in_way {}
    set width 0
    set movable 1
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        if {[$other getPlacementStatus] ne "PLACED" || ![[$other getMaster] isCore]} {
          set movable 0
        }
        lappend in_way [$other getName]
        incr width [$other_box getDX]
      }
    }
    if {$movable && ($best eq "" || $width < [lindex $best 1])} {
      set best [list $step $width $in_way]
    }
  }
  if {$best eq ""} {
    error "$name has no side with a free or movable site"
  }
  lassign $best step width in_way
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
  utl::info FLW 991 "$name moved by [expr {$step > 0 ? {+1} : {-1}}] site, in the way: [join $in_way {, }]"
  return $in_way
}
