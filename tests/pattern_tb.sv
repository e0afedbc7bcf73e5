// Scan patterns applied at the pads of the chip's netlist, cycle by cycle from the expanded STIL
`timescale 1ns/1ps
module pattern_tb;
  localparam int INPUTS = 43;
  localparam int OUTPUTS = 21;
  localparam int TABLES = 8;
  localparam string INPUT_NAMES = {"clk cmd_clk spi_sclk rst_n test_mode scan_en mbist_en ",
    "cmd_data[0] cmd_data[1] cmd_data[2] cmd_data[3] cmd_data[4] cmd_data[5] cmd_data[6] cmd_data[7] ",
    "cmd_data[8] cmd_data[9] cmd_data[10] cmd_data[11] cmd_data[12] cmd_data[13] cmd_data[14] cmd_data[15] ",
    "cmd_data[16] cmd_data[17] cmd_data[18] cmd_data[19] cmd_data[20] cmd_data[21] cmd_data[22] cmd_data[23] ",
    "cmd_data[24] cmd_data[25] cmd_data[26] cmd_data[27] cmd_data[28] cmd_data[29] cmd_data[30] cmd_data[31] ",
    "cmd_valid cmd_first spi_cs_n spi_mosi"};
  localparam string OUTPUT_NAMES = {"rsp_data[0] rsp_data[1] rsp_data[2] rsp_data[3] rsp_data[4] rsp_data[5] ",
    "rsp_data[6] rsp_data[7] rsp_data[8] rsp_data[9] rsp_data[10] rsp_data[11] rsp_data[12] rsp_data[13] ",
    "rsp_data[14] rsp_data[15] rsp_valid rsp_first cmd_ready spi_miso rsp_clk"};

  logic [INPUTS-1:0]  pads_in = 'x;
  wire  [OUTPUTS-1:0] pads_out;

  amasya_chip dut (
    .clk(pads_in[0]), .cmd_clk(pads_in[1]), .spi_sclk(pads_in[2]), .rst_n(pads_in[3]), .test_mode(pads_in[4]),
    .scan_en(pads_in[5]), .mbist_en(pads_in[6]), .cmd_data(pads_in[38:7]), .cmd_valid(pads_in[39]),
    .cmd_first(pads_in[40]), .spi_cs_n(pads_in[41]), .spi_mosi(pads_in[42]), .rsp_data(pads_out[15:0]),
    .rsp_valid(pads_out[16]), .rsp_first(pads_out[17]), .cmd_ready(pads_out[18]), .spi_miso(pads_out[19]),
    .rsp_clk(pads_out[20]));

  string input_names[INPUTS];
  string output_names[OUTPUTS];
  int    period[TABLES];
  int    rise[TABLES];
  int    fall[TABLES];
  int    strobe[TABLES][OUTPUTS];
  int    times[TABLES][$];

  int    file;
  int    patterns;
  int    cycles;
  int    compared = 0;
  int    mismatches = 0;
  int    report_limit = 20;
  int    stop_after = 0;
  int    last_pattern = -1;

  function automatic void split(string text, ref string names[]);
    int start = 0;
    int count = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == " ") begin
        names[count++] = text.substr(start, index - 1);
        start = index + 1;
      end
  endfunction

  task automatic fail(string message);
    $display("PATTERN SIM FAIL: %s", message);
    $finish;
  endtask

  // Header: pad names as the bench connects them, then the tables
  task automatic read_header();
    string word;
    string expected[];
    int    count;
    int    tables;
    int    number;
    if ($fscanf(file, " %s", word) != 1 || word != "amasya-vectors" || $fscanf(file, " %d", number) != 1 ||
        number != 1)
      fail("not an amasya-vectors 1 file");
    for (int side = 0; side < 2; side++) begin
      expected = new[side == 0 ? INPUTS : OUTPUTS];
      split(side == 0 ? INPUT_NAMES : OUTPUT_NAMES, expected);
      if ($fscanf(file, " %s %d", word, count) != 2 || word != (side == 0 ? "inputs" : "outputs") ||
          count != expected.size())
        fail($sformatf("the vector file's %s differ from the bench's", side == 0 ? "inputs" : "outputs"));
      for (int pin = 0; pin < count; pin++) begin
        void'($fscanf(file, " %s", word));
        if (word != expected[pin])
          fail($sformatf("pad %0d is %s in the vector file and %s in the bench", pin, word, expected[pin]));
        if (side == 0)
          input_names[pin] = word;
        else
          output_names[pin] = word;
      end
    end
    if ($fscanf(file, " tables %d", tables) != 1 || tables > TABLES)
      fail("no table count, or too many tables");
    for (int table_index = 0; table_index < tables; table_index++) begin
      if ($fscanf(file, " table %d %d %d %d", number, period[table_index], rise[table_index],
                  fall[table_index]) != 4 || number != table_index)
        fail($sformatf("table %0d unreadable", table_index));
      for (int pin = 0; pin < OUTPUTS; pin++)
        void'($fscanf(file, " %d", strobe[table_index][pin]));
      void'($fscanf(file, " %s", word));
      event_times(table_index);
    end
    if ($fscanf(file, " patterns %d", patterns) != 1 || $fscanf(file, " cycles %d", cycles) != 1)
      fail("no pattern or cycle count");
  endtask

  // The table's event times in order, each once
  function automatic void event_times(int table_index);
    int found[$];
    if (rise[table_index] >= 0)
      found.push_back(rise[table_index]);
    if (fall[table_index] >= 0)
      found.push_back(fall[table_index]);
    for (int pin = 0; pin < OUTPUTS; pin++)
      if (strobe[table_index][pin] >= 0)
        found.push_back(strobe[table_index][pin]);
    found.sort();
    foreach (found[index])
      if (index == 0 || found[index] != found[index - 1])
        times[table_index].push_back(found[index]);
  endfunction

  task automatic compare(int table_index, int time_ps, string expected, int pattern, int cycle, int vector);
    for (int pin = 0; pin < OUTPUTS; pin++)
      if (strobe[table_index][pin] == time_ps && expected[pin] != "X") begin
        logic value;
        value = expected[pin] == "H";
        compared++;
        if (pads_out[pin] !== value) begin
          mismatches++;
          if (mismatches <= report_limit)
            $display("mismatch: pattern %0d, cycle %0d of it, %s expected %s, seen %b (vector %0d)", pattern,
                     cycle, output_names[pin], expected[pin], pads_out[pin], vector);
        end
      end
  endtask

  // Inputs at 0, pulses at the table's edges, strobes at theirs; a strobe
  // at the time of an edge sees the value before the edge.
  task automatic apply(int table_index, string drive, string expected, int pattern, int cycle, int vector);
    int now = 0;
    for (int pin = 0; pin < INPUTS; pin++)
      pads_in[pin] = drive[pin] == "1";
    for (int index = 0; index < times[table_index].size(); index++) begin
      int at = times[table_index][index];
      #((at - now) / 1000.0);
      now = at;
      compare(table_index, at, expected, pattern, cycle, vector);
      for (int pin = 0; pin < INPUTS; pin++)
        if (drive[pin] == "P")
          pads_in[pin] = at == rise[table_index] ? 1'b1 : at == fall[table_index] ? 1'b0 : pads_in[pin];
    end
    #((period[table_index] - now) / 1000.0);
  endtask

  initial begin
    string path;
    string drive;
    string expected;
    int    table_index;
    int    pattern;
    int    vector;
    int    cycle;
    int    owner;
    int    seen_patterns;
    if (!$value$plusargs("vectors=%s", path))
      fail("no +vectors=FILE");
    void'($value$plusargs("report=%d", report_limit));
    void'($value$plusargs("stop=%d", stop_after));
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    read_header();
    {vector, cycle, seen_patterns} = '0;
    owner = -2;

    while ($fscanf(file, " v %d %d %s %s", table_index, pattern, drive, expected) == 4) begin
      if (table_index < 0 || table_index >= TABLES || period[table_index] <= 0 || drive.len() != INPUTS ||
          expected.len() != OUTPUTS)
        fail($sformatf("vector %0d unreadable", vector));
      if (pattern != owner) begin
        cycle = 0;
        owner = pattern;
        if (pattern > last_pattern) begin
          last_pattern = pattern;
          seen_patterns++;
          if (pattern % 100 == 0)
            $display("pattern %0d from vector %0d, %0d mismatches so far", pattern, vector, mismatches);
        end
      end
      apply(table_index, drive, expected, pattern, cycle, vector);
      vector++;
      cycle++;
      if (stop_after > 0 && mismatches >= stop_after) begin
        $display("PATTERN SIM FAIL: stopped in pattern %0d of %0d after %0d mismatches, %0d strobes compared",
                 pattern, patterns, mismatches, compared);
        $finish;
      end
    end
    if (vector != cycles)
      fail($sformatf("%0d of %0d vectors read", vector, cycles));
    if (seen_patterns != patterns)
      fail($sformatf("%0d of %0d patterns seen", seen_patterns, patterns));
    if (mismatches == 0 && compared > 0)
      $display("PATTERN SIM PASS: %0d patterns, %0d strobes compared, 0 mismatches", patterns, compared);
    else
      $display("PATTERN SIM FAIL: %0d patterns, %0d strobes compared, %0d mismatches", patterns, compared,
               mismatches);
    $finish;
  end
endmodule
