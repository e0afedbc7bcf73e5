# Whole sign-off of revision 2.1, as make signoff-2.0 runs that of 2.0

# The checks of 2.1 beside its sign-off run
REV2_1_LEVEL_CHECKS := atpg-checks-2.1

.PHONY: signoff-2.1
# The pinout checks come after the level's checks, one after the other: they
# write the pinout from the routed layout, which must not be rebuilt beside
# the scan pattern checks. The four-state runs of the testbench and its
# period check close the target.
signoff-2.1:
	@status=0; \
	$(REV2_1_MAKE) signoff-level LEVEL_CHECKS="$(REV2_1_LEVEL_CHECKS)" || status=1; \
	$(MAKE) --no-print-directory pinout-check-2.1 || status=1; \
	$(MAKE) --no-print-directory pinout-check-bad-2.1 || status=1; \
	$(MAKE) --no-print-directory rev2_1-bench-sim || status=1; \
	$(MAKE) --no-print-directory rev2_1-bench-clock-bad || status=1; \
	exit $$status
