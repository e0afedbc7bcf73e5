# Hand-off views of amasya_chip: GDS, LEF, Liberty, netlists, SPEF and SDC

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_STEPS := $(HANDOFF_DIR)/steps
COMMITTED_VIEWS := views
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func capture shift mbist
HANDOFF_SCRIPTS := $(LAYOUT_SETTINGS) flow/handoff_settings.tcl
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

# The layout that the views are written from. A later revision names its own
# (flow/eco_checks.mk), with its own folder for the views.
HANDOFF_SOURCE_DEF ?= $(ROUTED_DEF)
HANDOFF_SOURCE_NETLIST ?= $(ROUTED_NETLIST)
HANDOFF_SOURCE_GDS ?= $(FINAL_GDS)
HANDOFF_PATTERNS ?= build/atpg/rev1_0

HANDOFF_GDS := $(HANDOFF_DIR)/amasya_chip.gds
HANDOFF_LEF := $(HANDOFF_DIR)/amasya_chip.lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/amasya_chip.v
HANDOFF_PG_NETLIST := $(HANDOFF_DIR)/amasya_chip.pg.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/amasya_chip_$(corner).spef)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/amasya_chip_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/amasya_chip_$(mode).sdc)
HANDOFF_TEST := $(foreach set,stuck_at transition,$(HANDOFF_DIR)/amasya_chip_$(set).stil \
	$(HANDOFF_DIR)/amasya_chip_faults_$(set).txt) $(HANDOFF_DIR)/amasya_chip_atpg_report.txt
HANDOFF_PINOUT := doc/pinout.rst
HANDOFF_CHECK_PARTS := ports gds timing patterns
HANDOFF_CHECK_JOBS := 3
HANDOFF_BAD_CLOCK := clk

# Revision 2.0 (flow/tags128.mk) has a pinout of its own. Its scan patterns
# come from flow/atpg_tags128.mk, so its hand-off makes them as 1.0's does.
ifeq ($(LAYOUT_VARIANT),tags128)
HANDOFF_PINOUT := doc/pinout_2_0.rst
# The worst func setup path of 2.0 at the slow corner ends at a response
# output, with less slack than any clk path, so more uncertainty on clk alone
# leaves the worst slack as it is. The bad constraints take it from rsp_clk.
HANDOFF_BAD_CLOCK := rsp_clk
# Revision 2.1 (flow/rev2_1.mk) has the pinout of its grade, and its scan
# patterns come from flow/atpg_rev2_1.mk. Its worst func setup path at the
# slow corner runs from a clk register into a table memory's address, so the
# bad constraints take their uncertainty from clk, as for 1.0.
else ifeq ($(LAYOUT_VARIANT),rev2_1)
HANDOFF_PINOUT := doc/pinout_2_1.rst
endif
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) \
	$(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC) $(HANDOFF_TEST)
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py --views $(HANDOFF_DIR) --routed-netlist $(HANDOFF_SOURCE_NETLIST) \
	--def $(HANDOFF_SOURCE_DEF) --report $(SIGNOFF_REPORT) --pinout $(HANDOFF_PINOUT) --openroad $(OPENROAD) --jobs $(HANDOFF_CHECK_JOBS)

.PHONY: handoff handoff-views handoff-check handoff-check-bad

# Run a step with its log, and keep its command, commit, time and outputs for
# the manifest: $(call HANDOFF_STEP,NAME,COMMAND,OUTPUTS)
define HANDOFF_STEP
@mkdir -p $(HANDOFF_STEPS)
@echo '$(strip $(2))'
@start=$$(date +%s); \
$(2) > $(HANDOFF_STEPS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_STEPS)/$(1).log; exit 1; }; \
seconds=$$(( $$(date +%s) - start )); \
commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo +changes); \
printf 'command\t%s\ncommit\t%s\nseconds\t%s\n' '$(strip $(2))' "$$commit" "$$seconds" > $(HANDOFF_STEPS)/$(1).step; \
for output in $(3); do printf 'output\t%s\n' "$$output" >> $(HANDOFF_STEPS)/$(1).step; done; \
echo "$(1): $$seconds s"
endef

# Every view and its manifest
handoff: $(HANDOFF_DIR)/manifest.tsv

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --steps $(HANDOFF_STEPS) --out $@
	column -t -s "$$(printf '\t')" $@ | cut -c 1-120

# The final GDS, with pad ring, seal ring and fill, as sign-off judges it
$(HANDOFF_GDS): $(HANDOFF_SOURCE_GDS)
	$(call HANDOFF_STEP,gds,cp $< $@,$@)

# Abstract, netlists and the parasitics of each corner, written by OpenROAD
# from the routed DEF, as sign-off reads it. The router's own extraction gives
# 87 ps less func setup slack at the slow corner than OpenROAD's.
$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_SPEF) &: \
		$(HANDOFF_SOURCE_DEF) flow/handoff_views.tcl $(HANDOFF_SCRIPTS)
	$(call HANDOFF_STEP,layout,DEF=$(HANDOFF_SOURCE_DEF) VIEWS=$(HANDOFF_DIR) $(OPENROAD) -no_splash -threads 3 -exit flow/handoff_views.tcl,\
		$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_SPEF))
	grep '^handoff_views:' $(HANDOFF_STEPS)/layout.log

# Scan test patterns, their fault lists with classes and the ATPG's report. The
# lists and the report carry the classes after the redundancy proofs, which
# turn a sampled RE fault that is not proved into AB.
$(HANDOFF_TEST) &: $(HANDOFF_PATTERNS)/stuck_at.stil $(HANDOFF_PATTERNS)/transition.stil \
		$(HANDOFF_PATTERNS)/faults.txt $(HANDOFF_PATTERNS)/faults_transition.txt $(HANDOFF_PATTERNS)/report.txt \
		$(HANDOFF_PATTERNS)/redundancy_changes.txt scripts/proof_classes.py
	$(call HANDOFF_STEP,patterns,cp $(HANDOFF_PATTERNS)/stuck_at.stil $(HANDOFF_DIR)/amasya_chip_stuck_at.stil && \
		cp $(HANDOFF_PATTERNS)/transition.stil $(HANDOFF_DIR)/amasya_chip_transition.stil && \
		$(PYTHON) scripts/proof_classes.py --changes $(HANDOFF_PATTERNS)/redundancy_changes.txt \
		--faults $(HANDOFF_PATTERNS)/faults.txt $(HANDOFF_DIR)/amasya_chip_faults_stuck_at.txt \
		--faults $(HANDOFF_PATTERNS)/faults_transition.txt $(HANDOFF_DIR)/amasya_chip_faults_transition.txt \
		--report $(HANDOFF_PATTERNS)/report.txt $(HANDOFF_DIR)/amasya_chip_atpg_report.txt,$(HANDOFF_TEST))

# Timing model in functional mode, one corner a session
$(HANDOFF_DIR)/amasya_chip_%.lib: $(HANDOFF_DIR)/amasya_chip_%.spef $(HANDOFF_SOURCE_DEF) $(CONSTRAINTS) \
		flow/handoff_model.tcl $(HANDOFF_SCRIPTS)
	$(call HANDOFF_STEP,model_$*,CORNER=$* DEF=$(HANDOFF_SOURCE_DEF) SPEF=$< MODEL=$@ $(OPENROAD) -no_splash -threads 3 -exit flow/handoff_model.tcl,$@)
	grep '^handoff_model:' $(HANDOFF_STEPS)/model_$*.log

# Constraints of each mode with propagated clocks
$(HANDOFF_DIR)/amasya_chip_%.sdc: $(CONSTRAINTS_DIR)/%.sdc $(CONSTRAINTS) $(HANDOFF_SOURCE_DEF) \
		flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	$(call HANDOFF_STEP,sdc_$*,MODE=$* DEF=$(HANDOFF_SOURCE_DEF) SDC=$@ $(OPENROAD) -no_splash -threads 3 -exit flow/handoff_sdc.tcl,$@)

# The small text views into the repository, after a change that moves them
handoff-views: $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_SDC)
	mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# Each view read back: ports of the LEF and the models against the routed
# netlist, the GDS against the LEF, and sign-off's slack in every mode and
# corner from the netlists, SPEF and SDC
handoff-check: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --only $(HANDOFF_CHECK_PARTS) --work $(HANDOFF_DIR)/check

# Views that must fail the check, each a corrupted copy of one view
handoff-check-bad: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_DIR)/bad

	# cmd_ready an input in the abstract
	sed '/^  PIN cmd_ready$$/,/^  END cmd_ready$$/ s/DIRECTION OUTPUT/DIRECTION INPUT/' $(HANDOFF_LEF) \
		> $(HANDOFF_DIR)/bad/swapped_direction.lef
	! $(HANDOFF_CHECK) --only ports --lef $(HANDOFF_DIR)/bad/swapped_direction.lef > $(HANDOFF_DIR)/bad/ports.log 2>&1
	grep 'FAIL  LEF ports: cmd_ready is input, the netlist has output' $(HANDOFF_DIR)/bad/ports.log

	# spi_miso taken out of the fast model
	awk '/^    pin\("spi_miso"\)/ { skip = 1 } skip && /^    }$$/ { skip = 0; next } !skip' \
		$(HANDOFF_DIR)/amasya_chip_fast_1p32V_m40C.lib > $(HANDOFF_DIR)/bad/amasya_chip_fast_1p32V_m40C.lib
	! $(HANDOFF_CHECK) --only ports --corners fast_1p32V_m40C --lib-dir $(HANDOFF_DIR)/bad > $(HANDOFF_DIR)/bad/models.log 2>&1
	grep 'FAIL  fast_1p32V_m40C model ports: spi_miso missing' $(HANDOFF_DIR)/bad/models.log

	# An abstract 10 um taller than the die, with clk 100 um east, on the next bond pad
	awk '/^  SIZE / { $$4 += 10; print "  " $$0; next } /^  PIN clk$$/ { clk = 1 } \
		clk && /^ *RECT / { $$2 += 100; $$4 += 100; print "        " $$0; clk = 0; next } { print }' \
		$(HANDOFF_LEF) > $(HANDOFF_DIR)/bad/moved.lef
	! $(HANDOFF_CHECK) --only gds --lef $(HANDOFF_DIR)/bad/moved.lef > $(HANDOFF_DIR)/bad/gds.log 2>&1
	grep 'FAIL  GDS outline' $(HANDOFF_DIR)/bad/gds.log
	grep 'FAIL  GDS port labels: clk: 1 of 1 shapes without a label' $(HANDOFF_DIR)/bad/gds.log

	# 0.2 ns more setup uncertainty in func on the clock of the worst path
	sed 's/set_clock_uncertainty -setup 0.3000 $(HANDOFF_BAD_CLOCK)$$/set_clock_uncertainty -setup 0.5000 $(HANDOFF_BAD_CLOCK)/' \
		$(HANDOFF_DIR)/amasya_chip_func.sdc > $(HANDOFF_DIR)/bad/amasya_chip_func.sdc
	! $(HANDOFF_CHECK) --only timing --modes func --corners slow_1p08V_125C --sdc-dir $(HANDOFF_DIR)/bad \
		--work $(HANDOFF_DIR)/bad/check > $(HANDOFF_DIR)/bad/timing.log 2>&1
	grep 'FAIL  func slow_1p08V_125C logical: setup' $(HANDOFF_DIR)/bad/timing.log

	# spi_miso renamed throughout the stuck-at STIL
	mkdir -p $(HANDOFF_DIR)/bad/patterns
	sed 's/"spi_miso"/"spi_miso_n"/g' $(HANDOFF_DIR)/amasya_chip_stuck_at.stil > $(HANDOFF_DIR)/bad/patterns/amasya_chip_stuck_at.stil
	cp $(HANDOFF_DIR)/amasya_chip_transition.stil $(HANDOFF_DIR)/bad/patterns/
	! $(HANDOFF_CHECK) --only patterns --stil-dir $(HANDOFF_DIR)/bad/patterns > $(HANDOFF_DIR)/bad/patterns.log 2>&1
	grep "FAIL  stuck_at STIL signals against the pinout: missing \['spi_miso'\], extra \['spi_miso_n'\]" \
		$(HANDOFF_DIR)/bad/patterns.log
	grep 'pass  transition STIL signals against the pinout' $(HANDOFF_DIR)/bad/patterns.log
