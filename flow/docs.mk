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
PINOUT_REVISION ?=

.PHONY: docs pinout pinout-check pinout-check-bad spare-cells

docs: pinout spare-cells

pinout: $(PINOUT)

$(PINOUT): $(PINOUT_DEF) $(PINOUT_CHAINS) scripts/pinout.py scripts/layout_db.py
	mkdir -p $(DOCS_DIR)
	$(OPENROAD) -python -exit scripts/pinout.py --def $(PINOUT_DEF) --chains $(PINOUT_CHAINS) --out $@ \
		$(if $(PINOUT_REVISION),--revision $(PINOUT_REVISION)) \
		> $(DOCS_DIR)/pinout.log 2>&1 || (tail -n 5 $(DOCS_DIR)/pinout.log; exit 1)
	grep '^pinout:' $(DOCS_DIR)/pinout.log

# Pinout against the interface specification's pin table, the floorplan's ring plan and the RTL's pads
pinout-check:
	$(PYTHON) scripts/pinout_check.py --pinout $(PINOUT) --interface doc/interface.rst --floorplan doc/floorplan.rst \
		--rtl $(PINOUT_RTL) $(if $(PINOUT_REFERENCE),--same-as $(PINOUT_REFERENCE)) $(if $(PINOUT_REVISION),--revision $(PINOUT_REVISION))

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

# Revision 2.0: pinout and spare-cell map from its own layout, the pinout held
# to the ring plan of 2.0 and to the 2.0 RTL
PINOUT_2_0 := doc/pinout_2_0.rst
PINOUT_2_0_VARIABLES := PINOUT=$(PINOUT_2_0) PINOUT_RTL=$(TAGS128_RTL_DIR)/amasya_chip.sv PINOUT_REVISION=2.0 \
	DOCS_DIR=$(TAGS128_DIR)/docs
SPARE_DOC_2_0 := doc/spare_cells_2_0.rst
SPARE_PICTURE_2_0 := doc/images/spare_cells_2_0.png

.PHONY: pinout-2.0 pinout-check-2.0 pinout-check-bad-2.0 spare-cells-2.0 spare-cells-2.0-files

pinout-2.0:
	$(TAGS128_MAKE) pinout $(PINOUT_2_0_VARIABLES)

# Two make calls, so that the check never starts before the pinout is written
pinout-check-2.0: $(TAGS128_DIR)/rtl.stamp
	$(TAGS128_MAKE) pinout $(PINOUT_2_0_VARIABLES)
	$(TAGS128_MAKE) pinout-check $(PINOUT_2_0_VARIABLES)

# A 2.0 pinout with cmd_clk 5 um north, rsp_valid and rsp_clk swapped and
# spi_miso made an input, then the release's pinout, whose pads stand where
# the ring plan of 1.0 has them, held to the ring plan of 2.0
PINOUT_CHECK_2_0 := $(PYTHON) scripts/pinout_check.py --interface doc/interface.rst --floorplan doc/floorplan.rst \
	--rtl $(TAGS128_RTL_DIR)/amasya_chip.sv --revision 2.0

pinout-check-bad-2.0: $(TAGS128_DIR)/rtl.stamp
	$(TAGS128_MAKE) pinout $(PINOUT_2_0_VARIABLES)
	mkdir -p $(TAGS128_DIR)/docs/bad
	sed -e 's/^     - 1513.0$$/     - 1518.0/' -e 's/``rsp_valid``/SWAP/; s/``rsp_clk``/``rsp_valid``/; s/SWAP/``rsp_clk``/' \
		$(PINOUT_2_0) | awk '/``spi_miso``/ { print; getline; sub(/- out/, "- in") } { print }' \
		> $(TAGS128_DIR)/docs/bad/pinout.rst
	! $(PINOUT_CHECK_2_0) --pinout $(TAGS128_DIR)/docs/bad/pinout.rst > $(TAGS128_DIR)/docs/bad/pinout.log 2>&1
	grep "FAIL  directions as the pin table: spi_miso: in, table out" $(TAGS128_DIR)/docs/bad/pinout.log
	grep "FAIL  east side in the ring plan's order: position 9 along the side: pinout rsp_clk, floorplan rsp_valid" \
		$(TAGS128_DIR)/docs/bad/pinout.log
	grep "FAIL  west side at the ring plan's positions: cmd_clk: lower edge 1478.0 um, plan 1473 um" \
		$(TAGS128_DIR)/docs/bad/pinout.log
	! $(PINOUT_CHECK_2_0) --pinout $(PINOUT) > $(TAGS128_DIR)/docs/bad/release.log 2>&1
	test $$(grep -c "^FAIL  .* side at the ring plan's positions" $(TAGS128_DIR)/docs/bad/release.log) -eq 4
	grep "PASS  west side in the ring plan's order" $(TAGS128_DIR)/docs/bad/release.log

# Spare-cell map of 2.0 and its picture, written in a make call of 2.0
spare-cells-2.0:
	$(TAGS128_MAKE) spare-cells-2.0-files

spare-cells-2.0-files: $(SPARE_DOC_2_0) $(SPARE_PICTURE_2_0)

$(SPARE_DOC_2_0) $(BUILD)/docs/spare_sets_2_0.json &: $(ROUTED_DEF) scripts/spare_cells.py scripts/layout_db.py
	test "$(LAYOUT_VARIANT)" = tags128
	mkdir -p $(BUILD)/docs
	$(OPENROAD) -python -exit scripts/spare_cells.py --def $(ROUTED_DEF) --own 2.0 --out $(SPARE_DOC_2_0) \
		--image images/spare_cells_2_0.png --geometry $(BUILD)/docs/spare_sets_2_0.json > $(BUILD)/docs/spare_cells.log 2>&1 \
		|| (tail -n 5 $(BUILD)/docs/spare_cells.log; exit 1)
	grep '^spare_cells:' $(BUILD)/docs/spare_cells.log

$(SPARE_PICTURE_2_0): $(BUILD)/docs/spare_sets_2_0.json scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --geometry $< --image $@ \
		--comment "Generated by scripts/spare_picture.py from the routed layout of revision 2.0 (make spare-cells-2.0)"

# Revision 2.1: pinout and spare-cell map from its own layout, the pinout held
# to the ring plan of 2.0, with which it is pin-compatible, and to the 2.1 RTL.
# The 2.1 names are recursive because flow/rev2_1.mk comes after this file,
# and the recipes make the 2.1 RTL copy themselves for the same reason.
PINOUT_2_1 := doc/pinout_2_1.rst
PINOUT_2_1_VARIABLES = PINOUT=$(PINOUT_2_1) PINOUT_RTL=$(REV2_1_RTL_DIR)/amasya_chip.sv PINOUT_REVISION=2.1 \
	DOCS_DIR=$(REV2_1_BUILD)/docs
PINOUT_CHECK_2_1 = $(PYTHON) scripts/pinout_check.py --interface doc/interface.rst --floorplan doc/floorplan.rst \
	--rtl $(REV2_1_RTL_DIR)/amasya_chip.sv --revision 2.1
PINOUT_BAD_2_1 = $(REV2_1_BUILD)/docs/bad
SPARE_DOC_2_1 := doc/spare_cells_2_1.rst
SPARE_PICTURE_2_1 := doc/images/spare_cells_2_1.png

.PHONY: pinout-2.1 pinout-check-2.1 pinout-check-bad-2.1 spare-cells-2.1 spare-cells-2.1-files

pinout-2.1:
	$(REV2_1_MAKE) pinout $(PINOUT_2_1_VARIABLES)

pinout-check-2.1:
	$(MAKE) --no-print-directory rev2_1-rtl
	$(REV2_1_MAKE) pinout $(PINOUT_2_1_VARIABLES)
	$(REV2_1_MAKE) pinout-check $(PINOUT_2_1_VARIABLES)

# A 2.1 pinout with rsp_clk on the 16 mA pad and cmd_clk 5 um north, then the
# pinout of 2.0, which differs from 2.1 in the rsp_clk pad alone, held to the
# check of 2.1, and the 2.1 pinout held to the check of 2.0
pinout-check-bad-2.1:
	$(MAKE) --no-print-directory rev2_1-rtl tags128-rtl
	$(REV2_1_MAKE) pinout $(PINOUT_2_1_VARIABLES)
	mkdir -p $(PINOUT_BAD_2_1)
	sed -e 's/^     - 1513.0$$/     - 1518.0/' $(PINOUT_2_1) \
		| awk '/``rsp_clk``/ { print; getline; print; getline; sub(/30mA/, "16mA"); print; getline; sub(/30/, "16") } { print }' \
		> $(PINOUT_BAD_2_1)/pinout.rst
	! $(PINOUT_CHECK_2_1) --pinout $(PINOUT_BAD_2_1)/pinout.rst > $(PINOUT_BAD_2_1)/pinout.log 2>&1
	grep "FAIL  rsp_clk on sg13g2_IOPadOut30mA, every other output on sg13g2_IOPadOut16mA: rsp_clk: sg13g2_IOPadOut16mA$$" \
		$(PINOUT_BAD_2_1)/pinout.log
	grep "FAIL  every pad cell of the RTL, of the same master: pad_rsp_clk: sg13g2_IOPadOut16mA, RTL sg13g2_IOPadOut30mA$$" \
		$(PINOUT_BAD_2_1)/pinout.log
	grep "FAIL  west side at the ring plan's positions: cmd_clk: lower edge 1478.0 um, plan 1473 um" \
		$(PINOUT_BAD_2_1)/pinout.log
	! $(PINOUT_CHECK_2_1) --pinout $(PINOUT_2_0) > $(PINOUT_BAD_2_1)/pinout_2_0.log 2>&1
	test $$(grep -c '^FAIL  ' $(PINOUT_BAD_2_1)/pinout_2_0.log) -eq 2
	grep "FAIL  rsp_clk on sg13g2_IOPadOut30mA, every other output on sg13g2_IOPadOut16mA: rsp_clk: sg13g2_IOPadOut16mA$$" \
		$(PINOUT_BAD_2_1)/pinout_2_0.log
	grep "FAIL  every pad cell of the RTL, of the same master: pad_rsp_clk: sg13g2_IOPadOut16mA, RTL sg13g2_IOPadOut30mA$$" \
		$(PINOUT_BAD_2_1)/pinout_2_0.log
	! $(PINOUT_CHECK_2_0) --pinout $(PINOUT_2_1) > $(PINOUT_BAD_2_1)/check_2_0.log 2>&1
	test $$(grep -c '^FAIL  ' $(PINOUT_BAD_2_1)/check_2_0.log) -eq 2
	grep "FAIL  every output, rsp_clk included, on sg13g2_IOPadOut16mA: rsp_clk: sg13g2_IOPadOut30mA$$" \
		$(PINOUT_BAD_2_1)/check_2_0.log

# Spare-cell map of 2.1 and its picture, written in a make call of 2.1
spare-cells-2.1:
	$(REV2_1_MAKE) spare-cells-2.1-files

spare-cells-2.1-files: $(SPARE_DOC_2_1) $(SPARE_PICTURE_2_1)

$(SPARE_DOC_2_1) $(BUILD)/docs/spare_sets_2_1.json &: $(ROUTED_DEF) scripts/spare_cells.py scripts/layout_db.py
	test "$(LAYOUT_VARIANT)" = rev2_1
	mkdir -p $(BUILD)/docs
	$(OPENROAD) -python -exit scripts/spare_cells.py --def $(ROUTED_DEF) --own 2.1 --out $(SPARE_DOC_2_1) \
		--image images/spare_cells_2_1.png --geometry $(BUILD)/docs/spare_sets_2_1.json > $(BUILD)/docs/spare_cells.log 2>&1 \
		|| (tail -n 5 $(BUILD)/docs/spare_cells.log; exit 1)
	grep '^spare_cells:' $(BUILD)/docs/spare_cells.log

$(SPARE_PICTURE_2_1): $(BUILD)/docs/spare_sets_2_1.json scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --geometry $< --image $@ \
		--comment "Generated by scripts/spare_picture.py from the routed layout of revision 2.1 (make spare-cells-2.1)"
