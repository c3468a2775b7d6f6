# Drawknife-KF build and checks
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/drawknife_kf.toml
# Sign-off's rtl check paired the RTL's registers with the netlist's differently at four and six jobs than at
# eight on the same inputs, and failed there; whole sign-off runs therefore run at eight jobs (CI's function checks,
# which have no rtl check, set their own count).
JOBS = 8

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: ci ci-function ci-flow layout test model-test cases sequence bench mutants early signoff clean

# CI
# The function checks and the flow run side by side.
ci: model-test
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function: bench

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

test: ci

# MODEL AND GENERATED FILES
model-test:
	$(PYTHON) -m pytest -q model tests

sequence:
	$(PYTHON) tools/gen_sequence.py

cases:
	$(PYTHON) tests/make_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CONSTRAINTS ON THE PLACED DATABASE
early:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb

# FULL SIGN-OFF
# Builds the frozen layout to GDS, runs the sign-off command and the project's own checks on it, then builds the
# kit-update ECO from the frozen database and runs its sign-off, the project's checks on it and the ECO's own
# checks (banned cells, change share). A layout stage whose inputs are unchanged in content since it last ran in
# build/ stands (scripts/stage_stamp.py); an empty build folder rebuilds all of it, 4 h 41 min on 8 threads in run
# signoff_4. A failing step still lets the later ones run, and the target fails if any failed.
layout: closed

# The ECO's register skew is reported, not judged: the specification's skew limit binds the frozen layout.
ECO_CHECKS = CHECK_RESULTS=$(ECO_RESULTS) CHECK_PARASITICS=$(ECO_SIGNOFF_RUN)/parasitics CHECK_WORK=build/checks_eco \
  CHECK_SKEW_LIMIT=-

# SIGNOFF_FLAGS=--record writes both layouts' figures to runs/signoff.csv, for a new layout.
SIGNOFF_FLAGS ?=

signoff: layout
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory -k check-project; checks=$$?; \
	$(MAKE) --no-print-directory eco; eco=$$?; \
	$(MAKE) --no-print-directory eco-signoff; eco_status=$$?; \
	$(MAKE) --no-print-directory -k check-project $(ECO_CHECKS); eco_checks=$$?; \
	$(MAKE) --no-print-directory check-eco; eco_share=$$?; \
	echo "make signoff: frozen sign-off $$status, checks $$checks; ECO build $$eco, sign-off $$eco_status," \
	  "checks $$eco_checks, ECO checks $$eco_share (0 passes)"; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$eco -eq 0 -a $$eco_status -eq 0 -a $$eco_checks -eq 0 \
	  -a $$eco_share -eq 0

# RELEASE
# Sign-off's release bars on both configurations, on the layouts that 'make signoff' built and judged.
.PHONY: release
release:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --release --out build/signoff/release; frozen=$$?; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) $(ECO_VARS) -D results=$(ECO_RESULTS) --release \
	  --out build/signoff/release_eco; eco=$$?; \
	echo "make release: frozen design $$frozen, ECO $$eco (0 passes)"; test $$frozen -eq 0 -a $$eco -eq 0

clean: flow-clean
	rm -rf build/signoff build/checks build/checks_eco build/stamps $(ECO_KIT)

# PICTURE
# The routed layout picture of the README, from the final GDS: Metal2 to Metal5 and the cell outlines.
picture:
	$(or $(PYTHON_EXE),python3) scripts/save_gds_picture.py $(CLOSED_RESULTS)/6_final.gds runs/layout.png --width 1000
	pngquant --force --quality 40-70 --output runs/layout.png runs/layout.png
