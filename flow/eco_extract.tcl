# parasitics of the routed wires for the ECO stage
# extraction rewrites every net's wire in memory, and a detailed route in the same session then
# finds broken connections on untouched nets and routes the whole block again, so it runs alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(PMX_ECO_RESULTS)
write_spef $::env(PMX_ECO_RESULTS)/eco_input.spef
