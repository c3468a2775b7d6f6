# RESUME A POST-ROUTE REPAIR
# Finishes a repaired database that flow/eco_repair.tcl wrote as 6_1_unrouted.odb: routes the nets left without
# wires and writes 6_1_fill.odb, as the repair would have. Run with the flow's 'run' target, like the repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_unrouted.odb 6_0_routed.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/eco_route_finish.tcl
set block [ord::get_db_block]
route_missing_nets $block
fill_and_write
