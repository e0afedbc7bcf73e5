# Tool commands for synthesis, layout, simulation and equivalence

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4
TAGS ?= 64

# Synthesis
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/amasya_chip.v
SYNTH_SDC := $(SYNTH_DIR)/amasya_chip.sdc
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(TAGS) $(THREADS)
# The same into another folder: $(call SYNTHESIZE_INTO,FOLDER) RTL...
SYNTHESIZE_INTO = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(TAGS) $(THREADS)

# Equivalence of a netlist with the RTL, guided by the synthesis stages:
# $(call PROVE_EQUIVALENT,NETLIST,FOLDER) before scan, PROVE_EQUIVALENT_SCAN after it, against the
# RTL of the design file DESIGN
PROVE_EQUIVALENT = DESIGN_FILE=$(DESIGN) tools/eqcheck/prove.sh $(1) $(2) $(SYNTH_STAGES) $(TAGS) $(THREADS)
PROVE_EQUIVALENT_SCAN = DESIGN_FILE=$(DESIGN) tools/eqcheck/prove.sh $(1) $(2) $(SYNTH_STAGES) $(TAGS) $(THREADS) scan

# Simulation of a file list with its top module: $(call SIMULATE,LIST,TOP,SEED)
SIMULATE = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Two states from a random start, over one module: $(call SIMULATE_TWO_STATE,SEED,MODULE)
SIMULATE_TWO_STATE = --two-state=random:$(1) --two-state-module $(2) --threads 1

# Activity from a time in ticks to the end of the run, with the fields {file} and {start}
SIMULATE_ACTIVITY := --activity {file} --activity-from {start}

# The four tools, each with its version
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version 2>&1 | grep -v '^generated-by' | head -n 1
	@$(PNR) -version 2>&1 | head -n 1
	@$(SIM) --version 2>&1 | head -n 1
	@$(EQUIV) --version 2>&1 | head -n 1
