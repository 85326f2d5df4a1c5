# ---------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for chip integration
# ---------------------------------------------------------------------------

# Each level's views come from the final database of its flow variant, and
# the manifest names the run, for example
# make handoff HANDOFF_RUN=28 HANDOFF_TOP_VARIANT=west
HANDOFF_RUN             ?=
HANDOFF_COMMIT          ?=
HANDOFF_TOP_VARIANT     ?= $(FLOW_VARIANT)
HANDOFF_ELEMENT_VARIANT ?= $(FLOW_VARIANT)

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_LEVELS  := dfp_top dfp_element
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

HANDOFF_RESULTS_dfp_top     = $(BUILD)/orfs/dfp_top/results/ihp-sg13g2/dfp_top/$(HANDOFF_TOP_VARIANT)
HANDOFF_RESULTS_dfp_element = $(BUILD)/orfs/dfp_element/results/ihp-sg13g2/dfp_element/$(HANDOFF_ELEMENT_VARIANT)

# The top reads the element by the views it was built and signed off with.
TOP_LIBS_typ = $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach macro,$(TOP_MACROS),$($(macro)_TYP)) $(ELEMENT_LIB_TYP)
HANDOFF_LIBS_dfp_top_slow     = $(TOP_LIBS_slow)
HANDOFF_LIBS_dfp_top_typ      = $(TOP_LIBS_typ)
HANDOFF_LIBS_dfp_top_fast     = $(TOP_LIBS_fast)
HANDOFF_LIBS_dfp_element_slow = $(ELEMENT_LIBS_slow)
HANDOFF_LIBS_dfp_element_typ  = $(ELEMENT_LIBS_typ)
HANDOFF_LIBS_dfp_element_fast = $(ELEMENT_LIBS_fast)

# Capacitance scale of the slow and fast corners, from the technology set-up
HANDOFF_RC_SCALE = $(subst {,,$(subst },,$(shell grep -m1 -o '{slow [0-9.]* fast [0-9.]*}' $(TECH_DIR)/layer_rc.tcl 2>/dev/null)))

# handoff_views LEVEL: every view of the level
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1), .gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

.PHONY: handoff handoff-clean

# Files of an earlier hand-off that are no view any more are removed, so
# that the folder holds what the manifest names.
handoff: $(HANDOFF_VIEWS)
	rm -f $(filter-out $(HANDOFF_VIEWS),$(wildcard $(HANDOFF)/*/*))
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" \
	    --database dfp_top=$(HANDOFF_RESULTS_dfp_top)/6_final.odb \
	    --database dfp_element=$(HANDOFF_RESULTS_dfp_element)/6_final.odb \
	    $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS))

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

# ---------------------------------------------------------------------------
# Both levels: netlist, parasitics and standalone constraints
# ---------------------------------------------------------------------------

# One extraction gives the timing netlist and the SPEF of every corner.
define handoff_extract_rule
$(HANDOFF)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: \
        $(HANDOFF_RESULTS_$(1))/6_final.odb
	$$(if $$(HANDOFF_RC_SCALE),,$$(error no corner scale in $(TECH_DIR)/layer_rc.tcl (make tech)))
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	EXTRACT_ODB=$$< EXTRACT_RULES=$(KIT_RCX_RULES) EXTRACT_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	EXTRACT_SPEF=$(HANDOFF)/$(1)/$(1)_%s.spef EXTRACT_CORNERS="typ 1.0 $$(HANDOFF_RC_SCALE)" \
	openroad -no_init -threads $(NUM_CORES) -exit flow/lib/handoff_extract.tcl > $(HANDOFF_WORK)/$(1)/extract.log
	grep -q '^extract end' $(HANDOFF_WORK)/$(1)/extract.log
endef

# The project's constraints count the port budgets from the mean clock
# arrival, through the sign-off installation's helper, which chip
# integration does not have. The timer's reading of them at each corner is
# written out with those arrivals as numbers.
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF)/$(1)/$(1)_$(3).spef \
        constraints/$(1).$(2).sdc scripts/handoff_sdc.py
	mkdir -p $(HANDOFF_WORK)/$(1)
	SDC_ODB=$$< SDC_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC_LIBS="$$(call signoff_libs,$$(HANDOFF_LIBS_$(1)_$(3)))" \
	SDC_CONSTRAINTS=$(PROJECT_ROOT)/constraints/$(1).$(2).sdc \
	SDC_RAW=$(HANDOFF_WORK)/$(1)/$(2)_$(3).raw.sdc SDC_ARRIVALS=$(HANDOFF_WORK)/$(1)/$(2)_$(3).arrivals \
	openroad -no_init -threads $(NUM_CORES) -exit flow/lib/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(2)_$(3).log
	grep -q '^sdc end' $(HANDOFF_WORK)/$(1)/$(2)_$(3).log
	python3 scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/$(1)/$(2)_$(3).raw.sdc \
	    --arrivals $(HANDOFF_WORK)/$(1)/$(2)_$(3).arrivals --source constraints/$(1).$(2).sdc \
	    --mode $(2) --corner $(3) --origin "$$(call handoff_origin,$(1))" --out $$@
endef

handoff_origin = $(if $(HANDOFF_RUN),runs table run $(HANDOFF_RUN),an unrecorded run), \
    $(notdir $(HANDOFF_RESULTS_$(1))) variant

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_extract_rule,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# ---------------------------------------------------------------------------
# dfp_top: layout, abstract and timing models
# ---------------------------------------------------------------------------

# The top's GDS already holds the elements' and the SRAMs' layouts.
$(HANDOFF)/dfp_top/dfp_top.gds: $(HANDOFF_RESULTS_dfp_top)/6_final.gds
	mkdir -p $(@D) && cp $< $@

# Each corner's model is written in a session of its own, on that corner's
# parasitics and in func mode.
$(HANDOFF)/dfp_top/dfp_top_%.lib: $(HANDOFF_RESULTS_dfp_top)/6_final.odb $(HANDOFF)/dfp_top/dfp_top_%.spef \
        constraints/dfp_top.func.sdc
	mkdir -p $(HANDOFF_WORK)/dfp_top
	VIEW_ODB=$< VIEW_SPEF=$(HANDOFF)/dfp_top/dfp_top_$*.spef VIEW_CORNER=$* VIEW_LIBS="$(call signoff_libs,$(TOP_LIBS_$*))" \
	VIEW_SDC=$(PROJECT_ROOT)/constraints/dfp_top.func.sdc VIEW_LAYER_RC=$(TECH_DIR)/layer_rc_top.tcl \
	VIEW_DIR=$(HANDOFF_WORK)/dfp_top VIEW_RINGS=$(HANDOFF_WORK)/dfp_top/rings.txt TIMING_VIEW=1 \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dfp_top/views.tcl > $(HANDOFF_WORK)/dfp_top/views_$*.log
	cp $(HANDOFF_WORK)/dfp_top/dfp_top_$*.lib $@

# The typical session writes the abstract and the ring. The signal pins get
# their gate and diffusion areas, and the supply pins become the ring's
# segments.
$(HANDOFF)/dfp_top/dfp_top.lef: $(HANDOFF)/dfp_top/dfp_top_typ.lib $(HANDOFF)/dfp_top/dfp_top.gds \
        flow/lib/pin_antennas.py flow/lib/abstract.py
	openroad -python -no_init -no_splash -threads 1 -exit flow/lib/pin_antennas.py \
	    --odb $(HANDOFF_RESULTS_dfp_top)/6_final.odb --lef-in $(HANDOFF_WORK)/dfp_top/dfp_top_abstract.lef \
	    --lef-out $(HANDOFF_WORK)/dfp_top/dfp_top.lef > $(HANDOFF_WORK)/dfp_top/antennas.log
	klayout -zz -r flow/lib/abstract.py -rd lef_in=$(HANDOFF_WORK)/dfp_top/dfp_top.lef -rd lef_out=$@ \
	    -rd gds=$(HANDOFF)/dfp_top/dfp_top.gds -rd rings=$(HANDOFF_WORK)/dfp_top/rings.txt \
	    -rd layer_map=$(TECH_DIR)/platform/ihp-sg13g2/sg13g2.map

# ---------------------------------------------------------------------------
# dfp_element: layout, and the abstract and models the top was signed off with
# ---------------------------------------------------------------------------

$(HANDOFF)/dfp_element/dfp_element.gds: $(HANDOFF_RESULTS_dfp_element)/6_final.gds
	mkdir -p $(@D) && cp $< $@

# The element's views are copied as they are and never made again here,
# because the top's database and sign-off rest on them.
ELEMENT_HANDOFF_COPIES := $(addprefix $(HANDOFF)/dfp_element/dfp_element, .lef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

.PHONY: handoff-element-copies
handoff-element-copies:

$(ELEMENT_HANDOFF_COPIES): $(HANDOFF)/dfp_element/%: handoff-element-copies
	@test -f $(ELEMENT_VIEWS)/$* || { echo "handoff: no element view $(ELEMENT_VIEWS)/$*, run make element-views"; exit 1; }
	mkdir -p $(@D) && cp $(ELEMENT_VIEWS)/$* $@

# ---------------------------------------------------------------------------
# Read-back of the views
# ---------------------------------------------------------------------------

# Sign-off's report of each level gives its slack by mode and corner, for
# example HANDOFF_SIGNOFF_TOP=build/signoff/dfp_top_west/report.json
HANDOFF_SIGNOFF_TOP     ?= $(BUILD)/signoff/dfp_top/report.json
HANDOFF_SIGNOFF_ELEMENT ?= $(BUILD)/signoff/dfp_element/report.json
HANDOFF_CHECK = python3 scripts/handoff_check.py --handoff $(HANDOFF) --work $(BUILD)/handoff_check \
    --signoff dfp_top=$(HANDOFF_SIGNOFF_TOP) --signoff dfp_element=$(HANDOFF_SIGNOFF_ELEMENT) --jobs $(NUM_CORES)

.PHONY: handoff-check handoff-check-selftest

# The read-back runs even when the self-test fails, and the target then fails.
handoff-check:
	status=0; $(HANDOFF_CHECK) --selftest || status=1; $(HANDOFF_CHECK) || status=1; exit $$status

# Bad copies of the element's views, made in the build folder, must fail.
handoff-check-selftest:
	$(HANDOFF_CHECK) --selftest
