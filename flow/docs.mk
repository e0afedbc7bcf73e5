# Documents written from the routed layout: pinout and spare-cell map

DOCS_DIR := build/docs
PINOUT := doc/pinout.rst
SPARE_DOC := doc/spare_cells.rst
SPARE_PICTURE := doc/images/spare_cells.png

# The layout, chains and pad cells that the pinout is written from and held
# to, and a pinout that it must equal where one is named. Revision 1.1 names
# its own (flow/eco_checks.mk).
PINOUT_DEF ?= $(ROUTED_DEF)
PINOUT_CHAINS ?= $(SCAN_CHAINS)
PINOUT_RTL ?= rtl/amasya_chip.sv
PINOUT_REFERENCE ?=

.PHONY: docs pinout pinout-check pinout-check-bad spare-cells

docs: pinout spare-cells

pinout: $(PINOUT)

$(PINOUT): $(PINOUT_DEF) $(PINOUT_CHAINS) scripts/pinout.py scripts/layout_db.py
	mkdir -p $(DOCS_DIR)
	$(OPENROAD) -python -exit scripts/pinout.py --def $(PINOUT_DEF) --chains $(PINOUT_CHAINS) --out $@ \
		> $(DOCS_DIR)/pinout.log 2>&1 || (tail -n 5 $(DOCS_DIR)/pinout.log; exit 1)
	grep '^pinout:' $(DOCS_DIR)/pinout.log

# Pinout against the interface specification's pin table, the floorplan's ring plan and the RTL's pads
pinout-check:
	$(PYTHON) scripts/pinout_check.py --pinout $(PINOUT) --interface doc/interface.rst --floorplan doc/floorplan.rst \
		--rtl $(PINOUT_RTL) $(if $(PINOUT_REFERENCE),--same-as $(PINOUT_REFERENCE))

# A copy with cmd_data[3] and cmd_data[4] swapped, cmd_clk 5 um north, spi_miso made an input,
# rsp_data[1] without its MBIST use and rsp_valid on a 30 mA pad
pinout-check-bad:
	mkdir -p $(DOCS_DIR)/bad
	sed -e 's/``cmd_data\[3\]``/SWAP/; s/``cmd_data\[4\]``/``cmd_data[3]``/; s/SWAP/``cmd_data[4]``/' \
		-e 's/^     - 1455.0$$/     - 1460.0/' -e 's/scan out, chain 1; MBIST fail/scan out, chain 1/' $(PINOUT) \
		| awk '/``spi_miso``/ { print; getline; sub(/- out/, "- in") } \
			/``rsp_valid``/ { print; getline; print; getline; sub(/16mA/, "30mA") } { print }' \
		> $(DOCS_DIR)/bad/pinout.rst
	! $(PYTHON) scripts/pinout_check.py --pinout $(DOCS_DIR)/bad/pinout.rst --interface doc/interface.rst \
		--floorplan doc/floorplan.rst --rtl rtl/amasya_chip.sv > $(DOCS_DIR)/bad/pinout.log 2>&1
	grep "FAIL  directions as the pin table: spi_miso: in, table out" $(DOCS_DIR)/bad/pinout.log
	grep "FAIL  MBIST pins as the pin table: rsp_data\[1\] missing" $(DOCS_DIR)/bad/pinout.log
	grep "FAIL  west side in the ring plan's order" $(DOCS_DIR)/bad/pinout.log
	grep "FAIL  west side at the ring plan's positions: cmd_clk: lower edge 1420.0 um, plan 1415 um" $(DOCS_DIR)/bad/pinout.log
	grep "FAIL  every pad cell of the RTL, of the same master: pad_rsp_valid: sg13g2_IOPadOut30mA" $(DOCS_DIR)/bad/pinout.log

# Spare-cell map of the release and its picture, with the cells that revision 1.1 takes
spare-cells: $(SPARE_DOC) $(SPARE_PICTURE)

$(SPARE_DOC) $(DOCS_DIR)/spare_sets.json &: $(ROUTED_DEF) $(ECO_ROUTED_DEF) scripts/spare_cells.py scripts/layout_db.py
	mkdir -p $(DOCS_DIR)
	$(OPENROAD) -python -exit scripts/spare_cells.py --def $(ROUTED_DEF) --revision-def $(ECO_ROUTED_DEF) --out $(SPARE_DOC) \
		--geometry $(DOCS_DIR)/spare_sets.json > $(DOCS_DIR)/spare_cells.log 2>&1 \
		|| (tail -n 5 $(DOCS_DIR)/spare_cells.log; exit 1)
	grep '^spare_cells:' $(DOCS_DIR)/spare_cells.log

$(SPARE_PICTURE): $(DOCS_DIR)/spare_sets.json scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --geometry $< --image $@
