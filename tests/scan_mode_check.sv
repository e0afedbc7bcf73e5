// Pin states that the shift and capture constraints rely on
`timescale 1ns/1ps
module scan_mode_check #(
  parameter real SHIFT_PERIOD = 40.0,
  parameter real OUTPUT_DELAY = 16.0
) (
  input logic clk,
  input logic cmd_clk,
  input logic spi_sclk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic mbist_en,
  input logic shifting,
  input logic strobe
);

  string names[3] = '{"clk", "cmd_clk", "spi_sclk"};
  real   last_edge[3] = '{-1.0e9, -1.0e9, -1.0e9};
  bit    captured[3] = '{1'b0, 1'b0, 1'b0};

  // Both modes hold test_mode and rst_n at 1 and mbist_en at 0 by case analysis
  task automatic check_pins(string where);
    assert (test_mode === 1'b1) else $error("test_mode %b %s", test_mode, where);
    assert (mbist_en === 1'b0) else $error("mbist_en %b %s", mbist_en, where);
    assert (rst_n === 1'b1) else $error("rst_n %b %s", rst_n, where);
  endtask

  // Shift disables the D checks and capture the SCD checks, so scan_en must
  // be high at every shift edge and low at the single capture edge.
  task automatic check_edge(int clock);
    check_pins($sformatf("at an edge of %s", names[clock]));
    if (shifting) begin
      assert (scan_en === 1'b1) else $error("scan_en %b at a shift edge of %s", scan_en, names[clock]);
    end else begin
      assert (scan_en === 1'b0) else $error("scan_en %b at the capture edge of %s", scan_en, names[clock]);
      assert (!captured[clock]) else $error("a second capture edge of %s", names[clock]);
      captured[clock] = 1'b1;
    end
    last_edge[clock] = $realtime;
  endtask

  always @(posedge clk) check_edge(0);
  always @(posedge cmd_clk) check_edge(1);
  always @(posedge spi_sclk) check_edge(2);

  always @(test_mode or mbist_en or rst_n)
    check_pins("between edges");

  always @(posedge shifting)
    captured = '{1'b0, 1'b0, 1'b0};

  // Capture has no setup check to rsp_data[6]: the scan outputs are strobed
  // only in shift, and no sooner after an edge than the shift budget allows.
  always @(strobe) begin
    check_pins("at a strobe");
    assert (shifting && scan_en === 1'b1) else $error("scan outputs strobed outside shift, scan_en %b", scan_en);
    foreach (last_edge[clock])
      assert ($realtime - last_edge[clock] >= SHIFT_PERIOD - OUTPUT_DELAY)
        else $error("scan outputs strobed %0.1f ns after an edge of %s, under the %0.1f ns that shift times",
                    $realtime - last_edge[clock], names[clock], SHIFT_PERIOD - OUTPUT_DELAY);
  end

endmodule
