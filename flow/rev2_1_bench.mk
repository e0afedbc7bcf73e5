# Checks of the function of revision 2.1 on its RTL (flow/rev2_1.mk writes it)

REV2_1_CI_DIR := build/ci_rev2_1

.PHONY: test-rev2_1-bench rev2_1-bench-bad

# CI: the cases as the model writes them, then lock, design, bench, coverage
# and mutants of 2.1
test-rev2_1-bench: rev2_1-rtl
	$(PYTHON) model/generate_cases.py --check
	signoff run $(REV2_1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
		--out $(REV2_1_CI_DIR)/signoff_bench -j $(THREADS)

# The 2.1 command-port reset case on a design that must fail it: cmd_ready and
# the write pointer take the read side's reset instead of the write side's, so
# cmd_ready rises while the input register is still in reset, and a beat sent
# in the first cycle in which the host sees it high is lost. The 2.0 case of
# the run passes on this design, since its first command after such a reset
# waits for the host's synchronizer. The copy takes the 16 mA pad on rsp_clk,
# whose function is that of the 30 mA pad, because the testbench's pad views
# have no 30 mA pad.
REV2_1_BAD_DIR := $(REV2_1_BUILD)/bad

rev2_1-bench-bad: $(REV2_1_BUILD)/rtl.stamp
	rm -rf $(REV2_1_BAD_DIR)
	mkdir -p $(REV2_1_BAD_DIR)/ready/rtl
	cp $(REV2_1_RTL) $(REV2_1_BAD_DIR)/ready/rtl
	sed -i 's/sg13g2_IOPadOut30mA pad_rsp_clk/sg13g2_IOPadOut16mA pad_rsp_clk/' $(REV2_1_BAD_DIR)/ready/rtl/amasya_chip.sv
	sed -i "/^  always_ff @(posedge cmd_clk or negedge cmd_wr_rst_n) begin$$/{N;N;/write_pointer <= '0;/s/cmd_wr_rst_n/cmd_rd_rst_n/g}" \
		$(REV2_1_BAD_DIR)/ready/rtl/amasya_cmd_if.sv
	test $$(grep -c 'cmd_rd_rst_n' $(REV2_1_BAD_DIR)/ready/rtl/amasya_cmd_if.sv) -eq \
		$$(( $$(grep -c 'cmd_rd_rst_n' $(REV2_1_RTL_DIR)/amasya_cmd_if.sv) + 2 ))
	sed 's#$(REV2_1_RTL_DIR)/#$(REV2_1_BAD_DIR)/ready/rtl/#' rev2_1/design.json > $(REV2_1_BAD_DIR)/ready/design.json
	! $(PYTHON) tb/run_bench.py --design $(REV2_1_BAD_DIR)/ready/design.json --only command_reset \
		--threads $(THREADS) > $(REV2_1_BAD_DIR)/ready.log 2>&1
	grep -E 'error at .*: response beat 0 [0-9a-f]{2}c0, expected' $(REV2_1_BAD_DIR)/ready.log
