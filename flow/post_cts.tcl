# EARLY SRAM CLOCK BRANCH
source $::env(FLOW_DIR)/sram_clock.tcl

# THE BUILDER'S DELAY CHAINS OUT
# Branches are matched by the topology below (early feeds, trunk) and by the skew balance, not by the builder's
# chains of delay buffers.
source $::env(FLOW_DIR)/clock_unchain.tcl

# CLOCK NET FANOUT
source $::env(FLOW_DIR)/clock_repair.tcl

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# EARLY FEEDS FOR DEEP GATES
source $::env(FLOW_DIR)/clock_feed.tcl
estimate_parasitics -placement

# TRUNK FROM THE CLOCK PIN
source $::env(FLOW_DIR)/clock_trunk.tcl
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
clock_skew_balance $block 6
detailed_placement
estimate_parasitics -placement
tree_net_slew_repair $block $::env(CLOCK_NET_SLEW) 3
source $::env(FLOW_DIR)/clock_report.tcl

# TREE HELD IN PLACE
# Timing repair puts some 3,000 hold buffers among the registers. The tree's cells keep the places that the balance
# was judged on while those are legalized, and the report after repair is made on freshly estimated wires.
set tree_cells [lmap net [clock_tree_nets $block] { expr {[net_driver $net] eq "" ? [continue] : [[net_driver $net] getInst]} }]
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_report.tcl
