// Stimulus allowed to the miters: every free input may change at any step of
// the formal clock, and rst_n is low at the first step, as at power-up.
// Inputs of the miter that are left open here, the SRAM read data among them,
// are free as well and common to both designs.

// The reset controller and the command FIFO are not mutated, so one copy
// feeds both designs.
module command_source (
  input  logic        clk,
  input  logic        cmd_clk,
  input  logic        rst_n,
  input  logic        core_reset_req,
  input  logic        cmd_reset_req,
  input  logic        cmd_valid,
  input  logic        cmd_first,
  input  logic [31:0] cmd_data,
  output logic        core_rst_n,
  output logic        cmd_rd_rst_n,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [31:0] beat_data
);

  (* anyconst *) logic mbist_en;
  logic regs_rst_n;
  logic cmd_wr_rst_n;
  logic core_in_reset;
  logic cmd_in_reset;
  logic cmd_ready;

  amasya_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .cmd_clk        (cmd_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .core_reset_req (core_reset_req),
    .cmd_reset_req  (cmd_reset_req),
    .regs_rst_n     (regs_rst_n),
    .core_rst_n     (core_rst_n),
    .cmd_rd_rst_n   (cmd_rd_rst_n),
    .cmd_wr_rst_n   (cmd_wr_rst_n),
    .core_in_reset  (core_in_reset),
    .cmd_in_reset   (cmd_in_reset)
  );

  amasya_cmd_if u_cmd_if (
    .cmd_clk      (cmd_clk),
    .cmd_wr_rst_n (cmd_wr_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_first    (cmd_first),
    .cmd_data     (cmd_data),
    .mbist_en     (mbist_en),
    .cmd_ready    (cmd_ready),
    .clk          (clk),
    .cmd_rd_rst_n (cmd_rd_rst_n),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_data    (beat_data)
  );

  initial assume (!rst_n);

endmodule

module env_command_path (
  input logic        clk,
  input logic        cmd_clk,
  input logic        rst_n,
  input logic        core_reset_req,
  input logic        cmd_reset_req,
  input logic        cmd_valid,
  input logic        cmd_first,
  input logic [31:0] cmd_data,
  input logic        retire,
  input logic [1:0]  status_value,
  input logic [63:0] context_rdata,
  input logic [11:0] queue_count
);

  logic        core_rst_n;
  logic        cmd_rd_rst_n;
  logic        beat_valid;
  logic        beat_first;
  logic [31:0] beat_data;
  logic        trigger;

  command_source u_source (
    .clk            (clk),
    .cmd_clk        (cmd_clk),
    .rst_n          (rst_n),
    .core_reset_req (core_reset_req),
    .cmd_reset_req  (cmd_reset_req),
    .cmd_valid      (cmd_valid),
    .cmd_first      (cmd_first),
    .cmd_data       (cmd_data),
    .core_rst_n     (core_rst_n),
    .cmd_rd_rst_n   (cmd_rd_rst_n),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_data      (beat_data)
  );

  miter u_miter (
    .in_clk           (clk),
    .in_core_rst_n    (core_rst_n),
    .in_cmd_rd_rst_n  (cmd_rd_rst_n),
    .in_beat_valid    (beat_valid),
    .in_beat_first    (beat_first),
    .in_beat_data     (beat_data),
    .in_retire        (retire),
    .in_status_value  (status_value),
    .in_context_rdata (context_rdata),
    .in_queue_count   (queue_count),
    .trigger          (trigger)
  );

endmodule

// Lemma for the parser's held bad-mask flag: while the FIFO's read register
// holds a beat 0 that has already been taken, the flag is that beat's mask
// check. It is asserted, so it is proved along with the comparison.
module held_flag_lemma (
  input logic        beat_valid,
  input logic        beat_first,
  input logic [31:0] beat_data,
  input logic        held_bad_mask
);

  logic [4:0] mask_bits;

  always @* begin
    mask_bits = 5'd0;
    for (int bit_index = 8; bit_index < 24; bit_index++) begin
      mask_bits = mask_bits + beat_data[bit_index];
    end
    if (beat_first && !beat_valid) begin
      assert (held_bad_mask == (mask_bits == 5'd0 || mask_bits > 5'd8));
    end
  end

endmodule

module env_spi (
  input logic        spi_sclk,
  input logic        spi_cs_n,
  input logic        spi_mosi,
  input logic        rst_n,
  input logic        test_mode,
  input logic        spi_ack,
  input logic [31:0] spi_rdata
);

  logic trigger;

  miter u_miter (
    .in_spi_sclk  (spi_sclk),
    .in_spi_cs_n  (spi_cs_n),
    .in_spi_mosi  (spi_mosi),
    .in_rst_n     (rst_n),
    .in_test_mode (test_mode),
    .in_spi_ack   (spi_ack),
    .in_spi_rdata (spi_rdata),
    .trigger      (trigger)
  );

  initial assume (!rst_n);

endmodule

// Context or table memory with the sequencer. SCAN_EN_LOW holds scan_en low,
// as in functional and MBIST mode. REQUEST_IN_RESET_LOW holds the memory's
// request low while rst_n is low, as the context memory's request is in the
// core: it comes from flops on the core reset, which is low whenever the
// chip reset is.
module env_memory #(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS = 64,
  parameter bit SCAN_EN_LOW = 1'b0,
  parameter bit REQUEST_IN_RESET_LOW = 1'b0
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic [7:0]              other_done,
  input logic [7:0]              other_fail,
  input logic                    req,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] addr,
  input logic [DATA_BITS-1:0]    wdata
);

  (* anyconst *) logic mbist_en;
  logic trigger;

  miter u_miter (
    .in_clk        (clk),
    .in_rst_n      (rst_n),
    .in_scan_en    (scan_en),
    .in_mbist_en   (mbist_en),
    .in_other_done (other_done),
    .in_other_fail (other_fail),
    .in_req        (req),
    .in_write      (write),
    .in_addr       (addr),
    .in_wdata      (wdata),
    .trigger       (trigger)
  );

  initial assume (!rst_n);

  always @* begin
    if (SCAN_EN_LOW) begin
      assume (!scan_en);
    end
    if (REQUEST_IN_RESET_LOW && !rst_n) begin
      assume (!req);
    end
  end

endmodule

module env_gather (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [7:0]  other_done,
  input logic [7:0]  other_fail,
  input logic        write_req,
  input logic [7:0]  write_addr,
  input logic [31:0] write_data,
  input logic        read_req,
  input logic [7:0]  read_addr
);

  (* anyconst *) logic mbist_en;
  logic trigger;

  miter u_miter (
    .in_clk        (clk),
    .in_rst_n      (rst_n),
    .in_scan_en    (scan_en),
    .in_mbist_en   (mbist_en),
    .in_other_done (other_done),
    .in_other_fail (other_fail),
    .in_write_req  (write_req),
    .in_write_addr (write_addr),
    .in_write_data (write_data),
    .in_read_req   (read_req),
    .in_read_addr  (read_addr),
    .trigger       (trigger)
  );

  initial assume (!rst_n);

endmodule

module env_gather_response (
  input logic         clk,
  input logic         cmd_clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic         core_reset_req,
  input logic         cmd_reset_req,
  input logic [7:0]   other_done,
  input logic [7:0]   other_fail,
  input logic         write_req,
  input logic [7:0]   write_addr,
  input logic [31:0]  write_data,
  input logic         retire_valid,
  input logic [5:0]   retire_tag,
  input logic [1:0]   retire_status,
  input logic [11:0]  retire_expected,
  input logic [127:0] other_read_data
);

  (* anyconst *) logic mbist_en;
  logic trigger;

  miter u_miter (
    .in_clk             (clk),
    .in_cmd_clk         (cmd_clk),
    .in_rst_n           (rst_n),
    .in_test_mode       (test_mode),
    .in_scan_en         (scan_en),
    .in_mbist_en        (mbist_en),
    .in_core_reset_req  (core_reset_req),
    .in_cmd_reset_req   (cmd_reset_req),
    .in_other_done      (other_done),
    .in_other_fail      (other_fail),
    .in_write_req       (write_req),
    .in_write_addr      (write_addr),
    .in_write_data      (write_data),
    .in_retire_valid    (retire_valid),
    .in_retire_tag      (retire_tag),
    .in_retire_status   (retire_status),
    .in_retire_expected (retire_expected),
    .in_other_read_data (other_read_data),
    .trigger            (trigger)
  );

  initial assume (!rst_n);

endmodule

// The parser alone, with its held bad-mask flag compared as well: where the
// flag agrees, the rest of the parser does too. The design is on clk alone,
// so the model runs one step a cycle. In place of the command FIFO, a copy of
// its read register takes a free word at each free read, which gives every
// sequence of beats that the FIFO can give, and more.
module env_held_flag (
  input logic        clk,
  input logic        core_rst_n,
  input logic        cmd_rd_rst_n,
  input logic        read,
  input logic [32:0] word,
  input logic        retire
);

  logic        beat_valid;
  logic        beat_first;
  logic [31:0] beat_data;
  logic        gold_held_bad_mask;
  logic        trigger;

  always @(posedge clk or negedge cmd_rd_rst_n) begin
    if (!cmd_rd_rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_data <= 32'd0;
    end else begin
      beat_valid <= read;
      if (read) begin
        {beat_first, beat_data} <= word;
      end
    end
  end

  miter u_miter (
    .in_clk               (clk),
    .in_rst_n             (core_rst_n),
    .in_port_rst_n        (cmd_rd_rst_n),
    .in_beat_valid        (beat_valid),
    .in_beat_first        (beat_first),
    .in_beat_data         (beat_data),
    .in_retire            (retire),
    .\gold_held_bad_mask (gold_held_bad_mask),
    .trigger              (trigger)
  );

  held_flag_lemma u_lemma (
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .held_bad_mask (gold_held_bad_mask)
  );

  initial assume (!core_rst_n && !cmd_rd_rst_n);

endmodule

module env_counter (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic clear,
  input logic step
);

  logic trigger;

  miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .in_scan_en (scan_en),
    .in_clear   (clear),
    .in_step    (step),
    .trigger    (trigger)
  );

  initial assume (!rst_n);

endmodule
