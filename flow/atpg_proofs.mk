# Proofs of the faults that the ATPG classes redundant, in Yosys and ABC

REDUNDANCY_SEED ?= 1
REDUNDANCY_SAMPLE ?= 20
REDUNDANCY_TIMEOUT ?= 900
REDUNDANCY_THREADS ?= 3
ATPG_FAULTS_1_0 ?= build/atpg/rev1_0/faults.txt
ATPG_FAULTS_1_1 ?= build/atpg/rev1_1/faults.txt
ATPG_TRANSITION_FAULTS_1_0 ?= build/atpg/rev1_0/faults_transition.txt
ATPG_TRANSITION_FAULTS_1_1 ?= build/atpg/rev1_1/faults_transition.txt
ATPG_REPORT_1_0 ?= build/atpg/rev1_0/report.txt
ATPG_REPORT_1_1 ?= build/atpg/rev1_1/report.txt
REDUNDANCY_CASE := tests/cases/redundancy
REDUNDANCY_BAD := build/atpg/rev1_0/redundancy_bad
REDUNDANCY_CASE_FAULTS := $(shell grep -c '^[0-9]' $(REDUNDANCY_CASE)/expected.txt)

REDUNDANCY_PROOF = $(PYTHON) scripts/redundancy_proof.py \
	--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	--io-liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	--sram-verilog $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog \
	--seed $(REDUNDANCY_SEED) --sample $(REDUNDANCY_SAMPLE) --timeout $(REDUNDANCY_TIMEOUT) \
	--threads $(REDUNDANCY_THREADS)

.PHONY: redundancy-proof-1.0 redundancy-proof-1.1 redundancy-proof-bad redundancy-proof-test \
	redundancy-proof-test-bad redundancy-proof-busy test-redundancy-proof

# The ATPG's run writes the fault lists beside its report
$(ATPG_FAULTS_1_0) $(ATPG_TRANSITION_FAULTS_1_0): $(ATPG_REPORT_1_0)
$(ATPG_FAULTS_1_1) $(ATPG_TRANSITION_FAULTS_1_1): $(ATPG_REPORT_1_1)

# A sample of each revision's redundant faults, stuck-at in the capture and shift frames and transition
# in the launch and capture frames. The class changes are a result that the hand-off takes, so exit 1 (some
# faults not proved) still writes them; only a proof that could not run (exit 2) stops here.
# $(call REDUNDANCY_CHANGES,NETLIST,CHAIN_LIST,FAULT_LISTS,FOLDER)
define REDUNDANCY_CHANGES
$(REDUNDANCY_PROOF) --netlist $(1) --chains $(2) --faults $(3) --out $(4) > $(4)/redundancy_proof.log 2>&1; \
	status=$$?; tail -n 6 $(4)/redundancy_proof.log; test $$status -le 1
endef

$(dir $(ATPG_REPORT_1_0))redundancy_changes.txt: $(ATPG_FAULTS_1_0) $(ATPG_TRANSITION_FAULTS_1_0) \
		scripts/redundancy_proof.py
	$(call REDUNDANCY_CHANGES,$(ROUTED_NETLIST),$(SCAN_CHAINS),$(ATPG_FAULTS_1_0) $(ATPG_TRANSITION_FAULTS_1_0),$(@D))

$(dir $(ATPG_REPORT_1_1))redundancy_changes.txt: $(ATPG_FAULTS_1_1) $(ATPG_TRANSITION_FAULTS_1_1) \
		scripts/redundancy_proof.py
	$(call REDUNDANCY_CHANGES,$(ECO_ROUTED_NETLIST),$(ECO_SCAN_CHAINS),$(ATPG_FAULTS_1_1) $(ATPG_TRANSITION_FAULTS_1_1),$(@D))

redundancy-proof-1.0: $(dir $(ATPG_REPORT_1_0))redundancy_changes.txt
	grep '^REDUNDANCY PROOF PASS' $(<D)/redundancy_report.txt

redundancy-proof-1.1: $(dir $(ATPG_REPORT_1_1))redundancy_changes.txt
	grep '^REDUNDANCY PROOF PASS' $(<D)/redundancy_report.txt

# A fault that a stuck-at pattern detects and one that a transition pattern
# detects, given as redundant: each proof must find the difference, the first
# in the capture frame and the second in the launch and capture of the
# domain of its pattern
redundancy-proof-bad: $(ATPG_FAULTS_1_0) $(ATPG_TRANSITION_FAULTS_1_0)
	mkdir -p $(REDUNDANCY_BAD)
	awk '$$5 == "DT" && $$2 ~ /^sa/ && $$6 ~ /^[0-9]+$$/ && $$6 > 1 { $$5 = "RE"; print; exit }' \
		$(ATPG_FAULTS_1_0) > $(REDUNDANCY_BAD)/faults.txt
	awk '$$5 == "DT" && $$7 == "cmd_clk" { $$5 = "RE"; print; exit }' \
		$(ATPG_TRANSITION_FAULTS_1_0) > $(REDUNDANCY_BAD)/faults_transition.txt
	test -s $(REDUNDANCY_BAD)/faults.txt && test -s $(REDUNDANCY_BAD)/faults_transition.txt
	! $(REDUNDANCY_PROOF) --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) \
		--faults $(REDUNDANCY_BAD)/faults.txt $(REDUNDANCY_BAD)/faults_transition.txt --out $(REDUNDANCY_BAD) \
		> $(REDUNDANCY_BAD)/proof.log 2>&1
	grep "^$$(cut -d' ' -f1,2 $(REDUNDANCY_BAD)/faults.txt) RE AB difference in the capture frame" \
		$(REDUNDANCY_BAD)/redundancy_changes.txt
	grep "^$$(cut -d' ' -f1,2 $(REDUNDANCY_BAD)/faults_transition.txt) RE AB difference after the cmd_clk launch" \
		$(REDUNDANCY_BAD)/redundancy_changes.txt
	grep 'REDUNDANCY PROOF FAIL: 2 of 2 sampled faults not proved (2 with a difference' $(REDUNDANCY_BAD)/proof.log

# The small chip of the test case, each fault with its known verdict
REDUNDANCY_CASE_PROOF = $(REDUNDANCY_PROOF) --netlist $(REDUNDANCY_CASE)/chip.v \
	--chains $(REDUNDANCY_CASE)/scan_chains.txt --faults $(REDUNDANCY_CASE)/faults.txt

redundancy-proof-test:
	$(REDUNDANCY_CASE_PROOF) --expect $(REDUNDANCY_CASE)/expected.txt --out build/redundancy_case

# The same with two verdicts given wrongly, a stuck-at and a transition one, which the test must report
redundancy-proof-test-bad:
	mkdir -p build/redundancy_case/bad
	sed -e 's/^1 proved -$$/1 different capture/' -e 's/^19 proved -$$/19 different clk/' \
		$(REDUNDANCY_CASE)/expected.txt > build/redundancy_case/bad/expected.txt
	! cmp -s $(REDUNDANCY_CASE)/expected.txt build/redundancy_case/bad/expected.txt
	! $(REDUNDANCY_CASE_PROOF) --expect build/redundancy_case/bad/expected.txt \
		--out build/redundancy_case/bad > build/redundancy_case/bad/proof.log 2>&1
	grep "fault 1: expected ('different', 'capture'), found ('proved', '-')" build/redundancy_case/bad/proof.log
	grep "fault 19: expected ('different', 'clk'), found ('proved', '-')" build/redundancy_case/bad/proof.log
	grep 'REDUNDANCY PROOF TEST FAIL: 2 of $(REDUNDANCY_CASE_FAULTS) faults not as expected' \
		build/redundancy_case/bad/proof.log

# A second proof started in the folder of a running one must stop at once
# with exit 2, and the running proof must end with every verdict as expected.
# The first runs on one thread, so that it is still running when the second
# starts.
REDUNDANCY_BUSY := build/redundancy_case/busy

redundancy-proof-busy:
	rm -rf $(REDUNDANCY_BUSY)
	mkdir -p $(REDUNDANCY_BUSY)/folder
	$(REDUNDANCY_CASE_PROOF) --expect $(REDUNDANCY_CASE)/expected.txt --out $(REDUNDANCY_BUSY)/folder --threads 1 \
		> $(REDUNDANCY_BUSY)/first.log 2>&1 & first=$$!; \
	for step in $$(seq 300); do test -s $(REDUNDANCY_BUSY)/folder/redundancy/good.ys && break; sleep 0.1; done; \
	kill -0 $$first; \
	status=0; $(REDUNDANCY_CASE_PROOF) --out $(REDUNDANCY_BUSY)/folder > $(REDUNDANCY_BUSY)/second.log 2>&1 || status=$$?; \
	kill -0 $$first; \
	wait $$first; \
	test $$status -eq 2
	grep 'is held by a running proof (process [0-9]*), so this one does not start' $(REDUNDANCY_BUSY)/second.log
	grep '^REDUNDANCY PROOF FAIL: folder in use' $(REDUNDANCY_BUSY)/second.log
	grep '^REDUNDANCY PROOF TEST PASS: $(REDUNDANCY_CASE_FAULTS) of $(REDUNDANCY_CASE_FAULTS) faults as expected' \
		$(REDUNDANCY_BUSY)/first.log

# The step of make test: the small chip, the same with the wrong verdict, and
# two starts in one folder
test-redundancy-proof: redundancy-proof-test redundancy-proof-test-bad redundancy-proof-busy
