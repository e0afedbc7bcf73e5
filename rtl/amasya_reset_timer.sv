// Soft-reset timer, busy for 16 cycles after a one-cycle start and restarted by a new one
module amasya_reset_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy
);

  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 4'd0;
    end else if (busy) begin
      busy <= (count != 4'd15);
      count <= count + 4'd1;
    end
  end

endmodule
