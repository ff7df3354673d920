# Threshold-voltage ECO on the routed database of the closing round (flow/eco_close.tcl): the cells
# of every path that misses setup by less than the margin take the SLVT twin of their master. The
# twins have the same outline and pins, so no wire changes and the closing round's extraction stays
# valid. It runs through the flow's run target in the environment of the closing variant and writes
# 5_route.odb and 5_route.sdc of the variant NAME_vt into PMX_ECO_RESULTS (make eco-vt).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
set out $::env(PMX_ECO_RESULTS)
set input $::env(PMX_ECO_INPUT)
file mkdir $out

eco_load $input/eco_output.spef "the threshold-voltage round"
set block [ord::get_db_block]

# setup margin in ps, the unit of the constraints, for the difference between this timer and
# sign-off's
set margin 3

set swapped {}
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 \
               -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      # the cell is taken from the timer's object, never looked up by name (db_inst)
      set cell [get_cells -of_objects $pin]
      set inst [db_inst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      # the clock tree keeps its cells
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} {
        continue
      }
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq ""} {
        continue
      }
      lappend swapped "[$inst getName] [[$inst getMaster] getName] $twin"
      replace_cell $cell $twin
      incr count
    }
  }
  utl::info FLW 980 "round $round: [llength $paths] endpoints under the margin, $count cells swapped to SLVT"
  if {$count == 0} {
    break
  }
}
foreach line $swapped {
  puts "swapped $line"
}
utl::info FLW 981 "[llength $swapped] cells swapped to SLVT"
eco_report "after the threshold-voltage round, on the same wires"

eco_write_swapped $block $out $input
