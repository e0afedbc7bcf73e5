// SPI register file and table access, in the clk domain
//
// The SPI side hands over one access at a time as a request toggle with held
// write flag, address and data. When the synchronized toggle changes, the
// access is taken in one cycle: a write updates its register, a read loads
// the held read data, and the acknowledge toggle follows at the same edge. A
// TABLE_CTRL write starts one table access over the table_req and table_ack
// handshake, and the event counters and sticky status bits follow the core's
// event pulses.
module amasya_regs #(
  parameter int TAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        spi_request,
  input  logic        spi_write,
  input  logic [6:0]  spi_address,
  input  logic [31:0] spi_wdata,
  output logic        spi_ack,
  output logic [31:0] spi_rdata,

  output logic        table_req,
  output logic        table_write,
  output logic [11:0] table_addr,
  output logic [63:0] table_wdata,
  input  logic        table_ack,
  input  logic [63:0] table_rdata,
  output logic        table_clear_req,
  input  logic        table_clear_busy,

  output logic        core_reset_req,
  output logic        cmd_reset_req,

  input  logic [7:0]  expected_tag,
  input  logic [7:0]  head_tag,
  input  logic [7:0]  inflight,
  input  logic        ev_accept,
  input  logic        ev_response,
  input  logic        ev_drop,
  input  logic        ev_framing,
  input  logic        ev_error,
  input  logic        ev_hit,
  input  logic [4:0]  ev_lost,
  input  logic [8:0]  mbist_done,
  input  logic [8:0]  mbist_fail,
  input  logic        core_in_reset,
  input  logic        cmd_in_reset
);

  localparam logic [6:0] ADDRESS_ID              = 7'h00;
  localparam logic [6:0] ADDRESS_CONFIG          = 7'h01;
  localparam logic [6:0] ADDRESS_CONTROL         = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS          = 7'h03;
  localparam logic [6:0] ADDRESS_TAG_STATUS      = 7'h04;
  localparam logic [6:0] ADDRESS_ACCEPT_COUNT    = 7'h05;
  localparam logic [6:0] ADDRESS_RESPONSE_COUNT  = 7'h06;
  localparam logic [6:0] ADDRESS_DROP_COUNT      = 7'h07;
  localparam logic [6:0] ADDRESS_FRAMING_COUNT   = 7'h08;
  localparam logic [6:0] ADDRESS_LOST_COUNT      = 7'h09;
  localparam logic [6:0] ADDRESS_ERROR_COUNT     = 7'h0A;
  localparam logic [6:0] ADDRESS_HIT_COUNT       = 7'h0B;
  localparam logic [6:0] ADDRESS_MBIST_STATUS    = 7'h0C;
  localparam logic [6:0] ADDRESS_TABLE_ADDR      = 7'h10;
  localparam logic [6:0] ADDRESS_TABLE_KEY       = 7'h11;
  localparam logic [6:0] ADDRESS_TABLE_HIGH      = 7'h12;
  localparam logic [6:0] ADDRESS_TABLE_CTRL      = 7'h13;
  localparam logic [6:0] ADDRESS_TABLE_READ_KEY  = 7'h14;
  localparam logic [6:0] ADDRESS_TABLE_READ_HIGH = 7'h15;

  localparam logic [31:0] CHIP_ID = 32'h414D_5301;

  logic        request_sync;
  logic        request_seen;
  logic        take;
  logic        host_write;
  logic        host_read;
  logic        table_busy;
  logic        table_done;
  logic        table_step;
  logic        table_start;
  logic        table_registers_writable;
  logic        host_clk;
  logic        clear_counters;
  logic        drop_sticky;
  logic        framing_sticky;
  logic [11:0] table_address;
  logic [31:0] table_key;
  logic [31:0] table_high;
  logic [31:0] table_read_key;
  logic [31:0] table_read_high;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [31:0] accept_count;
  logic [31:0] response_count;
  logic [31:0] drop_count;
  logic [31:0] framing_count;
  logic [31:0] lost_count;
  logic [31:0] error_count;
  logic [31:0] hit_count;
  logic        accept_event;
  logic        response_event;
  logic        drop_event;
  logic        framing_event;
  logic        error_event;
  logic        hit_event;
  logic [4:0]  lost_event;

  // Request from the SPI side
  amasya_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request),
    .q     (request_sync)
  );

  assign take = (request_sync != request_seen);
  assign host_write = take && spi_write;
  assign host_read = take && !spi_write;

  // The acknowledge toggles at the edge that loads the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign spi_ack = request_seen;

  // CONTROL pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_req <= 1'b0;
      cmd_reset_req <= 1'b0;
      clear_counters <= 1'b0;
      table_clear_req <= 1'b0;
    end else begin
      core_reset_req <= host_write && (spi_address == ADDRESS_CONTROL) && spi_wdata[0];
      cmd_reset_req <= host_write && (spi_address == ADDRESS_CONTROL) && spi_wdata[1];
      clear_counters <= host_write && (spi_address == ADDRESS_CONTROL) && spi_wdata[2];
      table_clear_req <= host_write && (spi_address == ADDRESS_CONTROL) && spi_wdata[3];
    end
  end

  // Event pulses are registered first, because they come from all over the
  // core and the register block sits apart from it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_event <= 1'b0;
      response_event <= 1'b0;
      drop_event <= 1'b0;
      framing_event <= 1'b0;
      error_event <= 1'b0;
      hit_event <= 1'b0;
      lost_event <= 5'd0;
    end else begin
      accept_event <= ev_accept;
      response_event <= ev_response;
      drop_event <= ev_drop;
      framing_event <= ev_framing;
      error_event <= ev_error;
      hit_event <= ev_hit;
      lost_event <= ev_lost;
    end
  end

  // STATUS sticky bits, where an event beats a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_sticky <= 1'b0;
      framing_sticky <= 1'b0;
    end else begin
      if (drop_event) begin
        drop_sticky <= 1'b1;
      end else if (host_write && (spi_address == ADDRESS_STATUS) && spi_wdata[0]) begin
        drop_sticky <= 1'b0;
      end
      if (framing_event) begin
        framing_sticky <= 1'b1;
      end else if (host_write && (spi_address == ADDRESS_STATUS) && spi_wdata[1]) begin
        framing_sticky <= 1'b0;
      end
    end
  end

  assign status = {27'd0, cmd_in_reset, core_in_reset, table_clear_busy, framing_sticky, drop_sticky};

  // Table access handshake. A TABLE_CTRL write while the core is in reset or
  // an access is still pending is dropped, and a reset of the core ends a
  // pending access, because no acknowledge will come.
  assign table_start = host_write && (spi_address == ADDRESS_TABLE_CTRL) && (spi_wdata[0] || spi_wdata[1])
                       && !core_in_reset && !table_busy;
  assign table_done = table_busy && table_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req <= 1'b0;
      table_busy <= 1'b0;
      table_write <= 1'b0;
      table_step <= 1'b0;
    end else begin
      table_req <= table_start;
      if (table_start) begin
        table_busy <= 1'b1;
        table_write <= spi_wdata[0];
        table_step <= spi_wdata[2];
      end else if (table_done || core_in_reset) begin
        table_busy <= 1'b0;
      end
    end
  end

  // Host-written registers and read data, clocked only when an access is
  // taken, a table access ends or the block is in reset. TABLE_ADDR,
  // TABLE_KEY and TABLE_HIGH hold still while a table access is pending, so
  // the core may sample them at any time until it acknowledges.
  amasya_clock_gate u_clock_gate_host (
    .clk         (clk),
    .enable      (take || table_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  assign table_registers_writable = host_write && !table_busy;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= 12'd0;
      table_key <= '0;
      table_high <= '0;
      table_read_key <= '0;
      table_read_high <= '0;
      spi_rdata <= '0;
    end else begin
      if (table_registers_writable && (spi_address == ADDRESS_TABLE_ADDR)) begin
        table_address <= spi_wdata[11:0];
      end else if (table_done && table_step) begin
        table_address <= table_address + 12'd1;
      end
      if (table_registers_writable && (spi_address == ADDRESS_TABLE_KEY)) begin
        table_key <= spi_wdata;
      end
      if (table_registers_writable && (spi_address == ADDRESS_TABLE_HIGH)) begin
        table_high <= spi_wdata;
      end
      if (table_done && !table_write) begin
        table_read_key <= table_rdata[31:0];
        table_read_high <= table_rdata[63:32];
      end
      if (host_read) begin
        spi_rdata <= read_value;
      end
    end
  end

  assign table_addr = table_address;
  assign table_wdata = {table_high, table_key};

  // Counters
  amasya_event_counter u_accept_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counters),
    .step    (accept_event),
    .count   (accept_count)
  );

  amasya_event_counter u_response_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counters),
    .step    (response_event),
    .count   (response_count)
  );

  amasya_event_counter u_drop_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counters),
    .step    (drop_event),
    .count   (drop_count)
  );

  amasya_event_counter u_framing_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counters),
    .step    (framing_event),
    .count   (framing_count)
  );

  amasya_event_counter #(
    .STEP_BITS (5)
  ) u_lost_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counters),
    .step    (lost_event),
    .count   (lost_count)
  );

  amasya_event_counter u_error_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counters),
    .step    (error_event),
    .count   (error_count)
  );

  amasya_event_counter u_hit_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counters),
    .step    (hit_event),
    .count   (hit_count)
  );

  // Read multiplexer
  always_comb begin
    case (spi_address)
      ADDRESS_ID:              read_value = CHIP_ID;
      ADDRESS_CONFIG:          read_value = 32'(TAGS);
      ADDRESS_STATUS:          read_value = status;
      ADDRESS_TAG_STATUS:      read_value = {8'd0, inflight, head_tag, expected_tag};
      ADDRESS_ACCEPT_COUNT:    read_value = accept_count;
      ADDRESS_RESPONSE_COUNT:  read_value = response_count;
      ADDRESS_DROP_COUNT:      read_value = drop_count;
      ADDRESS_FRAMING_COUNT:   read_value = framing_count;
      ADDRESS_LOST_COUNT:      read_value = lost_count;
      ADDRESS_ERROR_COUNT:     read_value = error_count;
      ADDRESS_HIT_COUNT:       read_value = hit_count;
      ADDRESS_MBIST_STATUS:    read_value = {7'd0, mbist_done, 7'd0, mbist_fail};
      ADDRESS_TABLE_ADDR:      read_value = {20'd0, table_address};
      ADDRESS_TABLE_KEY:       read_value = table_key;
      ADDRESS_TABLE_HIGH:      read_value = table_high;
      ADDRESS_TABLE_READ_KEY:  read_value = table_read_key;
      ADDRESS_TABLE_READ_HIGH: read_value = table_read_high;
      default:                 read_value = 32'd0;
    endcase
  end

endmodule
