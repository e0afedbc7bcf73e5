# Revision 2.1, the 120 MHz grade of the 128-tag part: revision 2.0's RTL
# with its own ID and forwarded-clock pad, the same flow in a build folder of
# its own, the constraints of constraints/grade_2_1 and the layout settings of
# flow/settings_rev2_1.tcl over those of 2.0

REV2_1_BUILD := build/rev2_1
REV2_1_RTL_DIR := $(REV2_1_BUILD)/rtl
REV2_1_SIGNOFF_CONFIG := signoff/amasya_2_1.toml

# The patches of 1.1, of 2.0 and of 2.1, in that order, on the release's files
REV2_1_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard tags128/*.patch)) $(sort $(wildcard rev2_1/*.patch))
REV2_1_RTL := $(patsubst rtl/%,$(REV2_1_RTL_DIR)/%,$(RELEASE_RTL))

REV2_1_MAKE = $(MAKE) --no-print-directory BUILD=$(REV2_1_BUILD) TAGS=128 DESIGN=rev2_1/design.json \
	SIGNOFF_CONFIG=$(REV2_1_SIGNOFF_CONFIG) SIGNOFF_OUT=build/signoff/amasya_2_1 LAYOUT_VARIANT=rev2_1 \
	LAYOUT_SETTINGS="flow/settings.tcl flow/settings_tags128.tcl flow/settings_rev2_1.tcl" \
	CONSTRAINTS_DIR=constraints/grade_2_1 COMMITTED_VIEWS=views/rev2_1 HANDOFF_PATTERNS=build/atpg/rev2_1 \
	FLOORPLAN_CHECK_OPTIONS="--command-pads-west-half --given-core"

.PHONY: rev2_1-rtl

rev2_1-rtl: $(REV2_1_BUILD)/rtl.stamp

$(REV2_1_BUILD)/rtl.stamp: $(RELEASE_RTL) $(REV2_1_PATCHES)
	$(call PATCHED_RTL,$(REV2_1_BUILD),$(REV2_1_PATCHES))

$(REV2_1_RTL): $(REV2_1_BUILD)/rtl.stamp

# Any target of the flow for 2.1: make rev2_1-place, rev2_1-route, ...
rev2_1-%:
	$(REV2_1_MAKE) $*

# Baseline: the routed 2.0 layout timed at 120 MHz by sign-off, then every
# endpoint of each mode and corner counted by path class in sessions of our
# own on the same layout and parasitics
BASELINE_2_1_DIR := build/baseline_2_1
PATH_CLASS_MODES := func capture mbist shift
PATH_CLASS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: rev2_1-baseline

rev2_1-baseline:
	$(TAGS128_MAKE) route
	mkdir -p $(BASELINE_2_1_DIR)/classes
	-signoff run $(REV2_1_SIGNOFF_CONFIG) --only timing -D layout=$(TAGS128_BUILD)/route/amasya_routed.def --out $(BASELINE_2_1_DIR)/signoff -j $(THREADS) \
		> $(BASELINE_2_1_DIR)/signoff.log 2>&1
	grep -q '^figures: ' $(BASELINE_2_1_DIR)/signoff.log
	$(MAKE) --no-print-directory path-classes SIGNOFF_DIR=$(BASELINE_2_1_DIR)/signoff \
		CLASSES_DIR=$(BASELINE_2_1_DIR)/classes CONSTRAINTS_DIR=constraints/grade_2_1

# Path classes of a sign-off run, one session for each mode and corner, four
# at a time
.PHONY: path-classes
path-classes:
	mkdir -p $(CLASSES_DIR)
	printf '%s\n' $(foreach mode,$(PATH_CLASS_MODES),$(foreach corner,$(PATH_CLASS_CORNERS),$(mode):$(corner))) | \
	  xargs -P 4 -I {} sh -c 'mode=$${1%%:*}; corner=$${1#*:}; \
	    SIGNOFF_DIR=$(SIGNOFF_DIR) MODE=$$mode CORNER=$$corner THREADS=2 REPORT=$(CLASSES_DIR)/$${mode}_$$corner.txt \
	    $(OPENROAD) -exit -no_init scripts/path_classes.tcl > $(CLASSES_DIR)/$${mode}_$$corner.log 2>&1 || \
	    { echo "path-classes: $$mode at $$corner failed"; tail -n 5 $(CLASSES_DIR)/$${mode}_$$corner.log; exit 255; }' sh {}
	grep -h 'worst max\|worst min' $(CLASSES_DIR)/*.txt

# CI steps of 2.1: synthesis with equivalence, then the flow through global
# placement with the early sign-off and the floorplan check
REV2_1_CI_MAKE = $(REV2_1_MAKE) CI_DIR=build/ci_rev2_1

.PHONY: test-rev2_1-synth test-rev2_1-equiv-synth test-rev2_1-place test-rev2_1-early-place test-rev2_1-floorplan

test-rev2_1-synth test-rev2_1-equiv-synth test-rev2_1-place test-rev2_1-early-place test-rev2_1-floorplan: \
		test-rev2_1-%:
	$(REV2_1_CI_MAKE) test-$*
