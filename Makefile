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

.PHONY: flow synth floorplan place picture picture-final picture-grade check-floorplan ir-drop equivalence FORCE
.PHONY: layout cts route eco final gds clock-report views
.DELETE_ON_ERROR:
FORCE:

flow: place

layout: gds

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                    flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS     := $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
LATE_SCRIPTS     := $(LAYOUT_SCRIPTS) flow/modes.tcl flow/late_checks.tcl
CTS_INPUTS       := $(LATE_SCRIPTS) flow/cts.tcl flow/clock_procs.tcl flow/scan_order.tcl
ROUTE_INPUTS     := $(LATE_SCRIPTS) flow/route.tcl

# synth_rules: target prefix, build folder, RTL files, func SDC with the
# files that it reads, a prerequisite, and (as the eighth) a file of a speed
# grade's settings. Each stage saves its result and is redone only when the
# content of its inputs changes.
define synth_rules
$(1)synth: $(2)/synth/hawfinch.v

$(2)/synth/inputs.sha: $(5) FORCE
	@$$(STAMP) $$@ $(3) $(4) tools/synth.tcl flow/config.tcl $(8) \
	    -- "$$(SYNTH_VERSION)" "$$(NUM_CORES)"

$(2)/synth/hawfinch.v: $(2)/synth/inputs.sha
	SYNTH_DIR=$(2)/synth RTL_FILES="$(3)" SDC_FILE=$(firstword $(4)) $(if $(8),FLOW_SETTINGS=$(8)) \
	    $$(SYNTHESIZE) > $(2)/synth/synth.log 2>&1 || (tail -20 $(2)/synth/synth.log; exit 1)
	@python3 scripts/check_log.py $(2)/synth/synth.log $$(SYNTH_LOG_ERRORS)
	@cat $(2)/synth/summary.txt
endef

# layout_rules: the same for the stages after synthesis, a file that places
# the pins where the floorplan would otherwise choose them, the database of
# the final views where a stage follows the hold repair, the settings file,
# and (as the ninth) a floorplan script of a derivative with the files that
# it reads
define layout_rules
$(1)floorplan: $(2)/floorplan/floorplan.odb
$(1)place: $(2)/place/place.odb
$(1)cts: $(2)/cts/cts.odb
$(1)route: $(2)/route/route.odb
$(1)eco: $(2)/eco/eco.odb
$(1)final: $(2)/final/hawfinch.def
$(1)gds: $(2)/final/hawfinch.gds

$(2)/floorplan/inputs.sha: $(2)/synth/hawfinch.v FORCE
	@$$(STAMP) $$@ $(2)/synth/hawfinch.v $(4) $$(FLOORPLAN_INPUTS) $(6) $(8) $(9) \
	    -- "$$(LAYOUT_VERSION)" "$$(NUM_CORES)"

$(2)/floorplan/floorplan.odb: $(2)/floorplan/inputs.sha
	NETLIST=$(2)/synth/hawfinch.v SDC_FILE=$(firstword $(4)) $(if $(8),FLOW_SETTINGS=$(8)) STAGE_DIR=$(2)/floorplan $(if $(6),PIN_FILE=$(6)) \
	    $$(RUN_LAYOUT) $(or $(firstword $(9)),flow/floorplan.tcl) > $(2)/floorplan/floorplan.log 2>&1 \
	    || (tail -20 $(2)/floorplan/floorplan.log; exit 1)
	@python3 scripts/check_log.py $(2)/floorplan/floorplan.log $$(LAYOUT_LOG_ERRORS)
	@grep -E '^(Floorplan|Macros|Scan):' $(2)/floorplan/floorplan.log

$(2)/place/inputs.sha: $(2)/floorplan/floorplan.odb FORCE
	@$$(STAMP) $$@ $(2)/floorplan/floorplan.odb $(4) $$(PLACE_INPUTS) $(8) \
	    -- "$$(LAYOUT_VERSION)" "$$(NUM_CORES)"

$(2)/place/place.odb: $(2)/place/inputs.sha
	INPUT_DB=$(2)/floorplan/floorplan.odb SDC_FILE=$(firstword $(4)) $(if $(8),FLOW_SETTINGS=$(8)) STAGE_DIR=$(2)/place \
	    $$(RUN_LAYOUT) flow/place.tcl > $(2)/place/place.log 2>&1 \
	    || (tail -20 $(2)/place/place.log; exit 1)
	@python3 scripts/check_log.py $(2)/place/place.log $$(LAYOUT_LOG_ERRORS)
	@grep -E '^Placed:' $(2)/place/place.log

$(2)/place/place.v: $(2)/place/place.odb ;

$(2)/cts/inputs.sha: $(2)/place/place.odb FORCE
	@$$(STAMP) $$@ $(2)/place/place.odb $(4) $$(SDC_SHIFT) $$(CTS_INPUTS) $(8) \
	    -- "$$(LAYOUT_VERSION)" "$$(NUM_CORES)"

$(2)/cts/cts.odb: $(2)/cts/inputs.sha
	INPUT_DB=$(2)/place/place.odb SDC_FILE=$(firstword $(4)) $(if $(8),FLOW_SETTINGS=$(8)) SHIFT_SDC_FILE=$$(SDC_SHIFT) \
	    STAGE_DIR=$(2)/cts $$(RUN_LAYOUT) flow/cts.tcl > $(2)/cts/cts.log 2>&1 \
	    || (tail -20 $(2)/cts/cts.log; exit 1)
	@python3 scripts/check_log.py $(2)/cts/cts.log $$(LAYOUT_LOG_ERRORS)
	@grep -E '^Clock tree:' $(2)/cts/cts.log

$(2)/route/inputs.sha: $(2)/cts/cts.odb FORCE
	@$$(STAMP) $$@ $(2)/cts/cts.odb $(4) $$(SDC_SHIFT) $$(ROUTE_INPUTS) $(8) \
	    -- "$$(LAYOUT_VERSION)" "$$(NUM_CORES)"

$(2)/route/route.odb: $(2)/route/inputs.sha
	INPUT_DB=$(2)/cts/cts.odb SDC_FILE=$(firstword $(4)) $(if $(8),FLOW_SETTINGS=$(8)) SHIFT_SDC_FILE=$$(SDC_SHIFT) \
	    STAGE_DIR=$(2)/route $$(RUN_LAYOUT) flow/route.tcl > $(2)/route/route.log 2>&1 \
	    || (tail -20 $(2)/route/route.log; exit 1)
	@python3 scripts/check_log.py $(2)/route/route.log $$(LAYOUT_LOG_ERRORS)
	@grep -E '^(Global route|Repaired|Routed):' $(2)/route/route.log

# Hold repair on the routed design
$(2)/eco/inputs.sha: $(2)/route/route.odb FORCE
	@$$(STAMP) $$@ $(2)/route/route.odb $(4) $$(SDC_SHIFT) $$(LATE_SCRIPTS) flow/eco.tcl $(8) \
	    -- "$$(LAYOUT_VERSION)" "$$(NUM_CORES)"

$(2)/eco/eco.odb: $(2)/eco/inputs.sha
	INPUT_DB=$(2)/route/route.odb SDC_FILE=$(firstword $(4)) $(if $(8),FLOW_SETTINGS=$(8)) SHIFT_SDC_FILE=$$(SDC_SHIFT) \
	    STAGE_DIR=$(2)/eco $$(RUN_LAYOUT) flow/eco.tcl > $(2)/eco/eco.log 2>&1 \
	    || (tail -20 $(2)/eco/eco.log; exit 1)
	@python3 scripts/check_log.py $(2)/eco/eco.log $$(LAYOUT_LOG_ERRORS)
	@grep -E '^(Extracted:|Hold buffer |Hold repaired:)' $(2)/eco/eco.log

# Final views and stream-out
$(2)/final/inputs.sha: $(or $(7),$(2)/eco/eco.odb) FORCE
	@$$(STAMP) $$@ $(or $(7),$(2)/eco/eco.odb) $(4) $$(SDC_SHIFT) $$(LATE_SCRIPTS) flow/finish.tcl $(8) \
	    -- "$$(LAYOUT_VERSION)" "$$(NUM_CORES)"

$(2)/final/hawfinch.def: $(2)/final/inputs.sha
	INPUT_DB=$(or $(7),$(2)/eco/eco.odb) SDC_FILE=$(firstword $(4)) $(if $(8),FLOW_SETTINGS=$(8)) SHIFT_SDC_FILE=$$(SDC_SHIFT) \
	    STAGE_DIR=$(2)/final $$(RUN_LAYOUT) flow/finish.tcl > $(2)/final/finish.log 2>&1 \
	    || (tail -20 $(2)/final/finish.log; exit 1)
	@python3 scripts/check_log.py $(2)/final/finish.log $$(LAYOUT_LOG_ERRORS)
	@grep -E '^Finished:' $(2)/final/finish.log

$(2)/final/hawfinch.v: $(2)/final/hawfinch.def ;

$(2)/final/hawfinch.gds: $(2)/final/hawfinch.def scripts/stream_gds.py flow/config.tcl
	$$(call stream_gds,$(2)/final)

# The clock report reads the routed design with extracted wires.
$(2)/route/clock_report.txt: $(2)/route/route.odb scripts/clock_report.tcl
	INPUT_DB=$(2)/route/route.odb SDC_FILE=$(firstword $(4)) $(if $(8),FLOW_SETTINGS=$(8)) STAGE_DIR=$(2)/route \
	    $$(RUN_LAYOUT) scripts/clock_report.tcl > $(2)/route/clock_report.log 2>&1 \
	    || (grep -E '^(Error|Clock report)' $(2)/route/clock_report.log; rm -f $$@; exit 1)
	@grep -E '^Clock report:' $(2)/route/clock_report.log

$(1)check-floorplan: $(2)/place/place.odb
	@openroad -python -exit scripts/check_floorplan.py $(2)/place/place.def $(if $(8),--settings flow/config.tcl --settings $(8)) \
	    > $(2)/place/check_floorplan.log 2>&1; status=$$$$?; \
	    grep -E '^(FAIL|check_floorplan|Traceback|Error)' $(2)/place/check_floorplan.log; exit $$$$status
endef

# stream_gds: the final folder, whose DEF is merged with the kit's cells
define stream_gds
python3 scripts/stream_gds.py $(1)/hawfinch.def $(1)/hawfinch.gds --tech $(KIT_LAYER_TECH) \
    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --cells ,$(KIT_GDS)) \
    --allow-empty '$(GDS_ALLOW_EMPTY)' > $(1)/stream.log 2>&1 \
    || (tail -20 $(1)/stream.log; rm -f $(1)/hawfinch.gds; exit 1)
@grep -E '^Stream:' $(1)/stream.log
endef

.PHONY: synth floorplan place cts route eco final gds check-floorplan

$(eval $(call synth_rules,,$(BUILD),$(RTL_FILES),$(SDC_FUNC)))
# The closed design keeps the pins of the released layout, which the grade
# and the derivative hold as well.
RELEASED_PIN_FILE := flow/pins_released.tcl

$(eval $(call layout_rules,,$(BUILD),$(RTL_FILES),$(SDC_FUNC),,$(RELEASED_PIN_FILE)))

clock-report: $(ROUTE_DIR)/clock_report.txt

# ----------------------------------------------------------------------------
# Picture and drop
# ----------------------------------------------------------------------------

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

# The same picture of the 1.1 GHz grade's final layout
picture-grade: $(PICTURE_DIR)/grade.png

$(PICTURE_DIR)/grade.png: $(BUILD)/g1100/final/hawfinch.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=0.25 openroad -exit scripts/picture.tcl > $(PICTURE_DIR)/grade.log 2>&1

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

# equivalence_rules: target, folder, RTL files, synthesis and placement
# folders. Two proofs chain the RTL to the placed netlist.
define equivalence_rules
$(1): $(2)/passed

$(2)/inputs.sha: $(5)/place.odb FORCE
	@$$(STAMP) $$@ $(3) $(5)/place.v $(4)/hawfinch.v \
	    -- "$$(EQUIVALENCE_VERSION)" "$$(SYNTH_VERSION)" "$$(NUM_CORES)"

$$(eval $$(call proof_rules,$(2),$(3),$(4),$(5)/place.v))
endef

$(eval $(call equivalence_rules,equivalence,$(EQ_DIR),$(RTL_FILES),$(SYNTH_DIR),$(PLACE_DIR)))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/hawfinch.toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants

.PHONY: ci check-model signoff-function signoff-early

ci: check-model guard-check parity-same-cycle cancel-check signoff-function signoff-eco-function flow equivalence \
    check-floorplan signoff-early grade-same-cycle grade-cancel-check grade-random-start signoff-grade-function grade-place \
    grade-equivalence grade-check-floorplan signoff-grade-early compact-same-cycle compact-cancel-check \
    signoff-compact-function compact-place compact-check-floorplan compact-check-pins check-pins-test \
    compact-equivalence signoff-compact-early metal-same-cycle metal-cancel-check signoff-metal-function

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
# the main figures. SIGNOFF_CORES sets the threads of each sign-off run
# apart from the layout stages, whose NUM_CORES their results depend on.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= $(NUM_CORES)

# The closed design first, then the ECO on its database, the spare revision
# on the ECO's and the metal ECO on the spare revision's, then the 1.1 GHz
# grade and the compact derivative. Plain make runs one whole sign-off at a
# time, in this order; make -j2 with SIGNOFF_CORES=7 runs two side by side.
SIGNOFF_LEVELS := closed eco spare metal grade compact

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	$(MAKE) --no-print-directory layout-digest

# Every layout held to its recorded digest. GDS dates change at each stream,
# so they are left out. After a change to a layout, renew the record with
# LAYOUT_DIGEST_FLAGS="--write runs/layout_digests.csv" and commit it.
LAYOUT_DIGEST_FLAGS ?= --record runs/layout_digests.csv

.PHONY: layout-digest

layout-digest: gds parity-eco spare-gds metal-gds grade-gds compact-gds
	python3 scripts/layout_digest.py --layout closed $(FINAL_DIR)/hawfinch.def $(FINAL_DIR)/hawfinch.gds \
	    --layout eco $(PARITY_FINAL_DIR)/hawfinch.def $(PARITY_FINAL_DIR)/hawfinch.gds \
	    --layout spare $(SPARE_FINAL_DIR)/hawfinch.def $(SPARE_FINAL_DIR)/hawfinch.gds \
	    --layout metal $(METAL_FINAL_DIR)/hawfinch.def $(METAL_FINAL_DIR)/hawfinch.gds \
	    --layout grade $(GRADE_FINAL)/hawfinch.def $(GRADE_FINAL)/hawfinch.gds \
	    --layout compact $(COMPACT_FINAL)/hawfinch.def $(COMPACT_FINAL)/hawfinch.gds $(LAYOUT_DIGEST_FLAGS)

signoff-closed: gds views-closed check-floorplan clock-report feed-points
	$(MAKE) --no-print-directory scan-shift xcheck-rtl xcheck-netlist \
	    SCAN_NETLIST=$(FINAL_DIR)/hawfinch.v XCHECK_NETLIST=$(FINAL_DIR)/hawfinch.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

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
# refuses a search other than the lead, and once more with the guard forced
# off, when the same vectors must stall.
GUARD_DIR   = $(BUILD)/guard
GUARD_BIN   = $(GUARD_DIR)/obj/hawfinch_guard_tb
GUARD_RUN  ?= +test=frontier +seed=3
GUARD_CASES ?= tests/cases
BENCH_FILES := tb/hawfinch_tb_pkg.sv tb/hawfinch_tb.sv

.PHONY: guard-check

# bench_top: the bench inside the top $(1), built in the folder $(2) from
# the rule's inputs
define bench_top
	@mkdir -p $(2)
	$(SIM_BUILD) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(1) \
	    -Mdir $(2)/obj -o $(1) $^ > $(2)/build.log 2>&1 \
	    || (tail -20 $(2)/build.log; exit 1)
endef

$(GUARD_BIN): $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tests/guard/hawfinch_guard_tb.sv
	$(call bench_top,hawfinch_guard_tb,$(GUARD_DIR))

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

# Cycles per CTU of photographic and noise content: the bench runs inside a
# top that prints each CTU's cycles. CYCLES_ARGS takes the script's options,
# such as --low 10000 --high 14900 to check the range of the specification.
CYCLES_DIR   = $(BUILD)/cycles
CYCLES_BIN   = $(CYCLES_DIR)/obj/hawfinch_cycles_tb
CYCLES_ARGS ?=

.PHONY: ctu-cycles

$(CYCLES_BIN): $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tests/throughput/hawfinch_cycles_tb.sv
	$(call bench_top,hawfinch_cycles_tb,$(CYCLES_DIR))

ctu-cycles: $(CYCLES_BIN) scripts/ctu_cycles.py
	python3 scripts/ctu_cycles.py --bin $(CYCLES_BIN) --out $(CYCLES_DIR)/runs --jobs $(NUM_CORES) $(CYCLES_ARGS)

# ----------------------------------------------------------------------------
# Window parity ECO: sources
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The ECO's RTL and testbench changes
# are patches in eco/, applied to a copy under the build folder.
PARITY_DIR     = $(BUILD)/parity
PARITY_SRC     = $(PARITY_DIR)/src
PARITY_PATCHES := $(sort $(wildcard eco/*.patch))
PARITY_RTL      = $(addprefix $(PARITY_SRC)/,$(RTL_FILES))

# source_rules: folder of a variant, its patches in order, and the options
# of its design description. Every hunk must apply exactly.
define source_rules
$(1)/src.sha: FORCE
	@$$(STAMP) $$@ $$(RTL_FILES) $$(sort $$(wildcard tb/*.sv sim/*.sv)) design.json \
	    $(2) scripts/eco_design.py $(if $(3),-- $(3))

$(1)/src/design.json: $(1)/src.sha
	rm -rf $(1)/src && mkdir -p $(1)/src
	cp -r rtl tb sim design.json $(1)/src/
	@test -n "$(2)" || (echo "no patch for $(1)"; exit 1)
	for patch in $(2); do \
	    patch -d $(1)/src -p1 --no-backup-if-mismatch --quiet < $$$$patch || exit 1; done
	python3 scripts/eco_design.py $$@ --prefix $(1)/src $(3)

$(addprefix $(1)/src/,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)): $(1)/src/design.json ;
endef

.PHONY: parity-src

parity-src: $(PARITY_SRC)/design.json

$(eval $(call source_rules,$(PARITY_DIR),$(PARITY_PATCHES)))

# ----------------------------------------------------------------------------
# Window parity ECO: parity and framing errors in one cycle
# ----------------------------------------------------------------------------

# The ECO bench's errors run inside a top that prints the cycle in which each
# error flag's set input rises. The committed vectors must set the parity flag
# and a framing flag in one cycle, and vectors whose short reconstruction ends
# a beat later must not.
SAME_CYCLE_TOP = tests/same_cycle/hawfinch_same_cycle_tb.sv
SAME_CYCLE_LOG = grep -E '^(set |SAME CYCLE|BENCH FAIL)'

# bench_run: a design description and a test, whose run it prints
bench_run = python3 -c 'import json, sys; print(next(run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
            if run.split()[0] == "+test=" + sys.argv[2]))' $(1) $(2)

# same_cycle_rules: target, variant folder and clock period in ns
define same_cycle_rules
$(1): $(2)/same_cycle/obj/hawfinch_same_cycle_tb
	@run=$$$$($$(call bench_run,$(2)/src/design.json,errors)) || exit 1; \
	    timeout 300 $$< $$$$run +period_ns=$(3) > $(2)/same_cycle/same_cycle.log 2>&1; \
	    $$(SAME_CYCLE_LOG) $(2)/same_cycle/same_cycle.log; \
	    grep -q '^BENCH PASS' $(2)/same_cycle/same_cycle.log \
	    && grep -q '^SAME CYCLE PASS' $(2)/same_cycle/same_cycle.log \
	    || { echo "$(1): FAIL, see $(2)/same_cycle/same_cycle.log"; exit 1; }
	python3 tests/cases/make_cases.py --out $(2)/same_cycle/late --late 1 parity/errors \
	    > $(2)/same_cycle/late_cases.log
	@run=$$$$($$(call bench_run,$(2)/src/design.json,errors)) || exit 1; \
	    run=$$$$(echo "$$$$run" | sed 's#+cases=[^ ]*#+cases=$(2)/same_cycle/late#'); \
	    timeout 300 $$< $$$$run +period_ns=$(3) > $(2)/same_cycle/late.log 2>&1; \
	    $$(SAME_CYCLE_LOG) $(2)/same_cycle/late.log; \
	    grep -q '^BENCH PASS' $(2)/same_cycle/late.log \
	    && grep -q '^SAME CYCLE FAIL' $(2)/same_cycle/late.log \
	    || { echo "$(1): FAIL, the vectors a beat late did not run or passed"; exit 1; }
	@echo "$(1): PASS"

$(2)/same_cycle/obj/hawfinch_same_cycle_tb: $(addprefix $(2)/src/,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)) \
        $$(SAME_CYCLE_TOP)
	@mkdir -p $(2)/same_cycle
	$$(call sim_bench,hawfinch_same_cycle_tb,$(2)/same_cycle/obj) $$^ > $(2)/same_cycle/build.log 2>&1 \
	    || (tail -20 $(2)/same_cycle/build.log; exit 1)
endef

.PHONY: parity-same-cycle

$(eval $(call same_cycle_rules,parity-same-cycle,$(PARITY_DIR),1.0))

# ----------------------------------------------------------------------------
# Window parity ECO: synthesis of the patched RTL
# ----------------------------------------------------------------------------

PARITY_SYNTH_DIR = $(PARITY_DIR)/synth

.PHONY: parity-synth

# The patched RTL alone decides synthesis, so a change to the bench or its
# runs leaves the ECO's layout as it is. The script and settings are those of
# the closed design.
$(eval $(call synth_rules,parity-,$(PARITY_DIR),$(PARITY_RTL),$(SDC_FUNC),$(PARITY_SRC)/design.json))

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

$(PARITY_PATCH_DIR)/inputs.sha: $(PARITY_SYNTH_DIR)/hawfinch.v $(ECO_DIR)/eco.odb $(FINAL_DIR)/hawfinch.v FORCE
	@$(STAMP) $@ $(SYNTH_DIR)/hawfinch.v $(PARITY_SYNTH_DIR)/hawfinch.v $(ECO_DIR)/eco.odb \
	    $(FINAL_DIR)/hawfinch.v scripts/eco_patch.py $(PARITY_SCRIPTS) flow/parity_patch.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

# The functional patch: cones of the endpoints that changed, by signature
$(PARITY_PATCH_DIR)/patch.odb: $(PARITY_PATCH_DIR)/inputs.sha
	python3 scripts/eco_patch.py --old $(SYNTH_DIR)/hawfinch.v --new $(PARITY_SYNTH_DIR)/hawfinch.v \
	    --old-registers $(SYNTH_DIR)/registers.tsv --new-registers $(PARITY_SYNTH_DIR)/registers.tsv \
	    --layout $(FINAL_DIR)/hawfinch.v $(addprefix --liberty ,$(KIT_LIBS)) \
	    --out $(PARITY_PATCH_DIR)/patch.tcl --report $(PARITY_PATCH_DIR)/patch.txt \
	    --reference $(PARITY_PATCH_DIR)/reference.v
	INPUT_DB=$(ECO_DIR)/eco.odb PATCH_FILE=$(PARITY_PATCH_DIR)/patch.tcl STAGE_DIR=$(PARITY_PATCH_DIR) \
	    $(PARITY_ENV) $(RUN_LAYOUT) flow/parity_patch.tcl > $(PARITY_PATCH_DIR)/patch.log 2>&1 \
	    || (tail -20 $(PARITY_PATCH_DIR)/patch.log; exit 1)
	@python3 scripts/check_log.py $(PARITY_PATCH_DIR)/patch.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Patch:' $(PARITY_PATCH_DIR)/patch.log

$(PARITY_PATCH_DIR)/reference.v: $(PARITY_PATCH_DIR)/patch.odb ;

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
	$(call stream_gds,$(PARITY_FINAL_DIR))

# Hand-off views of both layouts
# ----------------------------------------------------------------------------

VIEWS_DIR        = $(BUILD)/views
PARITY_VIEWS_DIR = $(PARITY_DIR)/views
VIEW_CORNERS    := slow typical fast

.PHONY: views-closed views-eco views-grade

views: views-closed views-eco views-spare views-metal views-grade views-compact

# view_rules: views folder, the routed database that they describe, the func
# SDC with the files that the session reads, and its environment. One session
# a corner, so that the models keep their own delays.
define view_rules
$(1)/inputs.sha: $(2) FORCE
	@$$(STAMP) $$@ $(2) $(3) flow/config.tcl flow/views.tcl \
	    -- "$$(LAYOUT_VERSION)" "$$(NUM_CORES)"

$(1)/hawfinch_%.lib: $(1)/inputs.sha
	INPUT_DB=$(2) SDC_FILE=$(firstword $(3)) STAGE_DIR=$(1) VIEW_CORNER=$$* $(4) \
	    $$(RUN_LAYOUT) flow/views.tcl > $(1)/views_$$*.log 2>&1 \
	    || (tail -20 $(1)/views_$$*.log; exit 1)
	@python3 scripts/check_log.py $(1)/views_$$*.log $$(LAYOUT_LOG_ERRORS)
	@grep -E '^Views:' $(1)/views_$$*.log
endef

$(eval $(call view_rules,$(VIEWS_DIR),$(ECO_DIR)/eco.odb,$(SDC_FUNC)))
$(eval $(call view_rules,$(PARITY_VIEWS_DIR),$(PARITY_FINAL_DIR)/hawfinch.odb,$(SDC_FUNC)))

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
CHECK_REGISTERS := u_engine.u_match.parity_error*

.PHONY: parity-checks parity-paths parity-frozen signoff-closed signoff-eco signoff-eco-function

# final_checks: target, variant folder, final folder, final database, func
# SDC, the environment of a speed grade's settings, and a settings file whose
# outline the floorplan check holds the layout to. The floorplan check reads
# the final layout here, where the tree and repair have raised the
# utilization, so that figure is left to the placed check.
define final_checks
$(1): $(3)/hawfinch.gds
	@openroad -python -exit scripts/check_floorplan.py $(3)/hawfinch.def --final $(if $(7),--settings flow/config.tcl --settings $(7)) \
	    > $(2)/check_floorplan.log 2>&1; status=$$$$?; \
	    grep -E '^(FAIL|NOTE|check_floorplan|Traceback|Error)' $(2)/check_floorplan.log; exit $$$$status
	INPUT_DB=$(4) SDC_FILE=$(5) STAGE_DIR=$(2) $(6) \
	    $$(RUN_LAYOUT) scripts/clock_report.tcl > $(2)/clock_report.log 2>&1 \
	    || (grep -E '^(Error|Clock report)' $(2)/clock_report.log; exit 1)
	@grep -E '^Clock report:' $(2)/clock_report.log
	python3 scripts/scan_shift.py --netlist $(3)/hawfinch.v --bench tests/scan/scan_shift_tb.sv \
	    --kit-models $$(CELL_MODELS) --models $$(addprefix $(2)/src/,$$(SIM_MODELS)) $$(SIM_ARGS) \
	    --out $(2)/verif/scan
	python3 scripts/xcheck.py --rtl $$(addprefix $(2)/src/,$$(RTL_FILES)) \
	    --models $$(addprefix $(2)/src/,$$(SIM_MODELS)) --bench tests/xcheck/xcheck_tb.sv $$(SIM_ARGS) \
	    --out $(2)/verif/xcheck/rtl
	python3 scripts/xcheck.py --netlist $(3)/hawfinch.v --kit-models $$(CELL_MODELS) \
	    --models $$(addprefix $(2)/src/,$$(SIM_MODELS)) --bench tests/xcheck/xcheck_tb.sv $$(SIM_ARGS) \
	    --out $(2)/verif/xcheck/netlist
endef

$(eval $(call final_checks,parity-checks,$(PARITY_DIR),$(PARITY_FINAL_DIR),$(PARITY_FINAL_DIR)/hawfinch.odb,$(SDC_FUNC)))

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
	signoff run $(PARITY_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco

# ----------------------------------------------------------------------------
# Window parity ECO: cancelled-read case
# ----------------------------------------------------------------------------

# The ECO's framing run inside a top that follows the reads of its markers.
# The bench cannot see that the one read of each marker belongs to a search
# cancelled at or after its issue, so this top checks it, and that the read
# raises the parity check.
CANCEL_TOP = tests/cancelled/hawfinch_cancelled_tb.sv

# cancel_rules: target, variant folder and clock period in ns
define cancel_rules
$(1): $(2)/cancelled/obj/hawfinch_cancelled_tb
	@run="$$$$($$(call bench_run,$(2)/src/design.json,framing))" \
	    || { echo "$(1): FAIL, no framing run in the bench"; exit 1; }; \
	    timeout 300 $$< $$$$run +period_ns=$(3) > $(2)/cancelled/cancelled.log 2>&1; \
	    grep -E '^(marker|cancelled reads|core flag|BENCH FAIL|CANCELLED)' $(2)/cancelled/cancelled.log; \
	    grep -q '^BENCH PASS' $(2)/cancelled/cancelled.log && ! grep -q 'BENCH FAIL' $(2)/cancelled/cancelled.log \
	    && grep -q '^CANCELLED PASS' $(2)/cancelled/cancelled.log \
	    || { echo "$(1): FAIL, see $(2)/cancelled/cancelled.log"; exit 1; }
	@echo "$(1): PASS"

$(2)/cancelled/obj/hawfinch_cancelled_tb: $(addprefix $(2)/src/,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)) \
        $$(CANCEL_TOP)
	@mkdir -p $(2)/cancelled
	$$(call sim_bench,hawfinch_cancelled_tb,$(2)/cancelled/obj) $$^ > $(2)/cancelled/build.log 2>&1 \
	    || (tail -20 $(2)/cancelled/build.log; exit 1)
endef

.PHONY: cancel-check

$(eval $(call cancel_rules,cancel-check,$(PARITY_DIR),1.0))

# ----------------------------------------------------------------------------
# Speed grade 1.1 GHz
# ----------------------------------------------------------------------------

# The released function, the RTL with the ECO's patches, takes the grade's
# own patches and is laid out afresh at a 909 ps core clock.
GRADE_DIR      = $(BUILD)/g1100
GRADE_SRC      = $(GRADE_DIR)/src
GRADE_PATCHES := $(PARITY_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_RTL      = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_SDC     := constraints/hawfinch_1100_func.sdc
GRADE_PERIOD  := 0.909
GRADE_CONFIG  := signoff/hawfinch_1100.toml
GRADE_FINAL    = $(GRADE_DIR)/final
GRADE_VIEWS    = $(GRADE_DIR)/views
GRADE_PIN_FILE := $(RELEASED_PIN_FILE)
GRADE_SETTINGS := flow/grade_1100.tcl
GRADE_ENV      := FLOW_SETTINGS=$(GRADE_SETTINGS)
GRADE_DB       = $(GRADE_DIR)/repair/repair.odb

.PHONY: grade grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final
.PHONY: grade-gds grade-check-floorplan grade-checks grade-equivalence grade-same-cycle grade-cancel-check
.PHONY: pin-file grade-repair grade-hold-classes grade-feed-points grade-classes grade-ports signoff-grade signoff-grade-early signoff-grade-function

grade: grade-gds

grade-src: $(GRADE_SRC)/design.json

$(eval $(call source_rules,$(GRADE_DIR),$(GRADE_PATCHES),--period clk=$(GRADE_PERIOD) --sdc $(GRADE_SDC)))
$(eval $(call synth_rules,grade-,$(GRADE_DIR),$(GRADE_RTL),$(GRADE_SDC) $(SDC_FUNC),$(GRADE_SRC)/design.json,,,$(GRADE_SETTINGS)))
$(eval $(call layout_rules,grade-,$(GRADE_DIR),$(GRADE_RTL),$(GRADE_SDC) $(SDC_FUNC),,$(GRADE_PIN_FILE),$(GRADE_DB),$(GRADE_SETTINGS)))

# The last setup and slew misses of the routed grade, by threshold swaps in
# place
grade-repair: $(GRADE_DB)

$(GRADE_DIR)/repair/inputs.sha: $(GRADE_DIR)/eco/eco.odb FORCE
	@$(STAMP) $@ $< $(GRADE_SDC) $(SDC_FUNC) $(SDC_SHIFT) $(LATE_SCRIPTS) flow/parity_procs.tcl \
	    flow/clock_procs.tcl flow/grade_repair.tcl $(GRADE_SETTINGS) -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(GRADE_DB): $(GRADE_DIR)/repair/inputs.sha
	INPUT_DB=$(GRADE_DIR)/eco/eco.odb SDC_FILE=$(GRADE_SDC) SHIFT_SDC_FILE=$(SDC_SHIFT) $(GRADE_ENV) \
	    STAGE_DIR=$(GRADE_DIR)/repair $(RUN_LAYOUT) flow/grade_repair.tcl > $(GRADE_DIR)/repair/repair.log 2>&1 \
	    || (tail -20 $(GRADE_DIR)/repair/repair.log; exit 1)
	@python3 scripts/check_log.py $(GRADE_DIR)/repair/repair.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^(Extracted|Macro clock|Clock moves [0-9]|Round [0-9]|Repaired):' $(GRADE_DIR)/repair/repair.log

# The released pins, taken from the ECO's final layout. Rewrite the file only
# if that layout's pins change, which its frozen table forbids.
pin-file: $(PARITY_FINAL_DIR)/hawfinch.def scripts/pin_file.py
	python3 scripts/pin_file.py $< --out $(GRADE_PIN_FILE)
$(eval $(call equivalence_rules,grade-equivalence,$(GRADE_DIR)/equivalence,$(GRADE_RTL),$(GRADE_DIR)/synth,$(GRADE_DIR)/place))
$(eval $(call same_cycle_rules,grade-same-cycle,$(GRADE_DIR),$(GRADE_PERIOD)))
$(eval $(call cancel_rules,grade-cancel-check,$(GRADE_DIR),$(GRADE_PERIOD)))
$(eval $(call final_checks,grade-checks,$(GRADE_DIR),$(GRADE_FINAL),$(GRADE_DB),$(GRADE_SDC),$(GRADE_ENV)))
$(eval $(call view_rules,$(GRADE_VIEWS),$(GRADE_DB),$(GRADE_SDC) $(SDC_FUNC) $(GRADE_SETTINGS),$(GRADE_ENV)))

# The grade's SDC reads the released one, so the views get the two as one file
views-grade: $(foreach corner,$(VIEW_CORNERS),$(GRADE_VIEWS)/hawfinch_$(corner).lib) grade-gds
	cp $(GRADE_FINAL)/hawfinch.v $(GRADE_FINAL)/hawfinch.gds $(SDC_SHIFT) $(GRADE_VIEWS)/
	python3 scripts/flatten_sdc.py $(GRADE_SDC) --out $(GRADE_VIEWS)/$(notdir $(GRADE_SDC))
	python3 scripts/check_views.py $(GRADE_VIEWS) --def $(GRADE_FINAL)/hawfinch.def --corners $(VIEW_CORNERS)

# Every run of the grade's bench from random start states, at each seed, with
# no assertion failing. The reset synchronizer can power up released, so the
# assertions must wait for the first reset.
RANDOM_START_DIR    = $(GRADE_DIR)/random_start
RANDOM_START_BIN    = $(RANDOM_START_DIR)/obj/hawfinch_tb
RANDOM_START_SEEDS ?= 1 2 3

.PHONY: grade-random-start

$(RANDOM_START_BIN): $(addprefix $(GRADE_SRC)/,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES))
	@mkdir -p $(RANDOM_START_DIR)
	$(call sim_bench,hawfinch_tb,$(RANDOM_START_DIR)/obj) $^ > $(RANDOM_START_DIR)/build.log 2>&1 \
	    || (tail -20 $(RANDOM_START_DIR)/build.log; exit 1)

grade-random-start: $(RANDOM_START_BIN) tests/random_start/random_start.py
	python3 tests/random_start/random_start.py --bench $(RANDOM_START_BIN) --design $(GRADE_SRC)/design.json \
	    --seeds $(RANDOM_START_SEEDS) --options '$(SIM_RANDOM_START)' --jobs $(NUM_CORES) \
	    --out $(RANDOM_START_DIR)/runs > $(RANDOM_START_DIR)/random_start.log; status=$$?; \
	    tail -2 $(RANDOM_START_DIR)/random_start.log; \
	    if [ $$status -ne 0 ]; then grep -m 5 ' FAIL ' $(RANDOM_START_DIR)/random_start.log; \
	    echo "grade-random-start: FAIL, see $(RANDOM_START_DIR)/random_start.log"; exit 1; fi
	@echo "grade-random-start: PASS"

# Failing setup endpoints of a routed database by class, at the grade's
# period. CLASSES_DB names the database: the ECO's final layout by default.
CLASSES_DB ?= $(PARITY_FINAL_DIR)/hawfinch.odb
CLASSES_DIR = $(GRADE_DIR)/classes/$(notdir $(patsubst %/,%,$(dir $(CLASSES_DB))))

CLASSES_FIRST := parity {u_engine.u_match.parity_error*} window-write {u_engine.u_window.u_window_bank_*/wd_in*}

grade-classes: $(CLASSES_DB)
	@mkdir -p $(CLASSES_DIR)
	INPUT_DB=$(CLASSES_DB) FIRST_CLASSES='$(CLASSES_FIRST)' SDC_FILE=$(GRADE_SDC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(CLASSES_DIR) \
	    $(RUN_LAYOUT) scripts/timing_classes.tcl > $(CLASSES_DIR)/classes.log 2>&1 \
	    || (tail -20 $(CLASSES_DIR)/classes.log; exit 1)
	@cat $(CLASSES_DIR)/classes.txt
	@grep -E '^Classes:' $(CLASSES_DIR)/classes.log

# Each interface's ports reach registers, and meet setup at SS with the
# budgets outside the block, which are those of the 1.0 GHz grade.
grade-ports: $(GRADE_DB) scripts/port_registers.tcl
	INPUT_DB=$< SDC_FILE=$(GRADE_SDC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(GRADE_DIR)/repair $(GRADE_ENV) \
	    $(RUN_LAYOUT) scripts/port_registers.tcl > $(GRADE_DIR)/repair/port_registers.log 2>&1; status=$$?; \
	    grep -E '^(Interface|[a-z_]+\*? +[0-9]|Port registers)' $(GRADE_DIR)/repair/port_registers.log; exit $$status

# Hold buffers by class on the grade's sign-off parasitics
grade-hold-classes:
	$(MAKE) --no-print-directory hold-classes HOLD_DB=$(GRADE_DB) HOLD_PARASITICS=$(BUILD)/signoff/g1100/parasitics \
	    HOLD_LOGS="$(GRADE_DIR)/cts/cts.log $(GRADE_DIR)/route/route.log $(GRADE_DIR)/eco/eco.log" \
	    SDC_FUNC=$(GRADE_SDC) HOLD_DIR=$(GRADE_DIR)/hold

grade-feed-points: grade-gds
	python3 scripts/feed_points.py --def $(GRADE_FINAL)/hawfinch.def --pitch $(FEED_PITCH_UM) \
	    --out signoff/hawfinch_1100_feeds.toml

# ci_signoff_rules: variant name, its sign-off configuration and folder.
# CI runs the lock and design groups, and the early run on the placed design.
define ci_signoff_rules
signoff-$(1)-function: $(1)-src
	signoff run $(2) --only lock,design -j $$(NUM_CORES) --out $$(BUILD)/signoff/ci-$(1)

signoff-$(1)-early: $(1)-place $(1)-src
	signoff run $(2) --early $(3)/place/place.def -j $$(NUM_CORES) --out $$(BUILD)/signoff/ci-$(1)-early
endef

$(eval $(call ci_signoff_rules,grade,$(GRADE_CONFIG),$(GRADE_DIR)))

# The grade's frozen table starts from the ECO's final layout, so that
# sign-off fails on a moved pin or a changed outline.
signoff-grade: grade-gds views-grade grade-check-floorplan grade-checks grade-feed-points parity-eco
	$(MAKE) --no-print-directory grade-same-cycle grade-cancel-check grade-random-start grade-ports
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/g1100

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------

# The grade's sources (the frozen RTL, the ECO's patches and the grade's
# simulation-only assertions) at the released 1.0 ns clock, laid out afresh
# in a die of the released height and a shorter width.
COMPACT_DIR       = $(BUILD)/compact
COMPACT_SRC       = $(COMPACT_DIR)/src
COMPACT_RTL       = $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))
COMPACT_CONFIG   := signoff/hawfinch_compact.toml
COMPACT_FINAL     = $(COMPACT_DIR)/final
COMPACT_VIEWS     = $(COMPACT_DIR)/views
COMPACT_PIN_FILE := flow/pins_compact.tcl
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_ENV      := FLOW_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_FLOORPLAN := flow/compact_floorplan.tcl flow/compact_macros.tcl
COMPACT_DB        = $(COMPACT_DIR)/eco/eco.odb
COMPACT_WIDTH    := $(shell echo 'source $(COMPACT_SETTINGS); puts $$DIE_WIDTH' | tclsh)
COMPACT_FEED_PITCH := $(shell echo 'source $(COMPACT_SETTINGS); puts $$PDN_FEED_PITCH' | tclsh)

.PHONY: compact compact-src compact-synth compact-floorplan compact-place compact-cts compact-route compact-eco
.PHONY: compact-final compact-gds compact-check-floorplan compact-check-pins compact-checks compact-equivalence
.PHONY: compact-same-cycle compact-cancel-check compact-pin-file compact-budget compact-ir-drop compact-feed-points
.PHONY: compact-classes compact-ports compact-hold-classes views-compact picture-compact
.PHONY: signoff-compact signoff-compact-early signoff-compact-function

compact: compact-gds

compact-src: $(COMPACT_SRC)/design.json

$(eval $(call source_rules,$(COMPACT_DIR),$(GRADE_PATCHES)))
$(eval $(call synth_rules,compact-,$(COMPACT_DIR),$(COMPACT_RTL),$(SDC_FUNC),$(COMPACT_SRC)/design.json))
$(eval $(call layout_rules,compact-,$(COMPACT_DIR),$(COMPACT_RTL),$(SDC_FUNC),,$(COMPACT_PIN_FILE),$(COMPACT_DB),$(COMPACT_SETTINGS),$(COMPACT_FLOORPLAN)))
$(eval $(call equivalence_rules,compact-equivalence,$(COMPACT_DIR)/equivalence,$(COMPACT_RTL),$(COMPACT_DIR)/synth,$(COMPACT_DIR)/place))
$(eval $(call same_cycle_rules,compact-same-cycle,$(COMPACT_DIR),1.0))
$(eval $(call cancel_rules,compact-cancel-check,$(COMPACT_DIR),1.0))
$(eval $(call final_checks,compact-checks,$(COMPACT_DIR),$(COMPACT_FINAL),$(COMPACT_DB),$(SDC_FUNC),$(COMPACT_ENV),$(COMPACT_SETTINGS)))
$(eval $(call view_rules,$(COMPACT_VIEWS),$(COMPACT_DB),$(SDC_FUNC) $(COMPACT_SETTINGS),$(COMPACT_ENV)))

# The released pins on the narrower die. Rewrite the file only if the
# released pins change, which their frozen table forbids.
compact-pin-file: $(PARITY_FINAL_DIR)/hawfinch.def scripts/pin_file.py
	python3 scripts/pin_file.py $< --width $(COMPACT_WIDTH) --out $(COMPACT_PIN_FILE)

# West and east pins at their released y and layer, south pins in their
# released order. PINS_DEF names the layout: the placed one by default.
PINS_DEF ?= $(COMPACT_DIR)/place/place.def

compact-check-pins: $(PINS_DEF)
	python3 scripts/check_pins.py --released $(GRADE_PIN_FILE) --layout $(PINS_DEF)

# The pin check's own test: the derivative's pin file passes, and two bad
# copies of it, one with a west pin a track off and one with two south pins
# swapped, fail with the fault they were made with.
PINS_TEST_DIR = $(BUILD)/pins_test
PINS_CHECK    = python3 scripts/check_pins.py --released $(GRADE_PIN_FILE) --width $(COMPACT_WIDTH)

.PHONY: check-pins-test

check-pins-test:
	@mkdir -p $(PINS_TEST_DIR)
	$(PINS_CHECK) --layout $(COMPACT_PIN_FILE)
	python3 tests/cases/pins/shift_pin.py $(COMPACT_PIN_FILE) $(PINS_TEST_DIR)/shifted.tcl
	python3 tests/cases/pins/shift_pin.py $(COMPACT_PIN_FILE) $(PINS_TEST_DIR)/swapped.tcl --swap-south
	@for case in 'shifted:^FAIL: west pin ' 'swapped:^FAIL: south pin order '; do \
	    name=$${case%%:*}; fault=$${case#*:}; log=$(PINS_TEST_DIR)/$$name.log; \
	    if $(PINS_CHECK) --layout $(PINS_TEST_DIR)/$$name.tcl > $$log 2>&1; then \
	        cat $$log; echo "check-pins-test: $$name.tcl passed the pin check"; exit 1; fi; \
	    if ! grep -q "$$fault" $$log || ! grep -q '^check_pins: .*: FAIL' $$log; then \
	        cat $$log; echo "check-pins-test: $$name.tcl failed, but not for its fault"; exit 1; fi; \
	    grep -E '^(FAIL|check_pins)' $$log; done
	@echo "check-pins-test: PASS"

# Rows and cells by region: the released placed design's cells against the
# derivative's rows, net of the macro halos
compact-budget: $(COMPACT_DIR)/floorplan/floorplan.odb
	openroad -python -exit scripts/row_budget.py $(PLACE_DIR)/place.def \
	    --budget $(COMPACT_DIR)/floorplan/floorplan.def --budget-settings flow/config.tcl \
	    --budget-settings $(COMPACT_SETTINGS) --out $(COMPACT_DIR)/floorplan/row_budget.txt \
	    > $(COMPACT_DIR)/floorplan/row_budget.log 2>&1 || (tail -5 $(COMPACT_DIR)/floorplan/row_budget.log; exit 1)
	@cat $(COMPACT_DIR)/floorplan/row_budget.txt
	openroad -python -exit scripts/row_budget.py $(COMPACT_DIR)/place/place.def \
	    --settings flow/config.tcl --settings $(COMPACT_SETTINGS) --out $(COMPACT_DIR)/place/row_budget.txt \
	    > $(COMPACT_DIR)/place/row_budget.log 2>&1 || (tail -5 $(COMPACT_DIR)/place/row_budget.log; exit 1)
	@cat $(COMPACT_DIR)/place/row_budget.txt

# The drop of the placed grid from the derivative's feeds
compact-ir-drop: $(COMPACT_DIR)/place/place.odb
	@mkdir -p $(COMPACT_DIR)/ir
	INPUT_DB=$< SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(COMPACT_DIR)/ir $(COMPACT_ENV) FEED_FILE=signoff/hawfinch_compact_feeds.toml \
	    $(RUN_LAYOUT) scripts/ir_drop.tcl > $(COMPACT_DIR)/ir/ir_drop.log 2>&1 \
	    || (tail -20 $(COMPACT_DIR)/ir/ir_drop.log; exit 1)
	@grep -E '^Drop:' $(COMPACT_DIR)/ir/ir_drop.log

compact-feed-points: compact-gds
	python3 scripts/feed_points.py --def $(COMPACT_FINAL)/hawfinch.def --pitch $(COMPACT_FEED_PITCH) \
	    --out signoff/hawfinch_compact_feeds.toml

# Setup endpoints by class at 1.0 ns, with slack under COMPACT_SLACK_LIMIT
# (ps), in a routed database of the derivative and in the released ECO
# layout. COMPACT_CLASSES_DB names the first: the routed one by default.
COMPACT_CLASSES_DB  ?= $(COMPACT_DIR)/route/route.odb
COMPACT_SLACK_LIMIT ?= 0.0

compact-classes: $(COMPACT_CLASSES_DB) $(PARITY_FINAL_DIR)/hawfinch.odb
	@for pair in compact:$(COMPACT_CLASSES_DB) released:$(PARITY_FINAL_DIR)/hawfinch.odb; do \
	    name=$${pair%%:*}; db=$${pair#*:}; dir=$(COMPACT_DIR)/classes/$$name; mkdir -p $$dir; \
	    INPUT_DB=$$db FIRST_CLASSES='$(CLASSES_FIRST)' SLACK_LIMIT=$(COMPACT_SLACK_LIMIT) SDC_FILE=$(SDC_FUNC) \
	    SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$$dir $(RUN_LAYOUT) scripts/timing_classes.tcl > $$dir/classes.log 2>&1 \
	    || { tail -20 $$dir/classes.log; exit 1; }; \
	    echo "== $$name: $$db"; cat $$dir/classes.txt; grep -E '^Classes:' $$dir/classes.log; done

compact-ports: $(COMPACT_DB) scripts/port_registers.tcl
	INPUT_DB=$< SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(COMPACT_DIR)/eco $(COMPACT_ENV) \
	    $(RUN_LAYOUT) scripts/port_registers.tcl > $(COMPACT_DIR)/eco/port_registers.log 2>&1; status=$$?; \
	    grep -E '^(Interface|[a-z_]+\*? +[0-9]|Port registers)' $(COMPACT_DIR)/eco/port_registers.log; exit $$status

compact-hold-classes:
	$(MAKE) --no-print-directory hold-classes HOLD_DB=$(COMPACT_DB) HOLD_PARASITICS=$(BUILD)/signoff/compact/parasitics \
	    HOLD_LOGS="$(COMPACT_DIR)/cts/cts.log $(COMPACT_DIR)/route/route.log $(COMPACT_DIR)/eco/eco.log" \
	    HOLD_DIR=$(COMPACT_DIR)/hold

views-compact: $(foreach corner,$(VIEW_CORNERS),$(COMPACT_VIEWS)/hawfinch_$(corner).lib) compact-gds
	cp $(COMPACT_FINAL)/hawfinch.v $(COMPACT_FINAL)/hawfinch.gds $(SDC_FUNC) $(SDC_SHIFT) $(COMPACT_VIEWS)/
	python3 scripts/check_views.py $(COMPACT_VIEWS) --def $(COMPACT_FINAL)/hawfinch.def --corners $(VIEW_CORNERS)

picture-compact: $(PICTURE_DIR)/compact.png

$(PICTURE_DIR)/compact.png: $(COMPACT_FINAL)/hawfinch.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=0.25 openroad -exit scripts/picture.tcl > $(PICTURE_DIR)/compact.log 2>&1

$(eval $(call ci_signoff_rules,compact,$(COMPACT_CONFIG),$(COMPACT_DIR)))

# The frozen table starts from the ECO's final layout and keeps the ports and
# their order; the pin check keeps the west and east pins' places.
signoff-compact: compact-gds views-compact compact-check-floorplan compact-checks compact-feed-points parity-eco
	$(MAKE) --no-print-directory compact-check-pins PINS_DEF=$(COMPACT_FINAL)/hawfinch.def
	$(MAKE) --no-print-directory compact-same-cycle compact-cancel-check compact-ports
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/compact

# ----------------------------------------------------------------------------
# Spare-cell revision of the released ECO layout
# ----------------------------------------------------------------------------

# Clusters of spare cells go into free sites of the ECO's final layout, whose
# cells keep their places. The route and finish steps are those of the
# parity ECO; the released cells are the ECO layout's.
SPARE_DIR        = $(BUILD)/spare
SPARE_PLACE_DIR  = $(SPARE_DIR)/place
SPARE_ROUTE_DIR  = $(SPARE_DIR)/route
SPARE_REPAIR_DIR = $(SPARE_DIR)/repair
SPARE_FINAL_DIR  = $(SPARE_DIR)/final
SPARE_SCRIPTS   := $(PARITY_SCRIPTS) flow/clock_procs.tcl flow/spare_settings.tcl flow/spare_procs.tcl
SPARE_ENV        = SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
                   CLOSED_PLACES=$(SPARE_PLACE_DIR)/released_places.txt

.PHONY: spare spare-place spare-route spare-repair spare-final spare-gds

spare: spare-gds

spare-place: $(SPARE_PLACE_DIR)/place.odb

$(SPARE_PLACE_DIR)/inputs.sha: $(PARITY_FINAL_DIR)/hawfinch.def FORCE
	@$(STAMP) $@ $(PARITY_FINAL_DIR)/hawfinch.odb $(SPARE_SCRIPTS) flow/spare_place.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(SPARE_PLACE_DIR)/place.odb: $(SPARE_PLACE_DIR)/inputs.sha
	INPUT_DB=$(PARITY_FINAL_DIR)/hawfinch.odb STAGE_DIR=$(SPARE_PLACE_DIR) $(SPARE_ENV) \
	    $(RUN_LAYOUT) flow/spare_place.tcl > $(SPARE_PLACE_DIR)/place.log 2>&1 \
	    || (tail -20 $(SPARE_PLACE_DIR)/place.log; exit 1)
	@python3 scripts/check_log.py $(SPARE_PLACE_DIR)/place.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^(Taps|Unit|Grid|Placed):' $(SPARE_PLACE_DIR)/place.log

spare-route: $(SPARE_ROUTE_DIR)/route.odb

$(SPARE_ROUTE_DIR)/inputs.sha: $(SPARE_PLACE_DIR)/place.odb FORCE
	@$(STAMP) $@ $(SPARE_PLACE_DIR)/place.odb $(SPARE_SCRIPTS) flow/parity_route.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(SPARE_ROUTE_DIR)/route.odb: $(SPARE_ROUTE_DIR)/inputs.sha
	INPUT_DB=$(SPARE_PLACE_DIR)/place.odb STAGE_DIR=$(SPARE_ROUTE_DIR) $(SPARE_ENV) \
	    TOUCHED_FILES="$(SPARE_PLACE_DIR)/touched.txt" \
	    $(RUN_LAYOUT) flow/parity_route.tcl > $(SPARE_ROUTE_DIR)/route.log 2>&1 \
	    || (tail -20 $(SPARE_ROUTE_DIR)/route.log; exit 1)
	@python3 scripts/check_log.py $(SPARE_ROUTE_DIR)/route.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Routed:' $(SPARE_ROUTE_DIR)/route.log

spare-repair: $(SPARE_REPAIR_DIR)/repair.odb

$(SPARE_REPAIR_DIR)/inputs.sha: $(SPARE_ROUTE_DIR)/route.odb FORCE
	@$(STAMP) $@ $(SPARE_ROUTE_DIR)/route.odb $(SPARE_SCRIPTS) flow/spare_repair.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(SPARE_REPAIR_DIR)/repair.odb: $(SPARE_REPAIR_DIR)/inputs.sha
	rm -f $(SPARE_REPAIR_DIR)/drc.rpt
	INPUT_DB=$(SPARE_ROUTE_DIR)/route.odb STAGE_DIR=$(SPARE_REPAIR_DIR) $(SPARE_ENV) \
	    $(RUN_LAYOUT) flow/spare_repair.tcl > $(SPARE_REPAIR_DIR)/repair.log 2>&1 \
	    || (tail -20 $(SPARE_REPAIR_DIR)/repair.log; exit 1)
	@python3 scripts/check_log.py $(SPARE_REPAIR_DIR)/repair.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^(Extracted|Round [0-9]|Repaired):' $(SPARE_REPAIR_DIR)/repair.log

spare-final: $(SPARE_FINAL_DIR)/hawfinch.def

$(SPARE_FINAL_DIR)/inputs.sha: $(SPARE_REPAIR_DIR)/repair.odb FORCE
	@$(STAMP) $@ $(SPARE_REPAIR_DIR)/repair.odb $(SPARE_SCRIPTS) flow/checks.tcl flow/parity_finish.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(SPARE_FINAL_DIR)/hawfinch.def: $(SPARE_FINAL_DIR)/inputs.sha
	INPUT_DB=$(SPARE_REPAIR_DIR)/repair.odb STAGE_DIR=$(SPARE_FINAL_DIR) $(SPARE_ENV) \
	    DRC_FILES="$(SPARE_ROUTE_DIR)/drc.rpt $(SPARE_REPAIR_DIR)/drc.rpt" \
	    $(RUN_LAYOUT) flow/parity_finish.tcl > $(SPARE_FINAL_DIR)/finish.log 2>&1 \
	    || (tail -20 $(SPARE_FINAL_DIR)/finish.log; exit 1)
	@python3 scripts/check_log.py $(SPARE_FINAL_DIR)/finish.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Finished:' $(SPARE_FINAL_DIR)/finish.log

$(SPARE_FINAL_DIR)/hawfinch.v $(SPARE_FINAL_DIR)/hawfinch.odb: $(SPARE_FINAL_DIR)/hawfinch.def ;

spare-gds: $(SPARE_FINAL_DIR)/hawfinch.gds

$(SPARE_FINAL_DIR)/hawfinch.gds: $(SPARE_FINAL_DIR)/hawfinch.def scripts/stream_gds.py flow/config.tcl
	$(call stream_gds,$(SPARE_FINAL_DIR))

# Clock arrival of each spare flop against its region, and of each tapped
# leaf against the released ECO layout (specification, finding M2)
.PHONY: spare-taps

spare-taps: $(SPARE_DIR)/taps.txt

$(SPARE_DIR)/taps.txt: $(SPARE_FINAL_DIR)/hawfinch.def $(PARITY_FINAL_DIR)/hawfinch.def scripts/spare_taps.tcl scripts/spare_taps.py \
        flow/spare_procs.tcl flow/spare_settings.tcl
	@mkdir -p $(SPARE_DIR)/taps
	for level in eco spare; do \
	    db=$$(test $$level = eco && echo $(PARITY_FINAL_DIR) || echo $(SPARE_FINAL_DIR))/hawfinch.odb; \
	    INPUT_DB=$$db SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(SPARE_DIR)/taps TAPS_NAME=$$level \
	        SPARE_FLOPS=$(SPARE_PLACE_DIR)/spare_flops.txt $(RUN_LAYOUT) scripts/spare_taps.tcl \
	        > $(SPARE_DIR)/taps/taps_$$level.log 2>&1 || { tail -20 $(SPARE_DIR)/taps/taps_$$level.log; exit 1; }; done
	python3 scripts/spare_taps.py $(SPARE_DIR)/taps/taps_eco.txt $(SPARE_DIR)/taps/taps_spare.txt > $@
	@tail -1 $@

# ----------------------------------------------------------------------------
# Metal-only ECO: sources
# ----------------------------------------------------------------------------

# The metal change's RTL and bench patches apply on top of the parity
# patches. They sit in eco/metal, so the parity ECO's patch list is unchanged.
METAL_DIR      = $(BUILD)/metal
METAL_SRC      = $(METAL_DIR)/src
METAL_PATCHES := $(PARITY_PATCHES) $(sort $(wildcard eco/metal/*.patch))
METAL_RTL      = $(addprefix $(METAL_SRC)/,$(RTL_FILES))

.PHONY: metal-src

metal-src: $(METAL_SRC)/design.json

$(eval $(call source_rules,$(METAL_DIR),$(METAL_PATCHES)))

# ----------------------------------------------------------------------------
# Metal-only ECO on the spare revision
# ----------------------------------------------------------------------------

# The patched RTL is synthesized only for the proofs. The change itself is
# mapped by hand onto spare gates, reading existing nets found by function.
$(eval $(call synth_rules,metal-,$(METAL_DIR),$(METAL_RTL),$(SDC_FUNC),$(METAL_SRC)/design.json))

# Sign-off's reference: that netlist with its clock gates named after the
# spare revision's layout, whose gates are the ECO's
.PHONY: metal-reference

metal-reference: $(METAL_DIR)/synth/reference.v

$(METAL_DIR)/synth/reference.sha: $(METAL_DIR)/synth/hawfinch.v $(PARITY_PATCH_DIR)/reference.v FORCE
	@$(STAMP) $@ $(METAL_DIR)/synth/hawfinch.v $(METAL_DIR)/synth/registers.tsv $(PARITY_PATCH_DIR)/reference.v \
	    $(PARITY_SYNTH_DIR)/registers.tsv scripts/gate_names.py scripts/eco_patch.py

$(METAL_DIR)/synth/reference.v: $(METAL_DIR)/synth/reference.sha
	python3 scripts/gate_names.py --named $(PARITY_PATCH_DIR)/reference.v \
	    --named-registers $(PARITY_SYNTH_DIR)/registers.tsv --new $(METAL_DIR)/synth/hawfinch.v \
	    --new-registers $(METAL_DIR)/synth/registers.tsv $(addprefix --liberty ,$(KIT_LIBS)) --out $@

METAL_MAP_DIR   = $(METAL_DIR)/map
METAL_PATCH_DIR = $(METAL_DIR)/patch
METAL_ROUTE_DIR = $(METAL_DIR)/route
METAL_HOLD_DIR  = $(METAL_DIR)/hold
METAL_FINAL_DIR = $(METAL_DIR)/final
METAL_SCRIPTS  := $(PARITY_SCRIPTS) flow/clock_procs.tcl flow/spare_procs.tcl
METAL_ENV       = SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) KEEP_ROUTED_NETS=1 \
                  CLOSED_PLACES=$(METAL_PATCH_DIR)/spare_places.txt

.PHONY: metal metal-map metal-patch metal-route metal-hold metal-final metal-gds

metal: metal-gds

metal-map: $(METAL_MAP_DIR)/map.tcl

$(METAL_MAP_DIR)/inputs.sha: $(SPARE_FINAL_DIR)/hawfinch.def FORCE
	@$(STAMP) $@ $(SPARE_FINAL_DIR)/hawfinch.v $(PARITY_SYNTH_DIR)/registers.tsv scripts/metal_map.py \
	    scripts/eco_patch.py

$(METAL_MAP_DIR)/map.tcl: $(METAL_MAP_DIR)/inputs.sha
	python3 scripts/metal_map.py --netlist $(SPARE_FINAL_DIR)/hawfinch.v \
	    --registers $(PARITY_SYNTH_DIR)/registers.tsv $(addprefix --liberty ,$(KIT_LIBS)) \
	    --out $@ --report $(METAL_MAP_DIR)/map.txt

metal-patch: $(METAL_PATCH_DIR)/patch.odb

$(METAL_PATCH_DIR)/inputs.sha: $(METAL_MAP_DIR)/map.tcl FORCE
	@$(STAMP) $@ $(SPARE_FINAL_DIR)/hawfinch.odb $(METAL_MAP_DIR)/map.tcl $(METAL_SCRIPTS) flow/metal_patch.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(METAL_PATCH_DIR)/patch.odb: $(METAL_PATCH_DIR)/inputs.sha
	INPUT_DB=$(SPARE_FINAL_DIR)/hawfinch.odb PATCH_FILE=$(METAL_MAP_DIR)/map.tcl STAGE_DIR=$(METAL_PATCH_DIR) \
	    $(METAL_ENV) $(RUN_LAYOUT) flow/metal_patch.tcl > $(METAL_PATCH_DIR)/patch.log 2>&1 \
	    || (tail -20 $(METAL_PATCH_DIR)/patch.log; exit 1)
	@python3 scripts/check_log.py $(METAL_PATCH_DIR)/patch.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Patch:' $(METAL_PATCH_DIR)/patch.log

metal-route: $(METAL_ROUTE_DIR)/route.odb

$(METAL_ROUTE_DIR)/inputs.sha: $(METAL_PATCH_DIR)/patch.odb FORCE
	@$(STAMP) $@ $(METAL_PATCH_DIR)/patch.odb $(METAL_SCRIPTS) flow/parity_route.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

$(METAL_ROUTE_DIR)/route.odb: $(METAL_ROUTE_DIR)/inputs.sha
	INPUT_DB=$(METAL_PATCH_DIR)/patch.odb STAGE_DIR=$(METAL_ROUTE_DIR) $(METAL_ENV) \
	    TOUCHED_FILES="$(METAL_PATCH_DIR)/touched.txt" \
	    $(RUN_LAYOUT) flow/parity_route.tcl > $(METAL_ROUTE_DIR)/route.log 2>&1 \
	    || (tail -20 $(METAL_ROUTE_DIR)/route.log; exit 1)
	@python3 scripts/check_log.py $(METAL_ROUTE_DIR)/route.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Routed:' $(METAL_ROUTE_DIR)/route.log

metal-hold: $(METAL_HOLD_DIR)/hold.odb

$(METAL_HOLD_DIR)/inputs.sha: $(METAL_ROUTE_DIR)/route.odb FORCE
	@$(STAMP) $@ $(METAL_ROUTE_DIR)/route.odb $(METAL_SCRIPTS) flow/spare_settings.tcl flow/metal_hold.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

# Hold at every corner, from spare buffers alone
$(METAL_HOLD_DIR)/hold.odb: $(METAL_HOLD_DIR)/inputs.sha
	rm -f $(METAL_HOLD_DIR)/drc.rpt
	INPUT_DB=$(METAL_ROUTE_DIR)/route.odb STAGE_DIR=$(METAL_HOLD_DIR) $(METAL_ENV) \
	    $(RUN_LAYOUT) flow/metal_hold.tcl > $(METAL_HOLD_DIR)/hold.log 2>&1 \
	    || (tail -20 $(METAL_HOLD_DIR)/hold.log; exit 1)
	@python3 scripts/check_log.py $(METAL_HOLD_DIR)/hold.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^(Extracted|Hold buffer|Round [0-9]|Hold):' $(METAL_HOLD_DIR)/hold.log

metal-final: $(METAL_FINAL_DIR)/hawfinch.def

$(METAL_FINAL_DIR)/inputs.sha: $(METAL_HOLD_DIR)/hold.odb FORCE
	@$(STAMP) $@ $(METAL_HOLD_DIR)/hold.odb $(METAL_SCRIPTS) flow/checks.tcl flow/parity_finish.tcl \
	    -- "$(LAYOUT_VERSION)" "$(NUM_CORES)"

# The spare revision's fill stays; the finish step finds no empty site.
$(METAL_FINAL_DIR)/hawfinch.def: $(METAL_FINAL_DIR)/inputs.sha
	INPUT_DB=$(METAL_HOLD_DIR)/hold.odb STAGE_DIR=$(METAL_FINAL_DIR) $(METAL_ENV) \
	    DRC_FILES="$(METAL_ROUTE_DIR)/drc.rpt $(METAL_HOLD_DIR)/drc.rpt" \
	    $(RUN_LAYOUT) flow/parity_finish.tcl > $(METAL_FINAL_DIR)/finish.log 2>&1 \
	    || (tail -20 $(METAL_FINAL_DIR)/finish.log; exit 1)
	@python3 scripts/check_log.py $(METAL_FINAL_DIR)/finish.log $(LAYOUT_LOG_ERRORS)
	@grep -E '^Finished:' $(METAL_FINAL_DIR)/finish.log

$(METAL_FINAL_DIR)/hawfinch.v $(METAL_FINAL_DIR)/hawfinch.odb: $(METAL_FINAL_DIR)/hawfinch.def ;

metal-gds: $(METAL_FINAL_DIR)/hawfinch.gds

$(METAL_FINAL_DIR)/hawfinch.gds: $(METAL_FINAL_DIR)/hawfinch.def scripts/stream_gds.py flow/config.tcl
	$(call stream_gds,$(METAL_FINAL_DIR))

# ----------------------------------------------------------------------------
# Spare revision and metal ECO: own checks, views and sign-off
# ----------------------------------------------------------------------------

# The spare revision has the ECO's function; its copy of the sources serves
# the netlist simulations of its own checks.
SPARE_CONFIG := signoff/hawfinch_spare.toml
METAL_CONFIG := signoff/hawfinch_metal.toml
SPARE_VIEWS   = $(SPARE_DIR)/views
METAL_VIEWS   = $(METAL_DIR)/views

.PHONY: spare-src spare-checks metal-checks views-spare views-metal signoff-spare signoff-metal
.PHONY: signoff-metal-function metal-same-cycle metal-cancel-check

spare-src: $(SPARE_DIR)/src/design.json

$(eval $(call source_rules,$(SPARE_DIR),$(PARITY_PATCHES)))
$(eval $(call final_checks,spare-checks,$(SPARE_DIR),$(SPARE_FINAL_DIR),$(SPARE_FINAL_DIR)/hawfinch.odb,$(SDC_FUNC)))
$(eval $(call final_checks,metal-checks,$(METAL_DIR),$(METAL_FINAL_DIR),$(METAL_FINAL_DIR)/hawfinch.odb,$(SDC_FUNC)))
$(eval $(call view_rules,$(SPARE_VIEWS),$(SPARE_FINAL_DIR)/hawfinch.odb,$(SDC_FUNC)))
$(eval $(call view_rules,$(METAL_VIEWS),$(METAL_FINAL_DIR)/hawfinch.odb,$(SDC_FUNC)))
$(eval $(call same_cycle_rules,metal-same-cycle,$(METAL_DIR),1.0))
$(eval $(call cancel_rules,metal-cancel-check,$(METAL_DIR),1.0))

views-spare: $(foreach corner,$(VIEW_CORNERS),$(SPARE_VIEWS)/hawfinch_$(corner).lib) spare-gds
	cp $(SPARE_FINAL_DIR)/hawfinch.v $(SPARE_FINAL_DIR)/hawfinch.gds $(SDC_FUNC) $(SDC_SHIFT) $(SPARE_VIEWS)/
	python3 scripts/check_views.py $(SPARE_VIEWS) --def $(SPARE_FINAL_DIR)/hawfinch.def --corners $(VIEW_CORNERS)

views-metal: $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS)/hawfinch_$(corner).lib) metal-gds
	cp $(METAL_FINAL_DIR)/hawfinch.v $(METAL_FINAL_DIR)/hawfinch.gds $(SDC_FUNC) $(SDC_SHIFT) $(METAL_VIEWS)/
	python3 scripts/check_views.py $(METAL_VIEWS) --def $(METAL_FINAL_DIR)/hawfinch.def --corners $(VIEW_CORNERS)

signoff-metal-function: metal-src
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff/ci-metal

signoff-spare: spare-gds spare-src views-spare spare-checks spare-taps parity-eco
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/spare

signoff-metal: metal-gds metal-reference metal-src views-metal metal-checks metal-paths metal-layers
	$(MAKE) --no-print-directory metal-same-cycle metal-cancel-check
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/metal

# Timing of the paths through the metal change, and its wiring by layer
# against the spare revision
.PHONY: metal-paths metal-layers

metal-paths: $(METAL_DIR)/paths.txt
metal-layers: $(METAL_DIR)/layers.txt

$(METAL_DIR)/paths.txt: $(METAL_FINAL_DIR)/hawfinch.def scripts/metal_paths.tcl
	INPUT_DB=$(METAL_FINAL_DIR)/hawfinch.odb SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
	    $(RUN_LAYOUT) scripts/metal_paths.tcl > $(METAL_DIR)/paths.log 2>&1 \
	    || (tail -20 $(METAL_DIR)/paths.log; exit 1)
	grep '^Path:' $(METAL_DIR)/paths.log > $@

$(METAL_DIR)/layers.txt: $(METAL_FINAL_DIR)/hawfinch.def $(SPARE_FINAL_DIR)/hawfinch.def scripts/layer_changes.py
	python3 scripts/layer_changes.py $(SPARE_FINAL_DIR)/hawfinch.def $(METAL_FINAL_DIR)/hawfinch.def > $@
	@tail -1 $@
