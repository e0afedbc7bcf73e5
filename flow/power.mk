# Power by group on the workload, revisions 2.0 and 2.1, from the layout,
# parasitics and figures of each revision's sign-off run

POWER_GROUPS_DIR ?= build/power_groups
POWER_CORNER := typ_1p20V_25C
POWER_PAD_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

POWER_SIGNOFF_2.0 ?= build/signoff/amasya_tags128
POWER_DESIGN_2.0 := tags128/design.json
POWER_CONFIG_2.0 := signoff/amasya_tags128.toml
POWER_CONSTRAINTS_2.0 := constraints

POWER_SIGNOFF_2.1 ?= build/signoff/amasya_2_1
POWER_DESIGN_2.1 := rev2_1/design.json
POWER_CONFIG_2.1 := signoff/amasya_2_1.toml
POWER_CONSTRAINTS_2.1 := constraints/grade_2_1

# The window is the configuration's unless POWER_WINDOW_2.0 or _2.1 gives
# FROM:TO in ns, and the bench is this checkout's unless POWER_BENCH_ROOT
# names another, such as a clone of a release.
POWER_BENCH_ROOT ?= .

# The netlist runs in two states from a random start, as the chip powers up.
# In four states the context memory's output, which the workload never reads,
# stays unknown, and the unknowns that it sends downstream hide toggles.
POWER_SIM_OPTIONS := $(call SIMULATE_TWO_STATE,1,amasya_chip)

# One power session: $(call POWER_SESSION,SIGNOFF,CONSTRAINTS,SAIF,OUT) writes OUT/ and OUT.log
POWER_SESSION = SIGNOFF_DIR=$(1) CORNER=$(POWER_CORNER) CONSTRAINTS_DIR=$(2) SAIF=$(3) POWER_OUT=$(4) THREADS=2 \
	$(OPENROAD) -no_splash -no_init -exit scripts/power_groups.tcl > $(4).log 2>&1

.PHONY: power-groups-2.0 power-groups-2.1 power-groups-bad

# Activity of the workload on the routed netlist, the session on all views
# and the one on pad views without their I/O supply, then the tables
power-groups-2.0 power-groups-2.1: power-groups-%:
	rm -rf $(POWER_GROUPS_DIR)/$*
	mkdir -p $(POWER_GROUPS_DIR)/$*
	$(PYTHON) scripts/power_groups.py activity --design $(POWER_DESIGN_$*) --config $(POWER_CONFIG_$*) \
		--netlist $(POWER_SIGNOFF_$*)/layout/final.v --work $(POWER_GROUPS_DIR)/$*/activity \
		$(if $(POWER_WINDOW_$*),--window $(POWER_WINDOW_$*)) --bench-root $(POWER_BENCH_ROOT) --activity-options '$(SIMULATE_ACTIVITY)' \
		-- $(call SIMULATE,$(POWER_GROUPS_DIR)/$*/activity/files.f,amasya_tb,1) $(POWER_SIM_OPTIONS)
	$(PYTHON) scripts/power_groups.py pad-liberty --source $(POWER_PAD_LIBERTY) \
		--out $(POWER_GROUPS_DIR)/$*/core_side/sg13g2_io_core_side.lib
	printf '%s\n' session pads | xargs -P 2 -I {} sh -c 'if [ $$1 = pads ]; then \
	    export PAD_LIBERTY=$(POWER_GROUPS_DIR)/$*/core_side/sg13g2_io_core_side.lib; fi; \
	  $(call POWER_SESSION,$(POWER_SIGNOFF_$*),$(POWER_CONSTRAINTS_$*),$(POWER_GROUPS_DIR)/$*/activity/pins.saif,$(POWER_GROUPS_DIR)/$*/$$1) \
	    || { tail -n 5 $(POWER_GROUPS_DIR)/$*/$$1.log; exit 255; }' sh {}
	$(PYTHON) scripts/power_groups.py report --session $(POWER_GROUPS_DIR)/$*/session --pads $(POWER_GROUPS_DIR)/$*/pads \
		--signoff $(POWER_SIGNOFF_$*)/report.json --revision $* --corner $(POWER_CORNER) \
		--signoff-instances $(POWER_SIGNOFF_$*)/power/instances.tsv --netlist $(POWER_SIGNOFF_$*)/layout/final.v \
		--saif $(POWER_GROUPS_DIR)/$*/activity/pins.saif --out $(POWER_GROUPS_DIR)/$*/report.txt

# Bad inputs, each of which must stop its step with its own message and leave
# no table: a run folder without the typical parasitics, a session whose
# instance report has lost a value, and a window that the bench does not
# measure. They take the sessions of power-groups-2.0.
POWER_BAD := $(POWER_GROUPS_DIR)/bad
POWER_GOOD := $(POWER_GROUPS_DIR)/2.0

power-groups-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/signoff $(POWER_BAD)/session
	ln -s $(abspath $(POWER_SIGNOFF_2.0))/layout $(POWER_BAD)/signoff/layout
	! $(call POWER_SESSION,$(POWER_BAD)/signoff,$(POWER_CONSTRAINTS_2.0),$(POWER_GOOD)/activity/pins.saif,$(POWER_BAD)/no_parasitics)
	grep 'power_groups: missing input .*/signoff/parasitics/$(POWER_CORNER).spef' $(POWER_BAD)/no_parasitics.log
	test ! -e $(POWER_BAD)/no_parasitics/full.json
	cp $(POWER_GOOD)/session/* $(POWER_BAD)/session/
	sed -i '0,/"switching": /s/"switching": [0-9.e+-]*/"switching": ,/' $(POWER_BAD)/session/full.json
	! $(PYTHON) scripts/power_groups.py report --session $(POWER_BAD)/session --pads $(POWER_GOOD)/pads \
		--signoff $(POWER_SIGNOFF_2.0)/report.json --revision 2.0 --out $(POWER_BAD)/report.txt > $(POWER_BAD)/report.log 2>&1
	grep 'power_groups: unparsed power report .*/session/full.json' $(POWER_BAD)/report.log
	test ! -e $(POWER_BAD)/report.txt
	sed 's/^from_ns = .*/from_ns = 278215/' $(POWER_CONFIG_2.0) > $(POWER_BAD)/shifted.toml
	! $(PYTHON) scripts/power_groups.py activity --design $(POWER_DESIGN_2.0) --config $(POWER_BAD)/shifted.toml \
		--netlist $(POWER_SIGNOFF_2.0)/layout/final.v --work $(POWER_BAD)/activity --activity-options '$(SIMULATE_ACTIVITY)' \
		-- $(call SIMULATE,$(POWER_BAD)/activity/files.f,amasya_tb,1) $(POWER_SIM_OPTIONS) > $(POWER_BAD)/activity.log 2>&1
	grep 'power_groups: the bench measured 278205 to 290185 ns, and the configuration.s window is 278215 to 290185 ns' \
		$(POWER_BAD)/activity.log
	test ! -e $(POWER_BAD)/activity/pins.saif
