// Amasya-SCP core: command and response ports, search pipeline, memories, registers and self-test
module amasya_core #(
  parameter  int TAGS = 64,
  localparam int TAG_BITS = $clog2(TAGS),
  localparam int GATHER_BITS = TAG_BITS + 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_clk,
  input  logic        cmd_valid,
  input  logic        cmd_first,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        rsp_clk,
  output logic        rsp_valid,
  output logic        rsp_first,
  output logic [15:0] rsp_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_en
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Resets
  logic                             regs_rst_n;
  logic                             core_rst_n;
  logic                             cmd_rd_rst_n;
  logic                             cmd_wr_rst_n;
  logic                             core_in_reset;
  logic                             cmd_in_reset;
  logic                             core_reset_req;
  logic                             cmd_reset_req;

  // SPI port to registers
  logic                             spi_request;
  logic                             spi_write;
  logic [6:0]                       spi_address;
  logic [31:0]                      spi_wdata;
  logic                             spi_ack;
  logic [31:0]                      spi_rdata;

  // Registers to the table port
  logic                             table_req;
  logic                             table_write;
  logic [11:0]                      table_addr;
  logic [63:0]                      table_wdata;
  logic                             table_ack;
  logic [63:0]                      table_rdata;
  logic                             table_clear_req;
  logic                             table_clear_busy;

  // Events and status
  logic                             ev_accept;
  logic                             ev_response;
  logic                             ev_drop;
  logic                             ev_framing;
  logic                             ev_error;
  logic                             ev_hit;
  logic [4:0]                       ev_lost;
  logic [7:0]                       expected_tag;
  logic [7:0]                       head_tag;
  logic [7:0]                       inflight_tags;

  // Self-test
  logic                             mbist_run;
  logic                             mbist_all_done;
  logic                             mbist_any_fail;
  logic [8:0]                       mbist_done;
  logic [8:0]                       mbist_fail;

  // Command FIFO read register
  logic                             beat_valid;
  logic                             beat_first;
  logic [31:0]                      beat_data;

  // Parser
  logic                             status_write;
  logic [TAG_BITS-1:0]              status_first;
  logic [4:0]                       status_skips;
  logic [TAG_BITS-1:0]              status_tag;
  logic                             status_error;
  logic                             command_valid;
  logic [TAG_BITS-1:0]              command_tag;
  logic [15:0]                      command_mask;
  logic [39:0]                      command_key;
  logic                             command_error;
  logic [TAG_BITS:0]                expected_pointer;
  logic [TAG_BITS:0]                inflight;

  // Dispatcher
  logic [TAG_BITS-1:0]              status_read_tag;
  logic [1:0]                       status_read_value;
  logic                             context_req;
  logic                             context_write;
  logic [TAG_BITS-1:0]              context_addr;
  logic [63:0]                      context_wdata;
  logic [63:0]                      context_rdata;
  logic [3:0][COUNT_BITS-1:0]       queue_count;
  logic [3:0]                       push_valid;
  logic [TAG_BITS-1:0]              push_tag;
  logic [39:0]                      push_key;
  logic [3:0][3:0]                  push_mask;
  logic                             set_valid;
  logic [TAG_BITS-1:0]              set_tag;
  logic [3:0][2:0]                  set_expected;

  // Table port to the engines
  logic [3:0]                       access_req;
  logic                             access_write;
  logic [9:0]                       access_addr;
  logic [63:0]                      access_wdata;

  // Engines to their memories
  logic [3:0]                       engine_table_req;
  logic [3:0]                       engine_table_write;
  logic [3:0][9:0]                  engine_table_addr;
  logic [3:0][63:0]                 engine_table_wdata;
  logic [3:0][63:0]                 engine_table_rdata;
  logic [3:0]                       gather_write_req;
  logic [3:0][GATHER_BITS-1:0]      gather_write_addr;
  logic [3:0][31:0]                 gather_write_data;
  logic [3:0]                       done_valid;
  logic [3:0][TAG_BITS-1:0]         done_tag;

  // Scoreboard and merge
  logic                             retire_valid;
  logic [TAG_BITS-1:0]              retire_tag;
  logic [1:0]                       retire_status;
  logic [3:0][2:0]                  retire_expected;
  logic [TAG_BITS-1:0]              head;
  logic [3:0]                       gather_read_req;
  logic [3:0][GATHER_BITS-1:0]      gather_read_addr;
  logic [3:0][31:0]                 gather_read_data;
  logic                             response_valid;
  logic [15:0]                      response_beat0;
  logic [15:0]                      response_beat1;

  // Reset controller
  amasya_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .cmd_clk        (cmd_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .core_reset_req (core_reset_req),
    .cmd_reset_req  (cmd_reset_req),
    .regs_rst_n     (regs_rst_n),
    .core_rst_n     (core_rst_n),
    .cmd_rd_rst_n   (cmd_rd_rst_n),
    .cmd_wr_rst_n   (cmd_wr_rst_n),
    .core_in_reset  (core_in_reset),
    .cmd_in_reset   (cmd_in_reset)
  );

  // Command port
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

  // Parser
  amasya_parser #(
    .TAGS (TAGS)
  ) u_parser (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (cmd_rd_rst_n),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_data        (beat_data),
    .retire           (retire_valid),
    .status_write     (status_write),
    .status_first     (status_first),
    .status_skips     (status_skips),
    .status_tag       (status_tag),
    .status_error     (status_error),
    .command_valid    (command_valid),
    .command_tag      (command_tag),
    .command_mask     (command_mask),
    .command_key      (command_key),
    .command_error    (command_error),
    .expected_pointer (expected_pointer),
    .inflight         (inflight),
    .ev_accept        (ev_accept),
    .ev_drop          (ev_drop),
    .ev_framing       (ev_framing),
    .ev_error         (ev_error),
    .ev_lost          (ev_lost)
  );

  // Command store
  amasya_context_ram #(
    .TAGS (TAGS)
  ) u_context (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .scan_en   (scan_en),
    .mbist_run (mbist_run),
    .req       (context_req),
    .write     (context_write),
    .addr      (context_addr),
    .wdata     (context_wdata),
    .rdata     (context_rdata),
    .bist_done (mbist_done[8]),
    .bist_fail (mbist_fail[8])
  );

  // Dispatcher
  amasya_dispatcher #(
    .TAGS        (TAGS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .command_valid    (command_valid),
    .command_tag      (command_tag),
    .command_mask     (command_mask),
    .command_key      (command_key),
    .command_error    (command_error),
    .expected_pointer (expected_pointer),
    .status_tag       (status_read_tag),
    .status_value     (status_read_value),
    .context_req      (context_req),
    .context_write    (context_write),
    .context_addr     (context_addr),
    .context_wdata    (context_wdata),
    .context_rdata    (context_rdata),
    .queue_count      (queue_count),
    .push_valid       (push_valid),
    .push_tag         (push_tag),
    .push_key         (push_key),
    .push_mask        (push_mask),
    .set_valid        (set_valid),
    .set_tag          (set_tag),
    .set_expected     (set_expected)
  );

  // SPI table access and table clear
  amasya_table_port u_table_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_rst_n     (regs_rst_n),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_rdata      (table_rdata),
    .table_clear_req  (table_clear_req),
    .table_clear_busy (table_clear_busy),
    .engine_rdata     (engine_table_rdata),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata)
  );

  // Engine 0
  amasya_engine #(
    .TAGS        (TAGS),
    .ENGINE      (0),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_engine0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid[0]),
    .push_tag          (push_tag),
    .push_key          (push_key),
    .push_mask         (push_mask[0]),
    .queue_count       (queue_count[0]),
    .access_req        (access_req[0]),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .lookup_hold       (table_clear_busy),
    .table_req         (engine_table_req[0]),
    .table_write       (engine_table_write[0]),
    .table_addr        (engine_table_addr[0]),
    .table_wdata       (engine_table_wdata[0]),
    .table_rdata       (engine_table_rdata[0]),
    .gather_write_req  (gather_write_req[0]),
    .gather_write_addr (gather_write_addr[0]),
    .gather_write_data (gather_write_data[0]),
    .done_valid        (done_valid[0]),
    .done_tag          (done_tag[0])
  );

  amasya_table_ram u_table0 (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .scan_en   (scan_en),
    .mbist_run (mbist_run),
    .req       (engine_table_req[0]),
    .write     (engine_table_write[0]),
    .addr      (engine_table_addr[0]),
    .wdata     (engine_table_wdata[0]),
    .rdata     (engine_table_rdata[0]),
    .bist_done (mbist_done[0]),
    .bist_fail (mbist_fail[0])
  );

  amasya_gather_ram #(
    .TAGS (TAGS)
  ) u_gather0 (
    .clk        (clk),
    .rst_n      (regs_rst_n),
    .scan_en    (scan_en),
    .mbist_run  (mbist_run),
    .write_req  (gather_write_req[0]),
    .write_addr (gather_write_addr[0]),
    .write_data (gather_write_data[0]),
    .read_req   (gather_read_req[0]),
    .read_addr  (gather_read_addr[0]),
    .read_data  (gather_read_data[0]),
    .bist_done  (mbist_done[4]),
    .bist_fail  (mbist_fail[4])
  );

  // Engine 1
  amasya_engine #(
    .TAGS        (TAGS),
    .ENGINE      (1),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_engine1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid[1]),
    .push_tag          (push_tag),
    .push_key          (push_key),
    .push_mask         (push_mask[1]),
    .queue_count       (queue_count[1]),
    .access_req        (access_req[1]),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .lookup_hold       (table_clear_busy),
    .table_req         (engine_table_req[1]),
    .table_write       (engine_table_write[1]),
    .table_addr        (engine_table_addr[1]),
    .table_wdata       (engine_table_wdata[1]),
    .table_rdata       (engine_table_rdata[1]),
    .gather_write_req  (gather_write_req[1]),
    .gather_write_addr (gather_write_addr[1]),
    .gather_write_data (gather_write_data[1]),
    .done_valid        (done_valid[1]),
    .done_tag          (done_tag[1])
  );

  amasya_table_ram u_table1 (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .scan_en   (scan_en),
    .mbist_run (mbist_run),
    .req       (engine_table_req[1]),
    .write     (engine_table_write[1]),
    .addr      (engine_table_addr[1]),
    .wdata     (engine_table_wdata[1]),
    .rdata     (engine_table_rdata[1]),
    .bist_done (mbist_done[1]),
    .bist_fail (mbist_fail[1])
  );

  amasya_gather_ram #(
    .TAGS (TAGS)
  ) u_gather1 (
    .clk        (clk),
    .rst_n      (regs_rst_n),
    .scan_en    (scan_en),
    .mbist_run  (mbist_run),
    .write_req  (gather_write_req[1]),
    .write_addr (gather_write_addr[1]),
    .write_data (gather_write_data[1]),
    .read_req   (gather_read_req[1]),
    .read_addr  (gather_read_addr[1]),
    .read_data  (gather_read_data[1]),
    .bist_done  (mbist_done[5]),
    .bist_fail  (mbist_fail[5])
  );

  // Engine 2
  amasya_engine #(
    .TAGS        (TAGS),
    .ENGINE      (2),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_engine2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid[2]),
    .push_tag          (push_tag),
    .push_key          (push_key),
    .push_mask         (push_mask[2]),
    .queue_count       (queue_count[2]),
    .access_req        (access_req[2]),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .lookup_hold       (table_clear_busy),
    .table_req         (engine_table_req[2]),
    .table_write       (engine_table_write[2]),
    .table_addr        (engine_table_addr[2]),
    .table_wdata       (engine_table_wdata[2]),
    .table_rdata       (engine_table_rdata[2]),
    .gather_write_req  (gather_write_req[2]),
    .gather_write_addr (gather_write_addr[2]),
    .gather_write_data (gather_write_data[2]),
    .done_valid        (done_valid[2]),
    .done_tag          (done_tag[2])
  );

  amasya_table_ram u_table2 (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .scan_en   (scan_en),
    .mbist_run (mbist_run),
    .req       (engine_table_req[2]),
    .write     (engine_table_write[2]),
    .addr      (engine_table_addr[2]),
    .wdata     (engine_table_wdata[2]),
    .rdata     (engine_table_rdata[2]),
    .bist_done (mbist_done[2]),
    .bist_fail (mbist_fail[2])
  );

  amasya_gather_ram #(
    .TAGS (TAGS)
  ) u_gather2 (
    .clk        (clk),
    .rst_n      (regs_rst_n),
    .scan_en    (scan_en),
    .mbist_run  (mbist_run),
    .write_req  (gather_write_req[2]),
    .write_addr (gather_write_addr[2]),
    .write_data (gather_write_data[2]),
    .read_req   (gather_read_req[2]),
    .read_addr  (gather_read_addr[2]),
    .read_data  (gather_read_data[2]),
    .bist_done  (mbist_done[6]),
    .bist_fail  (mbist_fail[6])
  );

  // Engine 3
  amasya_engine #(
    .TAGS        (TAGS),
    .ENGINE      (3),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_engine3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid[3]),
    .push_tag          (push_tag),
    .push_key          (push_key),
    .push_mask         (push_mask[3]),
    .queue_count       (queue_count[3]),
    .access_req        (access_req[3]),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .lookup_hold       (table_clear_busy),
    .table_req         (engine_table_req[3]),
    .table_write       (engine_table_write[3]),
    .table_addr        (engine_table_addr[3]),
    .table_wdata       (engine_table_wdata[3]),
    .table_rdata       (engine_table_rdata[3]),
    .gather_write_req  (gather_write_req[3]),
    .gather_write_addr (gather_write_addr[3]),
    .gather_write_data (gather_write_data[3]),
    .done_valid        (done_valid[3]),
    .done_tag          (done_tag[3])
  );

  amasya_table_ram u_table3 (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .scan_en   (scan_en),
    .mbist_run (mbist_run),
    .req       (engine_table_req[3]),
    .write     (engine_table_write[3]),
    .addr      (engine_table_addr[3]),
    .wdata     (engine_table_wdata[3]),
    .rdata     (engine_table_rdata[3]),
    .bist_done (mbist_done[3]),
    .bist_fail (mbist_fail[3])
  );

  amasya_gather_ram #(
    .TAGS (TAGS)
  ) u_gather3 (
    .clk        (clk),
    .rst_n      (regs_rst_n),
    .scan_en    (scan_en),
    .mbist_run  (mbist_run),
    .write_req  (gather_write_req[3]),
    .write_addr (gather_write_addr[3]),
    .write_data (gather_write_data[3]),
    .read_req   (gather_read_req[3]),
    .read_addr  (gather_read_addr[3]),
    .read_data  (gather_read_data[3]),
    .bist_done  (mbist_done[7]),
    .bist_fail  (mbist_fail[7])
  );

  // Scoreboard
  amasya_scoreboard #(
    .TAGS (TAGS)
  ) u_scoreboard (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .status_write      (status_write),
    .status_first      (status_first),
    .status_skips      (status_skips),
    .status_tag        (status_tag),
    .status_error      (status_error),
    .status_read_tag   (status_read_tag),
    .status_read_value (status_read_value),
    .set_valid         (set_valid),
    .set_tag           (set_tag),
    .set_expected      (set_expected),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_status     (retire_status),
    .retire_expected   (retire_expected),
    .head_tag          (head)
  );

  // Merge
  amasya_merge #(
    .TAGS (TAGS)
  ) u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .retire_status    (retire_status),
    .retire_expected  (retire_expected),
    .gather_read_req  (gather_read_req),
    .gather_read_addr (gather_read_addr),
    .gather_read_data (gather_read_data),
    .response_valid   (response_valid),
    .response_beat0   (response_beat0),
    .response_beat1   (response_beat1)
  );

  // Response port
  amasya_rsp_if u_rsp_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .response_valid (response_valid),
    .response_beat0 (response_beat0),
    .response_beat1 (response_beat1),
    .mbist_en       (mbist_en),
    .mbist_all_done (mbist_all_done),
    .mbist_any_fail (mbist_any_fail),
    .rsp_clk        (rsp_clk),
    .rsp_valid      (rsp_valid),
    .rsp_first      (rsp_first),
    .rsp_data       (rsp_data),
    .ev_response    (ev_response),
    .ev_hit         (ev_hit)
  );

  // SPI port and registers
  amasya_spi_if u_spi_if (
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .spi_request (spi_request),
    .spi_write   (spi_write),
    .spi_address (spi_address),
    .spi_wdata   (spi_wdata),
    .spi_ack     (spi_ack),
    .spi_rdata   (spi_rdata)
  );

  assign expected_tag = 8'(expected_pointer[TAG_BITS-1:0]);
  assign head_tag = 8'(head);
  assign inflight_tags = 8'(inflight);

  amasya_regs #(
    .TAGS (TAGS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (regs_rst_n),
    .scan_en          (scan_en),
    .spi_request      (spi_request),
    .spi_write        (spi_write),
    .spi_address      (spi_address),
    .spi_wdata        (spi_wdata),
    .spi_ack          (spi_ack),
    .spi_rdata        (spi_rdata),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_rdata      (table_rdata),
    .table_clear_req  (table_clear_req),
    .table_clear_busy (table_clear_busy),
    .core_reset_req   (core_reset_req),
    .cmd_reset_req    (cmd_reset_req),
    .expected_tag     (expected_tag),
    .head_tag         (head_tag),
    .inflight         (inflight_tags),
    .ev_accept        (ev_accept),
    .ev_response      (ev_response),
    .ev_drop          (ev_drop),
    .ev_framing       (ev_framing),
    .ev_error         (ev_error),
    .ev_hit           (ev_hit),
    .ev_lost          (ev_lost),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .core_in_reset    (core_in_reset),
    .cmd_in_reset     (cmd_in_reset)
  );

  // Memory self-test
  amasya_mbist u_mbist (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .mbist_en  (mbist_en),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .mbist_run (mbist_run),
    .all_done  (mbist_all_done),
    .any_fail  (mbist_any_fail)
  );

endmodule
