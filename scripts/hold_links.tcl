# Hold at FF in a session of its own, with the endpoints under zero split into scan inputs and
# others, and the scan inputs by whether both flops of the link hang on one clock branch (behind the
# same clock gate, or both on the free tree). A diagnostic for a database before routing:
#   PMX_DB=<odb> PMX_SDC=<sdc> openroad -exit -no_init -no_splash scripts/hold_links.tcl
# Clock wires are estimated on M5, as the flow does from the tree on (flow/pre_cts.tcl).

foreach variable {PMX_DB PMX_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "HOLD LINKS FAIL: $variable not set or missing"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_FF_nldm_*.lib*]]
if {[llength $libraries] == 0} {
  puts "HOLD LINKS FAIL: no FF Liberty files under $platform"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(PMX_DB)
read_sdc $::env(PMX_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the clock net behind the first clock gate, or the root net, that clocks a flop
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set scan 0
set other 0
set same 0
set different 0
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set end [get_property $path endpoint]
  if {[string match */SI [get_full_name $end]]} {
    incr scan
    set from [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    set to [sta::sta_to_db_inst [$end instance]]
    # a link from a scan_in port, which has no instance, counts as across branches
    if {$from ne "NULL" && [branch_of $from] eq [branch_of $to]} {
      incr same
    } else {
      incr different
    }
  } else {
    incr other
  }
}
puts "hold at FF: [llength $paths] endpoints under zero, $scan scan inputs ($same with both flops on one\
branch, $different across branches), $other others"
