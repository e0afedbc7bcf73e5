# Scan test patterns of revision 2.0 and their checks

ATPG_2_0_DIR := $(ATPG_DIR)/rev2_0
TAGS128_ROUTED_NETLIST := $(TAGS128_BUILD)/route/amasya_routed.v
TAGS128_SCAN_CHAINS := $(TAGS128_BUILD)/place/scan_chains.txt
PINOUT_DOC_2_0 := doc/pinout_2_0.rst

.PHONY: atpg-2.0 redundancy-proof-2.0 atpg-checks-2.0

# The 2.0 layout is a prerequisite by its absolute path, which no layout rule
# names, so that a stale layout fails here and is never rebuilt, also in the
# make calls of 2.0 (BUILD=$(TAGS128_BUILD)), where the relative path has a rule.
atpg-2.0: $(ATPG_2_0_DIR)/report.txt

$(addprefix $(ATPG_2_0_DIR)/,patterns.jsonl transition.jsonl faults.txt faults_transition.txt): \
	$(ATPG_2_0_DIR)/report.txt

$(ATPG_2_0_DIR)/report.txt: $(abspath $(TAGS128_ROUTED_NETLIST) $(TAGS128_SCAN_CHAINS)) $(ATPG_SOURCES) | atpg-tool
	mkdir -p $(dir $@)
	$(ATPG_RUN) --netlist $(TAGS128_ROUTED_NETLIST) --chains $(TAGS128_SCAN_CHAINS) --revision 2.0 --out $(dir $@) \
		> $(dir $@)run.log 2>&1 || (tail -n 20 $(dir $@)run.log; exit 1)
	grep '^ATPG-VERDICT PASS' $@

# STIL and pattern simulation, with the pinout of 2.0
PINOUT_DOC_RELEASE := $(PINOUT_DOC)
PINOUT_DOC := $(PINOUT_DOC_2_0)
$(eval $(call ATPG_SIM_RULES,2.0,$(ATPG_2_0_DIR),$(TAGS128_ROUTED_NETLIST),$(TAGS128_SCAN_CHAINS)))
PINOUT_DOC := $(PINOUT_DOC_RELEASE)

$(ATPG_2_0_DIR)/stuck_at.stil $(ATPG_2_0_DIR)/transition.stil: $(PINOUT_DOC_2_0)

# Redundancy proofs of sampled RE faults, stuck-at and two-frame transition
$(ATPG_2_0_DIR)/redundancy_changes.txt: $(ATPG_2_0_DIR)/faults.txt $(ATPG_2_0_DIR)/faults_transition.txt \
		scripts/redundancy_proof.py
	$(call REDUNDANCY_CHANGES,$(TAGS128_ROUTED_NETLIST),$(TAGS128_SCAN_CHAINS),$(wordlist 1,2,$^),$(@D))

redundancy-proof-2.0: $(ATPG_2_0_DIR)/redundancy_changes.txt
	grep '^REDUNDANCY PROOF PASS' $(<D)/redundancy_report.txt

# Beside the 2.0 sign-off: the checks of 1.1 on the 2.0 sets
ATPG_CHECKS_2.0 := pattern-sim-2.0 pattern-faults-2.0 pattern-faults-transition-2.0 pattern-sim-bad-2.0 stil-bad-2.0 \
	redundancy-proof-2.0

atpg-checks-2.0:
	@status=0; for check in $(ATPG_CHECKS_2.0); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; exit $$status
