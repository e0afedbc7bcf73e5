// Dispatcher: turns accepted tags, in tag order, into engine queue entries
//
// When it is caught up, the dispatcher takes the parser's registered command
// at once. When it is behind, it reads the command from the context memory at
// its issue pointer in cycles that the parser does not write, and lost and
// error tags pass through the same two-cycle pipeline without a read. A
// command that finds an engine queue without room when its read returns is
// cancelled with the reads behind it, and the issue pointer goes back to read
// it again once those queues have room. The output register pushes the entries
// and sets the tag's pending bit and expected counts in the same cycle.
module amasya_dispatcher #(
  parameter  int TAGS = 64,
  parameter  int QUEUE_DEPTH = 4,
  localparam int TAG_BITS = $clog2(TAGS),
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Parser
  input  logic                       command_valid,
  input  logic [TAG_BITS-1:0]        command_tag,
  input  logic [15:0]                command_mask,
  input  logic [39:0]                command_key,
  input  logic                       command_error,
  input  logic [TAG_BITS:0]          expected_pointer,

  // Tag status
  output logic [TAG_BITS-1:0]        status_tag,
  input  logic [1:0]                 status_value,

  // Context memory
  output logic                       context_req,
  output logic                       context_write,
  output logic [TAG_BITS-1:0]        context_addr,
  output logic [63:0]                context_wdata,
  input  logic [63:0]                context_rdata,

  // Engine queues
  input  logic [3:0][COUNT_BITS-1:0] queue_count,
  output logic [3:0]                 push_valid,
  output logic [TAG_BITS-1:0]        push_tag,
  output logic [39:0]                push_key,
  output logic [3:0][3:0]            push_mask,

  // Scoreboard
  output logic                       set_valid,
  output logic [TAG_BITS-1:0]        set_tag,
  output logic [3:0][2:0]            set_expected
);

  localparam logic [1:0] STATUS_NORMAL = 2'b00;

  logic [TAG_BITS:0]   issue_pointer;
  logic [TAG_BITS:0]   dispatch_pointer;

  logic                read_valid;
  logic [1:0]          read_status;
  logic                return_valid;
  logic [1:0]          return_status;

  logic                parser_write;
  logic                caught_up;
  logic                bypass_candidate;
  logic [15:0]         bypass_mask;
  logic                bypass;
  logic                available;
  logic                needs_read;
  logic                issue;
  logic [15:0]         return_mask;
  logic                return_push;
  logic                squash;
  logic                load;
  logic [3:0]          room;
  logic [3:0]          return_engines;
  logic [3:0]          blocked;
  logic                waiting;

  logic                out_valid;
  logic [TAG_BITS-1:0] out_tag;
  logic [39:0]         out_key;
  logic [15:0]         out_mask;

  // Tables of one engine within a mask: bit j is table 4j + engine
  function automatic logic [3:0] engine_tables(input logic [15:0] mask, input int engine);
    engine_tables = {mask[12 + engine], mask[8 + engine], mask[4 + engine], mask[engine]};
  endfunction

  // A mask fits when every engine it names has a free queue place
  function automatic logic fits(input logic [15:0] mask, input logic [3:0] free);
    fits = 1'b1;
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_tables(mask, engine) != 4'd0 && !free[engine]) begin
        fits = 1'b0;
      end
    end
  endfunction

  // Queue room, counting the push now in the output register
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      room[engine] = (queue_count[engine] + COUNT_BITS'(push_valid[engine])) < COUNT_BITS'(QUEUE_DEPTH);
    end
  end

  // Bypass of the parser's command
  assign parser_write = command_valid && !command_error;
  assign caught_up = !read_valid && !return_valid;
  assign bypass_candidate = command_valid && caught_up && command_tag == issue_pointer[TAG_BITS-1:0];
  assign bypass_mask = command_error ? 16'd0 : command_mask;
  assign bypass = bypass_candidate && fits(bypass_mask, room);

  // Issue of the tag at the issue pointer
  assign status_tag = issue_pointer[TAG_BITS-1:0];
  assign available = issue_pointer != expected_pointer;
  assign needs_read = status_value == STATUS_NORMAL;
  assign issue = available && !squash && !waiting && !bypass_candidate && !(needs_read && parser_write);

  // Return of an issued tag, which is always the tag at the dispatch pointer
  assign return_mask = (return_status == STATUS_NORMAL) ? context_rdata[55:40] : 16'd0;
  assign return_push = return_valid && fits(return_mask, room);
  assign squash = return_valid && !return_push;
  assign load = bypass || return_push;

  // A cancelled command is read again only when every queue that stopped it has room
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      return_engines[engine] = engine_tables(return_mask, engine) != 4'd0;
    end
  end

  assign waiting = (blocked & ~room) != 4'd0;

  // Context memory: the parser's write takes the port
  assign context_req = parser_write || (issue && needs_read);
  assign context_write = parser_write;
  assign context_addr = parser_write ? command_tag : status_tag;
  assign context_wdata = {8'd0, command_mask, command_key};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      dispatch_pointer <= '0;
      read_valid <= 1'b0;
      read_status <= '0;
      return_valid <= 1'b0;
      return_status <= '0;
      blocked <= '0;
    end else begin
      read_valid <= issue;
      read_status <= status_value;
      return_valid <= read_valid && !squash;
      return_status <= read_status;
      blocked <= squash ? return_engines & ~room : blocked & ~room;
      if (load) begin
        dispatch_pointer <= dispatch_pointer + (TAG_BITS + 1)'(1);
      end
      if (squash) begin
        issue_pointer <= dispatch_pointer;
      end else if (issue || bypass) begin
        issue_pointer <= issue_pointer + (TAG_BITS + 1)'(1);
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_key <= '0;
      out_mask <= '0;
    end else begin
      out_valid <= load;
      out_tag <= dispatch_pointer[TAG_BITS-1:0];
      out_key <= bypass ? command_key : context_rdata[39:0];
      out_mask <= bypass ? bypass_mask : return_mask;
    end
  end

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      push_mask[engine] = engine_tables(out_mask, engine);
      push_valid[engine] = out_valid && push_mask[engine] != 4'd0;
      set_expected[engine] = 3'(push_mask[engine][0]) + 3'(push_mask[engine][1])
                           + 3'(push_mask[engine][2]) + 3'(push_mask[engine][3]);
    end
  end

  assign push_tag = out_tag;
  assign push_key = out_key;
  assign set_valid = out_valid;
  assign set_tag = out_tag;

endmodule
