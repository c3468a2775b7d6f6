# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
