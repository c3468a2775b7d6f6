# HAND-OFF VIEWS
# 'make views' writes the views of the final layout of VIEWS_VARIANT (closed or eco) under build/views. The SPEF
# comes from sign-off's extraction of that layout, so sign-off must have run on it first. VIEWS_RESULTS,
# VIEWS_PARASITICS and VIEWS_OUT point the target at another layout or folder.
VIEWS_VARIANT ?= closed
VIEWS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/drawknife_kf/$(VIEWS_VARIANT)
VIEWS_SIGNOFF_NAME = $(if $(filter eco,$(VIEWS_VARIANT)),drawknife_kf_eco,drawknife_kf)
VIEWS_PARASITICS ?= $(VIEWS_PROJECT)/build/signoff/$(VIEWS_SIGNOFF_NAME)/parasitics
VIEWS_OUT ?= $(VIEWS_PROJECT)/build/views/$(VIEWS_VARIANT)
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)

VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift

# The SRAMs have no Liberty at -40 C. Their fast view at -55 C stands in, as in the flow.
VIEWS_SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
VIEWS_SRAM_CORNER_typ_1p20V_25C = typ_1p20V_25C
VIEWS_SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C

VIEWS_FILES = $(VIEWS_OUT)/drawknife_kf.gds $(VIEWS_OUT)/drawknife_kf.lef $(VIEWS_OUT)/drawknife_kf.v \
  $(VIEWS_OUT)/drawknife_kf_power.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/drawknife_kf_$(corner).lib $(VIEWS_OUT)/drawknife_kf_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/drawknife_kf_$(mode).sdc)

.PHONY: views views-clean
views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

views-clean:
	rm -rf $(VIEWS_OUT)

# LAYOUT
$(VIEWS_OUT)/drawknife_kf.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/drawknife_kf.lef $(VIEWS_OUT)/drawknife_kf.v $(VIEWS_OUT)/drawknife_kf_power.v &: $(VIEWS_ODB) \
    $(VIEWS_PROJECT)/flow/write_views.tcl
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_OUT)/drawknife_kf.lef VIEWS_NETLIST=$(VIEWS_OUT)/drawknife_kf.v \
	  VIEWS_POWER_NETLIST=$(VIEWS_OUT)/drawknife_kf_power.v \
	  $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/layout.log $(VIEWS_PROJECT)/flow/write_views.tcl \
	  || { rm -f $(VIEWS_OUT)/drawknife_kf.lef $(VIEWS_OUT)/drawknife_kf.v $(VIEWS_OUT)/drawknife_kf_power.v; exit 1; }

# CONSTRAINTS
$(VIEWS_OUT)/drawknife_kf_%.sdc: $(VIEWS_PROJECT)/constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# write_timing_model counts the input driver into every arc, the clock port's into every setup, hold and
# clock-to-output time, where the integrating design adds its own driver again. The timing views are therefore
# written from a copy of the functional SDC without set_driving_cell.
$(VIEWS_OUT)/timing_model/func.sdc: $(VIEWS_PROJECT)/constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.partial
	! grep -n 'set_driving_cell' $@.partial
	mv $@.partial $@

# PARASITICS
# Copies of sign-off's extraction. One older than the database was extracted from another layout.
$(VIEWS_OUT)/drawknife_kf_%.spef: $(VIEWS_PARASITICS)/%.spef $(VIEWS_ODB)
	@test $< -nt $(VIEWS_ODB) || { echo "$< is older than $(VIEWS_ODB): run sign-off on this layout first"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

# TIMING
# One session for each corner, with only its libraries loaded: with several corners loaded, write_timing_model gives
# the fast view the slow corner's clock-to-output. The order-only prerequisites keep the sessions one at a time
# under -j.
$(VIEWS_OUT)/drawknife_kf_%.lib: $(VIEWS_ODB) $(VIEWS_OUT)/drawknife_kf_%.spef $(VIEWS_OUT)/timing_model/func.sdc \
    $(VIEWS_PROJECT)/flow/write_timing_view.tcl
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_CELL_LIB=$(VIEWS_CELL_LIBS)/sg13g2_stdcell_$*.lib \
	  VIEWS_SRAM_LIBS=$(VIEWS_SRAM_LIBS) VIEWS_SRAM_CORNER=$(VIEWS_SRAM_CORNER_$*) \
	  VIEWS_SPEF=$(VIEWS_OUT)/drawknife_kf_$*.spef VIEWS_SDC=$(VIEWS_OUT)/timing_model/func.sdc VIEWS_LIB=$@ \
	  $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/timing_$*.log $(VIEWS_PROJECT)/flow/write_timing_view.tcl \
	  || { rm -f $@; exit 1; }

$(VIEWS_OUT)/drawknife_kf_slow_1p08V_125C.lib: | $(VIEWS_OUT)/drawknife_kf.lef
$(VIEWS_OUT)/drawknife_kf_typ_1p20V_25C.lib: | $(VIEWS_OUT)/drawknife_kf_slow_1p08V_125C.lib
$(VIEWS_OUT)/drawknife_kf_fast_1p32V_m40C.lib: | $(VIEWS_OUT)/drawknife_kf_typ_1p20V_25C.lib
