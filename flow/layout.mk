# Layout stages of amasya_chip: floorplan and power grid, then placement

FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR := $(BUILD)/pdn
LAYOUT_SETTINGS := flow/settings.tcl $(if $(LAYOUT_VARIANT),flow/settings_$(LAYOUT_VARIANT).tcl)

OPENROAD ?= openroad

.PHONY: floorplan pdn floorplan-picture floorplan-early floorplan-check check_floorplan

# Floorplan: L-shaped core, pad ring and macros
floorplan: $(FLOORPLAN_DIR)/floorplan.def

$(FLOORPLAN_DIR)/floorplan.odb $(FLOORPLAN_DIR)/floorplan.def &: \
		$(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SETTINGS)
	mkdir -p $(FLOORPLAN_DIR)
	NETLIST=$(SYNTH_NETLIST) RESULTS=$(FLOORPLAN_DIR) THREADS=$(THREADS) $(PNR) -exit flow/floorplan.tcl \
		> $(FLOORPLAN_DIR)/floorplan.log 2>&1 || (tail -n 30 $(FLOORPLAN_DIR)/floorplan.log; exit 1)
	grep '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log

# Power grid
pdn: $(PDN_DIR)/pdn.def

$(PDN_DIR)/pdn.odb $(PDN_DIR)/pdn.def &: $(FLOORPLAN_DIR)/floorplan.odb flow/pdn.tcl flow/rail_gaps.tcl \
		flow/stage_procs.tcl $(LAYOUT_SETTINGS)
	mkdir -p $(PDN_DIR)
	FLOORPLAN=$< RESULTS=$(PDN_DIR) THREADS=$(THREADS) $(PNR) -exit flow/pdn.tcl \
		> $(PDN_DIR)/pdn.log 2>&1 || (tail -n 30 $(PDN_DIR)/pdn.log; exit 1)
	grep -E 'PSM-0040|^rail_gaps:' $(PDN_DIR)/pdn.log

# Picture of the floorplan with its grid
floorplan-picture: $(PDN_DIR)/pdn.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(FLOORPLAN_DIR)/floorplan.png \
		$(OPENROAD) -exit flow/picture.tcl > $(FLOORPLAN_DIR)/picture.log 2>&1

# Constraints and taps of every mode on the floorplan
floorplan-early: $(PDN_DIR)/pdn.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOORPLAN_DIR)/early -j $(THREADS)

# Floorplan targets on the floorplan with its grid, and on the placed design
floorplan-check: $(PDN_DIR)/pdn.def $(FLOORPLAN_DIR)/floorplan.def
	$(OPENROAD) -python -exit scripts/floorplan_check.py --def $< --floorplan $(FLOORPLAN_DIR)/floorplan.def \
		--chains $(PLACE_DIR)/scan_chains.txt $(FLOORPLAN_CHECK_OPTIONS)

include flow/place.mk
include flow/route.mk
include flow/finish.mk
include flow/handoff.mk
PLACED_DEF := $(PLACE_DIR)/amasya_placed.def

check_floorplan: $(PLACED_DEF) $(FLOORPLAN_DIR)/floorplan.def
	$(OPENROAD) -python -exit scripts/floorplan_check.py --def $< --floorplan $(FLOORPLAN_DIR)/floorplan.def \
		--chains $(PLACE_DIR)/scan_chains.txt $(FLOORPLAN_CHECK_OPTIONS)
