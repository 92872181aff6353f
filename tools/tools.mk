# ============================================================================
# tools.mk : synthesis, layout and equivalence tools of the flow
# ============================================================================

SYNTH   := gatesyn
LAYOUT  := laypnr
EQCHECK := eqcheck
SIM     := poppy

# Stages are redone when a tool changes, so its version joins each hash.
SYNTH_VERSION       := $(shell $(SYNTH) --version 2>/dev/null)
LAYOUT_VERSION      := $(shell $(LAYOUT) -version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# SYNTH_DIR, RTL_FILES, SDC_FILE and NUM_CORES come from the environment.
SYNTHESIZE = $(SYNTH) tools/synth.tcl

# The stage scripts are OpenROAD Tcl, run to their end.
RUN_LAYOUT = $(LAYOUT) -exit

# Messages that fail a stage: constraints that name nothing and constraint
# commands that do nothing.
SYNTH_LOG_ERRORS  := 'SDC-002'
LAYOUT_LOG_ERRORS := 'WARNING STA-[0-9]+\].* not found' 'WARNING STA-[0-9]+\].* does nothing'

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# Two proofs chain the RTL to the placed netlist: the RTL against the
# synthesized netlist, guided by the hints of synthesis, then that netlist
# against the placed one. A single proof from the RTL to the placed netlist
# ended without an answer after 500 s on some placements.
EQ_DIR      = $(BUILD)/equivalence
EQ_BUDGET_S = 300

define eqcheck_common
verilog_design1_top: 'hawfinch'
verilog_design2_top: 'hawfinch'
liberty_files: [$(EQ_LIBS)]
mode: replace
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $(NUM_CORES)
budget_wall_s: $(EQ_BUDGET_S)
endef

define eqcheck_rtl
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
coarse_cells: true
hints: ['in/hints']
report_json: 'rtl.json'
log_file: 'rtl.log'
endef

define eqcheck_layout
input_paths:
  - ['in/synth.v']
  - ['in/place.v']
ignored_cells: ['TAPCELL_ASAP7_75t_R']
report_json: 'layout.json'
log_file: 'layout.log'
endef
export eqcheck_common eqcheck_rtl eqcheck_layout

# proof_rules: equivalence folder, RTL files, synthesis folder and placed
# netlist. The scan outputs leave the reference and copies of both netlists,
# since the chains drive them and the RTL does not. The RTL job takes the keys
# that the hints ask for, and lets an x of the reference take any value where
# the RTL leaves one (a read past the end of an array).
define proof_rules
$(1)/in/ref.v: $(1)/inputs.sha
	@mkdir -p $$(@D)
	@echo "Reference of the RTL in $$@"
	@$$(SYNTH) ref --top hawfinch $$(addprefix --lib ,$$(EQ_LIB_FILES)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $$@ $(2) > $(1)/ref.log 2>&1

$(1)/passed: $(1)/in/ref.v
	rm -rf $(1)/in/hints && cp -r $(3)/hints $(1)/in/hints
	python3 scripts/strip_port.py scan_out $(3)/hawfinch.v $(1)/in/synth.v
	python3 scripts/strip_port.py scan_out $(4) $(1)/in/place.v
	printf '%s\n%s\n' "$$$$eqcheck_common" "$$$$eqcheck_rtl" > $(1)/rtl.yaml
	sed -n 's/^# the job needs //p' $(1)/in/hints/hints.lec >> $(1)/rtl.yaml
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/in/findings.txt; \
	    then echo 'golden_x: dont_care' >> $(1)/rtl.yaml; \
	    else echo 'golden_x: free' >> $(1)/rtl.yaml; fi
	printf '%s\n%s\n' "$$$$eqcheck_common" "$$$$eqcheck_layout" > $(1)/layout.yaml
	@real_dir=$$$$(realpath -e $(1)) && cd $$$$real_dir && for job in rtl layout; do \
	    $$(EQCHECK) --config $$$$job.yaml > $$$$job.run.log 2>&1; status=$$$$?; \
	    echo "$$$$job: $$$$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $$$$job.run.log)"; \
	    if [ $$$$status -ne 0 ]; then exit $$$$status; fi; done
	@touch $$@
endef

# ----------------------------------------------------------------------------
# Presence of the tools
# ----------------------------------------------------------------------------

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(LAYOUT) $(EQCHECK) $(SIM); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# ----------------------------------------------------------------------------
# Simulator command line of the project's own checks
# ----------------------------------------------------------------------------

# The scripts fill in the file list, the top, and each cell library's path.
SIM_RUN         = $(SIM) sim -f {files} --top {top} --seed 1 --timescale 1ns/1ps
SIM_NETLIST_OPT = -nospecify
SIM_LIBRARY_OPT = -v {path}
SIM_ARGS        = --simulator "$(SIM_RUN)" --netlist-options="$(SIM_NETLIST_OPT)" \
                  --library-option="$(SIM_LIBRARY_OPT)"

# Builds a testbench binary. The options that follow are Verilator's.
SIM_BUILD       = $(SIM) verilate

# Run-time options of a bench binary that start every variable at a random
# value drawn from the seed in {seed}
SIM_RANDOM_START = +verilator+rand+reset+2 +verilator+seed+{seed}

# sim_bench: top module and object folder of a bench binary named after its
# top, with the files following the call
sim_bench = $(SIM_BUILD) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(1) -Mdir $(2) -o $(1)

# ----------------------------------------------------------------------------
# Hold buffer counts in the stage logs
# ----------------------------------------------------------------------------

# Lines of the clock, routing and routed-design logs that count the hold
# buffers added, each with the count as its one group.
HOLD_LOG_PATTERNS := {Inserted ([0-9]+) hold buffers} {^Hold repaired: ([0-9]+) buffers}
