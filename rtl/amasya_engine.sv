// Search engine: one table lookup a cycle for the entries of its queue
//
// A queue entry names up to four of the engine's tables, and the engine looks
// them up in increasing table order at bucket {table[3:2], hash(key)}. The
// table's read data is registered at the macro, so the key compare comes two
// cycles after the address, and the running best over the entry's lookups is
// written into the gather bank at {tag, slot} after every lookup. SPI accesses
// and the table clear take the SRAM port ahead of lookups.
module amasya_engine #(
  parameter  int TAGS = 64,
  parameter  int ENGINE = 0,
  parameter  int QUEUE_DEPTH = 4,
  localparam int TAG_BITS = $clog2(TAGS),
  localparam int GATHER_BITS = TAG_BITS + 2,
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Queue
  input  logic                   push_valid,
  input  logic [TAG_BITS-1:0]    push_tag,
  input  logic [39:0]            push_key,
  input  logic [3:0]             push_mask,
  output logic [COUNT_BITS-1:0]  queue_count,

  // SPI access and table clear
  input  logic                   access_req,
  input  logic                   access_write,
  input  logic [9:0]             access_addr,
  input  logic [63:0]            access_wdata,
  input  logic                   lookup_hold,

  // Table SRAM
  output logic                   table_req,
  output logic                   table_write,
  output logic [9:0]             table_addr,
  output logic [63:0]            table_wdata,
  input  logic [63:0]            table_rdata,

  // Gather bank and scoreboard
  output logic                   gather_write_req,
  output logic [GATHER_BITS-1:0] gather_write_addr,
  output logic [31:0]            gather_write_data,
  output logic                   done_valid,
  output logic [TAG_BITS-1:0]    done_tag
);

  localparam int ENTRY_BITS = TAG_BITS + 44;
  localparam logic [1:0] ENGINE_NUMBER = 2'(ENGINE);

  logic                  gated_clk;
  logic                  clock_enable;

  logic [ENTRY_BITS-1:0] head_entry;
  logic [TAG_BITS-1:0]   head_tag;
  logic [39:0]           head_key;
  logic [3:0]            head_mask;
  logic                  head_valid;

  logic [3:0]            progress;
  logic [1:0]            slot;
  logic [3:0]            remaining;
  logic [1:0]            table_high;
  logic [3:0]            table_bit;
  logic                  last;
  logic                  lookup;
  logic                  pop;
  logic [7:0]            bucket;

  logic                  read_valid;
  logic [TAG_BITS-1:0]   read_tag;
  logic [39:0]           read_key;
  logic [1:0]            read_table;
  logic [1:0]            read_slot;

  logic                  compare_valid;
  logic [TAG_BITS-1:0]   compare_tag;
  logic [39:0]           compare_key;
  logic [1:0]            compare_table;
  logic [1:0]            compare_slot;

  logic [39:0]           stored_key;
  logic [15:0]           stored_index;
  logic [7:0]            stored_priority;
  logic                  hit;
  logic                  better;
  logic                  replace;

  logic                  write_valid;
  logic [TAG_BITS-1:0]   write_tag;
  logic [1:0]            write_slot;
  logic                  best_hit;
  logic [7:0]            best_priority;
  logic [1:0]            best_table;
  logic [15:0]           best_index;

  // Clock gate
  assign clock_enable = push_valid || lookup || read_valid || compare_valid || write_valid;

  amasya_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Queue
  amasya_engine_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (push_valid),
    .push_data ({push_tag, push_key, push_mask}),
    .pop       (pop),
    .head_data (head_entry),
    .count     (queue_count)
  );

  assign head_tag = head_entry[ENTRY_BITS-1 -: TAG_BITS];
  assign head_key = head_entry[43:4];
  assign head_mask = head_entry[3:0];
  assign head_valid = queue_count != '0;

  // Next table of the head entry
  assign remaining = head_mask & ~progress;

  always_comb begin
    casez (remaining)
      4'b???1: table_high = 2'd0;
      4'b??10: table_high = 2'd1;
      4'b?100: table_high = 2'd2;
      default: table_high = 2'd3;
    endcase
  end

  assign table_bit = 4'b0001 << table_high;
  assign last = remaining == table_bit;
  assign lookup = head_valid && !access_req && !lookup_hold;
  assign pop = lookup && last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      progress <= '0;
      slot <= '0;
    end else if (lookup) begin
      if (last) begin
        progress <= '0;
        slot <= '0;
      end else begin
        progress <= progress | table_bit;
        slot <= slot + 2'd1;
      end
    end
  end

  // Bucket hash
  assign bucket = head_key[7:0]
                ^ {head_key[14:8], head_key[15]}
                ^ {head_key[21:16], head_key[23:22]}
                ^ {head_key[28:24], head_key[31:29]}
                ^ {head_key[35:32], head_key[39:36]};

  // Table SRAM port
  assign table_req = access_req || lookup;
  assign table_write = access_req && access_write;
  assign table_addr = access_req ? access_addr : {table_high, bucket};
  assign table_wdata = access_wdata;

  // Read and compare stages follow the SRAM and its read-data register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_tag <= '0;
      read_key <= '0;
      read_table <= '0;
      read_slot <= '0;
      compare_valid <= 1'b0;
      compare_tag <= '0;
      compare_key <= '0;
      compare_table <= '0;
      compare_slot <= '0;
    end else begin
      read_valid <= lookup;
      read_tag <= head_tag;
      read_key <= head_key;
      read_table <= table_high;
      read_slot <= slot;
      compare_valid <= read_valid;
      compare_tag <= read_tag;
      compare_key <= read_key;
      compare_table <= read_table;
      compare_slot <= read_slot;
    end
  end

  // Key compare and running best
  assign stored_key = table_rdata[39:0];
  assign stored_index = table_rdata[55:40];
  assign stored_priority = table_rdata[63:56];
  assign hit = stored_key == compare_key && stored_priority != 8'd0;
  assign better = hit && (!best_hit || stored_priority > best_priority);
  assign replace = compare_slot == 2'd0 || better;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_tag <= '0;
      write_slot <= '0;
      best_hit <= 1'b0;
      best_priority <= '0;
      best_table <= '0;
      best_index <= '0;
    end else begin
      write_valid <= compare_valid;
      write_tag <= compare_tag;
      write_slot <= compare_slot;
      if (compare_valid && replace) begin
        best_hit <= hit;
        best_priority <= stored_priority;
        best_table <= compare_table;
        best_index <= stored_index;
      end
    end
  end

  // Gather word: hit, table, priority, result index
  assign gather_write_req = write_valid;
  assign gather_write_addr = {write_tag, write_slot};
  assign gather_write_data = {3'b000, best_hit, best_table, ENGINE_NUMBER, best_priority, best_index};
  assign done_valid = write_valid;
  assign done_tag = write_tag;

endmodule
