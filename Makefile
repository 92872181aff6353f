# ============================================================================
# Makefile : hawfinch synthesis and layout through global placement
# ============================================================================

BUILD     ?= build
NUM_CORES ?= 8
export NUM_CORES

RTL_FILES ?= rtl/hf_pkg.sv $(filter-out rtl/hf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  := constraints/hawfinch_func.sdc

SYNTH_DIR     = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place
PICTURE_DIR   = $(BUILD)/picture

# Slow-corner Liberty of the kit, as the layout settings list it
KIT_LIBS := $(shell echo 'source flow/config.tcl; puts [concat $$LIB_SLOW $$ADDITIONAL_LIBS]' | tclsh)

include tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIB_FILES = $(KIT_LIBS)
EQ_LIBS      = $(subst $(space),$(comma)$(space),$(foreach lib,$(KIT_LIBS),'$(lib)'))

LAYOUT_SCRIPTS := flow/config.tcl flow/load.tcl flow/checks.tcl
STAMP = python3 scripts/stamp.py

.PHONY: flow synth floorplan place picture check-floorplan ir-drop eqcheck FORCE
.DELETE_ON_ERROR:
FORCE:

flow: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/hawfinch.v

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/config.tcl \
	    -- "$(SYNTH_VERSION)" "$(NUM_CORES)"

$(SYNTH_DIR)/hawfinch.v: $(SYNTH_DIR)/inputs.sha
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) \
	    $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@python3 scripts/check_log.py $(SYNTH_DIR)/synth.log $(SYNTH_LOG_ERRORS)
	@cat $(SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

FLOORPLAN_INPUTS := $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                    flow/scan_swap.tcl flow/pdn.tcl

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/hawfinch.v FORCE
	@$(STAMP) $@ $(SYNTH_DIR)/hawfinch.v $(SDC_FUNC) $(FLOORPLAN_INPUTS) \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(SYNTH_DIR)/hawfinch.v SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(FLOORPLAN_DIR) \
	    $(RUN_LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || (tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1)
	@python3 scripts/check_log.py $(FLOORPLAN_DIR)/floorplan.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^(Floorplan|Macros|Scan):' $(FLOORPLAN_DIR)/floorplan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(PLACE_DIR)/place.odb

PLACE_INPUTS := $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOORPLAN_DIR)/floorplan.odb $(SDC_FUNC) $(PLACE_INPUTS) \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha
	INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(PLACE_DIR) \
	    $(RUN_LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || (tail -20 $(PLACE_DIR)/place.log; exit 1)
	@python3 scripts/check_log.py $(PLACE_DIR)/place.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Placed:' $(PLACE_DIR)/place.log

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/place.odb
	@openroad -python -exit scripts/check_floorplan.py $(PLACE_DIR)/place.def \
	    > $(PLACE_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|check_floorplan|Traceback|Error)' $(PLACE_DIR)/check_floorplan.log; exit $$status

picture: $(PICTURE_DIR)/place.png

$(PICTURE_DIR)/place.png: $(PLACE_DIR)/place.odb scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/place.def PICTURE_PNG=$@ \
	    openroad -exit scripts/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1

IR_DIR = $(BUILD)/ir

ir-drop: $(PLACE_DIR)/place.odb
	@mkdir -p $(IR_DIR)
	INPUT_DB=$(PLACE_DIR)/place.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(IR_DIR) \
	    $(RUN_LAYOUT) scripts/ir_drop.tcl > $(IR_DIR)/ir_drop.log 2>&1 \
	    || (tail -20 $(IR_DIR)/ir_drop.log; exit 1)
	@grep -E '^Drop:' $(IR_DIR)/ir_drop.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

eqcheck: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha: $(PLACE_DIR)/place.odb FORCE
	@$(STAMP) $@ $(RTL_FILES) $(PLACE_DIR)/place.v $(SYNTH_DIR)/hawfinch.v \
	    -- "$(EQUIVALENCE_VERSION)" "$(SYNTH_VERSION)" "$(NUM_CORES)"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/hawfinch.toml
CI_CHECKS      ?= lock,design,bench

.PHONY: ci check-model signoff-function signoff-early

ci: check-model signoff-function flow eqcheck check-floorplan signoff-early

check-model:
	python3 -m model.selftest

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(NUM_CORES) \
	    --out $(BUILD)/signoff/ci-function

signoff-early: $(PLACE_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def -j $(NUM_CORES) \
	    --out $(BUILD)/signoff/ci-early
