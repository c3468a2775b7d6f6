# PROJECT CHECKS
# Each check prints one line 'CHECK name figure limit PASS|FAIL' and fails on a miss or when it cannot run.
# They read the flow's final database and GDS and the parasitics that sign-off extracted, so they run after
# 'signoff run'. The ECO's database is checked by giving CHECK_RESULTS its folder.
CHECK_PYTHON ?= python3
CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD = openroad -no_init -exit -threads 2
CHECK_RESULTS ?= $(CLOSED_RESULTS)
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
CHECK_PARASITICS ?= build/signoff/drawknife_kf/parasitics
CHECK_WORK ?= build/checks
CHECK_JOBS ?= 2

PROJECT_CHECKS = check-reset-x check-reset-x-netlist check-scan-shift check-hold-buffers check-banned-cells \
  check-clock-tree check-tm2-spacing check-idle-power

.PHONY: check-project $(PROJECT_CHECKS)
check-project: $(PROJECT_CHECKS)

# RESET AND SCAN
check-reset-x:
	$(CHECK_PYTHON) scripts/check_reset_x.py --work $(CHECK_WORK)/reset_x

check-reset-x-netlist:
	$(CHECK_PYTHON) scripts/check_reset_x.py --odb $(CHECK_ODB) --work $(CHECK_WORK)/reset_x_netlist

check-scan-shift:
	$(CHECK_PYTHON) scripts/check_scan_shift.py --odb $(CHECK_ODB) --work $(CHECK_WORK)/scan_shift --jobs $(CHECK_JOBS)

# CELLS
check-hold-buffers:
	CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl

check-banned-cells:
	CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_banned_cells.tcl

# CLOCK TREE
# All three corners always run, and the target fails if any does.
CHECK_SKEW_LIMIT ?= 0.6
check-clock-tree:
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=slow CHECK_SPEF_SLOW=$(CHECK_PARASITICS)/slow_1p08V_125C.spef \
	  CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl; slow=$$?; \
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=typ CHECK_SPEF_TYP=$(CHECK_PARASITICS)/typ_1p20V_25C.spef \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl; typ=$$?; \
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=fast CHECK_SPEF_FAST=$(CHECK_PARASITICS)/fast_1p32V_m40C.spef \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl; fast=$$?; \
	test $$slow -eq 0 -a $$typ -eq 0 -a $$fast -eq 0

# LAYOUT AND POWER
check-tm2-spacing:
	$(CHECK_KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(CHECK_GDS)

check-idle-power:
	$(CHECK_PYTHON) scripts/check_idle_power.py --odb $(CHECK_ODB) --spef $(CHECK_PARASITICS)/typ_1p20V_25C.spef \
	  --work $(CHECK_WORK)/idle_power --jobs $(CHECK_JOBS)

# CLOCK TREE REPORT
# A report for run records, not a check: the tree's cells, wire, net slew and insertion by unit at each corner. With
# TREE_PARASITICS=estimated a placed or tree-stage database is read on the placement estimate.
TREE_PARASITICS ?= extracted

.PHONY: report-clock-tree
report-clock-tree:
	@mkdir -p $(CHECK_WORK)
	@rm -f $(CHECK_WORK)/clock_tree.txt
	@for corner in slow typ fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; typ) spef=typ_1p20V_25C;; fast) spef=fast_1p32V_m40C;; esac; \
	  test "$(TREE_PARASITICS)" = estimated && spef= || spef=$(CHECK_PARASITICS)/$$spef.spef; \
	  CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$$corner CHECK_SPEF=$$spef $(CHECK_OPENROAD) scripts/report_clock_tree.tcl \
	    > $(CHECK_WORK)/clock_tree_$$corner.log 2>&1 || { tail -n 3 $(CHECK_WORK)/clock_tree_$$corner.log; exit 1; }; \
	  grep -E '^(TREE|SLEW|INSERTION) ' $(CHECK_WORK)/clock_tree_$$corner.log >> $(CHECK_WORK)/clock_tree.txt; \
	done
	@cat $(CHECK_WORK)/clock_tree.txt

# WORST PATHS
# A report for run records rather than a check. It gives the worst setup paths at slow and the worst hold paths at
# fast, each corner in its own openroad session. A placed or tree-stage database is timed with
# PATHS_PARASITICS=estimated, and one without a tree also needs PATHS_CLOCKS=ideal. PATHS_MODES="func shift" adds
# the shift mode.
PATHS_MODES ?= func
PATHS_PARASITICS ?= extracted
PATHS_CLOCKS ?= propagated
PATHS_WORK = $(CHECK_WORK)/worst_paths

.PHONY: report-paths
report-paths:
	@mkdir -p $(PATHS_WORK)
	@rm -f $(CHECK_WORK)/worst_paths.txt $(PATHS_WORK)/*.txt
	@for mode in $(PATHS_MODES); do \
	  for corner in slow fast; do \
	    spef=$(CHECK_PARASITICS)/slow_1p08V_125C.spef; \
	    test $$corner = fast && spef=$(CHECK_PARASITICS)/fast_1p32V_m40C.spef; \
	    echo "worst paths: mode $$mode, corner $$corner, log $(PATHS_WORK)/$${mode}_$$corner.log"; \
	    CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SPEF=$$spef \
	      PATHS_PARASITICS=$(PATHS_PARASITICS) PATHS_CLOCKS=$(PATHS_CLOCKS) PATHS_TABLE=$(PATHS_WORK)/$${mode}_$$corner.txt \
	      $(CHECK_OPENROAD) scripts/report_worst_paths.tcl > $(PATHS_WORK)/$${mode}_$$corner.log 2>&1 || \
	      { tail -n 3 $(PATHS_WORK)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(foreach mode,$(PATHS_MODES),$(PATHS_WORK)/$(mode)_slow.txt $(PATHS_WORK)/$(mode)_fast.txt) > $(CHECK_WORK)/worst_paths.txt
	@cat $(CHECK_WORK)/worst_paths.txt
