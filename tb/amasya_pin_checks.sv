`timescale 1ns/1ps

// Test pins and reset as the functional and MBIST constraints assume them
module amasya_pin_checks (
  input logic clk,
  input logic rst_n,
  input logic spi_sclk,
  input logic spi_cs_n,
  input logic test_mode,
  input logic scan_en,
  input logic mbist_en
);

  // Both modes hold test_mode at 0. Func leaves scan_en free with no hold
  // check and MBIST holds it at 0, and both disable the SCD checks.
  always @(posedge clk or test_mode or scan_en) begin
    assert (test_mode === 1'b0) else $error("test_mode %b in a functional or memory self-test run", test_mode);
    assert (scan_en === 1'b0) else $error("scan_en %b in a functional or memory self-test run", scan_en);
  end

  // mbist_en has no hold check in func and is held at 1 in MBIST, so it may
  // change only while rst_n is low.
  always @(mbist_en)
    assert (rst_n === 1'b0) else $error("mbist_en changed to %b with rst_n high", mbist_en);

  // rst_n has no removal check, and the SPI frame logic takes it with no
  // synchronizer, so no spi_sclk edge may follow its rise closely.
  always @(posedge rst_n)
    assert (spi_cs_n === 1'b1 && spi_sclk === 1'b0)
      else $error("rst_n rose with spi_cs_n %b and spi_sclk %b", spi_cs_n, spi_sclk);

  // Bad input for the checks above, with +pin_fault=NAME: the pin is driven
  // wrong once, after the first reset.
  initial begin : pin_fault
    string pin;
    if ($value$plusargs("pin_fault=%s", pin)) begin
      wait (rst_n === 1'b1);
      #1000;
      case (pin)
        "test_mode": amasya_tb.test_mode = 1'b1;
        "scan_en": amasya_tb.scan_en = 1'b1;
        "mbist_en": amasya_tb.mbist_en = 1'b1;
        "rst_n": begin
          wait (spi_cs_n === 1'b0);
          amasya_tb.rst_n = 1'b0;
          #50 amasya_tb.rst_n = 1'b1;
        end
        default: $error("no pin fault named %s", pin);
      endcase
    end
  end

endmodule
