# IMPLEMENTATION FLOW
# OpenROAD-flow-scripts runs in its own make, with flow/config.mk, and keeps each stage's database under
# build/flow. A stage restarts from the saved database of the one before, for example 'make flow-do-place'.
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drawknife_kf/base
ORFS_CLOSED = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=closed NUM_CORES=$(FLOW_CORES)
CLOSED_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drawknife_kf/closed
ECO_SIGNOFF_OUT = $(FLOW_PROJECT)/build/signoff/routed_parasitics

.PHONY: synth floorplan place routed closed check-floorplan flow-clean
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

routed:
	$(ORFS)

# POST-ROUTE REPAIR
# The variant 'closed' starts from the routed database, repairs it on sign-off's extraction with
# flow/eco_repair.tcl, and goes on to the final report and GDS.
closed: routed
	$(SIGNOFF) run $(CONFIG) -j $(FLOW_CORES) -D results=$(FLOW_RESULTS) --only parasitics --out $(ECO_SIGNOFF_OUT)
	mkdir -p $(CLOSED_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(CLOSED_RESULTS)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSED_RESULTS)/6_0_routed.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(CLOSED_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(CLOSED_RESULTS)/1_2_yosys.v
	$(ORFS_CLOSED) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_repair \
	  ECO_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics
	$(ORFS_CLOSED) do-6_final.sdc do-6_report do-gds

# RESTART FROM A STAGE
flow-do-%:
	$(ORFS) do-$*

# FLOORPLAN CHECK
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl CHECK_ODB=$(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)
