# IMPLEMENTATION FLOW
# OpenROAD-flow-scripts runs in its own make, with flow/config.mk, and keeps each stage's database under
# build/flow. A stage restarts from the saved database of the one before, for example 'make flow-do-place'.
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
# Detailed routing and repair depend on the thread count, so it is pinned for a rebuild to repeat the layout.
FLOW_CORES = 8
FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drawknife_kf/base
ORFS_CLOSED = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=closed NUM_CORES=$(FLOW_CORES)
CLOSED_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drawknife_kf/closed

.PHONY: synth floorplan place routed closed check-floorplan flow-clean
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# A stage that stands by content (scripts/stage_stamp.py) is not run again: a new checkout dates every file anew.
STAMP = $(PYTHON) scripts/stage_stamp.py
ROUTED_SETTINGS = FLOW_CORES=$(FLOW_CORES) MAC_COLUMNS=$(MAC_COLUMNS)
routed:
	@$(STAMP) check routed $(ROUTED_SETTINGS) || { rm -f build/stamps/routed.json && \
	  $(ORFS) && $(STAMP) write routed $(ROUTED_SETTINGS); }

# POST-ROUTE REPAIR
# The variant 'closed' starts from the routed database and repairs it in rounds on sign-off's extraction
# (flow/close_loop.sh, flow/eco_repair.tcl) until slack, electrical and clocks pass or CLOSE_ROUNDS have run, then goes on
# to the final report and GDS.
CLOSE_ROUNDS = 3
CLOSE_WORK = $(FLOW_WORK)/close
CLOSED_SETTINGS = FLOW_CORES=$(FLOW_CORES) CLOSE_ROUNDS=$(CLOSE_ROUNDS)
closed: routed
	@$(STAMP) check closed $(CLOSED_SETTINGS) || { rm -f build/stamps/closed.json && \
	  SIGNOFF="$(SIGNOFF)" JOBS=$(FLOW_CORES) ORFS_REPAIR="$(ORFS_CLOSED)" \
	  flow/close_loop.sh $(CONFIG) $(FLOW_RESULTS) $(CLOSED_RESULTS) $(CLOSE_WORK) $(CLOSE_ROUNDS) && \
	  $(ORFS_CLOSED) do-6_final.sdc do-6_report do-gds && $(STAMP) write closed $(CLOSED_SETTINGS); }

# RESTART FROM A STAGE
flow-do-%:
	$(ORFS) do-$*

# FLOORPLAN CHECK
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl CHECK_ODB=$(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)
