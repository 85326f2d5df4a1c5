# ---------------------------------------------------------------------------
# config.mk
# ORFS configuration of the dfp_element partition
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ELEMENT_FLOW := $(PROJECT_ROOT)/flow/dfp_element
FLOW_LIBRARY := $(PROJECT_ROOT)/flow/lib
TECH_DIR     := $(PROJECT_ROOT)/build/tech

export DESIGN_NAME     = dfp_element
export DESIGN_NICKNAME = dfp_element
export PLATFORM        = ihp-sg13g2
export PLATFORM_DIR    = $(TECH_DIR)/platform/ihp-sg13g2
export FLOW_LIBRARY
export TECH_DIR

include $(TECH_DIR)/cells.mk
include $(TECH_DIR)/macros.mk

ELEMENT_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(foreach macro,$(ELEMENT_MACROS),$($(macro)_LEF))
export ADDITIONAL_GDS       = $(foreach macro,$(ELEMENT_MACROS),$($(macro)_GDS))
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(ELEMENT_MACROS),$($(macro)_SLOW))
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(ELEMENT_MACROS),$($(macro)_FAST))
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(ELEMENT_MACROS),$($(macro)_TYP))
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES            = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/dfp_element.json'))['files']))"))
export SYNTH_HDL_FRONTEND     = slang
export ELEMENT_SDC            = $(PROJECT_ROOT)/constraints/dfp_element.func.sdc
export SDC_FILE               = $(ELEMENT_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 8474
# The area script maps for delay, and gives the faster netlist on this kit.
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# The flow times shift paths too, so that they get hold repair.
export FREE_TEST_INPUTS       = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Core sized for 52% at placement. Synthesis gave 263,000 um2 of standard
# cells beside 178,700 um2 of SRAMs. Scan flops, grouped ties, buffering and
# repair took the cells to 296,100 um2 once placed (12.6% more), so the
# core needs (296,100 + 178,700) / 0.52 = 913,100 um2.
#
# The die keeps its 0.955 mm2 and is shaped for a 3:2 chip around a spine
# of S = 1,300 um. With 60 um margins and 40 um channels the chip is 3:2
# when W = 1.5 H + 60 - S / 2, which gives W = 938 and H = 1,018 um. On 269
# rows of 3.78 um and 1956 sites of 0.48 um that is 938.88 x 1016.82 um. In
# margins of 21 sites and 3 rows the core is 918.72 x 994.14 um (1914 sites
# by 263 rows, 913,300 um2). Both sizes stay on the 0.48 and 0.42 um track
# grids when the element is mirrored.
export DIE_AREA            = 0 0 938.88 1016.82
export CORE_AREA           = 10.08 11.34 928.80 1005.48
export MACRO_PLACEMENT_TCL = $(ELEMENT_FLOW)/floorplan.tcl
export TAPCELL_TCL         = $(ELEMENT_FLOW)/rows.tcl
export PDN_TCL             = $(ELEMENT_FLOW)/power_grid.tcl
export POST_FLOORPLAN_TCL  = $(ELEMENT_FLOW)/netlist.tcl

# Ties are repaired in POST_FLOORPLAN_TCL, with several loads each.
export SKIP_REPAIR_TIE_FANOUT = 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ELEMENT_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(ELEMENT_FLOW)/read_registers.tcl
export PRE_IO_PLACEMENT_TCL          = $(ELEMENT_FLOW)/pins.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal4
export POST_DETAIL_PLACE_TCL         = $(ELEMENT_FLOW)/place_repair.tcl
export TNS_END_PERCENT               = 100
export PLACE_SETUP_GUARD             = 0.4

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The builder's buffers could stand 600 um apart, but at 470 and 500 um it
# hung 16 loads on one buffer in trials on run 17's placement, and at 400 um
# every buffer kept 8 or fewer.
export PRE_CTS_TCL            = $(ELEMENT_FLOW)/clock_root.tcl
export CTS_BUF_DISTANCE       = 400
export CTS_CLUSTER_DIAMETER   = 50
export CTS_LEAF_DELAY         = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ELEMENT_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN      = 0.05
# The repair after the tree (clock.tcl) aims at the tree stage's setup guard
# of the specification, section 11, which the stage guards judge it by.
export CTS_SETUP_GUARD        = 0.2
export SETUP_SLACK_MARGIN     = $(CTS_SETUP_GUARD)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ELEMENT_FLOW)/global_route.tcl

# Repair at global route would mend hold with plain buffers, so it is
# skipped; setup is repaired to the tree stage's guard after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
