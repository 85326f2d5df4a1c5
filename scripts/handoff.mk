# ---------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for chip integration
# ---------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
TOP_HANDOFF     := $(HANDOFF)/dfp_top
ELEMENT_HANDOFF := $(HANDOFF)/dfp_element
TOP_FINAL       := $(TOP_RESULTS)/6_final.odb
TOP_LIBS_typ     = $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach macro,$(TOP_MACROS),$($(macro)_TYP)) $(ELEMENT_LIB_TYP)

TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/dfp_top,.gds .lef _slow.lib _typ.lib _fast.lib .v .spef .func.sdc .shift.sdc)
ELEMENT_HANDOFF_FILES := $(addprefix $(ELEMENT_HANDOFF)/dfp_element,.gds .lef _slow.lib _typ.lib _fast.lib .v .spef .func.sdc .shift.sdc)

.PHONY: handoff handoff-clean

# The top's GDS holds the elements' and the SRAMs' layouts. The element's
# files are what the top was built and signed off against.
handoff: $(TOP_HANDOFF_FILES) $(ELEMENT_HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum */* > manifest.sha256
	@echo "Hand-off views in $(HANDOFF)"

handoff-clean:
	rm -rf $(HANDOFF)

# ---------------------------------------------------------------------------
# dfp_top
# ---------------------------------------------------------------------------

$(TOP_HANDOFF)/dfp_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(TOP_HANDOFF)/dfp_top.v: $(TOP_RESULTS)/6_final.v
	mkdir -p $(@D) && cp $< $@

$(TOP_HANDOFF)/dfp_top.%.sdc: constraints/dfp_top.%.sdc
	mkdir -p $(@D) && cp $< $@

$(TOP_HANDOFF)/dfp_top.spef: $(TOP_FINAL)
	mkdir -p $(@D)
	EXTRACT_ODB=$< EXTRACT_RULES=$(KIT_RCX_RULES) EXTRACT_SPEF=$@ \
	openroad -no_init -threads $(NUM_CORES) -exit flow/lib/extract.tcl > $(TOP_HANDOFF)/spef.log

$(TOP_HANDOFF)/dfp_top.lef: $(TOP_HANDOFF)/dfp_top_typ.lib

$(TOP_HANDOFF)/dfp_top_%.lib: $(TOP_FINAL) $(TOP_HANDOFF)/dfp_top.spef constraints/dfp_top.func.sdc
	VIEW_ODB=$(TOP_FINAL) VIEW_SPEF=$(TOP_HANDOFF)/dfp_top.spef VIEW_CORNER=$* VIEW_LIBS="$(TOP_LIBS_$*)" \
	VIEW_SDC=$(PROJECT_ROOT)/constraints/dfp_top.func.sdc VIEW_LAYER_RC=$(TECH_DIR)/layer_rc_top.tcl \
	VIEW_DIR=$(TOP_HANDOFF) NO_PORT_DRIVERS=1 \
	openroad -no_init -threads $(NUM_CORES) -exit flow/dfp_top/views.tcl > $(TOP_HANDOFF)/dfp_top_$*.log

# ---------------------------------------------------------------------------
# dfp_element
# ---------------------------------------------------------------------------

$(ELEMENT_HANDOFF)/dfp_element.gds: $(ELEMENT_GDS)
	mkdir -p $(@D) && cp $< $@

$(ELEMENT_HANDOFF)/dfp_element.v: $(ELEMENT_RESULTS)/6_final.v
	mkdir -p $(@D) && cp $< $@

$(ELEMENT_HANDOFF)/dfp_element.%.sdc: constraints/dfp_element.%.sdc
	mkdir -p $(@D) && cp $< $@

$(ELEMENT_HANDOFF)/dfp_element%: $(ELEMENT_VIEWS)/dfp_element%
	mkdir -p $(@D) && cp $< $@
