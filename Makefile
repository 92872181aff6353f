# ============================================================================
# Makefile : hawfinch synthesis, layout and sign-off
# ============================================================================

BUILD     ?= build
NUM_CORES ?= 8
export NUM_CORES

RTL_FILES ?= rtl/hf_pkg.sv $(filter-out rtl/hf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  := constraints/hawfinch_func.sdc
SDC_SHIFT := constraints/hawfinch_shift.sdc

SYNTH_DIR     = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place
PICTURE_DIR   = $(BUILD)/picture
CTS_DIR       = $(BUILD)/cts
ROUTE_DIR     = $(BUILD)/route
ECO_DIR       = $(BUILD)/eco
FINAL_DIR     = $(BUILD)/final

# Slow-corner Liberty of the kit, as the layout settings list it
KIT_LIBS := $(shell echo 'source flow/config.tcl; puts [concat $$LIB_SLOW $$ADDITIONAL_LIBS]' | tclsh)

# Views of the kit for the stream-out
KIT_LEFS        := $(shell echo 'source flow/config.tcl; puts [concat $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS]' | tclsh)
KIT_GDS         := $(shell echo 'source flow/config.tcl; puts $$GDS_FILES' | tclsh)
KIT_LAYER_TECH  := $(shell echo 'source flow/config.tcl; puts $$KLAYOUT_TECH' | tclsh)
GDS_ALLOW_EMPTY := $(shell echo 'source flow/config.tcl; puts $$GDS_ALLOW_EMPTY' | tclsh)

include tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIB_FILES = $(KIT_LIBS)
EQ_LIBS      = $(subst $(space),$(comma)$(space),$(foreach lib,$(KIT_LIBS),'$(lib)'))

LAYOUT_SCRIPTS := flow/config.tcl flow/load.tcl flow/checks.tcl
STAMP = python3 scripts/stamp.py

.PHONY: flow synth floorplan place picture picture-final check-floorplan ir-drop equivalence FORCE
.PHONY: layout cts route eco final gds clock-report views
.DELETE_ON_ERROR:
FORCE:

flow: place

layout: gds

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
# Clock tree
# ----------------------------------------------------------------------------

cts: $(CTS_DIR)/cts.odb

LATE_SCRIPTS := $(LAYOUT_SCRIPTS) flow/modes.tcl flow/late_checks.tcl
CTS_INPUTS   := $(LATE_SCRIPTS) flow/cts.tcl flow/scan_order.tcl

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/place.odb FORCE
	@$(STAMP) $@ $(PLACE_DIR)/place.odb $(SDC_FUNC) $(SDC_SHIFT) $(CTS_INPUTS) \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	INPUT_DB=$(PLACE_DIR)/place.odb SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
	    STAGE_DIR=$(CTS_DIR) $(RUN_LAYOUT) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || (tail -20 $(CTS_DIR)/cts.log; exit 1)
	@python3 scripts/check_log.py $(CTS_DIR)/cts.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Clock tree:' $(CTS_DIR)/cts.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route: $(ROUTE_DIR)/route.odb

ROUTE_INPUTS := $(LATE_SCRIPTS) flow/route.tcl

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/cts.odb FORCE
	@$(STAMP) $@ $(CTS_DIR)/cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(ROUTE_INPUTS) \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	INPUT_DB=$(CTS_DIR)/cts.odb SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
	    STAGE_DIR=$(ROUTE_DIR) $(RUN_LAYOUT) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || (tail -20 $(ROUTE_DIR)/route.log; exit 1)
	@python3 scripts/check_log.py $(ROUTE_DIR)/route.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^(Global route|Repaired|Routed):' $(ROUTE_DIR)/route.log

# The clock report reads the routed design with extracted wires.
clock-report: $(ROUTE_DIR)/clock_report.txt

$(ROUTE_DIR)/clock_report.txt: $(ROUTE_DIR)/route.odb scripts/clock_report.tcl
	INPUT_DB=$(ROUTE_DIR)/route.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(ROUTE_DIR) \
	    $(RUN_LAYOUT) scripts/clock_report.tcl > $(ROUTE_DIR)/clock_report.log 2>&1 \
	    || (grep -E '^(Error|Clock report)' $(ROUTE_DIR)/clock_report.log; rm -f $@; exit 1)
	@grep -E '^Clock report:' $(ROUTE_DIR)/clock_report.log

# ----------------------------------------------------------------------------
# Hold repair on the routed design
# ----------------------------------------------------------------------------

eco: $(ECO_DIR)/eco.odb

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/route.odb FORCE
	@$(STAMP) $@ $(ROUTE_DIR)/route.odb $(SDC_FUNC) $(SDC_SHIFT) $(LATE_SCRIPTS) flow/eco.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	INPUT_DB=$(ROUTE_DIR)/route.odb SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
	    STAGE_DIR=$(ECO_DIR) $(RUN_LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/eco.log; exit 1)
	@python3 scripts/check_log.py $(ECO_DIR)/eco.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^(Extracted:|Hold buffer |Hold repaired:)' $(ECO_DIR)/eco.log

# ----------------------------------------------------------------------------
# Final views and stream-out
# ----------------------------------------------------------------------------

final: $(FINAL_DIR)/hawfinch.def

$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(ECO_DIR)/eco.odb $(SDC_FUNC) $(SDC_SHIFT) $(LATE_SCRIPTS) flow/finish.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(FINAL_DIR)/hawfinch.def: $(FINAL_DIR)/inputs.sha
	INPUT_DB=$(ECO_DIR)/eco.odb SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
	    STAGE_DIR=$(FINAL_DIR) $(RUN_LAYOUT) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
	    || (tail -20 $(FINAL_DIR)/finish.log; exit 1)
	@python3 scripts/check_log.py $(FINAL_DIR)/finish.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Finished:' $(FINAL_DIR)/finish.log

gds: $(FINAL_DIR)/hawfinch.gds

$(FINAL_DIR)/hawfinch.gds: $(FINAL_DIR)/hawfinch.def scripts/stream_gds.py flow/config.tcl
	python3 scripts/stream_gds.py $< $@ --tech $(KIT_LAYER_TECH) \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --cells ,$(KIT_GDS)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' > $(FINAL_DIR)/stream.log 2>&1 \
	    || (tail -20 $(FINAL_DIR)/stream.log; rm -f $@; exit 1)
	@grep -E '^Stream:' $(FINAL_DIR)/stream.log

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

# The README's picture: the ECO's final layout without wiring, at the
# coarsest scale that still draws cells, copied to doc/layout.png
picture-final: $(PICTURE_DIR)/final.png

$(PICTURE_DIR)/final.png: $(BUILD)/parity/final/hawfinch.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=0.25 openroad -exit scripts/picture.tcl > $(PICTURE_DIR)/final.log 2>&1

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

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha: $(PLACE_DIR)/place.odb FORCE
	@$(STAMP) $@ $(RTL_FILES) $(PLACE_DIR)/place.v $(SYNTH_DIR)/hawfinch.v \
	    -- "$(EQUIVALENCE_VERSION)" "$(SYNTH_VERSION)" "$(NUM_CORES)"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/hawfinch.toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

.PHONY: ci check-model signoff-function signoff-early

ci: check-model guard-check parity-same-cycle cancel-check signoff-function signoff-eco-function flow equivalence check-floorplan signoff-early

check-model:
	python3 -m model.selftest

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(NUM_CORES) \
	    --out $(BUILD)/signoff/ci-function

signoff-early: $(PLACE_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def -j $(NUM_CORES) \
	    --out $(BUILD)/signoff/ci-early

# ----------------------------------------------------------------------------
# Sign-off of the routed layout
# ----------------------------------------------------------------------------

TIMING_CHECKS ?= slack,electrical,clocks,parasitics,corners,sdc,constrained

.PHONY: signoff signoff-timing feed-points

# The timing groups alone take minutes, the whole run over 20 and up to
# 36 GB, so only one whole run goes at a time.
signoff-timing: gds
	signoff run $(SIGNOFF_CONFIG) --only $(TIMING_CHECKS) -j $(NUM_CORES) \
	    --out $(BUILD)/signoff/route-timing

# The feed points follow the M9 straps of the routed layout, so they are
# written again from its DEF before the run. The own checks of the scan
# chains and of unknown outputs run on the final netlist.
FEED_PITCH_UM := 30

feed-points: gds
	python3 scripts/feed_points.py --def $(FINAL_DIR)/hawfinch.def --pitch $(FEED_PITCH_UM) \
	    --out signoff/hawfinch_feeds.toml

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

# The closed design first, then the ECO on its database, one whole run at a
# time.
signoff: signoff-closed
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory layout-digest

# Both layouts held to the recorded digests. GDS dates change at each stream,
# so they are left out. After a change to a layout, renew the record with
# LAYOUT_DIGEST_FLAGS="--write runs/layout_digests.csv" and commit it.
LAYOUT_DIGEST_FLAGS ?= --record runs/layout_digests.csv

.PHONY: layout-digest

layout-digest: gds parity-eco
	python3 scripts/layout_digest.py --layout closed $(FINAL_DIR)/hawfinch.def $(FINAL_DIR)/hawfinch.gds \
	    --layout eco $(PARITY_FINAL_DIR)/hawfinch.def $(PARITY_FINAL_DIR)/hawfinch.gds $(LAYOUT_DIGEST_FLAGS)

signoff-closed: gds views-closed check-floorplan clock-report feed-points
	$(MAKE) --no-print-directory scan-shift xcheck-rtl xcheck-netlist \
	    SCAN_NETLIST=$(FINAL_DIR)/hawfinch.v XCHECK_NETLIST=$(FINAL_DIR)/hawfinch.v
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

# The final database timed at SS and FF with the sign-off's extracted parasitics.
# HOLD_BUILD can name another build folder, which is only read.
HOLD_BUILD      ?= $(BUILD)
HOLD_DB         ?= $(HOLD_BUILD)/eco/eco.odb
HOLD_PARASITICS ?= $(HOLD_BUILD)/signoff/full/parasitics
HOLD_LOGS       ?= $(HOLD_BUILD)/cts/cts.log $(HOLD_BUILD)/route/route.log $(HOLD_BUILD)/eco/eco.log
HOLD_DIR         = $(BUILD)/hold

.PHONY: hold-classes

hold-classes:
	@mkdir -p $(HOLD_DIR)
	INPUT_DB=$(HOLD_DB) PARASITICS_DIR=$(HOLD_PARASITICS) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
	    HOLD_LOGS="$(HOLD_LOGS)" HOLD_LOG_PATTERNS='$(HOLD_LOG_PATTERNS)' STAGE_DIR=$(HOLD_DIR) \
	    $(RUN_LAYOUT) scripts/hold_classes.tcl > $(HOLD_DIR)/hold_classes.log 2>&1 \
	    || (grep -E '^(Error|\[ERROR)' $(HOLD_DIR)/hold_classes.log; exit 1)
	@grep -A8 -E '^Class ' $(HOLD_DIR)/hold_classes.log
	@grep -E '^Hold classes:' $(HOLD_DIR)/hold_classes.log

# ----------------------------------------------------------------------------
# Scan shift and four-state checks
# ----------------------------------------------------------------------------

VERIF_DIR    = $(BUILD)/verif
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS  := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv

SCAN_NETLIST   ?= $(PLACE_DIR)/place.v
XCHECK_NETLIST ?= $(SYNTH_DIR)/hawfinch.v

.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist

# The placement stage writes its netlist beside the database
$(PLACE_DIR)/place.v: $(PLACE_DIR)/place.odb ;
$(FINAL_DIR)/hawfinch.v: $(FINAL_DIR)/hawfinch.def ;

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --bench tests/scan/scan_shift_tb.sv \
	    --kit-models $(CELL_MODELS) --models $(SIM_MODELS) $(SIM_ARGS) --out $(VERIF_DIR)/scan

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	python3 scripts/xcheck.py --rtl $(RTL_FILES) --models $(SIM_MODELS) --bench tests/xcheck/xcheck_tb.sv \
	    $(SIM_ARGS) --out $(VERIF_DIR)/xcheck/rtl

xcheck-netlist: $(XCHECK_NETLIST)
	python3 scripts/xcheck.py --netlist $(XCHECK_NETLIST) --kit-models $(CELL_MODELS) --models $(SIM_MODELS) \
	    --bench tests/xcheck/xcheck_tb.sv $(SIM_ARGS) --out $(VERIF_DIR)/xcheck/netlist

# ----------------------------------------------------------------------------
# Compare-thread guard
# ----------------------------------------------------------------------------

# The bench runs inside a top that counts the cycles in which the guard
# refuses a younger search, and once more with the guard forced off, when the
# same vectors must stall.
GUARD_DIR   = $(BUILD)/guard
GUARD_BIN   = $(GUARD_DIR)/obj/hawfinch_guard_tb
GUARD_RUN  ?= +test=frontier +seed=3
GUARD_CASES ?= tests/cases
BENCH_FILES := tb/hawfinch_tb_pkg.sv tb/hawfinch_tb.sv

.PHONY: guard-check

$(GUARD_BIN): $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tests/guard/hawfinch_guard_tb.sv
	@mkdir -p $(GUARD_DIR)
	$(SIM_BUILD) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hawfinch_guard_tb \
	    -Mdir $(GUARD_DIR)/obj -o hawfinch_guard_tb $^ > $(GUARD_DIR)/build.log 2>&1 \
	    || (tail -20 $(GUARD_DIR)/build.log; exit 1)

guard-check: $(GUARD_BIN)
	@timeout 300 $(GUARD_BIN) $(GUARD_RUN) +cases=$(GUARD_CASES) +period_ns=1.0 > $(GUARD_DIR)/guard.log 2>&1; \
	    grep -E '^(guard engaged|BENCH FAIL)' $(GUARD_DIR)/guard.log; \
	    grep -q '^BENCH PASS' $(GUARD_DIR)/guard.log && ! grep -q 'BENCH FAIL' $(GUARD_DIR)/guard.log \
	    && grep -q '^GUARD PASS' $(GUARD_DIR)/guard.log \
	    || { echo "guard-check: FAIL, see $(GUARD_DIR)/guard.log"; exit 1; }
	@timeout 300 $(GUARD_BIN) $(GUARD_RUN) +cases=$(GUARD_CASES) +guard_off +period_ns=1.0 \
	    > $(GUARD_DIR)/guard_off.log 2>&1; \
	    grep -o 'watchdog: no transfer since cycle [0-9]*' $(GUARD_DIR)/guard_off.log \
	    || { echo "guard-check: FAIL, the vectors pass with the guard removed"; exit 1; }
	@echo "guard-check: PASS"

# ----------------------------------------------------------------------------
# Window parity ECO: sources
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The ECO's RTL and testbench changes
# are patches in eco/, applied to a copy under the build folder.
PARITY_DIR     = $(BUILD)/parity
PARITY_SRC     = $(PARITY_DIR)/src
PARITY_PATCHES := $(sort $(wildcard eco/*.patch))
PARITY_RTL      = $(addprefix $(PARITY_SRC)/,$(RTL_FILES))

.PHONY: parity-src

parity-src: $(PARITY_SRC)/design.json

$(PARITY_DIR)/src.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(sort $(wildcard tb/*.sv sim/*.sv)) design.json \
	    $(PARITY_PATCHES) scripts/eco_design.py

$(PARITY_SRC)/design.json: $(PARITY_DIR)/src.sha
	rm -rf $(PARITY_SRC) && mkdir -p $(PARITY_SRC)
	cp -r rtl tb sim design.json $(PARITY_SRC)/
	@test -n "$(PARITY_PATCHES)" || (echo "no patch in eco/"; exit 1)
	for patch in $(PARITY_PATCHES); do \
	    patch -d $(PARITY_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ --prefix $(PARITY_SRC)

# ----------------------------------------------------------------------------
# Window parity ECO: parity and framing errors in one cycle
# ----------------------------------------------------------------------------

# The ECO bench's errors run inside a top that prints the cycle in which each
# error flag's set input rises. The committed vectors must set the parity flag
# and a framing flag in one cycle, and vectors whose short reconstruction ends
# a beat later must not.
SAME_CYCLE_DIR = $(PARITY_DIR)/same_cycle
SAME_CYCLE_BIN = $(SAME_CYCLE_DIR)/obj/hawfinch_same_cycle_tb
SAME_CYCLE_TOP = tests/same_cycle/hawfinch_same_cycle_tb.sv
SAME_CYCLE_RUN = python3 -c 'import json, sys; print(next(run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
                 if run.startswith("+test=errors ")))' $(PARITY_SRC)/design.json
SAME_CYCLE_LOG = grep -E '^(set |SAME CYCLE|BENCH FAIL)'

.PHONY: parity-same-cycle

$(SAME_CYCLE_BIN): $(PARITY_SRC)/design.json $(SAME_CYCLE_TOP)
	@mkdir -p $(SAME_CYCLE_DIR)
	$(SIM_BUILD) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hawfinch_same_cycle_tb \
	    -Mdir $(SAME_CYCLE_DIR)/obj -o hawfinch_same_cycle_tb $(PARITY_MODELS) $$($(PARITY_FILES)) \
	    $(addprefix $(PARITY_SRC)/,$(BENCH_FILES)) $(SAME_CYCLE_TOP) > $(SAME_CYCLE_DIR)/build.log 2>&1 \
	    || (tail -20 $(SAME_CYCLE_DIR)/build.log; exit 1)

parity-same-cycle: $(SAME_CYCLE_BIN)
	@run=$$($(SAME_CYCLE_RUN)) || exit 1; \
	    timeout 300 $(SAME_CYCLE_BIN) $$run +period_ns=1.0 > $(SAME_CYCLE_DIR)/same_cycle.log 2>&1; \
	    $(SAME_CYCLE_LOG) $(SAME_CYCLE_DIR)/same_cycle.log; \
	    grep -q '^BENCH PASS' $(SAME_CYCLE_DIR)/same_cycle.log \
	    && grep -q '^SAME CYCLE PASS' $(SAME_CYCLE_DIR)/same_cycle.log \
	    || { echo "parity-same-cycle: FAIL, see $(SAME_CYCLE_DIR)/same_cycle.log"; exit 1; }
	python3 tests/cases/make_cases.py --out $(SAME_CYCLE_DIR)/late --late 1 parity/errors \
	    > $(SAME_CYCLE_DIR)/late_cases.log
	@run=$$($(SAME_CYCLE_RUN)) || exit 1; \
	    run=$$(echo "$$run" | sed 's#+cases=[^ ]*#+cases=$(SAME_CYCLE_DIR)/late#'); \
	    timeout 300 $(SAME_CYCLE_BIN) $$run +period_ns=1.0 > $(SAME_CYCLE_DIR)/late.log 2>&1; \
	    $(SAME_CYCLE_LOG) $(SAME_CYCLE_DIR)/late.log; \
	    grep -q '^BENCH PASS' $(SAME_CYCLE_DIR)/late.log \
	    && grep -q '^SAME CYCLE FAIL' $(SAME_CYCLE_DIR)/late.log \
	    || { echo "parity-same-cycle: FAIL, the vectors a beat late did not run or passed"; exit 1; }
	@echo "parity-same-cycle: PASS"

# ----------------------------------------------------------------------------
# Window parity ECO: synthesis of the patched RTL
# ----------------------------------------------------------------------------

PARITY_SYNTH_DIR = $(PARITY_DIR)/synth
PARITY_FILES     = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(PARITY_SRC)/design.json

.PHONY: parity-synth

parity-synth: $(PARITY_SYNTH_DIR)/hawfinch.v

# The patched RTL alone decides synthesis, so a change to the bench or its
# runs leaves the ECO's layout as it is
$(PARITY_SYNTH_DIR)/inputs.sha: $(PARITY_SRC)/design.json FORCE
	@$(STAMP) $@ $$($(PARITY_FILES)) $(SDC_FUNC) tools/synth.tcl \
	    flow/config.tcl -- "$(SYNTH_VERSION)" "$(NUM_CORES)"

# The same script and settings as the closed design, on the patched copy
$(PARITY_SYNTH_DIR)/hawfinch.v: $(PARITY_SYNTH_DIR)/inputs.sha
	SYNTH_DIR=$(PARITY_SYNTH_DIR) RTL_FILES="$$($(PARITY_FILES))" SDC_FILE=$(SDC_FUNC) \
	    $(SYNTHESIZE) > $(PARITY_SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(PARITY_SYNTH_DIR)/synth.log; exit 1)
	@python3 scripts/check_log.py $(PARITY_SYNTH_DIR)/synth.log $(SYNTH_LOG_ERRORS)
	@cat $(PARITY_SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Window parity ECO on the closed routed design
# ----------------------------------------------------------------------------

# Each step saves its database, so a rerun starts from the step whose
# inputs changed. The closed final netlist is the one of eco.odb.
PARITY_PATCH_DIR  = $(PARITY_DIR)/patch
PARITY_PLACE_DIR  = $(PARITY_DIR)/place
PARITY_ROUTE_DIR  = $(PARITY_DIR)/route
PARITY_REPAIR_DIR = $(PARITY_DIR)/repair
PARITY_FINAL_DIR  = $(PARITY_DIR)/final
PARITY_SCRIPTS   := $(LATE_SCRIPTS) flow/parity_procs.tcl
PARITY_ENV        = SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
                    CLOSED_PLACES=$(PARITY_PATCH_DIR)/closed_places.txt

.PHONY: parity-patch parity-place parity-route parity-repair parity-eco

parity-patch: $(PARITY_PATCH_DIR)/patch.odb

$(PARITY_PATCH_DIR)/inputs.sha: $(PARITY_SYNTH_DIR)/hawfinch.v FORCE
	@$(STAMP) $@ $(SYNTH_DIR)/hawfinch.v $(PARITY_SYNTH_DIR)/hawfinch.v $(ECO_DIR)/eco.odb \
	    $(FINAL_DIR)/hawfinch.v scripts/eco_patch.py $(PARITY_SCRIPTS) flow/parity_patch.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

# The functional patch: cones of the endpoints that changed, by signature
$(PARITY_PATCH_DIR)/patch.odb: $(PARITY_PATCH_DIR)/inputs.sha
	python3 scripts/eco_patch.py --old $(SYNTH_DIR)/hawfinch.v --new $(PARITY_SYNTH_DIR)/hawfinch.v \
	    --old-registers $(SYNTH_DIR)/registers.tsv --new-registers $(PARITY_SYNTH_DIR)/registers.tsv \
	    --layout $(FINAL_DIR)/hawfinch.v $(addprefix --liberty ,$(KIT_LIBS)) \
	    --out $(PARITY_PATCH_DIR)/patch.tcl --report $(PARITY_PATCH_DIR)/patch.txt
	INPUT_DB=$(ECO_DIR)/eco.odb PATCH_FILE=$(PARITY_PATCH_DIR)/patch.tcl STAGE_DIR=$(PARITY_PATCH_DIR) \
	    $(PARITY_ENV) $(RUN_LAYOUT) flow/parity_patch.tcl > $(PARITY_PATCH_DIR)/patch.log 2>&1 \
	    || (tail -20 $(PARITY_PATCH_DIR)/patch.log; exit 1)
	@python3 scripts/check_log.py $(PARITY_PATCH_DIR)/patch.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Patch:' $(PARITY_PATCH_DIR)/patch.log

parity-place: $(PARITY_PLACE_DIR)/place.odb

$(PARITY_PLACE_DIR)/inputs.sha: $(PARITY_PATCH_DIR)/patch.odb FORCE
	@$(STAMP) $@ $(PARITY_PATCH_DIR)/patch.odb $(PARITY_SCRIPTS) flow/parity_place.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

# New cells only, in free sites beside their pins; new registers join the
# clock leaf and the scan chain of their nearest neighbour.
$(PARITY_PLACE_DIR)/place.odb: $(PARITY_PLACE_DIR)/inputs.sha
	INPUT_DB=$(PARITY_PATCH_DIR)/patch.odb PATCH_FILE=$(PARITY_PATCH_DIR)/patch.tcl \
	    ADDED_FILE=$(PARITY_PATCH_DIR)/added.txt STAGE_DIR=$(PARITY_PLACE_DIR) $(PARITY_ENV) \
	    $(RUN_LAYOUT) flow/parity_place.tcl > $(PARITY_PLACE_DIR)/place.log 2>&1 \
	    || (tail -20 $(PARITY_PLACE_DIR)/place.log; exit 1)
	@python3 scripts/check_log.py $(PARITY_PLACE_DIR)/place.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Placed:' $(PARITY_PLACE_DIR)/place.log

parity-route: $(PARITY_ROUTE_DIR)/route.odb

$(PARITY_ROUTE_DIR)/inputs.sha: $(PARITY_PLACE_DIR)/place.odb FORCE
	@$(STAMP) $@ $(PARITY_PLACE_DIR)/place.odb $(PARITY_SCRIPTS) flow/parity_route.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(PARITY_ROUTE_DIR)/route.odb: $(PARITY_ROUTE_DIR)/inputs.sha
	INPUT_DB=$(PARITY_PLACE_DIR)/place.odb STAGE_DIR=$(PARITY_ROUTE_DIR) $(PARITY_ENV) \
	    TOUCHED_FILES="$(PARITY_PATCH_DIR)/touched.txt $(PARITY_PLACE_DIR)/touched.txt" \
	    $(RUN_LAYOUT) flow/parity_route.tcl > $(PARITY_ROUTE_DIR)/route.log 2>&1 \
	    || (tail -20 $(PARITY_ROUTE_DIR)/route.log; exit 1)
	@python3 scripts/check_log.py $(PARITY_ROUTE_DIR)/route.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Routed:' $(PARITY_ROUTE_DIR)/route.log

parity-repair: $(PARITY_REPAIR_DIR)/repair.odb

$(PARITY_REPAIR_DIR)/inputs.sha: $(PARITY_ROUTE_DIR)/route.odb FORCE
	@$(STAMP) $@ $(PARITY_ROUTE_DIR)/route.odb $(PARITY_SCRIPTS) flow/parity_repair.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

# Setup and hold at SS and FF in both modes, on extracted wires
$(PARITY_REPAIR_DIR)/repair.odb: $(PARITY_REPAIR_DIR)/inputs.sha
	rm -f $(PARITY_REPAIR_DIR)/drc.rpt
	INPUT_DB=$(PARITY_ROUTE_DIR)/route.odb STAGE_DIR=$(PARITY_REPAIR_DIR) $(PARITY_ENV) \
	    $(RUN_LAYOUT) flow/parity_repair.tcl > $(PARITY_REPAIR_DIR)/repair.log 2>&1 \
	    || (tail -20 $(PARITY_REPAIR_DIR)/repair.log; exit 1)
	@python3 scripts/check_log.py $(PARITY_REPAIR_DIR)/repair.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^(Extracted|Hold buffer|Round [0-9]|Repaired):' $(PARITY_REPAIR_DIR)/repair.log

parity-eco: $(PARITY_FINAL_DIR)/hawfinch.gds

$(PARITY_FINAL_DIR)/inputs.sha: $(PARITY_REPAIR_DIR)/repair.odb FORCE
	@$(STAMP) $@ $(PARITY_REPAIR_DIR)/repair.odb $(PARITY_SCRIPTS) flow/checks.tcl flow/parity_finish.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(PARITY_FINAL_DIR)/hawfinch.def: $(PARITY_FINAL_DIR)/inputs.sha
	INPUT_DB=$(PARITY_REPAIR_DIR)/repair.odb STAGE_DIR=$(PARITY_FINAL_DIR) $(PARITY_ENV) \
	    DRC_FILES="$(PARITY_ROUTE_DIR)/drc.rpt $(PARITY_REPAIR_DIR)/drc.rpt" \
	    $(RUN_LAYOUT) flow/parity_finish.tcl > $(PARITY_FINAL_DIR)/finish.log 2>&1 \
	    || (tail -20 $(PARITY_FINAL_DIR)/finish.log; exit 1)
	@python3 scripts/check_log.py $(PARITY_FINAL_DIR)/finish.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Finished:' $(PARITY_FINAL_DIR)/finish.log

$(PARITY_FINAL_DIR)/hawfinch.v: $(PARITY_FINAL_DIR)/hawfinch.def ;

$(PARITY_FINAL_DIR)/hawfinch.gds: $(PARITY_FINAL_DIR)/hawfinch.def scripts/stream_gds.py flow/config.tcl
	python3 scripts/stream_gds.py $< $@ --tech $(KIT_LAYER_TECH) \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --cells ,$(KIT_GDS)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' > $(PARITY_FINAL_DIR)/stream.log 2>&1 \
	    || (tail -20 $(PARITY_FINAL_DIR)/stream.log; rm -f $@; exit 1)
	@grep -E '^Stream:' $(PARITY_FINAL_DIR)/stream.log

# Hand-off views of both layouts
# ----------------------------------------------------------------------------

VIEWS_DIR        = $(BUILD)/views
PARITY_VIEWS_DIR = $(PARITY_DIR)/views
VIEW_CORNERS    := slow typical fast

.PHONY: views-closed views-eco

views: views-closed views-eco

# view_rules: views folder and the routed database that they describe. One
# session a corner, so that the models keep their own delays.
define view_rules
$(1)/inputs.sha: $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(SDC_FUNC) flow/config.tcl flow/views.tcl \
	    -- "$$(LAYOUT_VERSION)" "$$(NUM_CORES)"

$(1)/hawfinch_%.lib: $(1)/inputs.sha
	INPUT_DB=$(2) SDC_FILE=$$(SDC_FUNC) STAGE_DIR=$(1) VIEW_CORNER=$$* \
	    $$(RUN_LAYOUT) flow/views.tcl > $(1)/views_$$*.log 2>&1 \
	    || (tail -20 $(1)/views_$$*.log; exit 1)
	@python3 scripts/check_log.py $(1)/views_$$*.log $$(LAYOUT_LOG_ERRORS)
	@grep -E '^Views:' $(1)/views_$$*.log
endef

$(eval $(call view_rules,$(VIEWS_DIR),$(ECO_DIR)/eco.odb))
$(eval $(call view_rules,$(PARITY_VIEWS_DIR),$(PARITY_FINAL_DIR)/hawfinch.odb))

$(PARITY_FINAL_DIR)/hawfinch.odb: $(PARITY_FINAL_DIR)/hawfinch.def ;

views-closed: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hawfinch_$(corner).lib) gds
	cp $(FINAL_DIR)/hawfinch.v $(FINAL_DIR)/hawfinch.gds $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS_DIR)/
	python3 scripts/check_views.py $(VIEWS_DIR) --def $(FINAL_DIR)/hawfinch.def --corners $(VIEW_CORNERS)

views-eco: $(foreach corner,$(VIEW_CORNERS),$(PARITY_VIEWS_DIR)/hawfinch_$(corner).lib) parity-eco
	cp $(PARITY_FINAL_DIR)/hawfinch.v $(PARITY_FINAL_DIR)/hawfinch.gds $(SDC_FUNC) $(SDC_SHIFT) $(PARITY_VIEWS_DIR)/
	python3 scripts/check_views.py $(PARITY_VIEWS_DIR) --def $(PARITY_FINAL_DIR)/hawfinch.def \
	    --corners $(VIEW_CORNERS)

# ----------------------------------------------------------------------------
# Window parity ECO: own checks, path report and sign-off
# ----------------------------------------------------------------------------

PARITY_CONFIG := signoff/hawfinch_eco.toml
PARITY_VERIF   = $(PARITY_DIR)/verif
PARITY_MODELS  = $(addprefix $(PARITY_SRC)/,$(SIM_MODELS))
CHECK_REGISTERS := u_engine.u_match.parity_error*

.PHONY: parity-checks parity-paths parity-frozen signoff-closed signoff-eco signoff-eco-function

# The floorplan check reads the final layout here, where the tree and repair
# have raised the utilization, so that figure is left to the placed check.
parity-checks: parity-eco
	@openroad -python -exit scripts/check_floorplan.py $(PARITY_FINAL_DIR)/hawfinch.def --final \
	    > $(PARITY_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|NOTE|check_floorplan|Traceback|Error)' $(PARITY_DIR)/check_floorplan.log; exit $$status
	INPUT_DB=$(PARITY_FINAL_DIR)/hawfinch.odb SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(PARITY_DIR) \
	    $(RUN_LAYOUT) scripts/clock_report.tcl > $(PARITY_DIR)/clock_report.log 2>&1 \
	    || (grep -E '^(Error|Clock report)' $(PARITY_DIR)/clock_report.log; exit 1)
	@grep -E '^Clock report:' $(PARITY_DIR)/clock_report.log
	python3 scripts/scan_shift.py --netlist $(PARITY_FINAL_DIR)/hawfinch.v --bench tests/scan/scan_shift_tb.sv \
	    --kit-models $(CELL_MODELS) --models $(PARITY_MODELS) $(SIM_ARGS) --out $(PARITY_VERIF)/scan
	python3 scripts/xcheck.py --rtl $(addprefix $(PARITY_SRC)/,$(RTL_FILES)) --models $(PARITY_MODELS) \
	    --bench tests/xcheck/xcheck_tb.sv $(SIM_ARGS) --out $(PARITY_VERIF)/xcheck/rtl
	python3 scripts/xcheck.py --netlist $(PARITY_FINAL_DIR)/hawfinch.v --kit-models $(CELL_MODELS) \
	    --models $(PARITY_MODELS) --bench tests/xcheck/xcheck_tb.sv $(SIM_ARGS) --out $(PARITY_VERIF)/xcheck/netlist

# Worst paths through the window banks and into the parity check, before and
# after the ECO, for the parity cost note
parity-paths: $(PARITY_DIR)/paths_closed.txt $(PARITY_DIR)/paths_eco.txt

$(PARITY_DIR)/paths_closed.txt: $(ECO_DIR)/eco.odb scripts/parity_paths.tcl
	INPUT_DB=$< SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) CHECK_REGISTERS='$(CHECK_REGISTERS)' \
	    $(RUN_LAYOUT) scripts/parity_paths.tcl > $(PARITY_DIR)/paths_closed.log 2>&1 \
	    || (tail -20 $(PARITY_DIR)/paths_closed.log; exit 1)
	grep '^Path:' $(PARITY_DIR)/paths_closed.log > $@

$(PARITY_DIR)/paths_eco.txt: $(PARITY_FINAL_DIR)/hawfinch.odb scripts/parity_paths.tcl
	INPUT_DB=$< SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) CHECK_REGISTERS='$(CHECK_REGISTERS)' \
	    $(RUN_LAYOUT) scripts/parity_paths.tcl > $(PARITY_DIR)/paths_eco.log 2>&1 \
	    || (tail -20 $(PARITY_DIR)/paths_eco.log; exit 1)
	grep '^Path:' $(PARITY_DIR)/paths_eco.log > $@
	@grep -q '^Path: check' $@ || (echo "no parity check path in the ECO layout"; exit 1)

signoff-eco-function: parity-src
	signoff run $(PARITY_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff/ci-eco

# The cells that the ECO removed are excepted from the frozen placement, in
# a table written again from each ECO run.
parity-frozen: $(PARITY_FINAL_DIR)/hawfinch.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(PARITY_FINAL_DIR)/removed.txt --start $(FINAL_DIR)/hawfinch.def \
	    --out signoff/hawfinch_eco_frozen.toml

signoff-eco: parity-eco parity-frozen views-eco parity-checks parity-paths
	signoff run $(PARITY_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco

# ----------------------------------------------------------------------------
# Window parity ECO: cancelled-read case
# ----------------------------------------------------------------------------

# The ECO's framing run inside a top that follows the reads of its markers.
# The bench cannot see that the one read of each marker belongs to a search
# cancelled at or after its issue, so this top checks it, and that the read
# raises the parity check.
CANCEL_DIR   = $(PARITY_DIR)/cancelled
CANCEL_BIN   = $(CANCEL_DIR)/obj/hawfinch_cancelled_tb
CANCEL_TEST ?= framing
CANCEL_FILES = $(PARITY_RTL) $(PARITY_MODELS) $(addprefix $(PARITY_SRC)/,$(BENCH_FILES))
CANCEL_RUN   = python3 -c 'import json, sys; print(next(run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
               if run.split()[0] == "+test=" + sys.argv[2]))' $(PARITY_SRC)/design.json $(CANCEL_TEST)

.PHONY: cancel-check

$(CANCEL_FILES): $(PARITY_SRC)/design.json ;

$(CANCEL_BIN): $(CANCEL_FILES) tests/cancelled/hawfinch_cancelled_tb.sv
	@mkdir -p $(CANCEL_DIR)
	$(call sim_bench,hawfinch_cancelled_tb,$(CANCEL_DIR)/obj) $^ > $(CANCEL_DIR)/build.log 2>&1 \
	    || (tail -20 $(CANCEL_DIR)/build.log; exit 1)

cancel-check: $(CANCEL_BIN)
	@run="$$($(CANCEL_RUN))" || { echo "cancel-check: FAIL, no $(CANCEL_TEST) run in the ECO's bench"; exit 1; }; \
	    timeout 300 $(CANCEL_BIN) $$run +period_ns=1.0 > $(CANCEL_DIR)/cancelled.log 2>&1; \
	    grep -E '^(marker|cancelled reads|core flag|BENCH FAIL|CANCELLED)' $(CANCEL_DIR)/cancelled.log; \
	    grep -q '^BENCH PASS' $(CANCEL_DIR)/cancelled.log && ! grep -q 'BENCH FAIL' $(CANCEL_DIR)/cancelled.log \
	    && grep -q '^CANCELLED PASS' $(CANCEL_DIR)/cancelled.log \
	    || { echo "cancel-check: FAIL, see $(CANCEL_DIR)/cancelled.log"; exit 1; }
	@echo "cancel-check: PASS"
