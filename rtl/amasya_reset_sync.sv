// Reset synchronizer: asynchronous assertion, synchronous release
module amasya_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan test drives every asynchronous reset from the pin
  amasya_test_mux u_test_mux (
    .functional (stage2),
    .test       (rst_n_in),
    .test_mode  (test_mode),
    .selected   (rst_n_out)
  );

endmodule
