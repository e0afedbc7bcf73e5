# Revision 1.1 of amasya_chip: a metal-only change on the routed 1.0 layout
#
# Release 1.0 builds unchanged from rtl/ and the flow above. Revision 1.1 is
# the 1.0 RTL with the patches in eco/, applied to a copy under build/eco,
# and its layout is the routed 1.0 database with the spare cells rewired.

ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RELEASE_RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/amasya_chip.v
ECO_SIGNOFF_CONFIG := signoff/amasya_1_1.toml
ECO_SIGNOFF_OUT := build/signoff/amasya_1_1

# The layout of 1.1 and what is made from it
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_EDITS := $(ECO_PATCH_DIR)/edits.txt
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_ROUTED_DEF := $(ECO_ROUTE_DIR)/amasya_eco.def
ECO_ROUTED_ODB := $(ECO_ROUTE_DIR)/amasya_eco.odb
ECO_ROUTED_NETLIST := $(ECO_ROUTE_DIR)/amasya_eco.v
ECO_SCAN_CHAINS := $(ECO_ROUTE_DIR)/scan_chains.txt
ECO_GDS_DIR := $(ECO_DIR)/gds
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/amasya_chip.gds
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

.PHONY: eco-rtl eco-synth eco-bench-sim

# RTL of 1.1: a fresh copy of the 1.0 RTL with every patch applied in order
eco-rtl: $(ECO_DIR)/rtl.stamp

$(ECO_DIR)/rtl.stamp: $(RELEASE_RTL) $(ECO_PATCHES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RELEASE_RTL) $(ECO_RTL_DIR)
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO_DIR)/rtl.stamp

# Synthesis of 1.1 with the 1.0 script and constraints
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/rtl.stamp $(CONSTRAINTS) $(SYNTH_SCRIPT)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call SYNTHESIZE_INTO,$(ECO_SYNTH_DIR)) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

# Every run of the 1.1 testbench in the simulator, outside CI
eco-bench-sim: $(ECO_DIR)/rtl.stamp
	$(PYTHON) tb/run_bench.py --design eco/design.json --threads $(THREADS) \
		-- $(call SIMULATE,$(ECO_DIR)/tb/files.f,amasya_tb,1)

.PHONY: eco-patch eco-layout

# Edit list: the changed registers' cones against the routed 1.0 layout,
# mapped onto its free spare cells. Any edit list of that form can be given
# to the stages below as ECO_EDITS.
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

eco-patch: $(ECO_PATCH_DIR)/edits.txt

$(ECO_PATCH_DIR)/edits.txt: $(ECO_SYNTH_NETLIST) $(ROUTED_NETLIST) $(ROUTED_DEF) $(SCAN_CHAINS) \
		scripts/eco_patch.py scripts/eco_splice.py
	mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) scripts/eco_patch.py --layout-netlist $(ROUTED_NETLIST) --layout-def $(ROUTED_DEF) \
		--new-netlist $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) --scan-chains $(SCAN_CHAINS) \
		--cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		--work $(ECO_PATCH_DIR) --edits $@ > $(ECO_PATCH_DIR)/patch.log 2>&1 \
		|| (tail -n 20 $(ECO_PATCH_DIR)/patch.log; exit 1)
	grep '^eco_patch:' $(ECO_PATCH_DIR)/patch.log

# Layout of 1.1: the edits on the routed 1.0 database, the touched nets routed
# on Metal2 to Metal4 around every other wire, and their routes spliced back
ECO_LAYERS := Metal2-Metal4

eco-layout: $(ECO_ROUTED_DEF) $(ECO_ROUTED_NETLIST) $(ECO_SCAN_CHAINS)

$(ECO_ROUTE_DIR)/1_edited.odb $(ECO_ROUTE_DIR)/1_edited.def $(ECO_ROUTE_DIR)/touched_nets.txt &: \
		$(ECO_EDITS) $(ROUTE_DIR)/amasya_routed.odb flow/eco_apply.tcl
	mkdir -p $(ECO_ROUTE_DIR)
	BASE=$(ROUTE_DIR)/amasya_routed.odb EDITS=$(ECO_EDITS) RESULTS=$(ECO_ROUTE_DIR) THREADS=$(THREADS) \
		$(PNR) -exit flow/eco_apply.tcl > $(ECO_ROUTE_DIR)/apply.log 2>&1 || (tail -n 20 $(ECO_ROUTE_DIR)/apply.log; exit 1)
	grep '^eco_apply:' $(ECO_ROUTE_DIR)/apply.log

$(ECO_ROUTE_DIR)/2_scratch.def: $(ECO_ROUTE_DIR)/1_edited.odb flow/eco_route.tcl
	RESULTS=$(ECO_ROUTE_DIR) ECO_LAYERS=$(ECO_LAYERS) THREADS=$(THREADS) \
		$(PNR) -exit flow/eco_route.tcl > $(ECO_ROUTE_DIR)/route.log 2>&1 || (tail -n 20 $(ECO_ROUTE_DIR)/route.log; exit 1)
	grep '^eco_route:' $(ECO_ROUTE_DIR)/route.log

$(ECO_ROUTED_DEF): $(ECO_ROUTE_DIR)/2_scratch.def $(ECO_ROUTE_DIR)/1_edited.def scripts/eco_splice.py
	$(PYTHON) scripts/eco_splice.py --edited $(ECO_ROUTE_DIR)/1_edited.def --scratch $< \
		--touched $(ECO_ROUTE_DIR)/touched_nets.txt --out $@

$(ECO_ROUTED_ODB) $(ECO_ROUTED_NETLIST) &: $(ECO_ROUTED_DEF) flow/eco_views.tcl
	RESULTS=$(ECO_ROUTE_DIR) THREADS=$(THREADS) $(PNR) -exit flow/eco_views.tcl \
		> $(ECO_ROUTE_DIR)/views.log 2>&1 || (tail -n 20 $(ECO_ROUTE_DIR)/views.log; exit 1)
	grep '^eco_views:' $(ECO_ROUTE_DIR)/views.log

$(ECO_SCAN_CHAINS): $(SCAN_CHAINS) $(ECO_EDITS) scripts/eco_chains.py
	$(PYTHON) scripts/eco_chains.py --chains $(SCAN_CHAINS) --edits $(ECO_EDITS) --out $@

# Worst setup (slow corner) and hold (fast corner) through every cell the ECO
# took, in each mode, from a sign-off run of 1.1. A cell with no timed path in
# a mode is listed as untimed: in shift the functional inputs are disabled.
ECO_PATHS_DIR := $(ECO_DIR)/paths
ECO_PATH_CASES := $(foreach mode,func capture shift mbist,$(mode):slow_1p08V_125C $(mode):fast_1p32V_m40C)

.PHONY: eco-paths

eco-paths:
	mkdir -p $(ECO_PATHS_DIR)
	printf '%s\n' $(ECO_PATH_CASES) | xargs -P 4 -I CASE sh -c 'mode=$${1%%:*}; corner=$${1#*:}; \
	  SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) CORNER=$$corner MODE=$$mode EDITS=$(ECO_EDITS) \
	    REPORT=$(ECO_PATHS_DIR)/$${mode}_$$corner.rpt THREADS=2 \
	    $(OPENROAD) -exit -no_init scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1' sh CASE
	@for case in $(ECO_PATH_CASES); do \
	  mode=$${case%%:*}; corner=$${case#*:}; report=$(ECO_PATHS_DIR)/$${mode}_$$corner.rpt; \
	  awk -v name="$$mode $$corner" '/^cell .* slack / { if (worst == "" || $$5 < worst) { worst = $$5; cell = $$2 } } \
	    /^cell .* untimed$$/ { untimed++ } \
	    END { if (worst == "") { print "eco-paths: " name ": no timed path"; exit } \
	      printf "eco-paths: %s: worst %s ns through %s, %d cells untimed\n", name, worst, cell, untimed }' $$report; \
	done

# Whole sign-off of 1.1: its netlist, layout, final GDS with the mask list and
# hand-off views with the scan patterns, then the sign-off command, the own
# checks, the views read back, the pinout and the timing through the cells
# taken, while the patterns are checked beside them. As for 1.0, only SIGNOFF
# PASS with every check passing succeeds.
.PHONY: eco-signoff eco-signoff-checks

eco-signoff:
	$(MAKE) eco-synth
	$(MAKE) eco-layout
	$(MAKE) eco-final
	$(MAKE) -j2 eco-handoff
	$(MAKE) --no-print-directory -j2 eco-signoff-checks atpg-checks-1.1

eco-signoff-checks:
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT)); status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) --record -j $(THREADS) 2>&1 | tee $(ECO_SIGNOFF_OUT).log; \
	tail -n 1 $(ECO_SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || status=1; \
	for check in eco-own-checks eco-handoff-check eco-pinout-check eco-paths; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; status=1; }; \
	done; \
	exit $$status
