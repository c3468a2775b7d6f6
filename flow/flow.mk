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

.PHONY: synth floorplan place check-floorplan flow-clean
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# RESTART FROM A STAGE
flow-do-%:
	$(ORFS) do-$*

# FLOORPLAN CHECK
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl CHECK_ODB=$(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)
