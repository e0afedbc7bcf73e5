# Revision 2.0, the 128-tag part: the same flow in a build folder of its own

TAGS128_BUILD := build/tags128
TAGS128_MAKE = $(MAKE) --no-print-directory BUILD=$(TAGS128_BUILD) TAGS=128 DESIGN=tags128/design.json \
	SIGNOFF_CONFIG=signoff/amasya_tags128.toml SIGNOFF_OUT=build/signoff/amasya_tags128 LAYOUT_VARIANT=tags128

# The layout scripts read the variant's settings from the environment
export LAYOUT_VARIANT

# Any target of the flow for 2.0: make tags128-place, tags128-route, ...
tags128-%:
	$(TAGS128_MAKE) $*
