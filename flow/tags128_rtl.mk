# Revision 2.0 of amasya_chip: the 1.0 RTL with the patches of revision 1.1
# and then those of 2.0 (TAGS = 128, its ID), applied to a copy under
# build/tags128, and the checks of its function

TAGS128_DIR := build/tags128
TAGS128_RTL_DIR := $(TAGS128_DIR)/rtl
TAGS128_CI_DIR := build/ci_tags128
TAGS128_SIGNOFF_CONFIG := signoff/amasya_tags128.toml

# From the release's files, since a make for 2.0 sets DESIGN and with it RTL
TAGS128_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard tags128/*.patch))
TAGS128_RTL := $(patsubst rtl/%,$(TAGS128_RTL_DIR)/%,$(RELEASE_RTL))

.PHONY: tags128-rtl tags128-bench-sim test-tags128-bench

tags128-rtl: $(TAGS128_DIR)/rtl.stamp

# A copy of the release's RTL with patches applied in order, in a folder
# that the patches name as a/ and b/: $(call PATCHED_RTL,FOLDER,PATCHES)
define PATCHED_RTL
rm -rf $(1)/rtl
mkdir -p $(1)/rtl
cp $(RELEASE_RTL) $(1)/rtl
cat $(2) | patch --no-backup-if-mismatch -s -p1 -d $(1)
touch $(1)/rtl.stamp
endef

$(TAGS128_DIR)/rtl.stamp: $(RELEASE_RTL) $(TAGS128_PATCHES)
	$(call PATCHED_RTL,$(TAGS128_DIR),$(TAGS128_PATCHES))

$(TAGS128_RTL): $(TAGS128_DIR)/rtl.stamp

# Every run of the 2.0 testbench in the simulator, outside CI
tags128-bench-sim: $(TAGS128_DIR)/rtl.stamp
	$(PYTHON) tb/run_bench.py --design tags128/design.json --threads $(THREADS) \
		-- $(call SIMULATE,$(TAGS128_DIR)/tb/files.f,amasya_tb,1)

# CI: the cases as the model writes them, then lock, design, bench, coverage
# and mutants of 2.0
test-tags128-bench: tags128-rtl
	$(PYTHON) model/generate_cases.py --check
	signoff run $(TAGS128_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
		--out $(TAGS128_CI_DIR)/signoff_bench -j $(THREADS)

# The bench's checks of TAGS on designs that must fail them: the 2.0 cases on
# the 64-tag RTL of 1.1, whose CONFIG lies below the cases' limit on commands
# in flight, and the 2.0 RTL with bit 6 of the retired tag lost, whose
# responses leave tag order after tag 63
TAGS128_BAD_DIR := $(TAGS128_DIR)/bad

.PHONY: tags128-bench-bad

tags128-bench-bad: $(TAGS128_DIR)/rtl.stamp eco-rtl
	rm -rf $(TAGS128_BAD_DIR)
	mkdir -p $(TAGS128_BAD_DIR)/tags64 $(TAGS128_BAD_DIR)/order/rtl
	sed 's/+revision=1.1/+revision=2.0/' eco/design.json > $(TAGS128_BAD_DIR)/tags64/design.json
	cp $(TAGS128_RTL) $(TAGS128_BAD_DIR)/order/rtl
	sed -i "s/retire_tag <= head;/retire_tag <= head \& 7'h3F;/" $(TAGS128_BAD_DIR)/order/rtl/amasya_scoreboard.sv
	grep -q "retire_tag <= head & 7'h3F;" $(TAGS128_BAD_DIR)/order/rtl/amasya_scoreboard.sv
	sed 's#$(TAGS128_RTL_DIR)/#$(TAGS128_BAD_DIR)/order/rtl/#' tags128/design.json > $(TAGS128_BAD_DIR)/order/design.json
	for variant in tags64 order; do \
	  ! $(PYTHON) tb/run_bench.py --design $(TAGS128_BAD_DIR)/$$variant/design.json --only tags \
	    --threads $(THREADS) > $(TAGS128_BAD_DIR)/$$variant.log 2>&1 || exit 1; \
	done
	grep 'error at .*: the case lets 111 commands be in flight, more than the 64 tags' $(TAGS128_BAD_DIR)/tags64.log
	grep 'error at .*: response for tag 0, expected tag 64 next in order of 128 tags' $(TAGS128_BAD_DIR)/order.log
