# Own sign-off checks: scan shift, reset from X, floorplan, decap, spares and the IR figure

SIGNOFF_WORK := $(BUILD)/signoff_work
SIGNOFF_OUT ?= build/signoff/amasya
ROUTED_DEF ?= $(BUILD)/route/amasya_routed.def
ROUTED_NETLIST ?= $(BUILD)/route/amasya_routed.v
SPARE_MAP ?= $(BUILD)/route/spare_cells.txt
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SPARE_CHECK_OPTIONS ?=

# The checks read the routed design once it exists and the placed one until
# then; make signoff names the routed one outright.
CHECK_DEF ?= $(firstword $(wildcard $(ROUTED_DEF)) $(PLACED_DEF))
CHECK_NETLIST ?= $(firstword $(wildcard $(ROUTED_NETLIST)) $(PLACED_NETLIST))

OWN_CHECKS := scan-shift reset-xcheck floorplan-final decap-check spare-check ir-check

.PHONY: own-checks $(OWN_CHECKS) pad-derivation worst-paths own-checks-bad scan-shift-bad reset-xcheck-bad \
	floorplan-final-bad decap-check-bad spare-check-bad ir-check-bad scan-pins-bad bench-pins-bad

# Every own check, each run even when an earlier one fails
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# Scan shift through every chain at 25 MHz
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(SIGNOFF_WORK)/scan_shift --threads $(THREADS)

# Control outputs known after a reset from X, in four states
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) --work $(SIGNOFF_WORK)/reset_xcheck -- \
		$(call SIMULATE,$(SIGNOFF_WORK)/reset_xcheck/files.f,reset_xcheck_tb,1)

# Utilization over the L, the empty notch, pads, macros, grid, layers and chains on the final layout
floorplan-final: $(FLOORPLAN_DIR)/floorplan.def
	$(OPENROAD) -python -exit scripts/floorplan_check.py --def $(CHECK_DEF) --floorplan $< --chains $(SCAN_CHAINS) \
		$(FLOORPLAN_CHECK_OPTIONS)

decap-check:
	$(OPENROAD) -python -exit scripts/decap_check.py --def $(CHECK_DEF)

spare-check:
	$(OPENROAD) -python -exit scripts/spare_check.py --def $(CHECK_DEF) --map $(SPARE_MAP) $(SPARE_CHECK_OPTIONS)

# Static drop at 1.25 times the workload's power, from sign-off's own analysis
ir-check:
	$(PYTHON) scripts/ir_check.py --report $(SIGNOFF_OUT)

# Output pads into the board load, from the kit's pad Liberty and a sign-off run's timing
pad-derivation:
	$(PYTHON) scripts/pad_derivation.py --signoff $(SIGNOFF_OUT)

# Worst paths of a sign-off run: RUN names the run in the record
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT) --run '$(RUN)' --work $(SIGNOFF_WORK)/worst_paths \
		--threads $(THREADS)

# Each own check on an input that must fail it
own-checks-bad:
	@failed=0; \
	for check in scan-shift-bad reset-xcheck-bad floorplan-final-bad decap-check-bad spare-check-bad ir-check-bad \
	    scan-pins-bad bench-pins-bad; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# Chain 3 cut: the scan input of its middle flop tied low
scan-shift-bad:
	mkdir -p $(SIGNOFF_WORK)/bad
	! $(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --cut 3 \
		--work $(SIGNOFF_WORK)/bad/scan_shift --threads $(THREADS) > $(SIGNOFF_WORK)/bad/scan_shift.log 2>&1
	grep 'chain 3: .* never came out whole' $(SIGNOFF_WORK)/bad/scan_shift.log
	grep 'SCAN SHIFT FAIL: 7 of 8 chains' $(SIGNOFF_WORK)/bad/scan_shift.log

# The test pins off their protocol once in the scan simulation: each fault
# must stop the run with its own assertion, and the same build passes without one.
SCAN_PIN_FAULTS := 'test_mode:test_mode 0 between edges' 'mbist_en:mbist_en 1 between edges' \
	'rst_n:rst_n 0 between edges' 'scan_en:scan_en 0 at a shift edge' 'capture:scan_en 1 at the capture edge' \
	'strobe:scan outputs strobed outside shift' 'early:scan outputs strobed 4.0 ns after an edge'

scan-pins-bad:
	mkdir -p $(SIGNOFF_WORK)/bad
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(SIGNOFF_WORK)/bad/scan_pins --threads $(THREADS) > $(SIGNOFF_WORK)/bad/scan_pins.log 2>&1
	@for case in $(SCAN_PIN_FAULTS); do \
	  fault=$${case%%:*}; log=$(SIGNOFF_WORK)/bad/scan_pins_$$fault.log; \
	  ! $(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --no-build \
	    --work $(SIGNOFF_WORK)/bad/scan_pins --pin-fault $$fault > $$log 2>&1 || exit 1; \
	  grep "Assertion failed.*$${case#*:}" $$log || exit 1; \
	done

# The same for the bench: a test pin raised, mbist_en changed and rst_n
# released within an SPI frame, each in the SPI run
BENCH_PIN_FAULTS := 'test_mode:test_mode 1 in a functional' 'scan_en:scan_en 1 in a functional' \
	'mbist_en:mbist_en changed to 1 with rst_n high' 'rst_n:rst_n rose with spi_cs_n 0'

bench-pins-bad:
	$(PYTHON) tb/run_bench.py --only spi --threads $(THREADS)
	@for case in $(BENCH_PIN_FAULTS); do \
	  fault=$${case%%:*}; \
	  ! $(PYTHON) tb/run_bench.py --no-build --only spi --plusargs +pin_fault=$$fault || exit 1; \
	  grep "Assertion failed.*$${case#*:}" "build/tb/run.test=spi,seed=1,pin_fault=$$fault.log" || exit 1; \
	done

# A lost reset: the command FIFO's write pointer without its reset
reset-xcheck-bad:
	mkdir -p $(SIGNOFF_WORK)/bad/reset_xcheck
	sed "/u_cmd_if\.write_pointer\[/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(CHECK_NETLIST) \
		> $(SIGNOFF_WORK)/bad/lost_reset.v
	! cmp -s $(CHECK_NETLIST) $(SIGNOFF_WORK)/bad/lost_reset.v
	! $(PYTHON) scripts/reset_xcheck.py --netlist $(SIGNOFF_WORK)/bad/lost_reset.v \
		--work $(SIGNOFF_WORK)/bad/reset_xcheck -- \
		$(call SIMULATE,$(SIGNOFF_WORK)/bad/reset_xcheck/files.f,reset_xcheck_tb,1) \
		> $(SIGNOFF_WORK)/bad/reset_xcheck.log 2>&1
	grep 'cmd_ready is x after reset' $(SIGNOFF_WORK)/bad/reset_xcheck.log

# Chain 4 listed backwards, a spare flop listed in chain 7, and the first VSS rail taken out
floorplan-final-bad: $(FLOORPLAN_DIR)/floorplan.def
	mkdir -p $(SIGNOFF_WORK)/bad
	awk '/^chain / { chain = $$2 } \
		chain == 4 && /^[0-9]+ / { flops[count++] = $$2; next } \
		chain != 4 && count && !written { for (i = 0; i < count; i++) print i, flops[count - 1 - i]; written = 1 } \
		chain == 7 && $$1 == 10 { print $$1, "spare_00_0"; next } \
		{ print }' $(SCAN_CHAINS) > $(SIGNOFF_WORK)/bad/scan_chains.txt
	awk '/^    - VSS \( / { supply = 1 } supply && !cut && /FOLLOWPIN/ { cut = 1; next } { print }' \
		$(CHECK_DEF) > $(SIGNOFF_WORK)/bad/lost_rail.def
	! $(OPENROAD) -python -exit scripts/floorplan_check.py --def $(SIGNOFF_WORK)/bad/lost_rail.def --floorplan $< \
		--chains $(SIGNOFF_WORK)/bad/scan_chains.txt > $(SIGNOFF_WORK)/bad/floorplan.log 2>&1
	grep 'FAIL  chain 4 wired in its listed order' $(SIGNOFF_WORK)/bad/floorplan.log
	grep 'FAIL  chain 7 takes no free spare flop: spare_00_0' $(SIGNOFF_WORK)/bad/floorplan.log
	grep 'FAIL  a VSS and a VDD rail along every row' $(SIGNOFF_WORK)/bad/floorplan.log

# The placed design, which has no decap yet
decap-check-bad:
	mkdir -p $(SIGNOFF_WORK)/bad
	! $(OPENROAD) -python -exit scripts/decap_check.py --def $(PLACED_DEF) > $(SIGNOFF_WORK)/bad/decap.log 2>&1
	grep 'DECAP FAIL' $(SIGNOFF_WORK)/bad/decap.log

# A map that names working gates and flops, one in 300, as spares
spare-check-bad:
	mkdir -p $(SIGNOFF_WORK)/bad
	awk '/^ *- .* sg13g2_(nand2_1|sdfrbpq_1) .*PLACED/ { count++; if (count % 300 == 0) \
		printf "%s %s %.2f %.2f\n", $$2, $$3, $$(NF-4) / 1000, $$(NF-3) / 1000 }' \
		$(CHECK_DEF) > $(SIGNOFF_WORK)/bad/spare_cells.txt
	! $(OPENROAD) -python -exit scripts/spare_check.py --def $(CHECK_DEF) --map $(SIGNOFF_WORK)/bad/spare_cells.txt \
		> $(SIGNOFF_WORK)/bad/spare.log 2>&1
	grep 'pins not tied off' $(SIGNOFF_WORK)/bad/spare.log

# A sign-off report whose VDD drop scales past the limit
ir-check-bad:
	mkdir -p $(SIGNOFF_WORK)/bad
	! $(PYTHON) scripts/ir_check.py --report tests/cases/ir_over > $(SIGNOFF_WORK)/bad/ir.log 2>&1
	grep 'IR FAIL' $(SIGNOFF_WORK)/bad/ir.log
