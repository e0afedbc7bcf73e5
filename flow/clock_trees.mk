# Clock trees of a sign-off run: insertion delay and skew, every mode at each corner

# Run folder, grade and output, for example SIGNOFF_DIR=build/signoff/amasya_2_1
# CONSTRAINTS_DIR=constraints/grade_2_1 CLOCK_TREES_DIR=build/clock_trees/rev2_1
SIGNOFF_DIR ?= $(SIGNOFF_OUT)
CLOCK_TREES_DIR ?= build/clock_trees/$(notdir $(SIGNOFF_DIR))
CLOCK_TREES_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# One session: $(call CLOCK_TREES_SESSION,RUN,CORNER,CONSTRAINTS,OUTPUT) writes OUTPUT.txt, OUTPUT_paths.rpt and OUTPUT.log
CLOCK_TREES_SESSION = SIGNOFF_DIR=$(1) CORNER=$(2) CONSTRAINTS_DIR=$(3) THREADS=2 \
	REPORT=$(4).txt PATHS_REPORT=$(4)_paths.rpt $(OPENROAD) -no_splash -no_init -exit scripts/clock_trees.tcl > $(4).log 2>&1

.PHONY: clock-trees clock-trees-bad

clock-trees:
	mkdir -p $(CLOCK_TREES_DIR)
	rm -f $(foreach corner,$(CLOCK_TREES_CORNERS),$(CLOCK_TREES_DIR)/$(corner).txt $(CLOCK_TREES_DIR)/$(corner)_paths.rpt)
	printf '%s\n' $(CLOCK_TREES_CORNERS) | xargs -P 3 -I {} sh -c \
	  '$(call CLOCK_TREES_SESSION,$(SIGNOFF_DIR),$$1,$(CONSTRAINTS_DIR),$(CLOCK_TREES_DIR)/$$1) \
	    || { tail -n 5 $(CLOCK_TREES_DIR)/$$1.log; exit 1; }' sh {}
	cat $(foreach corner,$(CLOCK_TREES_CORNERS),$(CLOCK_TREES_DIR)/$(corner).txt)

# Bad inputs, each of which must stop the session with its own message and
# leave no table: a run folder without parasitics, a constraints folder
# without the mbist mode, and one whose func mode creates no clock
CLOCK_TREES_BAD := $(CLOCK_TREES_DIR)/bad

clock-trees-bad:
	rm -rf $(CLOCK_TREES_BAD)
	mkdir -p $(CLOCK_TREES_BAD)/signoff $(CLOCK_TREES_BAD)/no_mbist $(CLOCK_TREES_BAD)/unclocked
	ln -s $(abspath $(SIGNOFF_DIR))/layout $(CLOCK_TREES_BAD)/signoff/layout
	for mode in func shift capture; do ln -s $(abspath $(CONSTRAINTS_DIR))/$$mode.sdc $(CLOCK_TREES_BAD)/no_mbist/$$mode.sdc; done
	for mode in shift capture mbist; do ln -s $(abspath $(CONSTRAINTS_DIR))/$$mode.sdc $(CLOCK_TREES_BAD)/unclocked/$$mode.sdc; done
	echo 'set_load 10.0 [all_outputs]' > $(CLOCK_TREES_BAD)/unclocked/func.sdc
	! $(call CLOCK_TREES_SESSION,$(CLOCK_TREES_BAD)/signoff,slow_1p08V_125C,$(CONSTRAINTS_DIR),$(CLOCK_TREES_BAD)/no_parasitics)
	grep 'couldn.t open ".*/signoff/parasitics/slow_1p08V_125C.spef"' $(CLOCK_TREES_BAD)/no_parasitics.log
	! $(call CLOCK_TREES_SESSION,$(SIGNOFF_DIR),slow_1p08V_125C,$(CLOCK_TREES_BAD)/no_mbist,$(CLOCK_TREES_BAD)/no_mbist)
	grep 'clock_trees: no constraints for mode mbist' $(CLOCK_TREES_BAD)/no_mbist.log
	! $(call CLOCK_TREES_SESSION,$(SIGNOFF_DIR),slow_1p08V_125C,$(CLOCK_TREES_BAD)/unclocked,$(CLOCK_TREES_BAD)/unclocked)
	grep 'clock_trees: no clock clk in mode func' $(CLOCK_TREES_BAD)/unclocked.log
	test ! -e $(CLOCK_TREES_BAD)/no_parasitics.txt && test ! -e $(CLOCK_TREES_BAD)/no_mbist.txt && test ! -e $(CLOCK_TREES_BAD)/unclocked.txt
