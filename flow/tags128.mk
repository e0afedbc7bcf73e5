# Revision 2.0, the 128-tag part: the same flow in a build folder of its own

TAGS128_BUILD := build/tags128
TAGS128_MAKE = $(MAKE) --no-print-directory BUILD=$(TAGS128_BUILD) TAGS=128 DESIGN=tags128/design.json \
	SIGNOFF_CONFIG=signoff/amasya_tags128.toml SIGNOFF_OUT=build/signoff/amasya_tags128 LAYOUT_VARIANT=tags128 \
	COMMITTED_VIEWS=views/rev2_0 HANDOFF_PATTERNS=build/atpg/rev2_0 FLOORPLAN_CHECK_OPTIONS=--command-pads-west-half

# The layout scripts read the variant's settings from the environment
export LAYOUT_VARIANT

# The checks of 2.0 beside its sign-off run
TAGS128_LEVEL_CHECKS := atpg-checks-2.0

# Any target of the flow for 2.0: make tags128-place, tags128-route, ...
tags128-%:
	$(TAGS128_MAKE) $*

# Whole sign-off of 2.0, as make signoff runs it after 1.0 and 1.1
.PHONY: signoff-2.0
# The pinout checks come after the level's checks, one after the other: they
# write the pinout from the routed layout, which must not be rebuilt beside
# the scan pattern checks.
signoff-2.0:
	@status=0; \
	$(TAGS128_MAKE) signoff-level LEVEL_CHECKS="$(TAGS128_LEVEL_CHECKS)" || status=1; \
	$(MAKE) --no-print-directory pinout-check-2.0 || status=1; \
	$(MAKE) --no-print-directory pinout-check-bad-2.0 || status=1; \
	exit $$status

# CI steps of 2.0: synthesis with equivalence, then the flow through global
# placement with the early sign-off and the floorplan check
TAGS128_CI_MAKE = $(TAGS128_MAKE) CI_DIR=build/ci_tags128

.PHONY: test-tags128-synth test-tags128-equiv-synth test-tags128-place test-tags128-early-place \
	test-tags128-floorplan

test-tags128-synth test-tags128-equiv-synth test-tags128-place test-tags128-early-place test-tags128-floorplan: \
		test-tags128-%:
	$(TAGS128_CI_MAKE) test-$*

# The 64-tag ring, whose north row runs past the die's middle, must fail the
# west-half item that 2.0 is held to
.PHONY: floorplan-west-half-bad
floorplan-west-half-bad:
	mkdir -p $(SIGNOFF_WORK)/bad
	! $(OPENROAD) -python -exit scripts/floorplan_check.py --def build/route/amasya_routed.def \
		--floorplan build/floorplan/floorplan.def --chains build/place/scan_chains.txt --command-pads-west-half \
		> $(SIGNOFF_WORK)/bad/west_half.log 2>&1
	grep 'FAIL  north command pads in the west half of the die: pad_cmd_data_29' $(SIGNOFF_WORK)/bad/west_half.log
