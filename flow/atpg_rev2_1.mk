# Scan test patterns of revision 2.1 and their checks

ATPG_2_1_DIR := $(ATPG_DIR)/rev2_1
REV2_1_ROUTED_NETLIST := $(REV2_1_BUILD)/route/amasya_routed.v
REV2_1_SCAN_CHAINS := $(REV2_1_BUILD)/place/scan_chains.txt
PINOUT_DOC_2_1 := doc/pinout_2_1.rst

# Transition patterns launch and capture at the grade's core period, which
# cmd_clk shares in every mode of the grade
ATPG_2_1_CAPTURE_PERIOD := $(shell sed -n 's/^set core_period //p' constraints/grade_2_1/capture.sdc)

.PHONY: atpg-2.1 redundancy-proof-2.1 stil-period-2.1 stil-period-bad-2.1 atpg-checks-2.1

# The 2.1 layout is a prerequisite by its absolute path, as for 2.0, so that
# a stale layout fails here and is never rebuilt.
atpg-2.1: $(ATPG_2_1_DIR)/report.txt

$(addprefix $(ATPG_2_1_DIR)/,patterns.jsonl transition.jsonl faults.txt faults_transition.txt): \
	$(ATPG_2_1_DIR)/report.txt

$(ATPG_2_1_DIR)/report.txt: $(abspath $(REV2_1_ROUTED_NETLIST) $(REV2_1_SCAN_CHAINS)) $(ATPG_SOURCES) | atpg-tool
	mkdir -p $(dir $@)
	$(ATPG_RUN) --netlist $(REV2_1_ROUTED_NETLIST) --chains $(REV2_1_SCAN_CHAINS) --revision 2.1 \
		--capture-period $(ATPG_2_1_CAPTURE_PERIOD) --out $(dir $@) \
		> $(dir $@)run.log 2>&1 || (tail -n 20 $(dir $@)run.log; exit 1)
	grep '^ATPG-VERDICT PASS' $@

# STIL and pattern simulation, with the pinout of 2.1
PINOUT_DOC_RELEASE := $(PINOUT_DOC)
PINOUT_DOC := $(PINOUT_DOC_2_1)
$(eval $(call ATPG_SIM_RULES,2.1,$(ATPG_2_1_DIR),$(REV2_1_ROUTED_NETLIST),$(REV2_1_SCAN_CHAINS)))
PINOUT_DOC := $(PINOUT_DOC_RELEASE)

$(ATPG_2_1_DIR)/stuck_at.stil $(ATPG_2_1_DIR)/transition.stil: $(PINOUT_DOC_2_1)

# Redundancy proofs of sampled RE faults, stuck-at and two-frame transition
$(ATPG_2_1_DIR)/redundancy_changes.txt: $(ATPG_2_1_DIR)/faults.txt $(ATPG_2_1_DIR)/faults_transition.txt \
		scripts/redundancy_proof.py
	$(call REDUNDANCY_CHANGES,$(REV2_1_ROUTED_NETLIST),$(REV2_1_SCAN_CHAINS),$(wordlist 1,2,$^),$(@D))

redundancy-proof-2.1: $(ATPG_2_1_DIR)/redundancy_changes.txt
	grep '^REDUNDANCY PROOF PASS' $(<D)/redundancy_report.txt

# The capture table of both STIL files at the grade's period. The lines are
# echoed from a variable: tee to /dev/stderr would open make's log anew and
# empty it.
STIL_CAPTURE_PERIOD = ( tables=$$(awk '/^  WaveformTable "capture" \{$$/ { getline; print FILENAME ":" $$0 }' $(1)); \
	echo "$$tables"; echo "$$tables" | grep -c "Period '$(ATPG_2_1_CAPTURE_PERIOD)ns';$$" | grep -qx $(words $(1)) )

stil-period-2.1: $(ATPG_2_1_DIR)/stuck_at.stil $(ATPG_2_1_DIR)/transition.stil
	$(call STIL_CAPTURE_PERIOD,$^)

# The transition STIL written again from a copy of its patterns whose header
# gives 10 ns, the period of 2.0, which the check must refuse
stil-period-bad-2.1: $(ATPG_2_1_DIR)/transition.jsonl
	mkdir -p $(ATPG_2_1_DIR)/bad
	sed '1 s/"capture_period_ns": [0-9.]*/"capture_period_ns": 10.0/' $< > $(ATPG_2_1_DIR)/bad/transition_10ns.jsonl
	$(PYTHON) scripts/stil.py write $(ATPG_2_1_DIR)/bad/transition_10ns.jsonl --out $(ATPG_2_1_DIR)/bad/transition_10ns.stil \
		--revision 2.1 --pinout $(PINOUT_DOC_2_1)
	grep -q "Period '10ns';" $(ATPG_2_1_DIR)/bad/transition_10ns.stil
	! $(call STIL_CAPTURE_PERIOD,$(ATPG_2_1_DIR)/bad/transition_10ns.stil)

# Beside the 2.1 sign-off: the checks of 2.0 on the 2.1 sets, and their capture period
ATPG_CHECKS_2.1 := pattern-sim-2.1 pattern-faults-2.1 pattern-faults-transition-2.1 pattern-sim-bad-2.1 stil-bad-2.1 \
	redundancy-proof-2.1 stil-period-2.1 stil-period-bad-2.1

atpg-checks-2.1:
	@status=0; for check in $(ATPG_CHECKS_2.1); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; exit $$status
