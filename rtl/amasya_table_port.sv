// Table port: SPI table accesses and the table clear on the engines' SRAMs
//
// An SPI access is performed in the cycle of its request on the SRAM of engine
// table[1:0], at {table[3:2], bucket}, and acknowledged two cycles later with
// that SRAM's read data. The clear writes zero to one address of all four
// SRAMs each cycle for 1,024 cycles, and waits for any cycle that an SPI access
// takes. The acknowledge stages are on the register block's reset, so a core
// reset never loses the acknowledge of an access.
module amasya_table_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_rst_n,

  // Register block
  input  logic             table_req,
  input  logic             table_write,
  input  logic [11:0]      table_addr,
  input  logic [63:0]      table_wdata,
  output logic             table_ack,
  output logic [63:0]      table_rdata,
  input  logic             table_clear_req,
  output logic             table_clear_busy,

  // Engines
  input  logic [3:0][63:0] engine_rdata,
  output logic [3:0]       access_req,
  output logic             access_write,
  output logic [9:0]       access_addr,
  output logic [63:0]      access_wdata
);

  logic [1:0] spi_engine;
  logic [9:0] clear_address;
  logic       ack_pending;
  logic [1:0] ack_pending_engine;
  logic [1:0] ack_engine;

  assign spi_engine = table_addr[9:8];

  // Clear sequence, restarted by every request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_clear_busy <= 1'b0;
      clear_address <= '0;
    end else if (table_clear_req) begin
      table_clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (table_clear_busy && !table_req) begin
      clear_address <= clear_address + 10'd1;
      if (clear_address == 10'd1023) begin
        table_clear_busy <= 1'b0;
      end
    end
  end

  // SRAM access: SPI first, then the clear
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      access_req[engine] = table_req ? spi_engine == 2'(engine) : table_clear_busy;
    end
  end

  assign access_write = table_req ? table_write : 1'b1;
  assign access_addr = table_req ? {table_addr[11:10], table_addr[7:0]} : clear_address;
  assign access_wdata = table_req ? table_wdata : 64'd0;

  // Acknowledge with the read data
  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      ack_pending <= 1'b0;
      ack_pending_engine <= '0;
      table_ack <= 1'b0;
      ack_engine <= '0;
    end else begin
      ack_pending <= table_req;
      ack_pending_engine <= spi_engine;
      table_ack <= ack_pending;
      ack_engine <= ack_pending_engine;
    end
  end

  assign table_rdata = engine_rdata[ack_engine];

endmodule
