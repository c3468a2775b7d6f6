export PLATFORM = ihp-sg13g2
export DESIGN_NAME = drawknife_kf
export DESIGN_NICKNAME = drawknife_kf

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# SOURCES
# The RTL list is kept once, in design.json; paths there count from the file's own folder.
export DESIGN_JSON ?= $(PROJECT_DIR)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error design file $(DESIGN_JSON) not found)
endif
DESIGN_JSON_DIR := $(abspath $(dir $(DESIGN_JSON)))
export VERILOG_FILES := $(foreach file,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(DESIGN_JSON_DIR)/$(file))
export VERILOG_INCLUDE_DIRS := $(foreach dir,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)),$(DESIGN_JSON_DIR)/$(dir))

export MAC_COLUMNS ?= 4
export VERILOG_TOP_PARAMS = MAC_COLUMNS $(MAC_COLUMNS)

export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# The flow times the test pins free, so that shift paths get hold repair at speed.
export FLOW_FREE_TEST_PINS = 1

# SRAM MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# CORNERS
# Synthesis and every repair see the slow corner, and hold repair also the fast one.
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# CELL LISTS
# Delay cells and drive-16 buffers and inverters stay out of synthesis, the tree and every repair.
# The platform appends its own list, which bars sg13g2_slgcp_1 for inference only.
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_16 sg13g2_inv_16

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 8510

# FLOORPLAN
# Core width and margin must be multiples of the 0.48 um site, and height and margin of the 3.78 um row.
export CORE_WIDTH ?= 2558.40
export CORE_HEIGHT ?= 1708.56
export CORE_MARGIN_X = 9.60
export CORE_MARGIN_Y = 11.34
export DIE_AREA := $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')
export CORE_AREA := $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), $(CORE_WIDTH) + $(CORE_MARGIN_X), $(CORE_HEIGHT) + $(CORE_MARGIN_Y) }')
export TARGET_UTILIZATION = 54

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.cfg
export PIN_PITCH = 5.04
export MACRO_STRIP_GAP = 20
export PIN_CHANNEL_ROWS = 4
export MACRO_HALO = 10
export GEOMETRY_RAM_GAP = 140
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_REG_CLK = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# REPAIR MARGINS
# Extracted wires load the SRAM address and read-data pins more than the placement and global-route estimates, so
# slew and capacitance are repaired with margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 15

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SRAM_CLOCK_REPEAT_DISTANCE = 600
export SRAM_CLOCK_COLUMN_WIDTH = 100
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
# CTS_ARGS replaces the flow's own flags, so they are repeated. The builder's dummy loads (622 inverters on release
# 1.0's tree) only add capacitance to the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -dont_use_dummy_load
# The trunk (clock_trunk.tcl) and the early feeds of deep gates (clock_feed.tcl): drive-8 repeaters every
# TRUNK_SPACING um, groups of at most eight taps within TRUNK_LEAF_SPAN um on one net, unit gates whose registers
# lie more than TRUNK_DEEP ns below them on lines of their own from the root, and lower gates whose registers lie
# more than FEED_DEEP ns below them fed from the top of their unit gate's net.
export TRUNK_SPACING = 400
export TRUNK_LEAF_SPAN = 150
export TRUNK_DEEP = 1.5
export FEED_DEEP = 0.9
export CLOCK_SLEW_TARGET = 0.19
export CLOCK_BALANCE_TOLERANCE = 0.1
# Tree nets at the slow corner on the placement estimate: the limit for every net, and the sizing targets for the
# leaves' register clock pins and for nets that feed more of the tree.
export CLOCK_NET_SLEW = 0.25
export CLOCK_LEAF_SLEW = 0.15
export CLOCK_INNER_SLEW = 0.20
# Early registers are delayed to within this window below the latest, in steps of one small buffer (ns, slow).
export CLOCK_SKEW_WINDOW = 0.30
export CLOCK_SKEW_STEP = 0.12
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08

export SKIP_REPORT_METRICS = 1

# POST-ROUTE REPAIR
export ECO_SETUP_MARGIN = 0.30
export ECO_HOLD_MARGIN = 0.05
# The slew margin sits on the SDC's 0.5 ns data limit: at 40%, as under the kit's 2.5 ns alone, the buffering on
# the placement estimate took every data net over 0.3 ns and touched 8,303 nets in build b11's first round.
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 40
# Percent of a pin's slew or capacitance limit kept free by the post-route limit repair.
export ECO_LIMIT_MARGIN = 10
# Register clock pins over CLOCK_SLEW_TARGET on the extraction share a new buffer within this many um.
export CLOCK_PIN_CLUSTER = 40
# A port register later than the mean clock arrival by more than this (ns, slow, extracted) has its clock-pin buffer
# fed one level higher up the tree (sign-off allows 0.5 ns).
export PORT_SKEW_TARGET = 0.4
# Early registers are delayed again on sign-off's extraction, to within this window below the latest (ns, slow).
export CLOCK_SKEW_WINDOW_ROUTED = 0.42

# ROUTING
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
