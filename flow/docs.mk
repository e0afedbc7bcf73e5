# Documents written from the routed layout

DOCS_DIR := build/docs
PINOUT := doc/pinout.rst

.PHONY: docs pinout pinout-check pinout-check-bad

docs: pinout

pinout: $(PINOUT)

$(PINOUT): $(ROUTED_DEF) $(SCAN_CHAINS) scripts/pinout.py scripts/layout_db.py
	mkdir -p $(DOCS_DIR)
	$(OPENROAD) -python -exit scripts/pinout.py --def $(ROUTED_DEF) --chains $(SCAN_CHAINS) --out $@ \
		> $(DOCS_DIR)/pinout.log 2>&1 || (tail -n 5 $(DOCS_DIR)/pinout.log; exit 1)
	grep '^pinout:' $(DOCS_DIR)/pinout.log

# Pinout against the pin table of the interface specification and the floorplan's ring plan
pinout-check:
	$(PYTHON) scripts/pinout_check.py --pinout $(PINOUT) --interface doc/interface.rst --floorplan doc/floorplan.rst

# A copy with cmd_data[3] and cmd_data[4] swapped, spi_miso made an input and rsp_data[1] without its MBIST use
pinout-check-bad:
	mkdir -p $(DOCS_DIR)/bad
	sed -e 's/``cmd_data\[3\]``/SWAP/; s/``cmd_data\[4\]``/``cmd_data[3]``/; s/SWAP/``cmd_data[4]``/' \
		-e 's/scan out, chain 1; MBIST fail/scan out, chain 1/' $(PINOUT) \
		| awk '/``spi_miso``/ { print; getline; sub(/- out/, "- in") } { print }' > $(DOCS_DIR)/bad/pinout.rst
	! $(PYTHON) scripts/pinout_check.py --pinout $(DOCS_DIR)/bad/pinout.rst --interface doc/interface.rst \
		--floorplan doc/floorplan.rst > $(DOCS_DIR)/bad/pinout.log 2>&1
	grep "FAIL  directions as the pin table: spi_miso: in, table out" $(DOCS_DIR)/bad/pinout.log
	grep "FAIL  MBIST pins as the pin table: rsp_data\[1\] missing" $(DOCS_DIR)/bad/pinout.log
	grep "FAIL  west side in the ring plan's order" $(DOCS_DIR)/bad/pinout.log
