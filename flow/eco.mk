# Revision 1.1 of amasya_chip: a metal-only change on the routed 1.0 layout
#
# Release 1.0 builds unchanged from rtl/ and the flow above. Revision 1.1 is
# the 1.0 RTL with the patches in eco/, applied to a copy under build/eco,
# and its layout is the routed 1.0 database with the spare cells rewired.

ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))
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

$(ECO_DIR)/rtl.stamp: $(RTL) $(ECO_PATCHES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL) $(ECO_RTL_DIR)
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
