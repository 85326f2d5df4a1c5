# ---------------------------------------------------------------------------
# element.mk
# Make targets and views of the dfp_element partition
# ---------------------------------------------------------------------------

ELEMENT_RESULTS := $(call orfs_results,dfp_element)
ELEMENT_ORFS     = $(call orfs_command,dfp_element)
ELEMENT_PLACED  := $(ELEMENT_RESULTS)/3_place.odb
ELEMENT_REPORTS := $(BUILD)/reports/dfp_element
ELEMENT_MACROS  := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# The top reads the element through these files. They are written from the
# placed database with ideal clocks, one corner in each openroad session.
ELEMENT_VIEWS    := $(BUILD)/views/dfp_element
ELEMENT_LEF      := $(ELEMENT_VIEWS)/dfp_element.lef
ELEMENT_LIB_SLOW := $(ELEMENT_VIEWS)/dfp_element_slow.lib
ELEMENT_LIB_TYP  := $(ELEMENT_VIEWS)/dfp_element_typ.lib
ELEMENT_LIB_FAST := $(ELEMENT_VIEWS)/dfp_element_fast.lib
ELEMENT_GDS      := $(ELEMENT_RESULTS)/6_final.gds
ELEMENT_PICTURE  := $(BUILD)/dfp_element_placed.png

KIT_LIB_DIR        := $(TECH_DIR)/platform/ihp-sg13g2/lib
ELEMENT_LIBS_slow   = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(ELEMENT_MACROS),$($(macro)_SLOW))
ELEMENT_LIBS_typ    = $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(ELEMENT_MACROS),$($(macro)_TYP))
ELEMENT_LIBS_fast   = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(ELEMENT_MACROS),$($(macro)_FAST))
ELEMENT_LEFS        = $(TECH_DIR)/platform/ihp-sg13g2/lef/sg13g2_tech.lef \
                      $(TECH_DIR)/platform/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                      $(foreach macro,$(ELEMENT_MACROS),$($(macro)_LEF))

.PHONY: element-synth element-floorplan element-place element-cts element-route element-final
.PHONY: element-report element-views element-picture element-early element-lock element-clean

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

element-synth: tech
	$(ELEMENT_ORFS) synth

element-floorplan: tech
	$(ELEMENT_ORFS) floorplan

element-place: tech
	$(ELEMENT_ORFS) place

element-cts: tech
	$(ELEMENT_ORFS) cts

element-route: tech
	$(ELEMENT_ORFS) route

element-final: tech
	$(ELEMENT_ORFS) finish

# One ORFS step without its dependencies, for example element-do-floorplan
element-do-%: tech
	$(ELEMENT_ORFS) do-$*

element-clean:
	rm -rf $(BUILD)/orfs/dfp_element $(ELEMENT_VIEWS) $(ELEMENT_REPORTS)

# ---------------------------------------------------------------------------
# Figures, views and checks of the placed element
# ---------------------------------------------------------------------------

element-report: $(ELEMENT_PLACED)
	mkdir -p $(ELEMENT_REPORTS)
	REPORT_ODB=$(ELEMENT_PLACED) REPORT_SDC=$(PROJECT_ROOT)/constraints/dfp_element.func.sdc \
	REPORT_SLOW_LIBS="$(ELEMENT_LIBS_slow)" REPORT_FAST_LIBS="$(ELEMENT_LIBS_fast)" \
	REPORT_LAYER_RC=$(TECH_DIR)/layer_rc.tcl FREE_TEST_INPUTS=1 \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dfp_element/report.tcl \
	    > $(ELEMENT_REPORTS)/place.txt
	head -12 $(ELEMENT_REPORTS)/place.txt | grep -v '^read_liberty'

element-views: $(ELEMENT_LEF) $(ELEMENT_LIB_SLOW) $(ELEMENT_LIB_TYP) $(ELEMENT_LIB_FAST)

$(ELEMENT_LEF): $(ELEMENT_LIB_TYP)

$(ELEMENT_VIEWS)/dfp_element_%.lib: $(ELEMENT_PLACED) constraints/dfp_element.func.sdc
	mkdir -p $(ELEMENT_VIEWS)
	VIEW_ODB=$(ELEMENT_PLACED) VIEW_CORNER=$* VIEW_LIBS="$(ELEMENT_LIBS_$*)" \
	VIEW_SDC=$(PROJECT_ROOT)/constraints/dfp_element.func.sdc VIEW_LAYER_RC=$(TECH_DIR)/layer_rc.tcl \
	VIEW_DIR=$(ELEMENT_VIEWS) NO_PORT_DRIVERS=1 FREE_TEST_INPUTS=1 \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dfp_element/views.tcl \
	    > $(ELEMENT_VIEWS)/dfp_element_$*.log

element-picture: $(ELEMENT_PICTURE)

$(ELEMENT_PICTURE): $(ELEMENT_PLACED)
	mkdir -p $(ELEMENT_REPORTS)
	DEF_ODB=$(ELEMENT_PLACED) DEF_OUT=$(ELEMENT_REPORTS)/3_place.def \
	openroad -no_init -exit flow/lib/write_def.tcl > $(ELEMENT_REPORTS)/3_place_def.log
	klayout -zz -r flow/lib/picture.py -rd def_file=$(ELEMENT_REPORTS)/3_place.def \
	    -rd lefs="$(ELEMENT_LEFS)" -rd tech=$(TECH_DIR)/platform/ihp-sg13g2/sg13g2.lyt \
	    -rd layers=$(TECH_DIR)/platform/ihp-sg13g2/sg13g2.lyp -rd png=$@ -rd width=640

element-early: $(ELEMENT_PLACED)
	signoff run signoff/dfp_element.toml --early $(ELEMENT_PLACED)

element-lock:
	signoff run signoff/dfp_element.toml --only lock,design --out $(BUILD)/signoff-lock-element
