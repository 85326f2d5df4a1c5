# ---------------------------------------------------------------------------
# Makefile
# Trancoso-DFP implementation flow
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
TECH_DIR     := $(BUILD)/tech
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

FLOW_LIBRARY := $(PROJECT_ROOT)/flow/lib

export PROJECT_ROOT FLOW_LIBRARY

.PHONY: all tech clean-tech
all: tech

# ---------------------------------------------------------------------------
# Technology set-up
# ---------------------------------------------------------------------------

tech: $(TECH_DIR)/stamp

$(TECH_DIR)/stamp: scripts/tech_setup.py $(wildcard designs/*.json)
	python3 scripts/tech_setup.py --out $(TECH_DIR)

# The recipe tells make that the file changed, so that it reads it again.
$(TECH_DIR)/macros.mk: $(TECH_DIR)/stamp
	touch $@

clean-tech:
	rm -rf $(TECH_DIR)

# ---------------------------------------------------------------------------
# ORFS runs, one work area for each level
# ---------------------------------------------------------------------------

# orfs_command LEVEL: make in ORFS with the level's configuration and work area
orfs_command = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(BUILD)/orfs/$(1) \
    FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(NUM_CORES)

# orfs_results LEVEL: the folder that holds the level's databases
orfs_results = $(BUILD)/orfs/$(1)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)

# ---------------------------------------------------------------------------
# Level fragments
# ---------------------------------------------------------------------------

# Views of the kit's SRAMs by macro name, for example
# $(RM_IHPSG13_1P_256x32_c2_bm_bist_SLOW)
-include $(TECH_DIR)/macros.mk

include $(filter-out %/config.mk,$(wildcard flow/*/*.mk)) $(wildcard scripts/*.mk)
