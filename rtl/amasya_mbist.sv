// Memory self-test sequencer
//
// With mbist_en high after reset, mbist_run rises and starts every collar at
// once. It falls when all nine have reported done, which hands the macros back
// to their functional ports. The collars' done and fail flags are sticky, so
// all_done and any_fail hold once the test has ended.
module amasya_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_en,
  input  logic [8:0] done,
  input  logic [8:0] fail,
  output logic       mbist_run,
  output logic       all_done,
  output logic       any_fail
);

  logic mbist_en_sync;

  // The pin is static in every mode, synchronized for a clean start
  amasya_sync u_sync_mbist_en (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (mbist_en_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_run <= 1'b0;
      all_done <= 1'b0;
      any_fail <= 1'b0;
    end else begin
      mbist_run <= mbist_en_sync && !(&done);
      all_done <= &done;
      any_fail <= |fail;
    end
  end

endmodule
