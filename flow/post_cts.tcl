# EARLY SRAM CLOCK BRANCH
source $::env(FLOW_DIR)/sram_clock.tcl

# CLOCK NET FANOUT
source $::env(FLOW_DIR)/clock_repair.tcl

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# LATE BRANCHES AND LEAF SLEW
source $::env(FLOW_DIR)/clock_balance.tcl
clock_slew_repair $block $::env(CLOCK_SLEW_TARGET)

# TREE NET SLEW, LEAF SIZES, EARLY BRANCHES
source $::env(FLOW_DIR)/clock_slew.tcl
source $::env(FLOW_DIR)/clock_sizing.tcl
source $::env(FLOW_DIR)/clock_skew.tcl
detailed_placement
estimate_parasitics -placement
tree_net_slew_repair $block $::env(CLOCK_NET_SLEW) 6
source $::env(FLOW_DIR)/clock_report.tcl

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/clock_report.tcl
