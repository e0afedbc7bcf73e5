// Command port: input registers on cmd_clk and a 16-beat asynchronous FIFO into clk
//
// A beat is sampled into the input register, written into the FIFO at the next
// cmd_clk edge together with the Gray write pointer, and read into the FIFO's
// read register at the clk edge after the pointer has passed its two-flop
// synchronizer. cmd_ready is one cmd_clk flop that falls at 8 or more beats as
// counted on the write side, which sees reads late and so never counts low.
// Each side has its own reset, and the write side's is asserted whenever the
// read side's is.
module amasya_cmd_if (
  // Command clock side
  input  logic        cmd_clk,
  input  logic        cmd_wr_rst_n,
  input  logic        cmd_valid,
  input  logic        cmd_first,
  input  logic [31:0] cmd_data,
  input  logic        mbist_en,
  output logic        cmd_ready,

  // Core clock side
  input  logic        clk,
  input  logic        cmd_rd_rst_n,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [31:0] beat_data
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;
  localparam int READY_LIMIT = 8;

  logic                    input_valid;
  logic                    input_first;
  logic [31:0]             input_data;

  logic [32:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic [POINTER_BITS-1:0] fill;
  logic                    full;
  logic                    below_limit;
  logic                    below_limit_after_write;
  logic                    write_enable;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    read_enable;

  // Input register
  always_ff @(posedge cmd_clk or negedge cmd_wr_rst_n) begin
    if (!cmd_wr_rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= cmd_valid;
      input_first <= cmd_first;
      input_data <= cmd_data;
    end
  end

  // Write side: a beat that finds the FIFO full is lost, and MBIST mode takes none
  amasya_sync #(
    .WIDTH (POINTER_BITS)
  ) u_sync_read_pointer (
    .clk   (cmd_clk),
    .rst_n (cmd_wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    read_pointer_synced[POINTER_BITS-1] = read_gray_synced[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      read_pointer_synced[i] = read_pointer_synced[i + 1] ^ read_gray_synced[i];
    end
  end

  // cmd_ready falls at the edge that writes the 8th beat. The write enable comes late,
  // so it only selects between two compares of the present count.
  assign fill = write_pointer - read_pointer_synced;
  assign below_limit = fill < POINTER_BITS'(READY_LIMIT);
  assign below_limit_after_write = fill < POINTER_BITS'(READY_LIMIT - 1);

  // Full straight from the Gray pointers, which keeps the binary count off the 528 word enables
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_enable = input_valid && !full && !mbist_en;
  assign write_pointer_next = write_pointer + POINTER_BITS'(write_enable);

  always_ff @(posedge cmd_clk or negedge cmd_wr_rst_n) begin
    if (!cmd_wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (write_enable) begin
      storage[write_pointer[3:0]] <= {input_first, input_data};
    end
  end

  always_ff @(posedge cmd_clk or negedge cmd_wr_rst_n) begin
    if (!cmd_wr_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      cmd_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      cmd_ready <= (write_enable ? below_limit_after_write : below_limit) && !mbist_en;
    end
  end

  // Read side: the parser never stalls, so every beat is read as soon as it is seen
  amasya_sync #(
    .WIDTH (POINTER_BITS)
  ) u_sync_write_pointer (
    .clk   (clk),
    .rst_n (cmd_rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_enable = read_gray != write_gray_synced;
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk or negedge cmd_rd_rst_n) begin
    if (!cmd_rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= read_enable;
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        {beat_first, beat_data} <= storage[read_pointer[3:0]];
      end
    end
  end

endmodule
