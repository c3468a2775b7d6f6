# Drawknife-KF build and checks
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/drawknife_kf.toml
JOBS ?= 8

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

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
# Rebuilds the layout to GDS, runs the sign-off command, then the project's own checks. A failing sign-off still
# lets the checks run, and the target fails if either failed.
layout: closed

signoff: layout
	$(SIGNOFF) run $(CONFIG) -j $(JOBS); status=$$?; \
	$(MAKE) --no-print-directory -k check-project; checks=$$?; \
	test $$status -eq 0 -a $$checks -eq 0

clean: flow-clean
	rm -rf build/signoff

# PICTURE
# The routed layout picture of the README, from the final GDS: Metal2 to Metal5 and the cell outlines.
picture:
	$(or $(PYTHON_EXE),python3) scripts/save_gds_picture.py $(CLOSED_RESULTS)/6_final.gds runs/layout.png --width 1000
	pngquant --force --quality 40-70 --output runs/layout.png runs/layout.png
