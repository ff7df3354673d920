# routing resources
# the detailed route of run cts-2's database stalled on M2 (162 mm of wire, 505,000 vias up to M3,
# 7,935 end-of-line keep-out violations there after the first pass), so global routing keeps more
# of M2 and M3 in reserve and moves wires up
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# clock gates keep a free site on either side in the repair's legalization (flow/pre_cts.tcl)
set_placement_padding -masters ICGx8DC_ASAP7_75t_SL -left 1 -right 1
