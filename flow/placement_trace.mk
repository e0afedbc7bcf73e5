# Trace of the placement of revision 2.1 between run b (bond pads against
# their pad cells) and the final layout (runs/layout_2_1.rst): b's floorplan
# and grid built again with a gap of 0, each grid given the other's bond pads
# or port pins, and the placement stage on each

TRACE_DIR := build/placement_trace
TRACE_THREADS := 4
TRACE_ENV := THREADS=$(TRACE_THREADS) LAYOUT_VARIANT=rev2_1 CONSTRAINTS_DIR=constraints/grade_2_1
TRACE_FINAL_GRID := $(REV2_1_BUILD)/pdn/pdn.odb
TRACE_GAP0 := $(TRACE_DIR)/gap0

# $(call TRACE_RUN,log,command): a layout command whose log shows on failure
TRACE_RUN = $(2) > $(1) 2>&1 || (tail -n 30 $(1); exit 1)

.PHONY: placement-trace

# The settings are found beside the flow's scripts, so the gap of 0 runs on a
# copy of them with one settings file more.
# The netlist and the final grid are made by the flow of 2.1, in a make of its
# own, since a rule here for its files would override the flow's.
$(TRACE_GAP0)/pdn/pdn.odb: flow/floorplan.tcl flow/pdn.tcl flow/settings_rev2_1.tcl
	$(REV2_1_MAKE) $(REV2_1_BUILD)/synth/amasya_chip.v
	rm -rf $(TRACE_GAP0)
	mkdir -p $(TRACE_GAP0)/flow $(TRACE_GAP0)/floorplan $(TRACE_GAP0)/pdn
	cp flow/*.tcl $(TRACE_GAP0)/flow/
	printf 'source [file join [file dirname [info script]] settings_rev2_1.tcl]\nset bond_pad_gap_um 0.0\n' \
		> $(TRACE_GAP0)/flow/settings_gap0.tcl
	$(call TRACE_RUN,$(TRACE_GAP0)/floorplan/floorplan.log,NETLIST=$(REV2_1_BUILD)/synth/amasya_chip.v RESULTS=$(TRACE_GAP0)/floorplan \
		$(TRACE_ENV) LAYOUT_VARIANT=gap0 $(PNR) -exit $(TRACE_GAP0)/flow/floorplan.tcl)
	$(call TRACE_RUN,$(TRACE_GAP0)/pdn/pdn.log,FLOORPLAN=$(TRACE_GAP0)/floorplan/floorplan.odb \
		RESULTS=$(TRACE_GAP0)/pdn $(TRACE_ENV) LAYOUT_VARIANT=gap0 $(PNR) -exit $(TRACE_GAP0)/flow/pdn.tcl)

# Grids: b's, the final's, and each with parts of the other's
TRACE_GRIDS := b final b_final_both final_b_both b_final_pins b_final_bond
TRACE_BASE_b_final_both := b
TRACE_PARTS_b_final_both := bond pins
TRACE_BASE_final_b_both := final
TRACE_PARTS_final_b_both := bond pins
TRACE_BASE_b_final_pins := b
TRACE_PARTS_b_final_pins := pins
TRACE_BASE_b_final_bond := b
TRACE_PARTS_b_final_bond := bond
TRACE_OTHER_b := final
TRACE_OTHER_final := b

$(TRACE_DIR)/grids/b.odb: $(TRACE_GAP0)/pdn/pdn.odb
	mkdir -p $(@D)
	cp $< $@

$(TRACE_DIR)/grids/final.odb: flow/floorplan.tcl flow/pdn.tcl flow/settings_rev2_1.tcl
	$(REV2_1_MAKE) $(TRACE_FINAL_GRID)
	mkdir -p $(@D)
	cp $(TRACE_FINAL_GRID) $@

$(TRACE_DIR)/grids/%.txt: $(TRACE_DIR)/grids/%.odb scripts/layout_dump.tcl
	$(call TRACE_RUN,$(@:.txt=.dump.log),DB=$< OUT=$@ $(PNR) -exit scripts/layout_dump.tcl)

$(foreach grid,$(wordlist 3,6,$(TRACE_GRIDS)),$(eval $(TRACE_DIR)/grids/$(grid).odb: \
	$(TRACE_DIR)/grids/$(TRACE_BASE_$(grid)).odb \
	$(TRACE_DIR)/grids/$(TRACE_OTHER_$(TRACE_BASE_$(grid))).txt scripts/layout_transplant.tcl))

$(TRACE_DIR)/grids/%.odb:
	$(call TRACE_RUN,$(@:.odb=.log),BASE=$(word 1,$^) DONOR=$(word 2,$^) PARTS="$(TRACE_PARTS_$*)" OUT=$@ \
		$(PNR) -exit scripts/layout_transplant.tcl)
	grep '^transplant:' $(@:.odb=.log)

# Placement stage on each grid, and the first global placement without timing on b's and the final's
$(TRACE_DIR)/place_%/amasya_placed.def: $(TRACE_DIR)/grids/%.odb $(PLACE_SCRIPTS)
	mkdir -p $(@D)
	$(call TRACE_RUN,$(@D)/place.log,PDN=$< RESULTS=$(@D) $(TRACE_ENV) $(PNR) -exit flow/place.tcl)

$(TRACE_DIR)/plain_%.def: $(TRACE_DIR)/grids/%.odb scripts/placement_plain.tcl
	$(call TRACE_RUN,$(@:.def=.log),PDN=$< OUT=$@ $(TRACE_ENV) $(PNR) -exit scripts/placement_plain.tcl)

# Each placement beside b's and the final's
placement-trace: $(foreach grid,$(TRACE_GRIDS),$(TRACE_DIR)/place_$(grid)/amasya_placed.def) \
		$(TRACE_DIR)/plain_b.def $(TRACE_DIR)/plain_final.def
	@for grid in $(TRACE_GRIDS); do \
	  placed=$(TRACE_DIR)/place_$$grid/amasya_placed.def; \
	  echo "$$grid: placed DEF $$(sha256sum < $$placed | cut -c1-12), netlist $$(sha256sum < $${placed%.def}.v | cut -c1-12)"; \
	  for other in b final; do \
	    echo "  against $$other: $$($(PYTHON) scripts/def_compare.py $$placed $(TRACE_DIR)/place_$$other/amasya_placed.def)"; \
	  done; \
	done | tee $(TRACE_DIR)/summary.txt
	@echo "without timing: $$($(PYTHON) scripts/def_compare.py $(TRACE_DIR)/plain_b.def $(TRACE_DIR)/plain_final.def)" \
		| tee -a $(TRACE_DIR)/summary.txt
	@grep -h '^\[INFO GPL-1018\]' $(TRACE_DIR)/plain_b.log $(TRACE_DIR)/plain_final.log | tee -a $(TRACE_DIR)/summary.txt
