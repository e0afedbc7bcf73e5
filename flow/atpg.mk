# Scan test patterns of both revisions from the project's ATPG (atpg/)

ATPG_DIR := build/atpg
ATPG_VENV := $(ATPG_DIR)/venv
ATPG_PYTHON := $(ATPG_VENV)/bin/python
ATPG_LIBRARY := $(ATPG_DIR)/libfaultsim.so
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_SOURCES := $(filter-out atpg/check_%.py,$(wildcard atpg/*.py)) atpg/faultsim.cpp
ATPG_KIT := --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	--pad-liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	--macro-liberty-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ATPG_CASES := basic gated launch
ATPG_CASE_DIR := tests/cases/atpg

.PHONY: atpg-tool atpg-test atpg-test-bad test-atpg atpg-1.0 atpg-1.1 atpg-check-1.0 atpg-check-bad

# Tool: the fault simulator library and a virtual environment with the SAT solver
atpg-tool: $(ATPG_LIBRARY) $(ATPG_VENV)/installed

$(ATPG_LIBRARY): atpg/faultsim.cpp
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -shared -fPIC -pthread -o $@.new $<
	mv $@.new $@

$(ATPG_VENV)/installed: atpg/requirements.txt
	python3 -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install --quiet --no-cache-dir -r atpg/requirements.txt
	touch $@

# Small netlists with known fault classes
atpg-test: atpg-tool
	$(ATPG_PYTHON) -m atpg.check_cases \
		$(foreach case,$(ATPG_CASES),--case $(ATPG_CASE_DIR)/$(case).v,$(ATPG_CASE_DIR)/$(case)_chains.txt,$(ATPG_CASE_DIR)/$(case).expected) \
		--out $(ATPG_DIR)/cases -- $(ATPG_KIT)

# The basic case with one expected class wrong must fail
atpg-test-bad: atpg-tool
	mkdir -p $(ATPG_DIR)/cases_bad
	! $(ATPG_PYTHON) -m atpg.check_cases \
		--case $(ATPG_CASE_DIR)/basic.v,$(ATPG_CASE_DIR)/basic_chains.txt,$(ATPG_CASE_DIR)/basic_wrong.expected \
		--out $(ATPG_DIR)/cases_bad -- $(ATPG_KIT) > $(ATPG_DIR)/cases_bad/check.log 2>&1
	grep 'redundant X sa0 is RE, expected DT' $(ATPG_DIR)/cases_bad/check.log

test-atpg: atpg-test atpg-test-bad

# Pattern sets of release 1.0 and revision 1.1
ATPG_RUN = $(ATPG_PYTHON) -m atpg.run $(ATPG_KIT) --threads $(ATPG_THREADS) --seed $(ATPG_SEED)

atpg-1.0: $(ATPG_DIR)/rev1_0/report.txt
atpg-1.1: $(ATPG_DIR)/rev1_1/report.txt

# Each run writes its pattern sets beside its report
$(ATPG_DIR)/rev1_0/patterns.jsonl $(ATPG_DIR)/rev1_0/transition.jsonl: $(ATPG_DIR)/rev1_0/report.txt
$(ATPG_DIR)/rev1_1/patterns.jsonl $(ATPG_DIR)/rev1_1/transition.jsonl: $(ATPG_DIR)/rev1_1/report.txt

$(ATPG_DIR)/rev1_0/report.txt: $(ROUTED_NETLIST) $(SCAN_CHAINS) $(ATPG_SOURCES) | atpg-tool
	mkdir -p $(dir $@)
	$(ATPG_RUN) --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --revision 1.0 --out $(dir $@) \
		> $(dir $@)run.log 2>&1 || (tail -n 20 $(dir $@)run.log; exit 1)
	grep '^ATPG-VERDICT PASS' $@

$(ATPG_DIR)/rev1_1/report.txt: $(ECO_ROUTED_NETLIST) $(ECO_SCAN_CHAINS) $(ATPG_SOURCES) | atpg-tool
	mkdir -p $(dir $@)
	$(ATPG_RUN) --netlist $(ECO_ROUTED_NETLIST) --chains $(ECO_SCAN_CHAINS) --revision 1.1 --out $(dir $@) \
		> $(dir $@)run.log 2>&1 || (tail -n 20 $(dir $@)run.log; exit 1)
	grep '^ATPG-VERDICT PASS' $@

# Stuck-at patterns of 1.0 against a direct evaluation of the cell functions, and a copy
# with the expected unload of chain 1, position 0 inverted in pattern 2 that must fail. The
# copy must differ from the set, so that bit has to be known (0 or 1) in pattern 2.
ATPG_CHECK = $(ATPG_PYTHON) -m atpg.check_patterns $(ATPG_KIT)

atpg-check-1.0: $(ATPG_DIR)/rev1_0/report.txt
	$(ATPG_CHECK) --patterns $(ATPG_DIR)/rev1_0/patterns.jsonl --chains $(SCAN_CHAINS) \
		> $(ATPG_DIR)/rev1_0/check.log 2>&1 || (tail -n 20 $(ATPG_DIR)/rev1_0/check.log; exit 1)
	grep '^PATTERN CHECK PASS' $(ATPG_DIR)/rev1_0/check.log

atpg-check-bad: $(ATPG_DIR)/rev1_0/report.txt
	mkdir -p $(ATPG_DIR)/check_bad
	sed -E '4 { s/("unload": \["[^"]*", ")0/\1T/; s/("unload": \["[^"]*", ")1/\10/; s/("unload": \["[^"]*", ")T/\11/ }' \
		$(ATPG_DIR)/rev1_0/patterns.jsonl > $(ATPG_DIR)/check_bad/patterns.jsonl
	! cmp -s $(ATPG_DIR)/rev1_0/patterns.jsonl $(ATPG_DIR)/check_bad/patterns.jsonl
	! $(ATPG_CHECK) --patterns $(ATPG_DIR)/check_bad/patterns.jsonl --chains $(SCAN_CHAINS) --count 1 \
		> $(ATPG_DIR)/check_bad/check.log 2>&1
	grep -E '^pattern 2 chain 1 position 0 .*: expected (1, evaluated 0|0, evaluated 1)' $(ATPG_DIR)/check_bad/check.log
