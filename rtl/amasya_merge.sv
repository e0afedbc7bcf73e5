// Merge: reads the retired tag's result from the gather banks and picks the winner
//
// For each tag that the scoreboard retires, the merge reads slot expected - 1
// of every bank whose expected count is not 0, which holds that engine's
// running best, and treats the other banks as misses. When the read data
// arrives two cycles later it picks the hit with the highest priority, and the
// lowest table among equal priorities, and hands both response beats to the
// response port. Lost and error tags read no bank and answer with their status.
module amasya_merge #(
  parameter  int TAGS = 64,
  localparam int TAG_BITS = $clog2(TAGS),
  localparam int GATHER_BITS = TAG_BITS + 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Scoreboard
  input  logic                        retire_valid,
  input  logic [TAG_BITS-1:0]         retire_tag,
  input  logic [1:0]                  retire_status,
  input  logic [3:0][2:0]             retire_expected,

  // Gather bank read ports
  output logic [3:0]                  gather_read_req,
  output logic [3:0][GATHER_BITS-1:0] gather_read_addr,
  input  logic [3:0][31:0]            gather_read_data,

  // Response port
  output logic                        response_valid,
  output logic [15:0]                 response_beat0,
  output logic [15:0]                 response_beat1
);

  localparam logic [1:0] STATUS_NORMAL = 2'b00;

  logic                gated_clk;
  logic                clock_enable;

  logic                read_valid;
  logic [TAG_BITS-1:0] read_tag;
  logic [1:0]          read_status;
  logic [3:0]          read_used;

  logic                select_valid;
  logic [TAG_BITS-1:0] select_tag;
  logic [1:0]          select_status;
  logic [3:0]          select_used;

  logic [3:0][28:0]    candidate;
  logic [28:0]         lower_pair;
  logic [28:0]         upper_pair;
  logic                upper_wins;
  logic                winner_hit;
  logic [3:0]          winner_table;
  logic [15:0]         winner_index;
  logic [1:0]          code;

  // First result wins over the second: hit in bit 12, table in 11:8, priority in 7:0
  function automatic logic prefer(input logic [12:0] first, input logic [12:0] second);
    logic higher;
    logic equal;
    logic lower_table;
    higher = first[7:0] > second[7:0];
    equal = first[7:0] == second[7:0];
    lower_table = first[11:8] < second[11:8];
    prefer = first[12] && (!second[12] || higher || (equal && lower_table));
  endfunction

  // Clock gate
  assign clock_enable = retire_valid || read_valid || select_valid;

  amasya_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Bank reads at slot expected - 1
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      gather_read_req[bank] = retire_valid && retire_status == STATUS_NORMAL && retire_expected[bank] != 3'd0;
      gather_read_addr[bank] = {retire_tag, 2'(retire_expected[bank] - 3'd1)};
    end
  end

  // Read and select stages, aligned with the banks' read-data registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_tag <= '0;
      read_status <= STATUS_NORMAL;
      read_used <= '0;
      select_valid <= 1'b0;
      select_tag <= '0;
      select_status <= STATUS_NORMAL;
      select_used <= '0;
    end else begin
      read_valid <= retire_valid;
      read_tag <= retire_tag;
      read_status <= retire_status;
      read_used <= gather_read_req;
      select_valid <= read_valid;
      select_tag <= read_tag;
      select_status <= read_status;
      select_used <= read_used;
    end
  end

  // Winner across the banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      candidate[bank] = {select_used[bank] && gather_read_data[bank][28], gather_read_data[bank][27:0]};
    end
  end

  assign lower_pair = prefer(candidate[1][28:16], candidate[0][28:16]) ? candidate[1] : candidate[0];
  assign upper_pair = prefer(candidate[3][28:16], candidate[2][28:16]) ? candidate[3] : candidate[2];
  assign upper_wins = prefer(upper_pair[28:16], lower_pair[28:16]);
  assign winner_hit = upper_wins ? upper_pair[28] : lower_pair[28];
  assign winner_table = upper_wins ? upper_pair[27:24] : lower_pair[27:24];
  assign winner_index = upper_wins ? upper_pair[15:0] : lower_pair[15:0];

  // Response beats
  assign code = (select_status == STATUS_NORMAL) ? {1'b0, winner_hit} : select_status;
  assign response_valid = select_valid;
  assign response_beat0 = {8'(select_tag), code, 2'b00, winner_hit ? winner_table : 4'd0};
  assign response_beat1 = winner_hit ? winner_index : 16'd0;

endmodule
