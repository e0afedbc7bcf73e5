# Placement of amasya_chip, with scan replacement and stitching

PLACE_DIR := $(BUILD)/place
PLACE_GRID ?= $(BUILD)/pdn/pdn.odb
PLACE_SCRIPTS := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS)

.PHONY: place place-picture place-early

place: $(PLACE_DIR)/amasya_placed.def

$(PLACE_DIR)/amasya_placed.def $(PLACE_DIR)/amasya_placed.v $(PLACE_DIR)/scan_chains.txt &: \
		$(PLACE_GRID) $(PLACE_SCRIPTS) $(CONSTRAINTS)
	mkdir -p $(PLACE_DIR)
	PDN=$(PLACE_GRID) RESULTS=$(PLACE_DIR) THREADS=$(THREADS) $(PNR) -exit flow/place.tcl \
		> $(PLACE_DIR)/place.log 2>&1 || (tail -n 30 $(PLACE_DIR)/place.log; exit 1)
	grep -E '^(place|scan_swap|scan_stitch):|GPL-1019|^worst slack|^tns' $(PLACE_DIR)/place.log

# Picture of the placed core
place-picture: $(PLACE_DIR)/amasya_placed.def
	QT_QPA_PLATFORM=offscreen HIDE_SUPPLY=1 DEF=$< IMAGE=$(PLACE_DIR)/amasya_placed.png \
		openroad -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# Constraints of every mode on the placed design
place-early: $(PLACE_DIR)/amasya_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(PLACE_DIR)/early -j $(THREADS)
