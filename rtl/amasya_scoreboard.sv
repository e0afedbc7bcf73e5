// Scoreboard: per-tag completion state and the in-order retire of the head tag
//
// Each tag has a status written by the parser (normal, error or lost), a
// pending bit and expected lookup counts written by the dispatcher, and one
// done count per engine that only that engine increments. The head tag retires
// when it is pending and every done count equals its expected count. The check
// and the head advance take one cycle, and a retire is followed by one cycle
// without one, so that retires keep pace with the two-beat response bus.
// The head tag output counts a retire in the same cycle as the parser's
// in-flight count does, so that TAG_STATUS reads its fields from one cycle.
module amasya_scoreboard #(
  parameter  int TAGS = 64,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Parser: accepted tag and the tags it skips
  input  logic                     status_write,
  input  logic [TAG_BITS-1:0]      status_first,
  input  logic [4:0]               status_skips,
  input  logic [TAG_BITS-1:0]      status_tag,
  input  logic                     status_error,

  // Dispatcher
  input  logic [TAG_BITS-1:0]      status_read_tag,
  output logic [1:0]               status_read_value,
  input  logic                     set_valid,
  input  logic [TAG_BITS-1:0]      set_tag,
  input  logic [3:0][2:0]          set_expected,

  // Engines
  input  logic [3:0]               done_valid,
  input  logic [3:0][TAG_BITS-1:0] done_tag,

  // Retire
  output logic                     retire_valid,
  output logic [TAG_BITS-1:0]      retire_tag,
  output logic [1:0]               retire_status,
  output logic [3:0][2:0]          retire_expected,
  output logic [TAG_BITS-1:0]      head_tag
);

  localparam logic [1:0] STATUS_NORMAL = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b10;
  localparam logic [1:0] STATUS_LOST = 2'b11;

  logic [TAGS-1:0]     pending;
  logic [1:0]          status [TAGS];
  logic [3:0][2:0]     expected [TAGS];
  logic [3:0][2:0]     done [TAGS];
  logic [TAG_BITS-1:0] head;

  logic [15:0]         lost_pattern;
  logic [TAGS-1:0]     lost_window;
  logic [TAGS-1:0]     complete;
  logic                retire_now;

  // Skipped tags: status_skips tags from status_first on, as a rotated thermometer
  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      lost_pattern[offset] = status_skips > 5'(offset);
    end
  end

  always_comb begin
    lost_window = TAGS'(lost_pattern);
    for (int stage = 0; stage < TAG_BITS; stage++) begin
      if (status_first[stage]) begin
        lost_window = (lost_window << (1 << stage)) | (lost_window >> (TAGS - (1 << stage)));
      end
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        status[tag] <= STATUS_NORMAL;
      end
    end else if (status_write) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (status_tag == TAG_BITS'(tag)) begin
          status[tag] <= status_error ? STATUS_ERROR : STATUS_NORMAL;
        end else if (lost_window[tag]) begin
          status[tag] <= STATUS_LOST;
        end
      end
    end
  end

  assign status_read_value = status[status_read_tag];

  // Pending bits and expected counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      for (int tag = 0; tag < TAGS; tag++) begin
        expected[tag] <= '0;
      end
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (set_valid && set_tag == TAG_BITS'(tag)) begin
          pending[tag] <= 1'b1;
          expected[tag] <= set_expected;
        end else if (retire_now && head == TAG_BITS'(tag)) begin
          pending[tag] <= 1'b0;
        end
      end
    end
  end

  // Done counts, one writer per engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        done[tag] <= '0;
      end
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        for (int engine = 0; engine < 4; engine++) begin
          if (set_valid && set_tag == TAG_BITS'(tag)) begin
            done[tag][engine] <= '0;
          end else if (done_valid[engine] && done_tag[engine] == TAG_BITS'(tag)) begin
            done[tag][engine] <= done[tag][engine] + 3'd1;
          end
        end
      end
    end
  end

  // Head check and advance; each tag compares its own counts, so only one bit is selected
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      complete[tag] = pending[tag] && done[tag] == expected[tag];
    end
  end

  assign retire_now = complete[head] && !retire_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      retire_valid <= 1'b0;
      retire_tag <= '0;
      retire_status <= STATUS_NORMAL;
      retire_expected <= '0;
    end else begin
      retire_valid <= retire_now;
      if (retire_now) begin
        head <= head + TAG_BITS'(1);
        retire_tag <= head;
        retire_status <= status[head];
        retire_expected <= expected[head];
      end
    end
  end

  // The parser's in-flight count drops on retire_valid, one cycle after the
  // head advances; the retiring tag stays the head tag until then
  assign head_tag = retire_valid ? retire_tag : head;

endmodule
