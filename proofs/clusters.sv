// Parts of the core that the mutant proofs compare, wired as in the core

// Parser and dispatcher. The scoreboard reads status_error only in a cycle
// with status_write, so that is where it is compared.
module proof_command_path (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            cmd_rd_rst_n,
  input  logic            beat_valid,
  input  logic            beat_first,
  input  logic [31:0]     beat_data,
  input  logic            retire,
  input  logic [1:0]      status_value,
  input  logic [63:0]     context_rdata,
  input  logic [3:0][2:0] queue_count,
  output logic            status_write,
  output logic [5:0]      status_first,
  output logic [4:0]      status_skips,
  output logic [5:0]      status_tag,
  output logic            status_error_written,
  output logic [6:0]      expected_pointer,
  output logic [6:0]      inflight,
  output logic            ev_accept,
  output logic            ev_drop,
  output logic            ev_framing,
  output logic            ev_error,
  output logic [4:0]      ev_lost,
  output logic [5:0]      status_read_tag,
  output logic            context_req,
  output logic            context_write,
  output logic [5:0]      context_addr,
  output logic [63:0]     context_wdata,
  output logic [3:0]      push_valid,
  output logic [5:0]      push_tag,
  output logic [39:0]     push_key,
  output logic [3:0][3:0] push_mask,
  output logic            set_valid,
  output logic [5:0]      set_tag,
  output logic [3:0][2:0] set_expected
);

  logic        status_error;
  logic        command_valid;
  logic [5:0]  command_tag;
  logic [15:0] command_mask;
  logic [39:0] command_key;
  logic        command_error;

  amasya_parser u_parser (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (cmd_rd_rst_n),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .retire           (retire),
    .status_write     (status_write),
    .status_first     (status_first),
    .status_skips     (status_skips),
    .status_tag       (status_tag),
    .status_error     (status_error),
    .command_valid    (command_valid),
    .command_tag      (command_tag),
    .command_mask     (command_mask),
    .command_key      (command_key),
    .command_error    (command_error),
    .expected_pointer (expected_pointer),
    .inflight         (inflight),
    .ev_accept        (ev_accept),
    .ev_drop          (ev_drop),
    .ev_framing       (ev_framing),
    .ev_error         (ev_error),
    .ev_lost          (ev_lost)
  );

  assign status_error_written = status_write && status_error;

  amasya_dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .command_valid    (command_valid),
    .command_tag      (command_tag),
    .command_mask     (command_mask),
    .command_key      (command_key),
    .command_error    (command_error),
    .expected_pointer (expected_pointer),
    .status_tag       (status_read_tag),
    .status_value     (status_value),
    .context_req      (context_req),
    .context_write    (context_write),
    .context_addr     (context_addr),
    .context_wdata    (context_wdata),
    .context_rdata    (context_rdata),
    .queue_count      (queue_count),
    .push_valid       (push_valid),
    .push_tag         (push_tag),
    .push_key         (push_key),
    .push_mask        (push_mask),
    .set_valid        (set_valid),
    .set_tag          (set_tag),
    .set_expected     (set_expected)
  );

endmodule

// Context memory with the self-test sequencer; the other eight collars' flags are inputs
module proof_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic [7:0]  other_done,
  input  logic [7:0]  other_fail,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        mbist_run,
  output logic        all_done,
  output logic        any_fail
);

  amasya_context_ram u_context (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .mbist_run (mbist_run),
    .req       (req),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  amasya_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .mbist_en  (mbist_en),
    .done      ({bist_done, other_done}),
    .fail      ({bist_fail, other_fail}),
    .mbist_run (mbist_run),
    .all_done  (all_done),
    .any_fail  (any_fail)
  );

endmodule

// Table memory of engine 2 with the self-test sequencer
module proof_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic [7:0]  other_done,
  input  logic [7:0]  other_fail,
  input  logic        req,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        mbist_run,
  output logic        all_done,
  output logic        any_fail
);

  amasya_table_ram u_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .mbist_run (mbist_run),
    .req       (req),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  amasya_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .mbist_en  (mbist_en),
    .done      ({other_done[7:2], bist_done, other_done[1:0]}),
    .fail      ({other_fail[7:2], bist_fail, other_fail[1:0]}),
    .mbist_run (mbist_run),
    .all_done  (all_done),
    .any_fail  (any_fail)
  );

endmodule

// Gather bank of engine 0 with the self-test sequencer, read data at the bank's output
module proof_gather (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic [7:0]  other_done,
  input  logic [7:0]  other_fail,
  input  logic        write_req,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_req,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        mbist_run,
  output logic        all_done,
  output logic        any_fail
);

  amasya_gather_ram u_gather (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .mbist_run  (mbist_run),
    .write_req  (write_req),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_req   (read_req),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  amasya_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .mbist_en  (mbist_en),
    .done      ({other_done[7:4], bist_done, other_done[3:0]}),
    .fail      ({other_fail[7:4], bist_fail, other_fail[3:0]}),
    .mbist_run (mbist_run),
    .all_done  (all_done),
    .any_fail  (any_fail)
  );

endmodule

// Gather bank 2 read through the merge to the response pins, with the reset
// controller, since the bank is on the chip reset and the merge on the core reset
module proof_gather_response (
  input  logic        clk,
  input  logic        cmd_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic        core_reset_req,
  input  logic        cmd_reset_req,
  input  logic [7:0]  other_done,
  input  logic [7:0]  other_fail,
  input  logic        write_req,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        retire_valid,
  input  logic [5:0]  retire_tag,
  input  logic [1:0]  retire_status,
  input  logic [3:0][2:0] retire_expected,
  input  logic [3:0][31:0] other_read_data,
  output logic [3:0]  gather_read_req,
  output logic [3:0][7:0] gather_read_addr,
  output logic        rsp_valid,
  output logic        rsp_first,
  output logic [15:0] rsp_data,
  output logic        ev_response,
  output logic        ev_hit,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        mbist_run,
  output logic        all_done,
  output logic        any_fail
);

  logic              regs_rst_n;
  logic              core_rst_n;
  logic              cmd_rd_rst_n;
  logic              cmd_wr_rst_n;
  logic              core_in_reset;
  logic              cmd_in_reset;
  logic [31:0]       bank_read_data;
  logic [3:0][31:0]  gather_read_data;
  logic              response_valid;
  logic [15:0]       response_beat0;
  logic [15:0]       response_beat1;
  logic              rsp_clk;

  amasya_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .cmd_clk        (cmd_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .core_reset_req (core_reset_req),
    .cmd_reset_req  (cmd_reset_req),
    .regs_rst_n     (regs_rst_n),
    .core_rst_n     (core_rst_n),
    .cmd_rd_rst_n   (cmd_rd_rst_n),
    .cmd_wr_rst_n   (cmd_wr_rst_n),
    .core_in_reset  (core_in_reset),
    .cmd_in_reset   (cmd_in_reset)
  );

  amasya_gather_ram u_gather (
    .clk        (clk),
    .rst_n      (regs_rst_n),
    .scan_en    (scan_en),
    .mbist_run  (mbist_run),
    .write_req  (write_req),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_req   (gather_read_req[2]),
    .read_addr  (gather_read_addr[2]),
    .read_data  (bank_read_data),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  assign gather_read_data = {other_read_data[3], bank_read_data, other_read_data[1:0]};

  amasya_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .retire_status    (retire_status),
    .retire_expected  (retire_expected),
    .gather_read_req  (gather_read_req),
    .gather_read_addr (gather_read_addr),
    .gather_read_data (gather_read_data),
    .response_valid   (response_valid),
    .response_beat0   (response_beat0),
    .response_beat1   (response_beat1)
  );

  amasya_rsp_if u_rsp_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .response_valid (response_valid),
    .response_beat0 (response_beat0),
    .response_beat1 (response_beat1),
    .mbist_en       (mbist_en),
    .mbist_all_done (all_done),
    .mbist_any_fail (any_fail),
    .rsp_clk        (rsp_clk),
    .rsp_valid      (rsp_valid),
    .rsp_first      (rsp_first),
    .rsp_data       (rsp_data),
    .ev_response    (ev_response),
    .ev_hit         (ev_hit)
  );

  amasya_mbist u_mbist (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .mbist_en  (mbist_en),
    .done      ({other_done[7:6], bist_done, other_done[5:0]}),
    .fail      ({other_fail[7:6], bist_fail, other_fail[5:0]}),
    .mbist_run (mbist_run),
    .all_done  (all_done),
    .any_fail  (any_fail)
  );

endmodule
