// SPI slave, mode 0, frame logic on spi_sclk
//
// Each frame counts its rising edges from 1: edge 8 completes the command byte
// (write flag, 7-bit address), a write frame's edge 40 completes the data word,
// and a read frame shifts the register out on spi_miso from edge 16, one bit
// per rising edge. A finished command is handed to the clk side as held
// address and data plus a request toggle, at edge 8 for a read and edge 40 for
// a write, and the clk side answers with an acknowledge toggle once the read
// data it holds is valid. The frame logic is reset while spi_cs_n is high or
// rst_n is low, but the handshake and held data only by rst_n, so an aborted
// frame never repeats an access.
module amasya_spi_if (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        spi_request,
  output logic        spi_write,
  output logic [6:0]  spi_address,
  output logic [31:0] spi_wdata,
  input  logic        spi_ack,
  input  logic [31:0] spi_rdata
);

  logic        frame_rst_n;
  logic [5:0]  edge_count;
  logic [30:0] shift_in;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [31:0] shift_out;
  logic        ack_sync;
  logic        command_edge;
  logic        data_edge;
  logic        output_edge;

  // Frame reset, straight from rst_n in scan test
  assign frame_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

  // Rising edge 8, 40 and 16 of the frame
  assign command_edge = (edge_count == 6'd7);
  assign data_edge = (edge_count == 6'd39);
  assign output_edge = (edge_count == 6'd15);

  // Frame: edge counter, input shift register, command byte
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 6'd0;
      shift_in <= '0;
      frame_write <= 1'b0;
      frame_address <= 7'd0;
    end else begin
      if (edge_count != 6'd48) begin
        edge_count <= edge_count + 6'd1;
      end
      shift_in <= {shift_in[29:0], spi_mosi};
      if (command_edge) begin
        frame_write <= shift_in[6];
        frame_address <= {shift_in[5:0], spi_mosi};
      end
    end
  end

  // Handshake and held command, on rst_n alone
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      spi_request <= 1'b0;
      spi_write <= 1'b0;
      spi_address <= 7'd0;
      spi_wdata <= '0;
    end else if (command_edge && !shift_in[6]) begin
      spi_request <= !spi_request;
      spi_write <= 1'b0;
      spi_address <= {shift_in[5:0], spi_mosi};
    end else if (data_edge && frame_write) begin
      spi_request <= !spi_request;
      spi_write <= 1'b1;
      spi_address <= frame_address;
      spi_wdata <= {shift_in, spi_mosi};
    end
  end

  amasya_sync u_sync_ack (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (spi_ack),
    .q     (ack_sync)
  );

  // Read data, launched on the rising edge so the host samples it a full
  // period later. It is loaded only once the acknowledge has come back, and
  // zeros go out otherwise.
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (output_edge && !frame_write && (ack_sync == spi_request)) begin
      shift_out <= spi_rdata;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

endmodule
