# OpenROAD's scan_replace crashes on ASAP7, so the flops are swapped here. Each DFFHQN becomes the SDFH of
# the same drive and threshold voltage, which keeps D and QN. SI takes the flop's own QN until the chains
# are stitched after placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive library]} {
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_${library}]
  if {$scan_master == "NULL"} {
    utl::error FLW 902 "no SDFH$drive for $master_name"
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  if {$output == "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
  }

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 903 "[llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}

# area after the swap
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 904 "swapped $swapped flops to scan flops"
utl::info FLW 905 [format "standard cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# scan enable in the flow
# the flow leaves scan_en free, so that repair buffers its fanout, and times it at the 10 ns shift
# period at which the test controller changes it. signoff's two modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
