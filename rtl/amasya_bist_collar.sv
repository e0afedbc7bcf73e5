// March C- collar for one SRAM macro
//
// The collar walks the six March C- elements (up w0; up r0 w1; up r1 w0;
// down r0 w1; down r1 w0; up r0) over every word of its macro, one access a
// cycle, with all-zero and all-one words. Read data is compared two cycles
// after each read, from the wrapper's read-data register, and a mismatch sets
// the sticky fail flag. Done rises with the result of the last compare, and
// the test runs once per reset.
module amasya_bist_collar #(
  parameter  int DEPTH = 1024,
  parameter  int WIDTH = 64,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    run,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic                    bist_pattern,
  input  logic [WIDTH-1:0]        read_data,
  output logic                    done,
  output logic                    fail
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(DEPTH - 1);

  logic                    started;
  logic                    running;
  logic [2:0]              element;
  logic [ADDRESS_BITS-1:0] address;
  logic                    second;

  logic single_access;
  logic descending;
  logic element_end;
  logic last_access;

  logic compare_stage1;
  logic compare_stage2;
  logic expect_stage1;
  logic expect_stage2;
  logic last_stage1;
  logic last_stage2;
  logic mismatch;

  // Element decode
  assign single_access = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = (single_access || second) && (address == (descending ? '0 : LAST_ADDRESS));
  assign last_access = running && element_end && (element == 3'd5);

  // Access presented to the macro in this cycle
  assign bist_write = running && ((element == 3'd0) || (!single_access && second));
  assign bist_read = running && ((element == 3'd5) || (!single_access && !second));
  assign bist_address = address;

  // Odd elements write ones and read zeros, even ones the reverse
  assign bist_pattern = element[0];

  // March sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      address <= '0;
      second <= 1'b0;
    end else if (run && !started) begin
      started <= 1'b1;
      running <= 1'b1;
    end else if (running) begin
      if (!single_access && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDRESS : '0;
          running <= (element != 3'd5);
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // Compare two cycles after each read
  assign mismatch = compare_stage2 && (read_data != {WIDTH{expect_stage2}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage1 <= 1'b0;
      compare_stage2 <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
      last_stage1 <= 1'b0;
      last_stage2 <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      compare_stage1 <= bist_read;
      compare_stage2 <= compare_stage1;
      expect_stage1 <= !element[0];
      expect_stage2 <= expect_stage1;
      last_stage1 <= last_access;
      last_stage2 <= last_stage1;
      if (mismatch) begin
        fail <= 1'b1;
      end
      if (last_stage2) begin
        done <= 1'b1;
      end
    end
  end

endmodule
