`timescale 1ns/1ps

// Top-level testbench of Amasya-SCP, replaying one case of tests/cases at the pins
module amasya_tb;

  // Operation codes, as model/generate_cases.py writes them
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_CMD            = 8'h01;
  localparam logic [7:0] OP_BEAT           = 8'h02;
  localparam logic [7:0] OP_EXPECT         = 8'h03;
  localparam logic [7:0] OP_IDLE           = 8'h04;
  localparam logic [7:0] OP_SPI_WRITE      = 8'h05;
  localparam logic [7:0] OP_SPI_READ       = 8'h06;
  localparam logic [7:0] OP_SPI_SYNC       = 8'h07;
  localparam logic [7:0] OP_DRAIN          = 8'h08;
  localparam logic [7:0] OP_PIN_RESET      = 8'h09;
  localparam logic [7:0] OP_POLL           = 8'h0A;
  localparam logic [7:0] OP_CONTROL_RESET  = 8'h0B;
  localparam logic [7:0] OP_RESUME         = 8'h0C;
  localparam logic [7:0] OP_COUNTERS       = 8'h0D;
  localparam logic [7:0] OP_WAIT_READY     = 8'h0E;
  localparam logic [7:0] OP_SETUP          = 8'h0F;
  localparam logic [7:0] OP_MBIST          = 8'h10;
  localparam logic [7:0] OP_FIGURE         = 8'h11;
  localparam logic [7:0] OP_CLEAR_COUNTERS = 8'h12;
  localparam logic [7:0] OP_WAIT_LOW       = 8'h13;
  localparam logic [7:0] OP_THROTTLED      = 8'h14;
  localparam logic [7:0] OP_ALIGN          = 8'h15;
  localparam logic [7:0] OP_MEET_CHECK     = 8'h16;
  localparam logic [7:0] OP_TAG_CHECK      = 8'h17;

  // Flags
  localparam int BEAT_EAGER        = 8'h01;
  localparam int BEAT_RUDE         = 8'h04;
  localparam int BEAT_FIRST        = 8'h08;
  localparam int EXPECT_ALT        = 8'h01;
  localparam int EXPECT_STRETCH    = 8'h02;
  localparam int EXPECT_LATENCY    = 8'h04;
  localparam int SPI_BACKGROUND    = 8'h01;
  localparam int SPI_RANGE         = 8'h02;
  localparam int SPI_ALIGN         = 8'h04;
  localparam int SPI_SAMPLE        = 8'h08;
  localparam int SPI_LOST_SEEN     = 8'h10;
  localparam int SPI_TAG_RULE      = 8'h20;
  localparam int RESET_MID_TRAFFIC = 8'h01;
  localparam int RESET_NO_WAIT     = 8'h02;
  localparam int RESET_STATUS      = 8'h04;
  localparam int SETUP_AGGRESSIVE  = 8'h01;
  localparam int SETUP_THROTTLE    = 8'h02;
  localparam int MBIST_STAY        = 8'h01;
  localparam int MBIST_CYCLES      = 10250;

  // Register map
  localparam logic [6:0] REG_CONFIG       = 7'h01;
  localparam logic [6:0] REG_CONTROL      = 7'h02;
  localparam logic [6:0] REG_STATUS       = 7'h03;
  localparam logic [6:0] REG_ACCEPT_COUNT = 7'h05;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h0C;

  localparam int STATUS_LOST      = 3;
  localparam int LOST_BIT         = 5;
  localparam int MOST_OPS         = 1 << 16;
  localparam int MOST_ERRORS      = 20;
  localparam int LATENCY_BOUND    = 16;
  localparam int BEATS_AFTER_FALL = 6;
  // A CONTROL reset starts within this many cycles of its frame's edge 40
  localparam int CONTROL_DELAY    = 10;
  // Commands whose beat 0 went out this many cycles before the reset started may be removed by a command-port reset
  localparam int REMOVABLE_CYCLES = 32;
  localparam real SPI_HALF_NS     = 20.0;

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_clk = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_first = 1'b0;
  logic [31:0] cmd_data = '0;
  wire         cmd_ready;
  wire         rsp_clk;
  wire         rsp_valid;
  wire         rsp_first;
  wire  [15:0] rsp_data;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_en = 1'b0;

  amasya_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_clk   (cmd_clk),
    .cmd_valid (cmd_valid),
    .cmd_first (cmd_first),
    .cmd_data  (cmd_data),
    .cmd_ready (cmd_ready),
    .rsp_clk   (rsp_clk),
    .rsp_valid (rsp_valid),
    .rsp_first (rsp_first),
    .rsp_data  (rsp_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .mbist_en  (mbist_en)
  );

  amasya_pin_checks u_pin_checks (
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .mbist_en  (mbist_en)
  );

  // Run settings
  string       revision = "1.0";
  string       test_name = "workload";
  int          seed = 1;
  real         period = 10.0;
  real         cmd_period = 10.0;
  bit          aggressive_host = 1'b0;
  bit          throttle_allowed = 1'b0;
  bit          configured = 1'b0;
  logic [127:0] ops [MOST_OPS];

  // Verdict
  int          errors = 0;
  string       first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MOST_ERRORS)
      $display("error at %0.1f ns: %s", $realtime, message);
  endfunction

  // Junk for ignored inputs
  logic [31:0] junk_state = 32'h1D87_2B41;

  function automatic logic [31:0] junk();
    junk_state = {junk_state[30:0], junk_state[31] ^ junk_state[21] ^ junk_state[1] ^ junk_state[0]};
    return junk_state;
  endfunction

  // rst_n is unknown for a picosecond after time 0, as at power-up, so that in four states the flops whose
  // clock does not run in reset (the SPI handshake) see a falling edge on their asynchronous reset
  initial begin : power_up
    #0.001 rst_n = 1'bx;
    #0.001 rst_n = 1'b0;
  end

  // Clocks
  // Each edge goes to its own time from the clock's start, rounded to the picosecond from a whole number of
  // femtoseconds. A delay of half a period is rounded at every edge instead, so 8.333 ns ran at 8.334 ns.
  function automatic longint edge_ps(real clock_period, longint number);
    return (number * longint'(clock_period * 1.0e6) + 1000) / 2000;
  endfunction

  initial begin : core_clock
    longint number;
    number = 0;
    wait (configured);
    forever begin
      number++;
      #(real'(edge_ps(period, number) - edge_ps(period, number - 1)) / 1000.0);
      clk = ~clk;
    end
  end

  initial begin : command_clock
    longint number;
    number = 0;
    wait (configured);
    #(0.3 * period);
    forever begin
      number++;
      #(real'(edge_ps(cmd_period, number) - edge_ps(cmd_period, number - 1)) / 1000.0);
      cmd_clk = ~cmd_clk;
    end
  end

  // Applied period
  // Every rising edge of clk must lie within 1 ps of the first one plus a whole number of +period_ns. A wrong
  // period makes every later figure meaningless, so the run stops here.
  realtime first_rise;
  longint  rises = 0;

  always @(posedge clk) begin : period_check
    longint offset_fs;
    if (rises == 0)
      first_rise = $realtime;
    offset_fs = longint'(($realtime - first_rise) * 1.0e6) - rises * longint'(period * 1.0e6);
    if (offset_fs > 1000 || offset_fs < -1000) begin
      fail($sformatf("clk rise %0d is %0d fs from its place at a period of %0.3f ns", rises, offset_fs, period));
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    end
    rises++;
  end

  // Judging starts once rst_n has been low for two core cycles
  bit  judge = 1'b0;
  bit  mbist_mode = 1'b0;
  int  reset_low_cycles = 0;
  real reset_fall_time = -1.0e9;

  // Lost responses seen since STATUS.lost was last cleared
  bit  lost_since_clear = 1'b0;

  // Tags as CONFIG gives them, and the tag that the next response must carry
  int  tags = 0;
  int  next_tag = 0;

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    lost_since_clear = 1'b0;
    next_tag = 0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      reset_low_cycles <= reset_low_cycles + 1;
    else
      reset_low_cycles <= 0;
    if (!rst_n && reset_low_cycles >= 2)
      judge <= 1'b1;
  end

  // Expected responses
  typedef struct {
    logic [15:0] beat0;
    logic [15:0] beat1;
    logic [15:0] alt0;
    logic [15:0] alt1;
    bit          alt;
    bit          stretch;
    bit          latency;
    bit          maybe_lost;
    int          group;
    real         cmd_time;
    real         beat0_time;
  } expected_t;

  expected_t   due [$];

  // Host tallies, compared with the counters
  int          tally_accept = 0;
  int          tally_response = 0;
  int          tally_lost = 0;
  int          tally_error = 0;
  int          tally_hit = 0;
  int          checked = 0;
  int          most_due = 0;
  int          old_entries_seen = 0;
  int          new_entries_seen = 0;
  int          removable_seen = 0;
  int          removed_seen = 0;
  string       latencies = "";

  function automatic void clear_tallies();
    tally_accept = 0;
    tally_response = 0;
    tally_lost = 0;
    tally_error = 0;
    tally_hit = 0;
  endfunction

  // Response monitor state
  bit          awaiting_beat1 = 1'b0;
  expected_t   current;
  bit          current_primary = 1'b0;
  bit          current_alt = 1'b0;
  bit          current_lost = 1'b0;
  logic [15:0] current_beat0 = '0;
  bit          cut_allowed = 1'b0;
  bit          cut_seen = 1'b0;
  int          lost_group = -1;

  // Figures
  real         stretch_first = 0.0;
  real         stretch_last = 0.0;
  int          stretch_count = 0;
  int          latency_most = -1;
  int          latency_count = 0;

  function automatic void flush_due(string why);
    if (due.size() != 0)
      $display("note at %0.1f ns: %0d responses no longer due (%s)", $realtime, due.size(), why);
    due.delete();
    awaiting_beat1 = 1'b0;
    cut_seen = 1'b0;
  endfunction

  function automatic void take_beat0(logic [15:0] beat0, real launch);
    expected_t head;
    bit primary;
    bit alternative;
    bit lost;
    int cycles;
    if (cut_seen) begin
      fail($sformatf("response beat 0 %h after a response was cut by a reset", beat0));
      return;
    end
    if (due.size() == 0) begin
      fail($sformatf("response beat 0 %h with no response due", beat0));
      return;
    end
    head = due.pop_front();
    if (int'(beat0[15:8]) != next_tag)
      fail($sformatf("response for tag %0d, expected tag %0d next in order of %0d tags", beat0[15:8], next_tag,
                     tags));
    next_tag = (int'(beat0[15:8]) + 1) % tags;
    if (beat0[5:4] != 2'b00)
      fail($sformatf("response beat 0 %h has bits 5:4 set", beat0));
    primary = beat0 == head.beat0;
    alternative = head.alt && beat0 == head.alt0;
    lost = head.maybe_lost && beat0 == {head.beat0[15:8], 2'(STATUS_LOST), 6'd0};
    if (!primary && !alternative && !lost) begin
      if (head.alt)
        fail($sformatf("response beat 0 %h, expected %h or %h", beat0, head.beat0, head.alt0));
      else if (head.maybe_lost)
        fail($sformatf("response beat 0 %h, expected %h or lost", beat0, head.beat0));
      else
        fail($sformatf("response beat 0 %h, expected %h", beat0, head.beat0));
    end
    if (head.alt) begin
      if (primary)
        new_entries_seen++;
      else if (alternative)
        old_entries_seen++;
    end
    if (head.maybe_lost) begin
      removable_seen++;
      removed_seen += lost && !primary;
      if (lost && !primary)
        lost_group = head.group;
      else if (lost_group == head.group)
        fail($sformatf("tag %0d answered after an earlier command of the same reset was lost", beat0[15:8]));
    end
    current = head;
    current_primary = primary;
    current_alt = alternative;
    current_lost = lost;
    current_beat0 = beat0;
    awaiting_beat1 = 1'b1;

    tally_response++;
    case (beat0[7:6])
      2'd1: tally_hit++;
      2'd2: tally_error++;
      2'd3: tally_lost++;
      default: ;
    endcase
    if (beat0[7:6] != 2'(STATUS_LOST))
      tally_accept++;
    else
      lost_since_clear = 1'b1;

    if (head.latency) begin
      cycles = int'($ceil((launch - head.cmd_time) / period)) - 4;
      latency_count++;
      latencies = $sformatf("%s %0d", latencies, cycles);
      if (cycles > latency_most)
        latency_most = cycles;
      if (cycles > LATENCY_BOUND)
        fail($sformatf("latency of tag %0d is %0d cycles, over %0d", beat0[15:8], cycles, LATENCY_BOUND));
    end
    if (head.stretch) begin
      if (stretch_count == 0)
        stretch_first = launch;
      stretch_last = launch;
      stretch_count++;
    end
  endfunction

  function automatic void take_beat1(logic [15:0] beat1);
    bit good;
    good = (current_primary && beat1 == current.beat1) || (current_alt && beat1 == current.alt1)
           || (current_lost && beat1 == 16'd0);
    if (!good)
      fail($sformatf("response beat 1 %h after beat 0 %h, expected %h%s", beat1, current_beat0, current.beat1,
                     current.alt ? $sformatf(" or %h", current.alt1) : ""));
    awaiting_beat1 = 1'b0;
    checked++;
  endfunction

  // The host samples at rsp_clk's rising edge; here that is 1 ns before it, so no race with the launch
  always @(posedge rsp_clk) begin : response_monitor
    real launch;
    logic [17:0] early;
    bit reset_seen;
    launch = $realtime;
    #1.0;
    early = {rsp_valid, rsp_first, rsp_data};
    reset_seen = !rst_n;
    #(period - 2.0);
    reset_seen |= !rst_n || $realtime - reset_fall_time < period;
    if (judge) begin
      if (rsp_clk !== 1'b0)
        fail("rsp_clk is not low before its rising edge");
      if (!reset_seen && early !== {rsp_valid, rsp_first, rsp_data})
        fail($sformatf("response pins changed from %h to %h within a cycle", early, {rsp_valid, rsp_first, rsp_data}));
      if (mbist_mode) begin
        if (rsp_valid !== 1'b0 || rsp_first !== 1'b0 || rsp_data[15:2] !== '0)
          fail($sformatf("response pins %b %b %h in memory self-test", rsp_valid, rsp_first, rsp_data));
      end else if (rsp_valid !== 1'b1) begin
        if (rsp_valid !== 1'b0 || rsp_first !== 1'b0 || rsp_data !== 16'd0)
          fail($sformatf("rsp_valid %b with rsp_first %b and rsp_data %h", rsp_valid, rsp_first, rsp_data));
        if (awaiting_beat1) begin
          if (cut_allowed) begin
            cut_seen = 1'b1;
            awaiting_beat1 = 1'b0;
          end else begin
            fail($sformatf("response beat 0 %h not followed by beat 1", current_beat0));
            awaiting_beat1 = 1'b0;
          end
        end
      end else if (rsp_first === 1'b1) begin
        if (awaiting_beat1) begin
          if (cut_allowed) begin
            cut_seen = 1'b1;
            awaiting_beat1 = 1'b0;
          end else begin
            fail($sformatf("response beat 0 %h followed by another beat 0", current_beat0));
            awaiting_beat1 = 1'b0;
          end
        end
        take_beat0(rsp_data, launch);
      end else begin
        if (!awaiting_beat1)
          fail($sformatf("response beat 1 %h without beat 0", rsp_data));
        else
          take_beat1(rsp_data);
      end
    end
  end

  always @(clk) begin : forwarded_clock
    #(period / 4.0);
    if (judge && rsp_clk !== clk)
      fail("rsp_clk does not follow clk");
  end

  // Command host: drives each beat 2 ns after a cmd_clk edge, for the next edge
  event        slot;
  bit          beat_request = 1'b0;
  bit          beat_first = 1'b0;
  bit          beat_eager = 1'b0;
  bit          beat_rude = 1'b0;
  logic [31:0] beat_data = '0;
  bit          beat_cancelled = 1'b0;
  real         beat_sample_time = 0.0;
  bit          ready_sync1 = 1'b0;
  bit          ready_sync2 = 1'b0;
  int          beats_while_low = 0;
  int          most_beats_while_low = 0;
  int          throttle_falls = 0;
  bit          ready_was = 1'b0;
  bit          ready_must_rise = 1'b0;
  real         ready_rise_deadline = 0.0;
  bit          hold_pending = 1'b0;
  bit          holding = 1'b0;
  int          hold_serial = 0;

  // Reset windows
  bit          pin_window = 1'b1;
  bit          control_window = 1'b0;
  bit          control_core = 1'b0;
  bit          control_mid = 1'b0;
  bit          control_edge40_seen = 1'b0;
  real         control_edge40_time = 0.0;
  bit          control_fall_seen = 1'b0;
  bit          control_rise_seen = 1'b0;
  real         control_fall_time = 0.0;
  real         control_rise_time = 0.0;
  int          reset_group = 0;
  bit          marking = 1'b0;
  real         removable_from = 0.0;
  bit          skip_pending = 1'b0;
  logic [31:0] control_bits = '0;

  function automatic bit removable(real beat0_time);
    return marking && beat0_time >= removable_from && (!control_rise_seen || beat0_time < control_rise_time);
  endfunction

  function automatic void watch_control_reset(real now);
    if (!control_window)
      return;
    if (!control_edge40_seen) begin
      if (cmd_ready !== 1'b1 && !throttle_allowed)
        fail("cmd_ready fell before the CONTROL write was complete");
      return;
    end
    if (!control_fall_seen) begin
      // With a throttled port, only a low after the reset has surely started is the reset's own
      if (cmd_ready !== 1'b1 && (!throttle_allowed || now - control_edge40_time > (CONTROL_DELAY + 2) * period)) begin
        control_fall_seen = 1'b1;
        control_fall_time = now;
        if (control_mid && control_core)
          skip_pending = 1'b1;
        if (control_mid && !control_core) begin
          marking = 1'b1;
          removable_from = control_edge40_time + (CONTROL_DELAY - REMOVABLE_CYCLES) * period;
          foreach (due[i])
            if (due[i].beat0_time >= removable_from) begin
              due[i].maybe_lost = 1'b1;
              due[i].group = reset_group;
            end
        end
      end else if (now - control_edge40_time > 40.0 * period) begin
        fail("cmd_ready did not fall after a CONTROL reset");
        control_window = 1'b0;
      end
      return;
    end
    if (!control_rise_seen) begin
      if (cmd_ready === 1'b1) begin
        control_rise_seen = 1'b1;
        control_rise_time = now;
        if (!throttle_allowed && now - control_fall_time < 14.0 * period)
          fail($sformatf("cmd_ready low for only %0.1f ns in a CONTROL reset", now - control_fall_time));
        if (control_core) begin
          flush_due("core reset");
          next_tag = 0;
          cut_allowed = 1'b0;
        end
        control_window = 1'b0;
      end else if (now - control_fall_time > 200.0 * period) begin
        fail("cmd_ready did not rise after a CONTROL reset");
        control_window = 1'b0;
      end
    end
  endfunction

  always @(posedge cmd_clk) begin : command_host
    real now;
    bit send;
    #(0.2 * cmd_period);
    now = $realtime;

    // Host's synchronizer
    ready_sync2 = ready_sync1;
    ready_sync1 = cmd_ready === 1'b1;

    watch_control_reset(now);
    if (judge && !pin_window && !control_window && !mbist_mode && cmd_ready !== 1'b1) begin
      if (!throttle_allowed)
        fail("cmd_ready is low outside a reset");
      else if (ready_was)
        throttle_falls++;
    end
    if (judge && !rst_n && reset_low_cycles > 2 && cmd_ready !== 1'b0)
      fail("cmd_ready is high during rst_n");
    if (mbist_mode && judge && cmd_ready !== 1'b0)
      fail("cmd_ready is high in memory self-test");
    if (ready_must_rise) begin
      if (cmd_ready === 1'b1) begin
        ready_must_rise = 1'b0;
        pin_window = 1'b0;
      end else if (now > ready_rise_deadline) begin
        fail("cmd_ready did not rise after rst_n");
        ready_must_rise = 1'b0;
        pin_window = 1'b0;
      end
    end
    ready_was = cmd_ready === 1'b1;
    if (cmd_ready === 1'b1)
      beats_while_low = 0;

    // A core reset removes what the host has not sent yet
    if (beat_request && skip_pending && beat_first && !beat_rude) begin
      beat_request = 1'b0;
      beat_cancelled = 1'b1;
    end

    // From a reset whose STATUS read follows it, the host waits for that read
    if (hold_pending && control_fall_seen) begin
      hold_pending = 1'b0;
      holding = 1'b1;
    end

    send = 1'b0;
    if (beat_request && (!holding || beat_rude)) begin
      if (beat_rude)
        send = 1'b1;
      else if (aggressive_host)
        send = cmd_ready === 1'b1 || beats_while_low < BEATS_AFTER_FALL;
      else if (beat_eager)
        send = cmd_ready === 1'b1;
      else if (beat_first)
        send = ready_sync2;
      else
        send = 1'b1;
    end
    if (send) begin
      cmd_valid = 1'b1;
      cmd_first = beat_first;
      cmd_data = beat_data;
      beat_sample_time = now - 0.2 * cmd_period + cmd_period;
      if (cmd_ready !== 1'b1) begin
        beats_while_low++;
        if (beats_while_low > most_beats_while_low)
          most_beats_while_low = beats_while_low;
      end
      beat_request = 1'b0;
    end else begin
      cmd_valid = 1'b0;
      cmd_first = junk_state[3];
      cmd_data = junk();
    end
    -> slot;
  end

  task automatic drive_beat(bit first, logic [31:0] data, bit eager, bit rude, output bit cancelled);
    beat_first = first;
    beat_data = data;
    beat_eager = eager;
    beat_rude = rude;
    beat_cancelled = 1'b0;
    beat_request = 1'b1;
    wait (beat_request == 1'b0);
    cancelled = beat_cancelled;
  endtask

  task automatic wait_in_flight(int need, int limit);
    int waited;
    waited = 0;
    if (limit == 0)
      return;
    if (limit > tags)
      fail($sformatf("the case lets %0d commands be in flight, more than the %0d tags", limit, tags));
    while (due.size() + need > limit) begin
      @(slot);
      waited++;
      if (waited > 100000) begin
        fail("commands in flight never fell below the host's limit");
        return;
      end
    end
  endtask

  // SPI host, mode 0, one frame at a time
  typedef struct {
    bit          write;
    logic [6:0]  address;
    logic [31:0] data;
    logic [31:0] mask;
    int          edges;
    bit          range;
    bit          sample;
    bit          lost_seen;
    bit          tag_rule;
    int          serial;
  } spi_request_t;

  spi_request_t spi_queue [$];
  int          spi_pending = 0;
  int          spi_issued = 0;
  int          spi_done = 0;
  logic [31:0] spi_value = '0;
  real         cs_high_time = 0.0;
  int          tally_at_edge8 = 0;
  int          tally_at_edge16 = 0;

  // A command placed against one frame's handover edge (8 of a read, 40 of a write), and the samples of
  // STATUS.lost around a skip that meets a read or a clear
  int          spi_started = 0;
  int          align_serial = 0;
  int          align_edge = 0;
  bit          align_write = 1'b0;
  real         align_start = 0.0;
  int          align_offset = 0;
  int          meet_offset [$];
  bit          meet_write [$];
  bit          meet_value [$];

  // TAG_STATUS reads against one command's retirement: each must read head = E - F mod TAGS, and the reads
  // fall before the command is taken (E = t), while it is in flight (E = t + 1, F = 1) or after it retired
  // (E = t + 1, F = 0), for the command's tag t
  int          tag_reads [3] = '{0, 0, 0};

  task automatic spi_frame(spi_request_t request);
    logic [31:0] value;
    logic [7:0]  header;
    bit          bit_out;
    logic        launched;
    value = '0;
    launched = 1'b0;
    header = {request.write, request.address};
    @(posedge clk);
    #(0.37 * period);
    spi_cs_n = 1'b0;
    spi_started = request.serial;
    if (request.serial == align_serial)
      align_start = $realtime;
    for (int edge_number = 1; edge_number <= request.edges; edge_number++) begin
      if (edge_number <= 8)
        bit_out = header[8 - edge_number];
      else if (request.write && edge_number <= 40)
        bit_out = request.data[40 - edge_number];
      else
        bit_out = junk_state[7];
      spi_mosi = bit_out;
      void'(junk());
      #(SPI_HALF_NS - 1.0);
      if (!request.write && edge_number >= 17 && edge_number <= 48) begin
        value[48 - edge_number] = spi_miso;
        if (judge && spi_miso !== launched)
          fail($sformatf("spi_miso changed within the period before edge %0d", edge_number));
      end else if (judge && spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso high before edge %0d of a %s frame", edge_number, request.write ? "write" : "read"));
      end
      #1.0;
      spi_sclk = 1'b1;
      if (request.write && edge_number == 40 && request.address == REG_CONTROL) begin
        control_edge40_seen = 1'b1;
        control_edge40_time = $realtime;
      end
      if (request.write && edge_number == 40 && request.address == REG_STATUS && request.data[LOST_BIT])
        lost_since_clear = 1'b0;
      if (edge_number == 8)
        tally_at_edge8 = tally_response;
      if (edge_number == 16)
        tally_at_edge16 = tally_response;
      #2.0;
      launched = spi_miso;
      #(SPI_HALF_NS - 2.0);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS - 1.0);
    if ((request.write || request.edges >= 48) && judge && spi_miso !== 1'b0)
      fail($sformatf("spi_miso high after the last edge of a %s frame", request.write ? "write" : "read"));
    #1.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_high_time = $realtime;
    #(5.0 * SPI_HALF_NS);
    spi_value = value;
    if (!request.write && request.range && (value + 4 < tally_at_edge8 || value > tally_at_edge16 + 4))
      fail($sformatf("register %02h read %0d in traffic, outside %0d to %0d", request.address, value, tally_at_edge8 - 4,
                     tally_at_edge16 + 4));
    else if (!request.write && !request.range && request.edges >= 48
             && ((value & request.mask) != (request.data & request.mask)))
      fail($sformatf("register %02h read %h, expected %h under mask %h", request.address, value, request.data,
                     request.mask));
    if (!request.write && request.lost_seen && value[LOST_BIT] != lost_since_clear)
      fail($sformatf("STATUS reads %h, with lost %s since the bit was cleared", value,
                     lost_since_clear ? "responses seen" : "no lost response"));
    if (!request.write && request.tag_rule)
      check_tag_status(value, request.data[7:0]);
    if (!request.write && request.sample) begin
      meet_offset.push_back(align_offset);
      meet_write.push_back(align_write);
      meet_value.push_back(value[LOST_BIT]);
    end
    if (request.serial == hold_serial) begin
      hold_pending = 1'b0;
      holding = 1'b0;
    end
  endtask

  function automatic void check_tag_status(logic [31:0] value, logic [7:0] tag);
    int expected;
    int head;
    int in_flight;
    expected = int'(value[7:0]);
    head = int'(value[15:8]);
    in_flight = int'(value[23:16]);
    if (value[31:24] != 8'd0 || expected >= tags || head >= tags || in_flight > tags
        || head != (expected - in_flight + tags) % tags)
      fail($sformatf("TAG_STATUS reads %h at offset %0d: E %0d, head %0d, F %0d, and head is not E - F mod %0d",
                     value, align_offset, expected, head, in_flight, tags));
    else if (expected == int'(tag) && in_flight == 0)
      tag_reads[0]++;
    else if (expected == (int'(tag) + 1) % tags && in_flight == 1)
      tag_reads[1]++;
    else if (expected == (int'(tag) + 1) % tags && in_flight == 0)
      tag_reads[2]++;
    else
      fail($sformatf("TAG_STATUS reads %h at offset %0d, around the command with tag %0d alone", value,
                     align_offset, tag));
  endfunction

  // The reads of one sweep saw the command before it was taken, in flight and retired
  task automatic check_tag_sweep();
    if (tag_reads[0] == 0 || tag_reads[1] == 0 || tag_reads[2] == 0)
      fail($sformatf("the TAG_STATUS sweep read %0d before, %0d in flight and %0d after the retirement",
                     tag_reads[0], tag_reads[1], tag_reads[2]));
    else
      $display("note: TAG_STATUS sweep: %0d reads before the command was taken, %0d in flight, %0d after it retired",
               tag_reads[0], tag_reads[1], tag_reads[2]);
    tag_reads = '{0, 0, 0};
  endtask

  initial begin : spi_host
    spi_request_t request;
    forever begin
      wait (spi_pending != 0);
      request = spi_queue.pop_front();
      spi_frame(request);
      spi_pending--;
      spi_done = request.serial;
    end
  end

  always @(posedge clk) begin : miso_idle
    if (judge && spi_cs_n && $realtime - cs_high_time > period && spi_miso !== 1'b0)
      fail("spi_miso high while spi_cs_n is high");
  end

  task automatic spi_enqueue(bit write, logic [6:0] address, logic [31:0] data, logic [31:0] mask, int edges,
                             output int serial, input bit range = 1'b0, input logic [7:0] flags = '0);
    spi_request_t request;
    spi_issued++;
    request.range = range;
    request.sample = (flags & SPI_SAMPLE) != 0;
    request.lost_seen = (flags & SPI_LOST_SEEN) != 0;
    request.tag_rule = (flags & SPI_TAG_RULE) != 0;
    if ((flags & SPI_ALIGN) != 0) begin
      align_serial = spi_issued;
      align_write = write;
      align_edge = write ? 40 : 8;
    end
    request.write = write;
    request.address = address;
    request.data = data;
    request.mask = mask;
    request.edges = edges == 0 ? 48 : edges;
    request.serial = spi_issued;
    spi_queue.push_back(request);
    spi_pending++;
    serial = spi_issued;
  endtask

  task automatic spi_wait(int serial);
    wait (spi_done >= serial);
  endtask

  task automatic spi_access(bit write, logic [6:0] address, logic [31:0] data, logic [31:0] mask);
    int serial;
    spi_enqueue(write, address, data, mask, 48, serial);
    spi_wait(serial);
  endtask

  task automatic spi_sync();
    wait (spi_pending == 0);
  endtask

  // Operations
  task automatic push_expected(logic [127:0] word, real cmd_time, real beat0_time);
    expected_t entry;
    entry.beat0 = word[15:0];
    entry.beat1 = word[31:16];
    entry.alt0 = word[47:32];
    entry.alt1 = word[63:48];
    entry.alt = (word[119:112] & EXPECT_ALT) != 0;
    entry.stretch = (word[119:112] & EXPECT_STRETCH) != 0;
    entry.latency = (word[119:112] & EXPECT_LATENCY) != 0;
    entry.maybe_lost = removable(beat0_time);
    entry.group = reset_group;
    entry.cmd_time = cmd_time;
    entry.beat0_time = beat0_time;
    due.push_back(entry);
    if (due.size() > most_due)
      most_due = due.size();
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain(int quiet);
    int waited;
    waited = 0;
    while (due.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000 + 40 * due.size()) begin
        fail($sformatf("%0d responses still due, the next for tag %0d", due.size(), due[0].beat0[15:8]));
        flush_due("time-out");
      end
    end
    wait_cycles(quiet);
  endtask

  task automatic pin_reset(int cycles, bit mid_traffic);
    if (rst_n) begin
      @(posedge clk);
      #(0.37 * period);
      rst_n = 1'b0;
      flush_due(mid_traffic ? "rst_n in mid-traffic" : "rst_n");
    end
    pin_window = 1'b1;
    wait_cycles(cycles < 3 ? 3 : cycles);
    #(0.21 * period);
    rst_n = 1'b1;
    clear_tallies();
    ready_rise_deadline = $realtime + 60.0 * period;
    ready_must_rise = 1'b1;
  endtask

  task automatic control_reset(logic [31:0] bits, logic [7:0] flags, logic [31:0] status_mask = '0,
                               logic [31:0] status_expected = '0);
    int serial;
    spi_sync();
    hold_pending = 1'b0;
    control_window = 1'b1;
    control_core = bits[0];
    control_mid = (flags & RESET_MID_TRAFFIC) != 0;
    control_edge40_seen = 1'b0;
    control_fall_seen = 1'b0;
    control_rise_seen = 1'b0;
    cut_allowed = bits[0];
    control_bits = bits;
    reset_group++;
    spi_enqueue(1'b1, REG_CONTROL, bits, '0, 48, serial);
    if ((flags & RESET_STATUS) != 0) begin
      spi_enqueue(1'b0, REG_STATUS, status_expected, status_mask, 48, hold_serial);
      hold_pending = 1'b1;
    end
    if ((flags & (RESET_MID_TRAFFIC | RESET_NO_WAIT)) == 0) begin
      spi_wait(serial);
      resume();
    end
  endtask

  task automatic resume();
    int waited;
    waited = 0;
    while (control_window && !control_fall_seen) begin
      @(slot);
      if (++waited > 5000) begin
        fail("the CONTROL reset was never seen");
        control_window = 1'b0;
      end
    end
    if (!control_core)
      while (control_window) @(slot);
    marking = 1'b0;
    skip_pending = 1'b0;
    // Only ever written with the port quiet, so the tallies restart with the counters
    if (control_bits[2]) begin
      spi_sync();
      clear_tallies();
      control_bits[2] = 1'b0;
    end
  endtask

  task automatic check_counters(logic [127:0] word);
    logic [31:0] expected [7];
    logic [31:0] value;
    int serial;
    expected[0] = tally_accept;
    expected[1] = tally_response;
    expected[2] = word[63:32];
    expected[3] = word[15:0];
    expected[4] = tally_lost;
    expected[5] = tally_error;
    expected[6] = tally_hit;
    for (int index = 0; index < 7; index++) begin
      spi_enqueue(1'b0, REG_ACCEPT_COUNT + 7'(index), '0, '0, 48, serial);
      spi_wait(serial);
      value = spi_value;
      if (index == 3) begin
        if (value < word[15:0] || value > word[31:16])
          fail($sformatf("FRAMING_COUNT %0d, expected %0d to %0d", value, word[15:0], word[31:16]));
      end else if (value != expected[index]) begin
        fail($sformatf("counter %02h reads %0d, expected %0d", REG_ACCEPT_COUNT + 7'(index), value, expected[index]));
      end
    end
  endtask

  task automatic run_mbist(logic [31:0] expected, int timeout_cycles, bit stay);
    int waited;
    bit cancelled;
    if (rst_n) begin
      @(posedge clk);
      #(0.37 * period);
      rst_n = 1'b0;
      pin_window = 1'b1;
    end
    mbist_en = 1'b1;
    wait_cycles(20);
    mbist_mode = 1'b1;
    #(0.21 * period);
    rst_n = 1'b1;
    wait_cycles(30);
    if (rsp_data[1:0] !== 2'b00)
      fail($sformatf("memory self-test result %b on rsp_data[1:0] just after rst_n", rsp_data[1:0]));
    drive_beat(1'b1, 32'h0000_FF12, 1'b0, 1'b1, cancelled);
    drive_beat(1'b0, 32'h3456_789A, 1'b0, 1'b1, cancelled);
    waited = 0;
    while (rsp_data[0] !== 1'b1) begin
      @(posedge clk);
      if (rsp_data[1] !== 1'b0 && expected[8:0] == '0)
        fail("memory self-test reports a failure on rsp_data[1]");
      if (++waited > timeout_cycles) begin
        fail("memory self-test did not finish");
        break;
      end
    end
    // The host sees rsp_data[0] high at this rising edge after rst_n rose
    if (waited + 30 < MBIST_CYCLES - 2 || waited + 30 > MBIST_CYCLES + 2)
      fail($sformatf("memory self-test done after %0d cycles, not %0d", waited + 30, MBIST_CYCLES));
    else
      $display("note: memory self-test done after %0d cycles", waited + 30);
    wait_cycles(5);
    if (rsp_data[1:0] !== {expected[8:0] != '0, 1'b1})
      fail($sformatf("memory self-test result %b on rsp_data[1:0], expected %b", rsp_data[1:0],
                     {expected[8:0] != '0, 1'b1}));
    spi_access(1'b0, REG_MBIST_STATUS, expected, 32'h01FF_01FF);
    for (int index = 0; index < 7; index++)
      spi_access(1'b0, REG_ACCEPT_COUNT + 7'(index), '0, 32'hFFFF_FFFF);
    if (stay)
      return;
    @(posedge clk);
    #(0.37 * period);
    rst_n = 1'b0;
    pin_window = 1'b1;
    wait_cycles(3);
    mbist_mode = 1'b0;
    mbist_en = 1'b0;
    wait_cycles(17);
    #(0.21 * period);
    rst_n = 1'b1;
    clear_tallies();
    ready_rise_deadline = $realtime + 60.0 * period;
    ready_must_rise = 1'b1;
  endtask

  // Beat 1 is sampled at the first cmd_clk edge at or after the aligned frame's handover edge plus offset
  // core cycles. A request made at a slot goes out at the next one, so beat 1 is sampled 2.8 command
  // periods after the slot at which the command is requested.
  task automatic align_command(int offset);
    real target;
    wait (spi_started >= align_serial);
    target = align_start + real'(2 * align_edge - 1) * SPI_HALF_NS + real'(offset) * period;
    @(slot);
    if ($realtime + 2.8 * cmd_period > target + period)
      fail($sformatf("no time left to place a command at offset %0d of frame %0d", offset, align_serial));
    while ($realtime + 2.8 * cmd_period < target)
      @(slot);
    align_offset = offset;
  endtask

  // Reads see the skip up to some offset and the bit survives clears from some offset on, each a single
  // step. Since the read and the clear are taken in the same core cycle at the same offset, the clears'
  // step one offset after the reads' is the skip's event meeting the clear in one cycle, and the event wins.
  task automatic check_meeting();
    int read_last;
    int clear_first;
    bit read_steps [2];
    bit clear_steps [2];
    bit expected;
    read_last = -1000;
    clear_first = 1000;
    read_steps = '{1'b0, 1'b0};
    clear_steps = '{1'b0, 1'b0};
    foreach (meet_value[i]) begin
      if (meet_write[i] && meet_value[i] && meet_offset[i] < clear_first)
        clear_first = meet_offset[i];
      if (!meet_write[i] && meet_value[i] && meet_offset[i] > read_last)
        read_last = meet_offset[i];
    end
    foreach (meet_value[i]) begin
      expected = meet_write[i] ? meet_offset[i] >= clear_first : meet_offset[i] <= read_last;
      if (meet_value[i] != expected)
        fail($sformatf("STATUS.lost %0d at offset %0d breaks the single step of the %s", meet_value[i],
                       meet_offset[i], meet_write[i] ? "clears" : "reads"));
      if (meet_write[i])
        clear_steps[meet_value[i]] = 1'b1;
      else
        read_steps[meet_value[i]] = 1'b1;
    end
    if (!read_steps[0] || !read_steps[1])
      fail("the reads around a skip found no step");
    else if (!clear_steps[0] || !clear_steps[1])
      fail("the clears around a skip found no step");
    else if (clear_first != read_last + 1)
      fail($sformatf("reads see the skip up to offset %0d, and lost survives the clear from offset %0d, not %0d",
                     read_last, clear_first, read_last + 1));
    else
      $display("note: at offset %0d the skip met the STATUS clear in one core cycle, and lost stayed set",
               clear_first);
    meet_offset.delete();
    meet_write.delete();
    meet_value.delete();
  endtask

  task automatic print_figure(int kind);
    real mean;
    if (kind == 1) begin
      if (stretch_count < 2) begin
        fail("no measured stretch for the retire figure");
        return;
      end
      mean = (stretch_last - stretch_first) / period / (stretch_count - 1);
      $display("FIGURE retire_cycles %0.4f", mean);
      $display("note: measured stretch of %0d retires from %0.0f to %0.0f ns", stretch_count, stretch_first,
               stretch_last);
    end else begin
      if (latency_count == 0) begin
        fail("no command measured for the latency figure");
        return;
      end
      $display("note: latencies%s", latencies);
      $display("FIGURE latency_cycles %0d", latency_most);
    end
  endtask

  task automatic play();
    logic [127:0] word;
    logic [7:0]  code;
    logic [7:0]  flags;
    bit          cancelled;
    bit          skipping;
    real         cmd_time;
    real         beat0_time;
    int          serial;
    int          tries;
    skipping = 1'b0;
    cmd_time = 0.0;
    beat0_time = 0.0;
    for (int pc = 0; pc < MOST_OPS; pc++) begin
      word = ops[pc];
      code = word[127:120];
      flags = word[119:112];
      if (code == OP_END || errors >= MOST_ERRORS)
        break;
      if (skip_pending && code != OP_RESUME)
        skipping = 1'b1;
      if (skipping && code != OP_RESUME)
        continue;
      case (code)
        OP_CMD: begin
          wait_in_flight(int'(word[71:64]), int'(word[79:72]));
          drive_beat(1'b1, word[63:32], (flags & BEAT_EAGER) != 0, 1'b0, cancelled);
          if (cancelled) begin
            skipping = 1'b1;
            continue;
          end
          beat0_time = $realtime;
          cmd_time = beat_sample_time;
          drive_beat(1'b0, word[31:0], 1'b0, 1'b0, cancelled);
          if (word[111:96] != 0)
            repeat (int'(word[111:96])) @(slot);
        end
        OP_BEAT: begin
          if ((flags & BEAT_FIRST) == 0 && !(flags & BEAT_RUDE))
            wait_in_flight(int'(word[71:64]), int'(word[79:72]));
          drive_beat((flags & BEAT_FIRST) != 0, word[31:0], (flags & BEAT_EAGER) != 0, (flags & BEAT_RUDE) != 0,
                     cancelled);
          if ((flags & BEAT_FIRST) != 0) begin
            beat0_time = $realtime;
            cmd_time = beat_sample_time;
          end
          if (word[111:96] != 0)
            repeat (int'(word[111:96])) @(slot);
        end
        OP_EXPECT: push_expected(word, cmd_time, beat0_time);
        OP_IDLE: wait_cycles(int'(word[31:0]));
        OP_SPI_WRITE: begin
          spi_enqueue(1'b1, word[70:64], word[31:0], '0, int'(word[111:96]), serial, 1'b0, flags);
          if ((flags & SPI_BACKGROUND) == 0)
            spi_wait(serial);
        end
        OP_SPI_READ: begin
          spi_enqueue(1'b0, word[70:64], word[31:0], word[63:32], int'(word[111:96]), serial,
                      (flags & SPI_RANGE) != 0, flags);
          if ((flags & SPI_BACKGROUND) == 0)
            spi_wait(serial);
        end
        OP_SPI_SYNC: begin
          spi_sync();
          while ($realtime < cs_high_time + real'(word[31:0]) * period)
            @(posedge clk);
        end
        OP_DRAIN: drain(int'(word[31:0]));
        OP_PIN_RESET: pin_reset(int'(word[31:0]), (flags & RESET_MID_TRAFFIC) != 0);
        OP_POLL: begin
          tries = 0;
          do begin
            spi_enqueue(1'b0, word[70:64], '0, '0, 48, serial);
            spi_wait(serial);
            tries++;
          end while ((spi_value & word[63:32]) != word[31:0] && tries < int'(word[111:96]));
          if ((spi_value & word[63:32]) != word[31:0])
            fail($sformatf("register %02h still reads %h after %0d polls", word[70:64], spi_value, tries));
        end
        OP_CONTROL_RESET: control_reset(word[31:0], flags, word[95:64], word[63:32]);
        OP_RESUME: begin
          resume();
          skipping = 1'b0;
        end
        OP_COUNTERS: check_counters(word);
        OP_WAIT_READY: begin
          tries = 0;
          while (cmd_ready !== 1'b1 && tries < 1000) begin
            @(slot);
            tries++;
          end
          if (cmd_ready !== 1'b1)
            fail("cmd_ready did not rise");
        end
        OP_WAIT_LOW: begin
          while (!control_fall_seen && control_window)
            @(slot);
        end
        OP_SETUP: ;
        OP_MBIST: run_mbist(word[31:0], int'(word[63:32]), (flags & MBIST_STAY) != 0);
        OP_FIGURE: print_figure(int'(word[31:0]));
        OP_ALIGN: align_command(int'(signed'(word[111:96])));
        OP_MEET_CHECK: check_meeting();
        OP_TAG_CHECK: check_tag_sweep();
        OP_CLEAR_COUNTERS: begin
          spi_access(1'b1, REG_CONTROL, 32'h4, '0);
          clear_tallies();
        end
        OP_THROTTLED: begin
          if (throttle_falls == 0)
            fail("cmd_ready never throttled the faster command clock");
          else
            $display("note: cmd_ready fell %0d times, with up to %0d beats sent while it was low", throttle_falls,
                     most_beats_while_low);
        end
        default: fail($sformatf("unknown operation %h at %0d", code, pc));
      endcase
    end
    if (due.size() != 0)
      fail($sformatf("%0d responses still due at the end", due.size()));
  endtask

  // TAGS from CONFIG, read in a reset of its own before the case starts with one
  task automatic learn_tags();
    int serial;
    pin_reset(20, 1'b0);
    spi_enqueue(1'b0, REG_CONFIG, '0, '0, 48, serial);
    spi_wait(serial);
    tags = int'(spi_value);
    if (tags != 32 && tags != 64 && tags != 128) begin
      fail($sformatf("CONFIG reads %h, not 32, 64 or 128 tags", spi_value));
      tags = 256;
    end
  endtask

  // Main
  initial begin : main
    string path;
    logic [127:0] setup_word;
    if (!$value$plusargs("revision=%s", revision))
      revision = "1.0";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    foreach (ops[i])
      ops[i] = '0;
    // Release 1.0 keeps its cases at the top, and a later revision has a folder of its own
    if (revision == "1.0")
      path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
    else
      path = $sformatf("tests/cases/%s/%s_%0d.hex", revision, test_name, seed);
    $readmemh(path, ops);
    if (ops[0][127:120] == OP_END) begin
      $display("BENCH FAIL no case in %s", path);
      $finish;
    end
    setup_word = ops[0];
    cmd_period = period;
    if (setup_word[127:120] == OP_SETUP) begin
      if (setup_word[31:0] != 0)
        cmd_period = period * real'(setup_word[31:0]) / 1000.0;
      aggressive_host = (setup_word[119:112] & SETUP_AGGRESSIVE) != 0;
      throttle_allowed = (setup_word[119:112] & SETUP_THROTTLE) != 0;
    end
    configured = 1'b1;
    learn_tags();
    $display("amasya_tb: %s, clk %0.3f ns, cmd_clk %0.3f ns, %0d tags", path, period, cmd_period, tags);

    play();

    wait_cycles(10);
    $display("amasya_tb: %0d responses checked, at most %0d due at once", checked, most_due);
    if (old_entries_seen + new_entries_seen != 0)
      $display("amasya_tb: lookups during table writes saw %0d old and %0d new entries", old_entries_seen,
               new_entries_seen);
    if (removable_seen != 0)
      $display("amasya_tb: %0d of %0d commands near a command-port reset came back lost", removed_seen,
               removable_seen);
    if (errors != 0)
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    #5ms;
    $display("BENCH FAIL watchdog: the run did not finish in 5 ms of simulated time");
    $finish;
  end

endmodule
