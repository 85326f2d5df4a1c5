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
# routed database once it exists, on extracted parasitics and the built tree,
# and before that from the placed one with ideal clocks. Each corner has an
# openroad session of its own.
ELEMENT_VIEWS          := $(BUILD)/views/dfp_element
ELEMENT_ROUTED         := $(ELEMENT_RESULTS)/6_final.odb
ELEMENT_VIEW_ODB       := $(firstword $(wildcard $(ELEMENT_ROUTED)) $(ELEMENT_PLACED))
ELEMENT_SPEF           := $(if $(wildcard $(ELEMENT_ROUTED)),$(ELEMENT_VIEWS)/dfp_element_typ.spef)
ELEMENT_LEF            := $(ELEMENT_VIEWS)/dfp_element.lef
ELEMENT_LIB_SLOW       := $(ELEMENT_VIEWS)/dfp_element_slow.lib
ELEMENT_LIB_TYP        := $(ELEMENT_VIEWS)/dfp_element_typ.lib
ELEMENT_LIB_FAST       := $(ELEMENT_VIEWS)/dfp_element_fast.lib
ELEMENT_GDS            := $(ELEMENT_RESULTS)/6_final.gds
ELEMENT_PICTURE        := $(BUILD)/dfp_element_placed.png
ELEMENT_ROUTED_PICTURE := $(BUILD)/dfp_element_routed.png

KIT_LIB_DIR        := $(TECH_DIR)/platform/ihp-sg13g2/lib
KIT_RCX_RULES      := $(TECH_DIR)/platform/ihp-sg13g2/rcx_patterns.rules

# Sign-off times the standard cells by the flow platform's Liberty (revision
# 0.1.3), where the flow reads the kit's 0.1.4. Every view that stands for a
# signed-off level is written with sign-off's file, so that it times as
# sign-off did. Run 39's views, written with the kit's file, read 19 to 28 ps
# off sign-off at typical and fast.
SIGNOFF_LIB_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
signoff_libs        = $(patsubst $(KIT_LIB_DIR)/sg13g2_stdcell_%,$(SIGNOFF_LIB_DIR)/sg13g2_stdcell_%,$(1))

ELEMENT_LIBS_slow   = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(ELEMENT_MACROS),$($(macro)_SLOW))
ELEMENT_LIBS_typ    = $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(ELEMENT_MACROS),$($(macro)_TYP))
ELEMENT_LIBS_fast   = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(ELEMENT_MACROS),$($(macro)_FAST))
ELEMENT_LEFS        = $(TECH_DIR)/platform/ihp-sg13g2/lef/sg13g2_tech.lef \
                      $(TECH_DIR)/platform/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                      $(foreach macro,$(ELEMENT_MACROS),$($(macro)_LEF))

.PHONY: element-synth element-floorplan element-place element-cts element-route element-final
.PHONY: element-report element-views element-picture element-tree-picture element-early element-lock element-clean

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

# Figures of a later stage, for example element-report-4_cts. Routed stages
# are timed on extracted parasitics.
element-report-%:
	mkdir -p $(ELEMENT_REPORTS)
	REPORT_ODB=$(ELEMENT_RESULTS)/$*.odb REPORT_SDC=$(PROJECT_ROOT)/constraints/dfp_element.func.sdc \
	REPORT_SLOW_LIBS="$(ELEMENT_LIBS_slow)" REPORT_FAST_LIBS="$(ELEMENT_LIBS_fast)" \
	REPORT_LAYER_RC=$(TECH_DIR)/layer_rc.tcl FREE_TEST_INPUTS=1 REPORT_CLOCK_TREE=1 \
	REPORT_RCX_RULES=$(if $(filter 5_2% 5_3% 5_route 6_%,$*),$(KIT_RCX_RULES)) \
	REPORT_SPEF=$(ELEMENT_REPORTS)/$*.spef \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dfp_element/report.tcl \
	    > $(ELEMENT_REPORTS)/$*.txt
	sed -n '/^placed cells/,/^hold TNS/p' $(ELEMENT_REPORTS)/$*.txt

element-views: $(ELEMENT_LEF) $(ELEMENT_LIB_SLOW) $(ELEMENT_LIB_TYP) $(ELEMENT_LIB_FAST)

# The typical session writes the abstract, and each signal pin then gets the
# gate and diffusion area that its net reaches inside the element. Without
# them the top's antenna check cannot judge its wires to the element's inputs.
$(ELEMENT_LEF): $(ELEMENT_LIB_TYP) flow/lib/pin_antennas.py
	openroad -python -no_init -no_splash -threads 1 -exit flow/lib/pin_antennas.py --odb $(ELEMENT_VIEW_ODB) \
	    --lef-in $(ELEMENT_VIEWS)/dfp_element_abstract.lef --lef-out $@ > $(ELEMENT_VIEWS)/dfp_element_antennas.log

# Each corner's view is timed on that corner's parasitics. Until run 28 all
# three were timed on the typical SPEF, which made the slow view fast and
# the fast view slow.
$(ELEMENT_VIEWS)/dfp_element_%.lib: $(ELEMENT_VIEW_ODB) $(ELEMENT_SPEF) constraints/dfp_element.func.sdc
	mkdir -p $(ELEMENT_VIEWS)
	VIEW_ODB=$(ELEMENT_VIEW_ODB) VIEW_SPEF=$(if $(ELEMENT_SPEF),$(ELEMENT_VIEWS)/dfp_element_$*.spef) \
	VIEW_CORNER=$* VIEW_LIBS="$(call signoff_libs,$(ELEMENT_LIBS_$*))" \
	VIEW_SDC=$(PROJECT_ROOT)/constraints/dfp_element.func.sdc VIEW_LAYER_RC=$(TECH_DIR)/layer_rc.tcl \
	VIEW_DIR=$(ELEMENT_VIEWS) TIMING_VIEW=1 FREE_TEST_INPUTS=1 \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dfp_element/views.tcl \
	    > $(ELEMENT_VIEWS)/dfp_element_$*.log

# One extraction writes the three corners' SPEF, the capacitance scaled by the
# technology set-up's corner spread.
$(ELEMENT_VIEWS)/dfp_element_typ.spef: $(ELEMENT_ROUTED)
	mkdir -p $(ELEMENT_VIEWS)
	$(if $(HANDOFF_RC_SCALE),,$(error no corner scale in $(TECH_DIR)/layer_rc.tcl (make tech)))
	EXTRACT_ODB=$< EXTRACT_RULES=$(KIT_RCX_RULES) EXTRACT_SPEF=$(ELEMENT_VIEWS)/dfp_element_%s.spef \
	EXTRACT_CORNERS="typ 1.0 $(HANDOFF_RC_SCALE)" \
	openroad -no_init -threads $(NUM_CORES) -exit flow/lib/extract.tcl > $(ELEMENT_VIEWS)/dfp_element_spef.log

# draw_picture DATABASE NAME: a DEF of the database and its picture
define draw_picture
	mkdir -p $(ELEMENT_REPORTS)
	DEF_ODB=$(1) DEF_OUT=$(ELEMENT_REPORTS)/$(2).def \
	openroad -no_init -exit flow/lib/write_def.tcl > $(ELEMENT_REPORTS)/$(2)_def.log
	klayout -zz -r flow/lib/picture.py -rd def_file=$(ELEMENT_REPORTS)/$(2).def \
	    -rd lefs="$(ELEMENT_LEFS)" -rd tech=$(TECH_DIR)/platform/ihp-sg13g2/sg13g2.lyt \
	    -rd layers=$(TECH_DIR)/platform/ihp-sg13g2/sg13g2.lyp -rd png=$@ -rd width=640
endef

element-picture: $(ELEMENT_PICTURE) $(if $(wildcard $(ELEMENT_ROUTED)),$(ELEMENT_ROUTED_PICTURE))

$(ELEMENT_PICTURE): $(ELEMENT_PLACED)
	$(call draw_picture,$<,3_place)

$(ELEMENT_ROUTED_PICTURE): $(ELEMENT_ROUTED)
	$(call draw_picture,$<,6_final)

# draw_tree DATABASE LEVEL REPORTS: the level's clock nets and their picture
define draw_tree
	mkdir -p $(3)
	TREE_ODB=$(1) TREE_DUMP=$(3)/clock_tree.txt \
	openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree_dump.tcl
	klayout -zz -r scripts/tree_picture.py -rd dump=$(3)/clock_tree.txt \
	    -rd title="$(2) clock tree, $(notdir $(1))" -rd png=$(BUILD)/$(2)_tree.png -rd width=720
endef

# The tree of the routed element, or of the built tree before routing,
# unless TREE_ODB names another database
ELEMENT_TREE_ODB = $(or $(TREE_ODB),$(firstword $(wildcard $(ELEMENT_ROUTED)) $(ELEMENT_RESULTS)/4_cts.odb))

element-tree-picture:
	$(call draw_tree,$(ELEMENT_TREE_ODB),dfp_element,$(ELEMENT_REPORTS))

element-early: $(ELEMENT_PLACED)
	signoff run signoff/dfp_element.toml --early $(ELEMENT_PLACED)

element-lock:
	signoff run signoff/dfp_element.toml --only lock,design --out $(BUILD)/signoff-lock-element
