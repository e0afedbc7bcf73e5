# Amasya-SCP build: synthesis, layout, checks and sign-off

# Constraints of every grade, which the synthesis and layout stages depend on
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*/*.sdc)
# The grade's mode files, which the scripts read: constraints for 100 MHz
CONSTRAINTS_DIR ?= constraints
export CONSTRAINTS_DIR

include tools/tools.mk
include flow/layout.mk
.DEFAULT_GOAL := synth

PYTHON ?= python3
DESIGN ?= design.json
FILES_OF = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL := $(call FILES_OF,$(DESIGN))
RELEASE_RTL := $(call FILES_OF,design.json)
SIGNOFF_CONFIG := signoff/amasya.toml
CI_DIR := build/ci

# What the layout stages leave after placement. flow/layout.mk may override
# these names and the targets that CI and sign-off make.
PLACE_TARGET ?= place
FLOORPLAN_CHECK_TARGET ?= check_floorplan
PLACED_DEF ?= $(BUILD)/place/amasya_placed.def
PLACED_NETLIST ?= $(BUILD)/place/amasya_placed.v
FINAL_TARGET ?= final

.PHONY: synth equiv early model test ci signoff signoff-level clean check-tools bench-sim \
	test-bench test-eco-bench test-synth test-equiv-synth test-early-synth \
	test-place test-equiv-place test-early-place test-macros test-floorplan

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(DESIGN)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# Equivalence of the synthesized netlist with the RTL
equiv: $(SYNTH_NETLIST)
	$(call PROVE_EQUIVALENT,$(SYNTH_NETLIST),$(SYNTH_DIR)/equiv)

# Constraints of every mode on the synthesized netlist
early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early -j $(THREADS)

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Every run of the testbench in the simulator, in four states, outside CI
bench-sim:
	$(PYTHON) tb/run_bench.py --threads $(THREADS) -- $(call SIMULATE,build/tb/files.f,amasya_tb,1)

# The checks of CI, each step a target of its own. A failing step does not
# stop the later ones, and any failure fails the whole.
TEST_STEPS := bench eco-bench tags128-bench synth equiv-synth early-synth place equiv-place early-place macros \
	floorplan tags128-synth tags128-equiv-synth tags128-place tags128-early-place tags128-floorplan rev2_1-bench \
	rev2_1-bench-clock tag-status \
	rev2_1-synth rev2_1-equiv-synth rev2_1-place rev2_1-early-place rev2_1-floorplan atpg redundancy-proof

test: check-tools
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory test-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); tail -n 25 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "$$step: $$result in $$(( $$(date +%s) - start )) s, log in $(CI_DIR)/$$step.log"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci:
	bash .ci/run

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_bench -j $(THREADS)

# Revision 1.1: its cases as the model writes them, then the same checks on its RTL
test-eco-bench: eco-rtl
	$(PYTHON) model/generate_cases.py --check
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_eco_bench \
		-j $(THREADS)

test-synth: synth

test-equiv-synth: synth
	$(call PROVE_EQUIVALENT,$(SYNTH_NETLIST),$(CI_DIR)/equiv_synth)

test-early-synth: synth
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(CI_DIR)/early_synth -j $(THREADS)

test-place: synth
	$(MAKE) $(PLACE_TARGET)

test-equiv-place:
	$(call PROVE_EQUIVALENT_SCAN,$(PLACED_NETLIST),$(CI_DIR)/equiv_place)

test-early-place:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early_place -j $(THREADS)

# Legal placement and macros, and every supply pin on its net
test-macros:
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid -D layout=$(PLACED_DEF) --out $(CI_DIR)/signoff_macros -j $(THREADS)

test-floorplan:
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)

# Whole sign-off from a clean checkout, one revision after the other, each
# with a target of its own: release 1.0's layout to GDS and the hand-off views
# with the scan patterns, the command on them, the own checks on the routed
# design and the views read back (signoff-1.0); revision 1.1, the ECO on that
# layout (flow/eco.mk), with its scan patterns checked beside its sign-off
# (signoff-1.1); then revision 2.0 in its own build folder (signoff-2.0,
# flow/tags128.mk), and revision 2.1 in another (signoff-2.1, flow/rev2_1.mk).
# Only SIGNOFF PASS with every own check passing succeeds; a miss on the
# pending list still fails here.
.PHONY: signoff signoff-1.0 signoff-1.1
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-2.0 || status=1; \
	$(MAKE) --no-print-directory signoff-2.1 || status=1; \
	exit $$status

signoff-1.0:
	$(MAKE) --no-print-directory signoff-level LEVEL_CHECKS="atpg-checks-1.0"

# The ECO starts from release 1.0's routed layout, which make builds first
# where it is missing
signoff-1.1:
	$(MAKE) --no-print-directory eco-signoff

# One level: layout, views, the sign-off run, own checks and the views read
# back, then the checks that LEVEL_CHECKS names, two at a time
signoff-level:
	$(MAKE) synth
	$(MAKE) $(FINAL_TARGET)
	$(MAKE) -j2 handoff
	@mkdir -p $(dir $(SIGNOFF_OUT)); status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) --record -j $(THREADS) 2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -n 1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DEF=$(ROUTED_DEF) CHECK_NETLIST=$(ROUTED_NETLIST) || status=1; \
	$(MAKE) --no-print-directory handoff-check SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json || status=1; \
	$(MAKE) --no-print-directory -j2 $(LEVEL_CHECKS) || status=1; \
	exit $$status

# The scan patterns of a revision checked outside the ATPG: a direct evaluation
# of the cell functions (1.0), both whole sets simulated from the pads, planted
# faults, the redundancy proofs, and the inputs that must fail them
ATPG_CHECKS_1.0 := atpg-check-1.0 atpg-check-bad pattern-sim-1.0 pattern-faults-1.0 pattern-faults-transition-1.0 \
	pattern-faults-transition-bad-1.0 pattern-sim-bad-1.0 stil-bad-1.0 redundancy-proof-1.0 redundancy-proof-bad
ATPG_CHECKS_1.1 := pattern-sim-1.1 pattern-faults-1.1 pattern-faults-transition-1.1 pattern-sim-bad-1.1 stil-bad-1.1 \
	redundancy-proof-1.1

.PHONY: atpg-checks-1.0 atpg-checks-1.1
atpg-checks-1.0 atpg-checks-1.1: atpg-checks-%:
	@status=0; for check in $(ATPG_CHECKS_$*); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; exit $$status

clean:
	rm -rf build/synth build/ci build/signoff build/signoff_work build/floorplan build/pdn build/place build/handoff build/eco \
		build/atpg

include flow/signoff.mk
include flow/eco.mk
include flow/tags128_rtl.mk
include flow/docs.mk
include flow/proofs.mk
include flow/eco_finish.mk
include flow/eco_checks.mk
include flow/atpg.mk
include flow/atpg_sim.mk
include flow/atpg_proofs.mk
include flow/tags128.mk
include flow/atpg_tags128.mk
include flow/rev2_1.mk
include flow/rev2_1_bench.mk
include flow/clock_trees.mk
include flow/atpg_rev2_1.mk
include flow/rev2_1_signoff.mk
include flow/placement_trace.mk
include flow/power.mk
include flow/tag_status.mk
