# Checks of the function of revision 2.1 on its RTL (flow/rev2_1.mk writes it)

REV2_1_CI_DIR := build/ci_rev2_1

.PHONY: test-rev2_1-bench rev2_1-bench-sim rev2_1-bench-bad rev2_1-bench-clock-bad \
	test-rev2_1-bench-clock

# CI: the cases as the model writes them, then lock, design, bench, coverage
# and mutants of 2.1
test-rev2_1-bench: rev2_1-rtl
	$(PYTHON) model/generate_cases.py --check
	signoff run $(REV2_1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
		--out $(REV2_1_CI_DIR)/signoff_bench -j $(THREADS)

# Every run of the 2.1 testbench in the simulator, outside CI
rev2_1-bench-sim: $(REV2_1_BUILD)/rtl.stamp
	$(PYTHON) tb/run_bench.py --design rev2_1/design.json --threads $(THREADS) \
		-- $(call SIMULATE,$(REV2_1_BUILD)/tb/files.f,amasya_tb,1)

# The 2.1 command-port reset case on a design that must fail it: cmd_ready and
# the write pointer take the read side's reset instead of the write side's, so
# cmd_ready rises while the input register is still in reset, and a beat sent
# in the first cycle in which the host sees it high is lost. The 2.0 case of
# the run passes on this design, since its first command after such a reset
# waits for the host's synchronizer.
REV2_1_BAD_DIR := $(REV2_1_BUILD)/bad

rev2_1-bench-bad: $(REV2_1_BUILD)/rtl.stamp
	rm -rf $(REV2_1_BAD_DIR)
	mkdir -p $(REV2_1_BAD_DIR)/ready/rtl
	cp $(REV2_1_RTL) $(REV2_1_BAD_DIR)/ready/rtl
	sed -i "/^  always_ff @(posedge cmd_clk or negedge cmd_wr_rst_n) begin$$/{N;N;/write_pointer <= '0;/s/cmd_wr_rst_n/cmd_rd_rst_n/g}" \
		$(REV2_1_BAD_DIR)/ready/rtl/amasya_cmd_if.sv
	test $$(grep -c 'cmd_rd_rst_n' $(REV2_1_BAD_DIR)/ready/rtl/amasya_cmd_if.sv) -eq \
		$$(( $$(grep -c 'cmd_rd_rst_n' $(REV2_1_RTL_DIR)/amasya_cmd_if.sv) + 2 ))
	sed 's#$(REV2_1_RTL_DIR)/#$(REV2_1_BAD_DIR)/ready/rtl/#' rev2_1/design.json > $(REV2_1_BAD_DIR)/ready/design.json
	! $(PYTHON) tb/run_bench.py --design $(REV2_1_BAD_DIR)/ready/design.json --only command_reset \
		--threads $(THREADS) > $(REV2_1_BAD_DIR)/ready.log 2>&1
	grep -E 'error at .*: response beat 0 [0-9a-f]{2}c0, expected' $(REV2_1_BAD_DIR)/ready.log

# The testbench with its old clock generators, which delay by half a period
# at every edge and so apply 8.334 ns for 8.333 ns. The period check must stop
# the latency case at the second rising edge of clk, and the bench as it is
# must pass the same case.
BENCH_CLOCK_BAD_DIR := $(REV2_1_BUILD)/bad_clock

rev2_1-bench-clock-bad: $(REV2_1_BUILD)/rtl.stamp
	rm -rf $(BENCH_CLOCK_BAD_DIR)
	mkdir -p $(BENCH_CLOCK_BAD_DIR)/old $(BENCH_CLOCK_BAD_DIR)/new
	sed -e 's/^\( *\)#(.*edge_ps(period, number) - .*);$$/\1#(period \/ 2.0);/' \
		-e 's/^\( *\)#(.*edge_ps(cmd_period, number) - .*);$$/\1#(cmd_period \/ 2.0);/' \
		tb/amasya_tb.sv > $(BENCH_CLOCK_BAD_DIR)/old/amasya_tb.sv
	test $$(grep -c '^ *#(period / 2.0);$$' $(BENCH_CLOCK_BAD_DIR)/old/amasya_tb.sv) -eq 1
	test $$(grep -c '^ *#(cmd_period / 2.0);$$' $(BENCH_CLOCK_BAD_DIR)/old/amasya_tb.sv) -eq 1
	sed 's#"tb/amasya_tb.sv"#"$(BENCH_CLOCK_BAD_DIR)/old/amasya_tb.sv"#' rev2_1/design.json \
		> $(BENCH_CLOCK_BAD_DIR)/old/design.json
	cp rev2_1/design.json $(BENCH_CLOCK_BAD_DIR)/new/design.json
	! $(PYTHON) tb/run_bench.py --design $(BENCH_CLOCK_BAD_DIR)/old/design.json --only latency \
		--threads $(THREADS) > $(BENCH_CLOCK_BAD_DIR)/old.log 2>&1
	grep 'error at .*: clk rise 2 is 2000 fs from its place at a period of 8.333 ns' $(BENCH_CLOCK_BAD_DIR)/old.log
	grep '^FAIL .* test=latency,seed=1,revision=2.1 *$$' $(BENCH_CLOCK_BAD_DIR)/old.log
	$(PYTHON) tb/run_bench.py --design $(BENCH_CLOCK_BAD_DIR)/new/design.json --only latency \
		--threads $(THREADS) > $(BENCH_CLOCK_BAD_DIR)/new.log 2>&1
	grep '^PASS .* test=latency,seed=1,revision=2.1 ' $(BENCH_CLOCK_BAD_DIR)/new.log

# CI: the period check on the old clock generators
test-rev2_1-bench-clock: rev2_1-bench-clock-bad
