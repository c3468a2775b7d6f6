# KIT UPDATE ECO
# The variant 'eco' starts from the frozen design's final database, extracts it with the updated kit's rules, and
# repairs it with flow/eco_repair.tcl under the updated layer RC and without the banned cells.
ECO_KIT ?= $(FLOW_PROJECT)/build/kit
ECO_FROZEN ?= $(CLOSED_RESULTS)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drawknife_kf/eco
ECO_CONFIG = signoff/drawknife_kf_eco.toml
ECO_PARASITICS_OUT ?= $(FLOW_PROJECT)/build/signoff/eco_parasitics
ECO_SIGNOFF_RUN ?= $(FLOW_PROJECT)/build/signoff/drawknife_kf_eco
ECO_VARS = -D frozen=$(ECO_FROZEN) -D kit=$(ECO_KIT)

# The command line replaces the platform's list of cells, so the kit's list holds both.
ORFS_ECO = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NUM_CORES=$(FLOW_CORES) \
  LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl RCX_RULES=$(ECO_KIT)/IHP_rcx_patterns.rules \
  DONT_USE_CELLS="$$(xargs < $(ECO_KIT)/dont_use_cells.txt)"

.PHONY: eco-kit eco eco-signoff check-eco
eco-kit:
	$(PYTHON) eco/kit_update.py --out $(ECO_KIT)

eco: eco-kit
	CHECK_ODB=$(ECO_FROZEN)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_banned_cells.tcl
	$(SIGNOFF) run $(ECO_CONFIG) -j $(FLOW_CORES) $(ECO_VARS) -D results=$(ECO_FROZEN) --only parasitics \
	  --out $(ECO_PARASITICS_OUT)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_FROZEN)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(ECO_FROZEN)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(ECO_FROZEN)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_FROZEN)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_repair \
	  ECO_PARASITICS=$(ECO_PARASITICS_OUT)/parasitics
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds

# SIGN-OFF AND CHECKS OF THE ECO
eco-signoff:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) $(ECO_VARS) -D results=$(ECO_RESULTS) --out $(ECO_SIGNOFF_RUN)

check-eco:
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_banned_cells.tcl; banned=$$?; \
	$(PYTHON) scripts/check_eco_share.py $(ECO_SIGNOFF_RUN)/report.json; share=$$?; \
	test $$banned -eq 0 -a $$share -eq 0
