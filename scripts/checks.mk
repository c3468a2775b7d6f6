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
check-clock-tree:
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=slow CHECK_SPEF_SLOW=$(CHECK_PARASITICS)/slow_1p08V_125C.spef \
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
