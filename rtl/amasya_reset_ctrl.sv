// Chip reset and the two soft resets
//
// rst_n is synchronized into clk and resets the register block. A one-cycle
// request holds the core reset or the command-port reset low for 16 cycles,
// and the command-port reset is low whenever the core reset is. The cmd_clk
// side follows the clk side asynchronously and is released through its own
// synchronizer, so it leaves reset last, and in test_mode every output follows
// rst_n.
module amasya_reset_ctrl (
  input  logic clk,
  input  logic cmd_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_reset_req,
  input  logic cmd_reset_req,
  output logic regs_rst_n,
  output logic core_rst_n,
  output logic cmd_rd_rst_n,
  output logic cmd_wr_rst_n,
  output logic core_in_reset,
  output logic cmd_in_reset
);

  logic       sync_rst_n;
  logic       core_busy;
  logic       cmd_busy;
  logic       core_rst_n_reg;
  logic       cmd_rd_rst_n_reg;

  // Chip reset into clk
  amasya_reset_sync u_reset_sync_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sync_rst_n)
  );

  assign regs_rst_n = sync_rst_n;

  // Soft reset timers, 16 cycles from the request
  amasya_reset_timer u_core_timer (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .start (core_reset_req),
    .busy  (core_busy)
  );

  amasya_reset_timer u_cmd_timer (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .start (cmd_reset_req),
    .busy  (cmd_busy)
  );

  // Reset outputs straight from flops, so they never glitch
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      core_rst_n_reg <= 1'b0;
      cmd_rd_rst_n_reg <= 1'b0;
    end else begin
      core_rst_n_reg <= !core_busy;
      cmd_rd_rst_n_reg <= !(core_busy || cmd_busy);
    end
  end

  amasya_test_mux u_core_test_mux (
    .functional (core_rst_n_reg),
    .test       (rst_n),
    .test_mode  (test_mode),
    .selected   (core_rst_n)
  );

  amasya_test_mux u_cmd_test_mux (
    .functional (cmd_rd_rst_n_reg),
    .test       (rst_n),
    .test_mode  (test_mode),
    .selected   (cmd_rd_rst_n)
  );

  // Command write side: asserted with the read side, released on cmd_clk
  amasya_reset_sync u_reset_sync_cmd (
    .clk       (cmd_clk),
    .rst_n_in  (cmd_rd_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cmd_wr_rst_n)
  );

  assign core_in_reset = !core_rst_n_reg;
  assign cmd_in_reset = !cmd_rd_rst_n_reg;

endmodule
