# Final GDS of revision 1.1: stream, fill of the ECO's metals, mask list

ECO_MERGED_GDS := $(ECO_GDS_DIR)/amasya_chip.gds
ECO_MASKS := $(ECO_FINAL_DIR)/masks.txt
ECO_REFILLS := Metal1 Metal2 Metal3 Metal4
ECO_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
ECO_BAD_DIR := $(ECO_FINAL_DIR)/bad

.PHONY: eco-gds eco-final eco-masks eco-masks-bad eco-final-drc eco-final-lvs

eco-gds: $(ECO_MERGED_GDS)

eco-final: $(ECO_FINAL_GDS) $(ECO_FINAL_DIR)/amasya_chip.png $(ECO_MASKS)

eco-masks: $(ECO_MASKS)

# Routed 1.1 layout with the 1.0 seal ring
$(ECO_MERGED_GDS): $(ECO_ROUTED_DEF) $(SEAL_RING) scripts/gds_merge.py
	mkdir -p $(ECO_GDS_DIR)
	$(call MERGE_GDS,$<,$@,$(ECO_GDS_DIR))

# Fresh fill on the metals that the ECO routes on. Every other layer's fill
# is copied from the 1.0 GDS rather than drawn again, so that those masks
# stay the 1.0 masks whatever has changed in the fill script or KLayout.
$(ECO_FINAL_GDS): $(ECO_MERGED_GDS) $(FINAL_GDS) scripts/fill.py
	$(call FILL_GDS,$<,$@,$(ECO_FINAL_DIR),--fill $(ECO_REFILLS) --keep-fill $(FINAL_GDS))

$(ECO_FINAL_DIR)/amasya_chip.png: $(ECO_FINAL_GDS) scripts/gds_picture.py
	$(KIT_KLAYOUT_RUN) -r scripts/gds_picture.py -rd gds=$< -rd image=$@ -rd width=1000 \
		> $(ECO_FINAL_DIR)/picture.log 2>&1 || (tail -n 20 $(ECO_FINAL_DIR)/picture.log; exit 1)

# Layer by layer XOR against the 1.0 GDS: every layer outside the ECO's
# metals and vias must come out unchanged. Via4 is held as well, because the
# ECO routes nothing on Metal5. The table of a failed run is kept in the log
# only, so that the next make runs the XOR again.
MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py --old $(FINAL_GDS) --top amasya_chip \
	--names $(KIT_KLAYOUT)/tech/sg13g2.lyp --may-change $(ECO_MASK_LAYERS) --threads $(THREADS)

$(ECO_MASKS): $(ECO_FINAL_GDS) $(FINAL_GDS) scripts/mask_list.py flow/eco_finish.mk
	$(MASK_LIST) --new $< --out $@ > $(ECO_FINAL_DIR)/masks.log 2>&1; \
	status=$$?; tail -n 5 $(ECO_FINAL_DIR)/masks.log; \
	test $$status -eq 0 || { rm -f $@; exit 1; }

# The mask list on a copy of the 1.1 GDS with one Activ box added outside
# the seal ring must fail.
eco-masks-bad: $(ECO_FINAL_GDS) scripts/mask_list.py
	mkdir -p $(ECO_BAD_DIR)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
		layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("amasya_chip"); \
		corner = top.bbox().p1; top.shapes(layout.layer(1, 0)).insert(db.Box(corner.x + 10000, corner.y + 10000, corner.x + 12000, corner.y + 12000)); \
		layout.write(sys.argv[2])' $< $(ECO_BAD_DIR)/amasya_chip.gds
	if $(MASK_LIST) --new $(ECO_BAD_DIR)/amasya_chip.gds --out $(ECO_BAD_DIR)/masks.txt \
			> $(ECO_BAD_DIR)/masks.log 2>&1; then \
		echo "eco-masks-bad: an added Activ box passed the mask list"; exit 1; \
	fi
	grep -F 'mask_list: FAIL, fixed layers changed: Activ.drawing 1/0' $(ECO_BAD_DIR)/masks.log

# The kit's DRC and LVS on the 1.1 GDS, for information. The kit's cells are
# those of 1.0, so final-lvs-cells covers both revisions.
eco-final-drc: $(ECO_FINAL_GDS)
	$(call KIT_DRC_RUN,$<,$(ECO_FINAL_DIR))

$(ECO_FINAL_DIR)/amasya_chip.cdl: $(ECO_ROUTED_DEF) flow/final_cdl.tcl
	$(call WRITE_CDL,$<,$(ECO_FINAL_DIR))

eco-final-lvs: $(ECO_FINAL_GDS) $(ECO_FINAL_DIR)/amasya_chip.cdl
	$(call KIT_LVS_RUN,$<,$(ECO_FINAL_DIR))
