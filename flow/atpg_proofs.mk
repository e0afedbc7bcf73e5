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

REDUNDANCY_PROOF = $(PYTHON) scripts/redundancy_proof.py \
	--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	--io-liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	--sram-verilog $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog \
	--seed $(REDUNDANCY_SEED) --sample $(REDUNDANCY_SAMPLE) --timeout $(REDUNDANCY_TIMEOUT) \
	--threads $(REDUNDANCY_THREADS)

.PHONY: redundancy-proof-1.0 redundancy-proof-1.1 redundancy-proof-bad redundancy-proof-test \
	redundancy-proof-test-bad test-redundancy-proof

# The ATPG's run writes the fault lists beside its report
$(ATPG_FAULTS_1_0) $(ATPG_TRANSITION_FAULTS_1_0): $(ATPG_REPORT_1_0)
$(ATPG_FAULTS_1_1) $(ATPG_TRANSITION_FAULTS_1_1): $(ATPG_REPORT_1_1)

# A sample of each revision's redundant faults
redundancy-proof-1.0: $(ATPG_FAULTS_1_0) $(ATPG_TRANSITION_FAULTS_1_0)
	$(REDUNDANCY_PROOF) --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --faults $^ --out build/atpg/rev1_0

redundancy-proof-1.1: $(ATPG_FAULTS_1_1) $(ATPG_TRANSITION_FAULTS_1_1)
	$(REDUNDANCY_PROOF) --netlist $(ECO_ROUTED_NETLIST) --chains $(ECO_SCAN_CHAINS) --faults $^ --out build/atpg/rev1_1

# A fault that a stuck-at pattern detects, given as redundant: its proof must
# find the difference in the capture frame
redundancy-proof-bad: $(ATPG_FAULTS_1_0)
	mkdir -p $(REDUNDANCY_BAD)
	awk '$$5 == "DT" && $$2 ~ /^sa/ && $$6 ~ /^[0-9]+$$/ && $$6 > 1 { $$5 = "RE"; print; exit }' $< \
		> $(REDUNDANCY_BAD)/faults.txt
	test -s $(REDUNDANCY_BAD)/faults.txt
	! $(REDUNDANCY_PROOF) --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) \
		--faults $(REDUNDANCY_BAD)/faults.txt --out $(REDUNDANCY_BAD) > $(REDUNDANCY_BAD)/proof.log 2>&1
	grep "^$$(cut -d' ' -f1,2 $(REDUNDANCY_BAD)/faults.txt) RE AB difference in the capture frame" \
		$(REDUNDANCY_BAD)/redundancy_changes.txt
	grep 'REDUNDANCY PROOF FAIL: 1 of 1 sampled faults not proved (1 with a difference' $(REDUNDANCY_BAD)/proof.log

# The small chip of the test case, each fault with its known verdict
redundancy-proof-test:
	$(REDUNDANCY_PROOF) --netlist $(REDUNDANCY_CASE)/chip.v --chains $(REDUNDANCY_CASE)/scan_chains.txt \
		--faults $(REDUNDANCY_CASE)/faults.txt --expect $(REDUNDANCY_CASE)/expected.txt --out build/redundancy_case

# The same with one verdict given wrongly, which the test must report
redundancy-proof-test-bad:
	mkdir -p build/redundancy_case/bad
	sed 's/^1 proved -$$/1 different capture/' $(REDUNDANCY_CASE)/expected.txt > build/redundancy_case/bad/expected.txt
	! cmp -s $(REDUNDANCY_CASE)/expected.txt build/redundancy_case/bad/expected.txt
	! $(REDUNDANCY_PROOF) --netlist $(REDUNDANCY_CASE)/chip.v --chains $(REDUNDANCY_CASE)/scan_chains.txt \
		--faults $(REDUNDANCY_CASE)/faults.txt --expect build/redundancy_case/bad/expected.txt \
		--out build/redundancy_case/bad > build/redundancy_case/bad/proof.log 2>&1
	grep "fault 1: expected ('different', 'capture'), found ('proved', '-')" build/redundancy_case/bad/proof.log
	grep 'REDUNDANCY PROOF TEST FAIL: 1 of 17 faults not as expected' build/redundancy_case/bad/proof.log

# The step of make test: the small chip, and the same with the wrong verdict
test-redundancy-proof: redundancy-proof-test redundancy-proof-test-bad
