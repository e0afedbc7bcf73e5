// Parser: frames command beats and applies the tag rule
//
// Beat 0 is held until beat 1 arrives, and its distance from the expected tag
// and its mask check are worked out as it is taken. With beat 1 the command is
// accepted if its tag is at most 16 ahead of the expected one and the tags in
// flight leave room for it and the tags it skips; in that cycle the accepted
// tag and every skipped tag get their status. The parser never stalls, and any
// other command is dropped and counted.
module amasya_parser #(
  parameter  int TAGS = 64,
  localparam int TAG_BITS = $clog2(TAGS),
  localparam int WINDOW = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,

  // Command FIFO read register
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic [31:0]         beat_data,

  // Scoreboard
  input  logic                retire,
  output logic                status_write,
  output logic [TAG_BITS-1:0] status_first,
  output logic [4:0]          status_skips,
  output logic [TAG_BITS-1:0] status_tag,
  output logic                status_error,

  // Accepted command, for the context memory and the dispatcher
  output logic                command_valid,
  output logic [TAG_BITS-1:0] command_tag,
  output logic [15:0]         command_mask,
  output logic [39:0]         command_key,
  output logic                command_error,

  // Tag ring
  output logic [TAG_BITS:0]   expected_pointer,
  output logic [TAG_BITS:0]   inflight,

  // Events
  output logic                ev_accept,
  output logic                ev_drop,
  output logic                ev_framing,
  output logic                ev_error,
  output logic [4:0]          ev_lost
);

  logic [TAG_BITS-1:0] beat_tag;
  logic                tag_in_range;
  logic [TAG_BITS-1:0] distance;
  logic                in_window;
  logic [4:0]          mask_bits;
  logic                bad_mask;

  logic                held_valid;
  logic [TAG_BITS-1:0] held_tag;
  logic [15:0]         held_mask;
  logic [7:0]          held_key;
  logic [4:0]          held_skips;
  logic                held_in_window;
  logic                held_bad_mask;

  logic                complete;
  logic [TAG_BITS:0]   room_sum;
  logic                accept;
  logic                framing;
  logic [TAG_BITS:0]   taken;

  // Beat 0 checks
  assign beat_tag = beat_data[24 +: TAG_BITS];
  assign tag_in_range = beat_data[31:24] < 8'(TAGS);
  assign distance = beat_tag - expected_pointer[TAG_BITS-1:0];
  assign in_window = tag_in_range && distance <= TAG_BITS'(WINDOW);

  always_comb begin
    mask_bits = '0;
    for (int bit_index = 8; bit_index < 24; bit_index++) begin
      mask_bits = mask_bits + 5'(beat_data[bit_index]);
    end
  end

  assign bad_mask = mask_bits == 5'd0 || mask_bits > 5'd8;

  // Held beat 0, cleared by the command-port reset
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      held_valid <= 1'b0;
      held_tag <= '0;
      held_mask <= '0;
      held_key <= '0;
      held_skips <= '0;
      held_in_window <= 1'b0;
      held_bad_mask <= 1'b0;
    end else if (beat_valid) begin
      held_valid <= beat_first;
      if (beat_first) begin
        held_tag <= beat_tag;
        held_mask <= beat_data[23:8];
        held_key <= beat_data[7:0];
        held_skips <= distance[4:0];
        held_in_window <= in_window;
        held_bad_mask <= bad_mask;
      end
    end
  end

  // Tag rule with beat 1: accept when F + d + 1 <= TAGS
  assign complete = beat_valid && !beat_first && held_valid;
  assign room_sum = inflight + (TAG_BITS + 1)'(held_skips);
  assign accept = complete && held_in_window && !room_sum[TAG_BITS];
  assign framing = beat_valid && (beat_first == held_valid);
  assign taken = accept ? (TAG_BITS + 1)'(held_skips) + (TAG_BITS + 1)'(1) : '0;

  // Status of the accepted and skipped tags, written with the accept
  assign status_write = accept;
  assign status_first = expected_pointer[TAG_BITS-1:0];
  assign status_skips = held_skips;
  assign status_tag = held_tag;
  assign status_error = held_bad_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_pointer <= '0;
      inflight <= '0;
      command_valid <= 1'b0;
      command_tag <= '0;
      command_mask <= '0;
      command_key <= '0;
      command_error <= 1'b0;
      ev_accept <= 1'b0;
      ev_drop <= 1'b0;
      ev_framing <= 1'b0;
      ev_error <= 1'b0;
      ev_lost <= '0;
    end else begin
      expected_pointer <= expected_pointer + taken;
      inflight <= inflight + taken - (TAG_BITS + 1)'(retire);
      command_valid <= accept;
      command_tag <= held_tag;
      command_mask <= held_mask;
      command_key <= {held_key, beat_data};
      command_error <= held_bad_mask;
      ev_accept <= accept;
      ev_drop <= complete && !accept;
      ev_framing <= framing;
      ev_error <= accept && held_bad_mask;
      ev_lost <= accept ? held_skips : 5'd0;
    end
  end

endmodule
