# STIL of the ATPG's pattern sets and their simulation at the pads of each revision's routed netlist

ATPG_DIR ?= build/atpg
PINOUT_DOC ?= doc/pinout.rst
PATTERN_SIM_TIMEOUT ?= 5400
PLANTED_FAULTS ?= 30
PLANTED_SEED ?= 1
PLANTED_WINDOW ?= 0

# The pattern files carry their netlist's digest, which the STIL writer
# checks, so the netlist is not a prerequisite here and a stale set fails
# instead of starting the layout again.
# $(call ATPG_SIM_RULES,REVISION,FOLDER,NETLIST,CHAIN_LIST)
define ATPG_SIM_RULES
.PHONY: stil-$(1) stil-bad-$(1) pattern-sim-$(1) pattern-faults-$(1) pattern-sim-bad-$(1) \
	pattern-faults-transition-$(1) pattern-faults-transition-bad-$(1)

stil-$(1): $(2)/stuck_at.stil $(2)/transition.stil

$(2)/stuck_at.stil: $(2)/patterns.jsonl scripts/stil.py
	$$(PYTHON) scripts/stil.py write $$< --out $$@ --netlist $(3) --chains $(4) --revision $(1) \
		--pinout $(PINOUT_DOC)

$(2)/transition.stil: $(2)/transition.jsonl scripts/stil.py
	$$(PYTHON) scripts/stil.py write $$< --out $$@ --netlist $(3) --chains $(4) --revision $(1) \
		--pinout $(PINOUT_DOC)

# The reader on three broken copies of the stuck-at STIL, each of which must stop it with its own error
stil-bad-$(1): $(2)/stuck_at.stil
	mkdir -p $(2)/bad
	sed '0,/    W "shift";/s//    W "shift";\n    Loop 2 { V { "clocks" = 000; } }/' $$< > $(2)/bad/loop.stil
	! $$(PYTHON) scripts/stil.py expand $(2)/bad/loop.stil --out $(2)/bad/loop.txt 2> $(2)/bad/loop.log
	grep "statement 'Loop 2' is not understood here" $(2)/bad/loop.log
	sed 's/"rsp_clk" = H;/"rsp_clk" = T;/' $$< > $(2)/bad/code.stil
	! $$(PYTHON) scripts/stil.py expand $(2)/bad/code.stil --out $(2)/bad/code.txt 2> $(2)/bad/code.log
	grep "table shift has no waveform T for rsp_clk" $(2)/bad/code.log
	sed '0,/^    "cmd_data\[0\]" = /{/^    "cmd_data\[0\]" = /s/;/ 1;/}' $$< > $(2)/bad/length.stil
	! $$(PYTHON) scripts/stil.py expand $(2)/bad/length.stil --out $(2)/bad/length.txt 2> $(2)/bad/length.log
	grep "shift parameters of unequal length" $(2)/bad/length.log

# Both whole sets, every strobe compared, each in THREADS parts side by side
pattern-sim-$(1): $(2)/stuck_at.stil $(2)/transition.stil
	$$(PYTHON) scripts/pattern_sim.py --stil $(2)/stuck_at.stil --netlist $(3) --work $(2)/sim_stuck_at \
		--parts $$(THREADS) --timeout $$(PATTERN_SIM_TIMEOUT) -- $$(call SIMULATE,files.f,pattern_tb,1)
	$$(PYTHON) scripts/pattern_sim.py --stil $(2)/transition.stil --netlist $(3) --work $(2)/sim_transition \
		--parts $$(THREADS) --timeout $$(PATTERN_SIM_TIMEOUT) -- $$(call SIMULATE,files.f,pattern_tb,1)

# Detected stuck-at faults planted one at a time, each in its own copy of the
# netlist. Each copy runs from the load of the pattern that faults.txt names
# (PLANTED_WINDOW patterns earlier, or the whole set at -1) to its unload,
# because a late pattern would otherwise cost most of a whole set per fault.
pattern-faults-$(1): $(2)/stuck_at.stil $(2)/faults.txt $(2)/patterns.jsonl
	$$(PYTHON) scripts/pattern_sim.py --stil $(2)/stuck_at.stil --netlist $(3) --work $(2)/planted \
		--faults $(2)/faults.txt --patterns $(2)/patterns.jsonl --count $$(PLANTED_FAULTS) \
		--seed $$(PLANTED_SEED) --window $$(PLANTED_WINDOW) --jobs $$(THREADS) --timeout $$(PATTERN_SIM_TIMEOUT) \
		-- $$(call SIMULATE,files.f,pattern_tb,1)

# Detected transition faults planted the same way, each as a transition that
# reaches its site one capture edge late: between the launch and capture edges
# of its domain the site keeps its value from before the launch
pattern-faults-transition-$(1): $(2)/transition.stil $(2)/faults_transition.txt $(2)/transition.jsonl
	$$(PYTHON) scripts/pattern_sim.py --stil $(2)/transition.stil --netlist $(3) --work $(2)/planted_transition \
		--faults $(2)/faults_transition.txt --patterns $(2)/transition.jsonl --transition \
		--count $$(PLANTED_FAULTS) --seed $$(PLANTED_SEED) --window $$(PLANTED_WINDOW) --jobs $$(THREADS) \
		--timeout $$(PATTERN_SIM_TIMEOUT) -- $$(call SIMULATE,files.f,pattern_tb,1)

# The first of them planted without its delay, which the simulation must report as not caught
pattern-faults-transition-bad-$(1): $(2)/transition.stil $(2)/faults_transition.txt $(2)/transition.jsonl
	mkdir -p $(2)/planted_transition_bad
	! $$(PYTHON) scripts/pattern_sim.py --stil $(2)/transition.stil --netlist $(3) \
		--work $(2)/planted_transition_bad --faults $(2)/faults_transition.txt --patterns $(2)/transition.jsonl \
		--transition --inert --count 1 --seed $$(PLANTED_SEED) --window $$(PLANTED_WINDOW) \
		--timeout $$(PATTERN_SIM_TIMEOUT) -- $$(call SIMULATE,files.f,pattern_tb,1) \
		> $(2)/planted_transition_bad/pattern_sim.log 2>&1
	grep '^PLANTED FAULTS FAIL: 0 of 1 caught' $(2)/planted_transition_bad/pattern_sim.log

# One expected bit of the stuck-at STIL flipped, in the unload of pattern 2: the
# run from the start must stop on that strobe and on no other before it
pattern-sim-bad-$(1): $(2)/stuck_at.stil
	mkdir -p $(2)/bad
	! $$(PYTHON) scripts/pattern_sim.py --stil $(2)/stuck_at.stil --netlist $(3) --work $(2)/bad --flip --stop 1 \
		--timeout $$(PATTERN_SIM_TIMEOUT) -- $$(call SIMULATE,files.f,pattern_tb,1) > $(2)/bad/pattern_sim.log 2>&1
	grep -F "mismatch: $$$$(sed -n 's/^flipped: //p' $(2)/bad/pattern_sim.log), seen" $(2)/bad/pattern_sim.log
	grep '^PATTERN SIM FAIL: stopped in pattern 2 of .* after 1 mismatches' $(2)/bad/pattern_sim.log
endef

$(eval $(call ATPG_SIM_RULES,1.0,$(ATPG_DIR)/rev1_0,$(ROUTED_NETLIST),$(SCAN_CHAINS)))
$(eval $(call ATPG_SIM_RULES,1.1,$(ATPG_DIR)/rev1_1,$(ECO_ROUTED_NETLIST),$(ECO_SCAN_CHAINS)))
