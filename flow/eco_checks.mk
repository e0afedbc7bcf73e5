# Own checks, pinout check and hand-off views of revision 1.1: the release's
# targets, run again on the 1.1 layout and into folders of its own

ECO_SIGNOFF_WORK := $(ECO_DIR)/signoff_work
ECO_DOCS_DIR := $(ECO_DIR)/docs
ECO_PINOUT := $(ECO_DOCS_DIR)/pinout.rst
ECO_VIEWS := views/rev1_1

# The spare-cell map stays the release's, since 1.1 moves no cell. The spare
# check finds the cells that 1.1 takes from their connections and lists them.
ECO_CHECK_VARIABLES := CHECK_DEF=$(ECO_ROUTED_DEF) CHECK_NETLIST=$(ECO_ROUTED_NETLIST) \
	SCAN_CHAINS=$(ECO_SCAN_CHAINS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_WORK=$(ECO_SIGNOFF_WORK) \
	SPARE_CHECK_OPTIONS=--allow-taken
ECO_PINOUT_VARIABLES := DOCS_DIR=$(ECO_DOCS_DIR) PINOUT=$(ECO_PINOUT) PINOUT_DEF=$(ECO_ROUTED_DEF) \
	PINOUT_CHAINS=$(ECO_SCAN_CHAINS) PINOUT_RTL=$(ECO_RTL_DIR)/amasya_chip.sv PINOUT_REFERENCE=$(PINOUT)
ECO_HANDOFF_VARIABLES := HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_SOURCE_DEF=$(ECO_ROUTED_DEF) \
	HANDOFF_SOURCE_NETLIST=$(ECO_ROUTED_NETLIST) HANDOFF_SOURCE_GDS=$(ECO_FINAL_GDS) \
	SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json COMMITTED_VIEWS=$(ECO_VIEWS) HANDOFF_PATTERNS=build/atpg/rev1_1

.PHONY: eco-own-checks eco-own-checks-bad eco-spare-check eco-spare-check-bad eco-pinout-check eco-pinout-check-bad \
	eco-handoff eco-handoff-views eco-handoff-check eco-handoff-check-bad

# Scan shift of every chain, reset from X, floorplan, decap, the spare cells
# left and the IR figure of the 1.1 sign-off run
eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARIABLES)

# The spare cells left, alone, while the ECO's choice of cells is worked on
eco-spare-check:
	$(MAKE) --no-print-directory spare-check $(ECO_CHECK_VARIABLES)

# The same checks on inputs that must fail them
eco-own-checks-bad:
	@failed=0; \
	for check in scan-shift-bad reset-xcheck-bad floorplan-final-bad; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES) || { echo "$$check: FAILED"; failed=$$((failed + 1)); }; \
	done; \
	$(MAKE) --no-print-directory eco-spare-check-bad || { echo "eco-spare-check-bad: FAILED"; failed=$$((failed + 1)); }; \
	test $$failed -eq 0

# The inverter of every set west of x = 1,000 um taken, each driving a net of
# its own, so that no free inverter is left within 250 um of the west strip,
# and spare_00_6 taken with its B input cut from the tie and left open
eco-spare-check-bad:
	mkdir -p $(ECO_SIGNOFF_WORK)/bad
	awk '$$2 ~ /^sg13g2_inv_/ && $$3 < 1000 { print $$1 }' $(SPARE_MAP) > $(ECO_SIGNOFF_WORK)/bad/inverters.txt
	awk 'FNR == NR { taken[$$1] = 1; count++; next } \
		/^NETS [0-9]+ ;/ { print "NETS", $$2 + count, ";"; next } \
		/^END NETS/ { for (name in taken) print "    - bad_" name "_y ( " name " Y ) + USE SIGNAL ;" } \
		{ sub(/ \( spare_00_6 B \)/, ""); print }' $(ECO_SIGNOFF_WORK)/bad/inverters.txt $(ECO_ROUTED_DEF) > $(ECO_SIGNOFF_WORK)/bad/taken.def
	! $(OPENROAD) -python -exit scripts/spare_check.py --def $(ECO_SIGNOFF_WORK)/bad/taken.def --map $(SPARE_MAP) \
		--allow-taken > $(ECO_SIGNOFF_WORK)/bad/spare.log 2>&1
	test $$(grep -c '^taken  spare_[0-9]*_[0-9]* sg13g2_inv_2: .*Y drives bad_' $(ECO_SIGNOFF_WORK)/bad/spare.log) \
		-eq $$(wc -l < $(ECO_SIGNOFF_WORK)/bad/inverters.txt)
	grep 'FAIL  a core point lies .* um from the nearest set with a free sg13g2_inv_2' $(ECO_SIGNOFF_WORK)/bad/spare.log
	grep 'FAIL  spare_00_6 is taken with B open' $(ECO_SIGNOFF_WORK)/bad/spare.log

# 1.1 changes no pad: its pinout, written from its layout, must equal the
# release's row for row and pass the same checks
eco-pinout-check: $(ECO_DIR)/rtl.stamp
	$(MAKE) --no-print-directory pinout $(ECO_PINOUT_VARIABLES)
	$(MAKE) --no-print-directory pinout-check $(ECO_PINOUT_VARIABLES)

# The 1.1 pinout with pad 14 half a micron north, within the ring plan's tolerance
eco-pinout-check-bad: $(ECO_DIR)/rtl.stamp
	$(MAKE) --no-print-directory pinout $(ECO_PINOUT_VARIABLES)
	mkdir -p $(ECO_DOCS_DIR)/bad
	sed 's/^     - 1455.0$$/     - 1455.5/' $(ECO_PINOUT) > $(ECO_DOCS_DIR)/bad/pinout.rst
	! $(PYTHON) scripts/pinout_check.py --pinout $(ECO_DOCS_DIR)/bad/pinout.rst --interface doc/interface.rst \
		--floorplan doc/floorplan.rst --rtl $(ECO_RTL_DIR)/amasya_chip.sv --same-as $(PINOUT) \
		> $(ECO_DOCS_DIR)/bad/pinout.log 2>&1
	grep 'FAIL  every pad as $(PINOUT) has it: pad 14: y (um) 1455.5, 1455.0' $(ECO_DOCS_DIR)/bad/pinout.log
	grep 'PINOUT FAIL: 18 of 19 checks passed' $(ECO_DOCS_DIR)/bad/pinout.log

# Hand-off views of 1.1 from its routed layout and final GDS, their check
# against the 1.1 sign-off run, and the small text views into the repository
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARIABLES)

eco-handoff-views:
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_VARIABLES)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_VARIABLES)

eco-handoff-check-bad:
	$(MAKE) --no-print-directory handoff-check-bad $(ECO_HANDOFF_VARIABLES)
