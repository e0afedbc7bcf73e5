// 32-bit wrapping event counter on its own gated clock
module amasya_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic counter_clk;

  // Open in reset too, so the count takes its reset value in every simulation
  amasya_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clear || (step != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // A step in the cycle of a clear is counted after it
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= (clear ? 32'd0 : count) + 32'(step);
    end
  end

endmodule
