# ---------------------------------------------------------------------------
# checks.mk
# Four-state and scan shift simulations
# ---------------------------------------------------------------------------

OWNSIM_WORK := $(BUILD)/ownsim
XSTATE       = python3 scripts/xstate_check.py
SCAN_SHIFT   = python3 scripts/scan_shift_check.py

# orfs_log LEVEL STEP: a stage log of the level
orfs_log = $(BUILD)/orfs/$(1)/logs/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/$(2).log

# scan_netlist LEVEL: the level's latest netlist or database with scan, or
# the final netlist's path when none exists yet, which the check reports
scan_netlist = $(or $(firstword $(wildcard $(addprefix $(call orfs_results,$(1))/, \
    6_final.v 6_final.odb 5_route.odb 4_cts.odb 3_place.odb))),$(call orfs_results,$(1))/6_final.v)

.PHONY: xstate-check xstate-selftest scan-check scan-check-element scan-check-top scan-selftest

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------

# The netlists are looked for when the recipe runs, since in one make the
# synthesis steps that write them run after this file is read. Every run is
# made even when an earlier one failed, so that a failure of the reset-write
# bench hides no netlist result, and the target fails if any run did.
XSTATE_ELEMENT_NETLIST ?= $(call orfs_results,dfp_element)/1_2_yosys.v
XSTATE_TOP_NETLIST     ?= $(call orfs_results,dfp_top)/1_2_yosys.v

xstate-check: xstate-selftest
	@status=0; \
	$(XSTATE) --level all --bench outputs --work $(OWNSIM_WORK)/xstate/rtl || status=1; \
	$(XSTATE) --level dfp_top --bench reset-write --work $(OWNSIM_WORK)/xstate/rtl || status=1; \
	if test -f $(XSTATE_ELEMENT_NETLIST); then \
	    $(XSTATE) --level dfp_element --netlist $(XSTATE_ELEMENT_NETLIST) \
	        --work $(OWNSIM_WORK)/xstate/element_netlist || status=1; \
	else \
	    echo "xstate-check: FAIL, no dfp_element synthesis netlist $(XSTATE_ELEMENT_NETLIST)"; status=1; \
	fi; \
	if test -f $(XSTATE_TOP_NETLIST); then \
	    $(XSTATE) --level dfp_top --netlist $(XSTATE_TOP_NETLIST) --netlist $(XSTATE_ELEMENT_NETLIST) \
	        --work $(OWNSIM_WORK)/xstate/top_netlist || status=1; \
	else \
	    echo "xstate-check: FAIL, no dfp_top synthesis netlist $(XSTATE_TOP_NETLIST)"; status=1; \
	fi; \
	exit $$status

xstate-selftest:
	$(XSTATE) --selftest --work $(OWNSIM_WORK)/xstate

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

SCAN_ELEMENT_NETLIST ?= $(call scan_netlist,dfp_element)
SCAN_TOP_NETLIST     ?= $(call scan_netlist,dfp_top)
SCAN_ELEMENT_REPORT  ?= $(wildcard $(call orfs_log,dfp_element,3_1_place_gp_skip_io))
SCAN_TOP_REPORT      ?= $(wildcard $(call orfs_log,dfp_top,3_3_place_gp))

scan-check: scan-selftest scan-check-element scan-check-top

scan-check-element:
	$(SCAN_SHIFT) --top dfp_element --chains 2 --netlist $(SCAN_ELEMENT_NETLIST) \
	    $(addprefix --report ,$(SCAN_ELEMENT_REPORT)) --work $(OWNSIM_WORK)/scan/element

# Chains 0 to 7 run through the elements, so the top needs the element's netlist too.
scan-check-top:
	$(SCAN_SHIFT) --top dfp_top --chains 11 --netlist $(SCAN_TOP_NETLIST) \
	    --netlist $(SCAN_ELEMENT_NETLIST) $(addprefix --report ,$(SCAN_TOP_REPORT)) \
	    --work $(OWNSIM_WORK)/scan/top

scan-selftest:
	$(SCAN_SHIFT) --selftest --work $(OWNSIM_WORK)/scan
