# clock wires are estimated on M5, where the tree's trunks are routed, in place of the platform's
# single figure, which is close to M2
set_wire_rc -clock -layer M5

# clock gates
# the RTL's gates are RVT ICGx2, whose delay into each gated branch set the tree's latency: the tree
# builder then delayed every free flop by six buffers to match (run place-4's tree, 468 ps at SS).
# the SLVT x4 gate has the same pins.
set block [ord::get_db_block]
set fast_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
if {$fast_gate == "NULL"} {
  utl::error FLW 941 "ICGx4_ASAP7_75t_SL not found"
}
set swapped_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster $fast_gate
    incr swapped_gates
  }
}
utl::info FLW 942 "$swapped_gates clock gates swapped to ICGx4_ASAP7_75t_SL"
