# port budgets move to the mean clock arrival once the tree exists, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
read_sdc $::env(PMX_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
