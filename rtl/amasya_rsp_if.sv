// Response port: output registers for the two-beat response, and the forwarded clock
module amasya_rsp_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        response_valid,
  input  logic [15:0] response_beat0,
  input  logic [15:0] response_beat1,
  input  logic        mbist_en,
  input  logic        mbist_all_done,
  input  logic        mbist_any_fail,
  output logic        rsp_clk,
  output logic        rsp_valid,
  output logic        rsp_first,
  output logic [15:0] rsp_data,
  output logic        ev_response,
  output logic        ev_hit
);

  logic        beat1_pending;
  logic [15:0] beat1_data;
  logic [15:0] next_data;

  assign rsp_clk = clk;

  // Beat 0, then the held beat 1; in MBIST mode bits 1:0 carry the result
  always_comb begin
    if (response_valid) begin
      next_data = response_beat0;
    end else if (beat1_pending) begin
      next_data = beat1_data;
    end else begin
      next_data = 16'd0;
    end
    if (mbist_en) begin
      next_data[1:0] = {mbist_any_fail, mbist_all_done};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_first <= 1'b0;
      rsp_data <= '0;
      beat1_pending <= 1'b0;
      beat1_data <= '0;
    end else begin
      rsp_valid <= response_valid || beat1_pending;
      rsp_first <= response_valid;
      rsp_data <= next_data;
      beat1_pending <= response_valid;
      beat1_data <= response_beat1;
    end
  end

  // Events for the counters
  assign ev_response = rsp_valid && rsp_first;
  assign ev_hit = ev_response && rsp_data[7:6] == 2'b01;

endmodule
