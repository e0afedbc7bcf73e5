# Final GDS of amasya_chip: stream, seal ring and fill, with the kit's checks

GDS_DIR := $(BUILD)/gds
FINAL_DIR := $(BUILD)/final
FINAL_DEF ?= $(or $(ROUTED_DEF),$(BUILD)/route/amasya_routed.def)
FINAL_GDS := $(FINAL_DIR)/amasya_chip.gds
MERGED_GDS := $(GDS_DIR)/amasya_chip.gds
SEAL_RING := $(GDS_DIR)/sealring.gds

PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
KIT_DRC := $(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py
KIT_LVS := $(PYTHON_EXE) $(KIT_KLAYOUT)/tech/lvs/run_lvs.py
DRC_PROCESSES := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

.PHONY: final gds seal_ring final-picture final-density final-drc final-lvs final-lvs-cells

final: $(FINAL_GDS) $(FINAL_DIR)/amasya_chip.png

gds: $(MERGED_GDS)

seal_ring: $(SEAL_RING)

# Seal ring on the die's edge. The kit's PCell takes its width along y, so
# the generator gets the die's height as its width.
$(SEAL_RING): $(FINAL_DEF)
	mkdir -p $(GDS_DIR)
	set -- $$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' $<); \
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$$2 -rd height=$$1 -rd output=$(abspath $@) > $(GDS_DIR)/sealring.log 2>&1 \
		|| (tail -n 20 $(GDS_DIR)/sealring.log; exit 1)

# Routed layout with the layouts of cells, macros, pads and bond pads:
# $(call MERGE_GDS,routed DEF,GDS,folder of the log)
define MERGE_GDS
$(PYTHON_EXE) scripts/gds_merge.py --def $(1) --top amasya_chip --seal $(SEAL_RING) \
	--map $(PLATFORM_DIR)/sg13g2.map --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	--lef $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	--gds $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
	--macro-views $(SRAM_VIEWS) --out $(2) > $(3)/merge.log 2>&1 \
	|| (tail -n 20 $(3)/merge.log; exit 1)
grep '^gds_merge:' $(3)/merge.log
endef

$(MERGED_GDS): $(FINAL_DEF) $(SEAL_RING) scripts/gds_merge.py
	$(call MERGE_GDS,$<,$@,$(GDS_DIR))

# Density fill: $(call FILL_GDS,merged GDS,final GDS,folder of the log,further options)
define FILL_GDS
mkdir -p $(3)
$(PYTHON_EXE) scripts/fill.py --gds $(1) --top amasya_chip --out $(2) --threads $(THREADS) $(4) \
	> $(3)/fill.log 2>&1 || (tail -n 20 $(3)/fill.log; exit 1)
cat $(3)/fill.log
endef

$(FINAL_GDS): $(MERGED_GDS) scripts/fill.py
	$(call FILL_GDS,$<,$@,$(FINAL_DIR))

final-picture: $(FINAL_DIR)/amasya_chip.png

$(FINAL_DIR)/amasya_chip.png: $(FINAL_GDS) scripts/gds_picture.py
	$(KIT_KLAYOUT_RUN) -r scripts/gds_picture.py -rd gds=$< -rd image=$@ -rd width=1000 \
		> $(FINAL_DIR)/picture.log 2>&1 || (tail -n 20 $(FINAL_DIR)/picture.log; exit 1)

# The kit's density rules alone
final-density: $(FINAL_GDS)
	rm -rf $(FINAL_DIR)/density
	$(KIT_DRC) --path=$< --topcell=amasya_chip --run_dir=$(FINAL_DIR)/density --density_only \
		--density_thr=$(THREADS) > $(FINAL_DIR)/density.log 2>&1; \
	status=$$?; grep -h 'Density %' $(FINAL_DIR)/density/*.log | sed 's/.*: //'; exit $$status

# The kit's DRC, for information: sign-off runs its own. Counts by rule are
# written beside the run. The density thread count is the one thread setting
# that the kit's script passes to every part, so it holds each of the
# processes to one thread.
# $(call KIT_DRC_RUN,GDS,folder of the run)
define KIT_DRC_RUN
rm -rf $(2)/drc
start=$$(date +%s); \
$(KIT_DRC) --path=$(1) --topcell=amasya_chip --run_dir=$(2)/drc --mp=$(DRC_PROCESSES) --density_thr=1 \
	> $(2)/drc.log 2>&1; \
status=$$?; echo "$@: exit $$status in $$(( $$(date +%s) - start )) s"; \
$(PYTHON_EXE) scripts/rdb_counts.py $(2)/drc/*.lyrdb | tee $(2)/drc_counts.txt; \
exit $$status
endef

final-drc: $(FINAL_GDS)
	$(call KIT_DRC_RUN,$<,$(FINAL_DIR))

# CDL of the routed layout, with a bond pad that is metal alone. The pads come
# from the kit's CDL, the one pad netlist with their substrate taps. The kit's
# SPICE netlist calls every transistor, diode and resistor as a subcircuit,
# which the LVS netlist reader keeps as empty black boxes, so each pad reads
# as empty and is purged. Two forms of the CDL are rewritten for the reader:
# the poly resistor's cell name res_rppd becomes its device name rppd, and
# the taps, called as a subcircuit ptap1, become ptap1 resistors.
PAD_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl
MACROS_OF = $(shell grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' $(1) | sort -u)
DESIGN_MACROS = $(call MACROS_OF,$(FINAL_DEF))

# $(call WRITE_CDL,routed DEF,folder of the CDL)
define WRITE_CDL
mkdir -p $(2)
printf '.SUBCKT bondpad_70x70 pad\n.ENDS\n' > $(2)/bondpad_70x70.cdl
sed -E -e 's/\$$\[res_rppd\]/$$[rppd]/' -e 's|^X([^ ]+) ([^ ]+) ([^ ]+) / ptap1 |R\1 \2 \3 ptap1 |' \
	$(PAD_CDL) > $(2)/sg13g2_io.cdl
DEF=$(1) CDL=$(2)/amasya_chip.cdl MASTERS="$(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl $(2)/sg13g2_io.cdl \
	$(patsubst %,$(SRAM_VIEWS)/cdl/%.cdl,$(call MACROS_OF,$(1))) \
	$(2)/bondpad_70x70.cdl" \
	$(OPENROAD) -exit flow/final_cdl.tcl > $(2)/cdl.log 2>&1 || (tail -n 20 $(2)/cdl.log; exit 1)
grep '^final_cdl:' $(2)/cdl.log
endef

$(FINAL_DIR)/amasya_chip.cdl: $(FINAL_DEF) flow/final_cdl.tcl
	$(call WRITE_CDL,$<,$(FINAL_DIR))

# The kit's LVS, for information as well. Its script exits 0 on netlists that
# don't match, and reports PASS when KLayout itself fails, so only a PASS
# with no error line passes here. The dual-port memory's input flop draws its
# supply label VDD! on two pieces that only the memory joins, so the pieces
# are joined by name in every cell.
KIT_LVS_OPTIONS := --run_mode=deep '--implicit_nets=VDD!'

# $(call KIT_LVS_RUN,GDS,folder of the CDL and the run)
define KIT_LVS_RUN
rm -rf $(2)/lvs
start=$$(date +%s); \
$(KIT_LVS) --layout=$(1) --netlist=$(2)/amasya_chip.cdl --topcell=amasya_chip \
	--run_dir=$(2)/lvs $(KIT_LVS_OPTIONS) > $(2)/lvs.log 2>&1; \
status=$$?; echo "$@: exit $$status in $$(( $$(date +%s) - start )) s"; \
grep -E 'Status|Outcome|ERROR' $(2)/lvs.log | tail -n 5; \
grep -Eq '\| Status +\| PASS ' $(2)/lvs.log && ! grep -q '| ERROR ' $(2)/lvs.log || status=1; \
exit $$status
endef

final-lvs: $(FINAL_GDS) $(FINAL_DIR)/amasya_chip.cdl
	$(call KIT_LVS_RUN,$<,$(FINAL_DIR))

# The kit's LVS on the kit's cells alone, a few minutes in all: each memory
# of the design on its own GDS against its own CDL, and each pad master of
# the ring on the pad library's GDS against the rewritten pad CDL.
LVS_CELLS_DIR := $(FINAL_DIR)/lvs_cells
PAD_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds
RING_MASTERS = $(shell grep -o 'sg13g2_\(IOPad[A-Za-z0-9]*\|Corner\|Filler[0-9]*\)' $(FINAL_DEF) | sort -u)

final-lvs-cells: $(FINAL_DIR)/amasya_chip.cdl
	rm -rf $(LVS_CELLS_DIR)
	mkdir -p $(LVS_CELLS_DIR)
	status=0; \
	for job in $(foreach macro,$(DESIGN_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds:$(SRAM_VIEWS)/cdl/$(macro).cdl:$(macro)) \
			$(foreach pad,$(RING_MASTERS),$(PAD_GDS):$(FINAL_DIR)/sg13g2_io.cdl:$(pad)); do \
		set -- $$(echo $$job | tr : ' '); \
		$(KIT_LVS) --layout=$$1 --netlist=$$2 --topcell=$$3 --run_dir=$(LVS_CELLS_DIR)/$$3 $(KIT_LVS_OPTIONS) \
			> $(LVS_CELLS_DIR)/$$3.log 2>&1; \
		if grep -Eq '\| Status +\| PASS ' $(LVS_CELLS_DIR)/$$3.log && ! grep -q '| ERROR ' $(LVS_CELLS_DIR)/$$3.log; then \
			echo "final-lvs-cells: $$3 match"; \
		else \
			echo "final-lvs-cells: $$3 no match"; status=1; \
		fi; \
	done; \
	exit $$status
