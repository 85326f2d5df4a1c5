# ---------------------------------------------------------------------------
# config.mk
# ORFS configuration of the dfp_top level
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_LIBRARY := $(PROJECT_ROOT)/flow/lib
TECH_DIR     := $(PROJECT_ROOT)/build/tech
DFP_TOP_DIR  := $(PROJECT_ROOT)/flow/dfp_top

export DESIGN_NAME     = dfp_top
export DESIGN_NICKNAME = dfp_top
export PLATFORM        = ihp-sg13g2
# The top's own platform copy carries the top's layer RC (layer_rc_top.tcl),
# which the stage guards, the repair on the global route and the ECO read.
# With the element's copy, placement and tree repair saw the top's paths up
# to 0.25 ns better than the guards did.
export PLATFORM_DIR    = $(TECH_DIR)/platform_top/ihp-sg13g2
export FLOW_LIBRARY
export TECH_DIR
export DFP_TOP_DIR

include $(TECH_DIR)/cells.mk
include $(TECH_DIR)/macros.mk

TOP_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Views of the placed element, written by the element flow
ELEMENT_VIEWS    ?= $(PROJECT_ROOT)/build/views/dfp_element
ELEMENT_LEF      ?= $(ELEMENT_VIEWS)/dfp_element.lef
ELEMENT_GDS      ?= $(PROJECT_ROOT)/build/orfs/dfp_element/results/ihp-sg13g2/dfp_element/base/6_final.gds
ELEMENT_LIB_SLOW ?= $(ELEMENT_VIEWS)/dfp_element_slow.lib
ELEMENT_LIB_FAST ?= $(ELEMENT_VIEWS)/dfp_element_fast.lib
ELEMENT_LIB_TYP  ?= $(ELEMENT_VIEWS)/dfp_element_typ.lib

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(foreach macro,$(TOP_MACROS),$($(macro)_LEF)) $(ELEMENT_LEF)
export ADDITIONAL_GDS       = $(foreach macro,$(TOP_MACROS),$($(macro)_GDS)) $(ELEMENT_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(TOP_MACROS),$($(macro)_SLOW)) $(ELEMENT_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(TOP_MACROS),$($(macro)_FAST)) $(ELEMENT_LIB_FAST)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(TOP_MACROS),$($(macro)_TYP)) $(ELEMENT_LIB_TYP)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS) $(RM_IHPSG13_1P_512x32_c2_bm_bist_SLOW)
export LIB_FILES            = $(SLOW_LIB_FILES) $(RM_IHPSG13_1P_512x32_c2_bm_bist_SLOW)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The element is a black box from its Liberty view. Its own RTL is left out,
# because the frontend would keep its localparams as parameters that the view
# lacks. The element's submodules are still parsed, so the capture SRAM's view,
# which only the element uses, is read for synthesis too.
TOP_RTL := $(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/dfp_top.json'))['files']))")
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/dfp_element.sv,$(TOP_RTL)))
export SYNTH_HDL_FRONTEND     = slang
export TOP_SDC                = $(PROJECT_ROOT)/constraints/dfp_top.func.sdc
export SDC_FILE               = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 8474
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# The flow times shift paths too, so that they get hold repair.
export FREE_TEST_INPUTS       = 1

# ---------------------------------------------------------------------------
# Floorplan, pins and power grid
# ---------------------------------------------------------------------------

# The outline follows from the element's size, so outline.tcl sets DIE_AREA
# and CORE_AREA before ORFS reads them.
export PRE_FLOORPLAN_TCL     = $(DFP_TOP_DIR)/outline.tcl
export FOOTPRINT_TCL         = $(DFP_TOP_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL    = $(DFP_TOP_DIR)/netlist.tcl
export MACRO_PLACEMENT_TCL   = $(DFP_TOP_DIR)/floorplan.tcl
export TAPCELL_TCL           = $(DFP_TOP_DIR)/rows.tcl
export PDN_TCL               = $(DFP_TOP_DIR)/pdn.tcl

# floorplan.tcl fixes every macro and draws the keep-outs as blockages. The
# macro placer then only checks the fit, and its own halos would count the
# keep-outs a second time.
export MACRO_PLACE_HALO      = 0 0

# Ties are repaired in POST_FLOORPLAN_TCL, with several loads each.
export SKIP_REPAIR_TIE_FANOUT = 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The spine leaves 2.5 times the placed cell area free. A target of 0.60
# keeps each band's logic together and leaves the rest of the spine open.
export PLACE_DENSITY          = 0.60

# Fanout trees of sg13g2_buf_1 took 0.5 to 1.2 ns a stage across the fit's
# operand registers and the sample port's load enable, so repair at the top
# builds them from sg13g2_buf_2 and up.
export DONT_USE_CELLS        += sg13g2_buf_1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# TOP_PORT_REGISTERS = 1 fixes the sample port's control and data registers
# in the west strip for global placement (port_registers.tcl). Run 21 fixed
# the control registers alone, and global route sent the select of the beat
# registers round an element (-3.0 ns).
TOP_PORT_REGISTERS ?= 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(if $(filter 1,$(TOP_PORT_REGISTERS)),$(DFP_TOP_DIR)/port_registers.tcl)
export POST_GLOBAL_PLACE_TCL         = $(DFP_TOP_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(DFP_TOP_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN     = 0.4
export TNS_END_PERCENT        = 100

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The element pins' branch is balanced with the mean register latency that
# the element's view session records, not with the builder's reading of the
# Liberty's clock tree path. The cluster diameter lets the fit's and the
# cross-spectrum's clusters of eight (60 and 64 um across) fill up.
export PRE_CTS_TCL            = $(DFP_TOP_DIR)/clock_trunk.tcl
export CTS_BUF_DISTANCE       = 400
export CTS_CLUSTER_DIAMETER   = 70
export CTS_LEAF_DELAY         = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DFP_TOP_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 0.05

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(DFP_TOP_DIR)/global_route.tcl
# With the lower margins of global_route.tcl the router needed 40 rounds to
# clear band C (runs table, run 19); the stock limit is 30.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Nets that detailed routing leaves with violations lose their non-default
# rule and are routed again.
export POST_DETAIL_ROUTE_TCL = $(DFP_TOP_DIR)/route_repair.tcl

# The stock repair at global route mends hold with plain buffers, so the
# top's own repair (global_route_repair.tcl) runs after the global route
# step in its place, with delay cells for hold (dfp_top.mk, top-route).
export SKIP_INCREMENTAL_REPAIR = 1
