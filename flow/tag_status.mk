# The testbench's TAG_STATUS sweep (the tags run) on designs that must fail
# it: the 64-tag RTL of 1.0 and the 128-tag RTL of 2.0 with the scoreboard's
# head tag output taken straight from its head register, which advances one
# cycle before the parser's in-flight count falls. Exactly one read of each
# sweep must break head = E - F mod TAGS.
TAG_STATUS_BAD_DIR := build/tag_status_bad
TAG_STATUS_MENDED := assign head_tag = retire_valid ? retire_tag : head;

.PHONY: tag-status-bad test-tag-status

# $(call TAG_STATUS_BAD,NAME,RTL FILES,RTL FOLDER,DESIGN FILE)
define TAG_STATUS_BAD
mkdir -p $(TAG_STATUS_BAD_DIR)/$(1)/rtl
cp $(2) $(TAG_STATUS_BAD_DIR)/$(1)/rtl
sed -i 's/^  $(TAG_STATUS_MENDED)$$/  assign head_tag = head;/' $(TAG_STATUS_BAD_DIR)/$(1)/rtl/amasya_scoreboard.sv
test $$(grep -c '^  assign head_tag = head;$$' $(TAG_STATUS_BAD_DIR)/$(1)/rtl/amasya_scoreboard.sv) -eq 1
sed 's#"$(3)/#"$(TAG_STATUS_BAD_DIR)/$(1)/rtl/#' $(4) > $(TAG_STATUS_BAD_DIR)/$(1)/design.json
! $(PYTHON) tb/run_bench.py --design $(TAG_STATUS_BAD_DIR)/$(1)/design.json --only tags \
	--threads $(THREADS) > $(TAG_STATUS_BAD_DIR)/$(1).log 2>&1
endef

tag-status-bad: $(TAGS128_DIR)/rtl.stamp
	rm -rf $(TAG_STATUS_BAD_DIR)
	$(call TAG_STATUS_BAD,tags64,$(RELEASE_RTL),rtl,design.json)
	$(call TAG_STATUS_BAD,tags128,$(TAGS128_RTL),$(TAGS128_RTL_DIR),tags128/design.json)
	for tags in 64 128; do \
	  test $$(grep -c "error at .*: TAG_STATUS reads .* and head is not E - F mod $$tags$$" \
	    $(TAG_STATUS_BAD_DIR)/tags$$tags/tb/run.*.log) -eq 1 || exit 1; \
	  grep '^FAIL .* test=tags,seed=1' $(TAG_STATUS_BAD_DIR)/tags$$tags.log || exit 1; \
	done

# CI: the sweep fails on both designs
test-tag-status: tag-status-bad
