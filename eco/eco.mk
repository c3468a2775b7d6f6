# KIT UPDATE ECO
# The variant 'eco' starts from the frozen design's final database and runs the post-route repair loop on it with
# the updated kit: sign-off's extraction with the new rules, the new layer RC in the flow, and no banned cell.
ECO_KIT ?= $(FLOW_PROJECT)/build/kit
ECO_FROZEN ?= $(CLOSED_RESULTS)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/drawknife_kf/eco
ECO_WORK = $(FLOW_WORK)/eco
ECO_ROUNDS ?= $(CLOSE_ROUNDS)
ECO_CONFIG = signoff/drawknife_kf_eco.toml
ECO_SIGNOFF_RUN ?= $(FLOW_PROJECT)/build/signoff/drawknife_kf_eco
ECO_VARS = -D frozen=$(ECO_FROZEN) -D kit=$(ECO_KIT)

# The platform sets its own extraction rules after the design's settings, so they are replaced on the command line.
ORFS_ECO = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/eco/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NUM_CORES=$(FLOW_CORES) \
  ECO_KIT=$(ECO_KIT) LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl RCX_RULES=$(ECO_KIT)/IHP_rcx_patterns.rules

.PHONY: eco-kit eco eco-signoff check-eco
eco-kit:
	$(PYTHON) eco/kit_update.py --out $(ECO_KIT)

# The ECO stands by content like the frozen stages (scripts/stage_stamp.py): its stamp holds the frozen design's and
# the updated kit's. A run with ECO_FROZEN set elsewhere starts from a stage that the stamp does not see.
ECO_SETTINGS = FLOW_CORES=$(FLOW_CORES) ECO_ROUNDS=$(ECO_ROUNDS)
eco: eco-kit
	@$(STAMP) check eco $(ECO_SETTINGS) || { rm -f build/stamps/eco.json && \
	  CHECK_ODB=$(ECO_FROZEN)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_banned_cells.tcl && \
	  SIGNOFF="$(SIGNOFF)" JOBS=$(FLOW_CORES) ORFS_REPAIR="$(ORFS_ECO)" SIGNOFF_VARS="$(ECO_VARS)" \
	  flow/close_loop.sh $(ECO_CONFIG) $(ECO_FROZEN) $(ECO_RESULTS) $(ECO_WORK) $(ECO_ROUNDS) && \
	  $(ORFS_ECO) do-6_final.sdc do-6_report do-gds && $(STAMP) write eco $(ECO_SETTINGS); }

# SIGN-OFF AND CHECKS OF THE ECO
eco-signoff:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) $(ECO_VARS) -D results=$(ECO_RESULTS) $(SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF_RUN)

check-eco:
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -exit -threads 2 scripts/check_banned_cells.tcl; banned=$$?; \
	$(PYTHON) scripts/check_eco_share.py $(ECO_SIGNOFF_RUN)/report.json; share=$$?; \
	test $$banned -eq 0 -a $$share -eq 0
