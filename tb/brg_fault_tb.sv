`timescale 1ns/1ps

module brg_fault_tb;

  localparam int RX_DEPTH = 65536;
  localparam int LINE_BYTES_DEPTH = 262144;
  localparam int LINE_LIMIT = 512;
  localparam int EVENT_LIMIT = 512;
  localparam int FRAME_WORDS_LIMIT = 2048;
  localparam int FRAME_LIMIT = 256;
  localparam int BURST_DEPTH = 8192;
  localparam int INFO_WORDS = 16;
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] NOT_CHECKED = 32'hFFFF_FFFF;

  // inputs are driven, and outputs sampled, this long after each rising edge
  localparam real SKEW = 1.0;

  // D-PHY TCLK-TRAIL (60 ns) and THS-EXIT (100 ns) before the clock lane may start again
  localparam real CLOCK_LANE_REST_NS = 160.0;

  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [31:0] PHY_TIMING_RESET = 32'h0D10_2014;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int EVENT_WRITE = 1;
  localparam int EVENT_RESET = 2;
  localparam int EVENT_EXPECT = 3;
  localparam int EVENT_SETTLE = 4;
  localparam int EVENT_RANGE = 5;
  localparam int EVENT_SUM = 6;

  localparam logic [3:0] ENTRY_FRAME = 4'h1;
  localparam logic [3:0] ENTRY_LINE = 4'h2;

  // clocks and ports

  real core_period;
  real rx_period;
  real hclk_period;

  logic core_clk;
  logic rx_clk;
  logic hclk;

  logic [95:0] rx_word;
  logic [63:0] ppi_data;
  logic [7:0] ppi_valid;
  logic [3:0] ppi_request;
  logic ppi_clk_request;
  logic [3:0] ppi_ready;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic rx_rst_n;
  logic core_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dalea_brg dut (
    .rx_clk(rx_clk),
    .rx_word(rx_word),
    .core_clk(core_clk),
    .ppi_data(ppi_data),
    .ppi_valid(ppi_valid),
    .ppi_request(ppi_request),
    .ppi_clk_request(ppi_clk_request),
    .ppi_ready(ppi_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hready),
    .haddr(haddr),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .rx_rst_n(rx_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control and reporting

  string case_name;
  bit log_packets;
  int error_count;
  logic [31:0] random_state;
  longint core_cycle;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed in %s", error_count, case_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL %s at %0.3f ns (core cycle %0d): %s", case_name, $realtime, core_cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void note(input string message);
    $display("%s %0.3f ns: %s", case_name, $realtime, message);
  endfunction

  real watchdog_ns;

  initial begin : watchdog
    forever begin
      #(5000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: no completion by %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // clock generators

  real core_phase;
  real rx_phase;
  real hclk_phase;
  real rx_rise_time;

  initial begin : core_clock
    core_clk = 1'b0;
    #(0.001);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : rx_clock
    rx_clk = 1'b0;
    #(0.001);
    #(rx_phase);
    forever begin
      #(rx_period / 2.0);
      rx_clk = ~rx_clk;
      if (rx_clk) begin
        rx_rise_time = $realtime;
      end
    end
  end

  initial begin : host_clock
    hclk = 1'b0;
    #(0.001);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // case files

  logic [95:0] rx_memory [0:RX_DEPTH-1];
  logic [8:0] line_memory [0:LINE_BYTES_DEPTH-1];
  logic [31:0] event_memory [0:4*EVENT_LIMIT-1];
  logic [31:0] frame_memory [0:FRAME_WORDS_LIMIT-1];
  logic [31:0] info [0:INFO_WORDS-1];
  int rx_length;
  int line_entries;
  int line_start [0:LINE_LIMIT-1];
  int line_length [0:LINE_LIMIT-1];
  int line_count;
  int event_count;

  int expected_frames;
  bit frame_optional [0:FRAME_LIMIT-1];
  bit frame_unchecked [0:FRAME_LIMIT-1];
  logic [1:0] frame_channel_expected [0:FRAME_LIMIT-1];
  int frame_first_entry [0:FRAME_LIMIT-1];
  int frame_entries [0:FRAME_LIMIT-1];
  int entry_line [0:FRAME_WORDS_LIMIT-1];
  bit entry_optional [0:FRAME_WORDS_LIMIT-1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    int words;
    int entry;
    folder = {"tests/cases/", case_name, "/"};
    foreach (info[i]) begin
      info[i] = '0;
    end
    if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "rx.hex"}) || !file_exists({folder, "lines.hex"})
        || !file_exists({folder, "frames.hex"})) begin
      fail($sformatf("case files missing under %s", folder));
      finish_run();
    end
    $readmemh({folder, "info.hex"}, info);
    rx_length = int'(info[0]);
    line_entries = int'(info[1]);
    event_count = int'(info[2]);
    words = int'(info[3]);
    if (rx_length <= 0 || rx_length > RX_DEPTH || line_entries <= 0 || line_entries > LINE_BYTES_DEPTH
        || event_count > EVENT_LIMIT || words <= 0 || words > FRAME_WORDS_LIMIT) begin
      fail("case does not fit the bench");
      finish_run();
    end
    $readmemh({folder, "rx.hex"}, rx_memory, 0, rx_length - 1);
    $readmemh({folder, "lines.hex"}, line_memory, 0, line_entries - 1);
    $readmemh({folder, "frames.hex"}, frame_memory, 0, words - 1);
    if (event_count > 0) begin
      if (!file_exists({folder, "events.hex"})) begin
        fail("events.hex missing");
        finish_run();
      end
      $readmemh({folder, "events.hex"}, event_memory, 0, 4 * event_count - 1);
    end

    // stream lines, each a long packet
    line_count = 0;
    for (int i = 0; i < line_entries; i++) begin
      if (line_memory[i][8]) begin
        if (line_count == LINE_LIMIT) begin
          fail("too many lines for the bench");
          finish_run();
        end
        line_start[line_count] = i;
        line_count++;
      end
    end
    for (int l = 0; l < line_count; l++) begin
      line_length[l] = (l + 1 < line_count) ? line_start[l + 1] - line_start[l] : line_entries - line_start[l];
    end

    // expected frames, each a header word and its line words
    expected_frames = 0;
    entry = 0;
    for (int w = 0; w < words; w++) begin
      if (frame_memory[w][31:28] == ENTRY_FRAME) begin
        frame_optional[expected_frames] = frame_memory[w][24];
        frame_unchecked[expected_frames] = frame_memory[w][25];
        frame_channel_expected[expected_frames] = frame_memory[w][17:16];
        frame_first_entry[expected_frames] = entry;
        frame_entries[expected_frames] = 0;
        expected_frames++;
      end else if (frame_memory[w][31:28] == ENTRY_LINE && expected_frames > 0) begin
        entry_line[entry] = int'(frame_memory[w][15:0]);
        entry_optional[entry] = frame_memory[w][24];
        frame_entries[expected_frames - 1]++;
        entry++;
      end else begin
        fail($sformatf("frames.hex word %0d (%08h) is neither a frame nor a line", w, frame_memory[w]));
        finish_run();
      end
    end
    note($sformatf("%0d rx cycles, %0d stream lines, %0d events, %0d expected frames", rx_length, line_count,
                   event_count, expected_frames));
  endtask

  // sensor stream, then idle words for as long as the run lasts

  int rx_position;
  bit rx_running;

  always @(posedge rx_clk) begin
    #(SKEW);
    if (rx_running) begin
      rx_word = (rx_position < rx_length) ? rx_memory[rx_position] : '0;
      rx_position++;
    end else begin
      rx_word = '0;
    end
  end

  // returns at the first sample after the rx edge that drove word position, and gives that edge's time
  task automatic wait_rx_position(input int position, output real edge_time);
    if (rx_position > position) begin
      fail($sformatf("event at rx position %0d is late: position %0d already played", position, rx_position - 1));
      edge_time = $realtime;
      return;
    end
    while (rx_position <= position) begin
      @(posedge rx_clk);
      #(SKEW + 0.01);
    end
    edge_time = rx_rise_time;
  endtask

  // packet codes

  function automatic logic [7:0] header_ecc(input logic [23:0] d);
    logic [5:0] p;
    p[0] = d[0] ^ d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7] ^ d[10] ^ d[11] ^ d[13] ^ d[16] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[1] = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8] ^ d[10] ^ d[12] ^ d[14] ^ d[17] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[2] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[9] ^ d[11] ^ d[12] ^ d[15] ^ d[18] ^ d[20] ^ d[21] ^ d[22];
    p[3] = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8] ^ d[9] ^ d[13] ^ d[14] ^ d[15] ^ d[19] ^ d[20] ^ d[21] ^ d[23];
    p[4] = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8] ^ d[9] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[20] ^ d[22] ^ d[23];
    p[5] = d[10] ^ d[11] ^ d[12] ^ d[13] ^ d[14] ^ d[15] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[21] ^ d[22] ^ d[23];
    return {2'b00, p};
  endfunction

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] state;
    state = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      state = state[0] ? ((state >> 1) ^ 16'h8408) : (state >> 1);
    end
    return state;
  endfunction

  function automatic logic [7:0] valid_pattern(input int bytes);
    logic [7:0] pattern;
    pattern = '0;
    for (int j = 0; j < bytes && j < 8; j++) begin
      if (j < 4) begin
        pattern[2 * j] = 1'b1;
      end else begin
        pattern[2 * (j - 4) + 1] = 1'b1;
      end
    end
    return pattern;
  endfunction

  // phy counts of the case

  int phy_start;
  int clk_start;
  int clk_post;
  int lp_gap;

  function automatic void set_phy_timing(input logic [31:0] value);
    phy_start = (value[7:0] < 7) ? 7 : int'(value[7:0]);
    clk_start = (value[15:8] < 30) ? 30 : int'(value[15:8]);
    clk_post = (value[23:16] == 0) ? 1 : int'(value[23:16]);
    lp_gap = int'(value[31:24]);
  endfunction

  // ppi monitor

  bit monitor_on;
  bit request_previous;
  bit clock_previous;
  bit in_burst;
  longint burst_rise;
  int burst_bytes;
  int burst_total;
  bit burst_done;
  bit burst_broken;
  logic [7:0] burst_byte [0:BURST_DEPTH-1];
  longint last_fall;
  longint clock_rise;
  real clock_fall_time;
  bit clock_fell;
  bit awaiting_first_request;
  longint frame_end_fall;
  bit last_packet_frame_end;
  bit in_core_reset;

  // frames as sent
  bit frame_open;
  int frame_number_next;
  logic [15:0] frame_number_open;
  logic [1:0] frame_channel;
  int frame_lines [0:LINE_LIMIT-1];
  int frame_line_count;
  int frame_foreign;
  int next_expected_frame;
  int last_line_sent;
  int packets_seen;
  int lines_seen;
  int frames_seen;
  int clock_restarts;

  function automatic string frame_text();
    string text;
    text = $sformatf("frame %0d on virtual channel %0d with lines {", frame_number_open, frame_channel);
    for (int i = 0; i < frame_line_count; i++) begin
      if (i > 0) begin
        text = {text, " "};
      end
      text = {text, $sformatf("%0d", frame_lines[i])};
    end
    text = {text, "}"};
    if (frame_foreign > 0) begin
      text = {text, $sformatf(" and %0d packets of no whole line", frame_foreign)};
    end
    return text;
  endfunction

  function automatic string expected_text(input int f);
    string text;
    text = $sformatf("expected frame %0d", f);
    if (frame_optional[f]) begin
      text = {text, " (optional)"};
    end
    if (frame_unchecked[f]) begin
      text = {text, " (lines unchecked)"};
    end
    text = {text, $sformatf(" on virtual channel %0d with lines {", frame_channel_expected[f])};
    for (int i = 0; i < frame_entries[f]; i++) begin
      if (i > 0) begin
        text = {text, " "};
      end
      text = {text, $sformatf("%0d", entry_line[frame_first_entry[f] + i])};
      if (entry_optional[frame_first_entry[f] + i]) begin
        text = {text, "?"};
      end
    end
    return {text, "}"};
  endfunction

  // the sent lines must be a subsequence of the expected frame's and hold all its required ones
  function automatic bit frame_fits(input int f, input bit cut);
    int position;
    int entry;
    if (frame_channel != frame_channel_expected[f] || (frame_foreign > 0 && !frame_unchecked[f])) begin
      return 1'b0;
    end
    position = 0;
    for (int i = 0; i < frame_entries[f]; i++) begin
      entry = frame_first_entry[f] + i;
      if (position < frame_line_count && frame_lines[position] == entry_line[entry]) begin
        position++;
      end else if (!entry_optional[entry] && !cut) begin
        return 1'b0;
      end
    end
    return position == frame_line_count;
  endfunction

  function automatic void match_frame(input bit cut);
    for (int f = next_expected_frame; f < expected_frames; f++) begin
      if (frame_fits(f, cut)) begin
        if (log_packets) begin
          note($sformatf("%s is expected frame %0d", cut ? {frame_text(), " (cut by core_rst_n)"} : frame_text(), f));
        end
        next_expected_frame = f + 1;
        return;
      end
      if (!frame_optional[f]) begin
        fail($sformatf("%s, %s", cut ? {frame_text(), " (cut by core_rst_n)"} : frame_text(), expected_text(f)));
        next_expected_frame = f + 1;
        return;
      end
    end
    fail($sformatf("%s after every expected frame", frame_text()));
  endfunction

  // a packet of no whole line is taken only in a frame that may be the next unchecked expected frame
  function automatic bit foreign_allowed();
    for (int f = next_expected_frame; f < expected_frames; f++) begin
      if (frame_unchecked[f]) begin
        return 1'b1;
      end
      if (!frame_optional[f]) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic int identify_line();
    int start;
    bit equal;
    for (int l = 0; l < line_count; l++) begin
      if (line_length[l] == burst_bytes) begin
        start = line_start[l];
        equal = 1'b1;
        for (int i = 1; i < burst_bytes && equal; i++) begin
          equal = line_memory[start + i][7:0] == burst_byte[i];
        end
        if (equal) begin
          return l;
        end
      end
    end
    return -1;
  endfunction

  function automatic void judge_packet();
    logic [7:0] data_id;
    logic [15:0] word_count;
    logic [5:0] data_type;
    logic [15:0] crc;
    int line;

    data_id = burst_byte[0];
    word_count = {burst_byte[2], burst_byte[1]};
    data_type = data_id[5:0];
    packets_seen++;
    last_packet_frame_end = 1'b0;
    if (burst_byte[3] != header_ecc({word_count, data_id})) begin
      fail($sformatf("packet %0d (DI %02h WC %0d): ECC %02h, expected %02h", packets_seen, data_id, word_count,
                     burst_byte[3], header_ecc({word_count, data_id})));
    end

    if (data_type == 6'h00) begin
      if (log_packets) begin
        note($sformatf("packet %0d: frame start %0d on virtual channel %0d", packets_seen, word_count, data_id[7:6]));
      end
      if (frame_open) begin
        fail($sformatf("frame start %0d while %s is open", word_count, frame_text()));
        match_frame(1'b0);
      end
      if (word_count != frame_number_next[15:0]) begin
        fail($sformatf("frame start carries frame number %0d, expected %0d", word_count, frame_number_next));
      end
      frame_open = 1'b1;
      frame_number_open = word_count;
      frame_channel = data_id[7:6];
      frame_line_count = 0;
      frame_foreign = 0;
      frame_number_next = (word_count == 16'hFFFF) ? 1 : int'(word_count) + 1;
    end else if (data_type == 6'h01) begin
      if (log_packets) begin
        note($sformatf("packet %0d: frame end %0d on virtual channel %0d", packets_seen, word_count, data_id[7:6]));
      end
      last_packet_frame_end = 1'b1;
      if (!frame_open) begin
        fail($sformatf("frame end %0d on virtual channel %0d outside a frame", word_count, data_id[7:6]));
        return;
      end
      if (word_count != frame_number_open) begin
        fail($sformatf("frame end carries frame number %0d, its frame start %0d", word_count, frame_number_open));
      end
      if (data_id[7:6] != frame_channel) begin
        fail($sformatf("frame end %0d on virtual channel %0d, its frame start on %0d", word_count, data_id[7:6],
                       frame_channel));
      end
      frames_seen++;
      frame_open = 1'b0;
      match_frame(1'b0);
    end else if (data_type < 6'h10) begin
      fail($sformatf("packet %0d: short packet of data type %02h", packets_seen, data_type));
    end else begin
      crc = 16'hFFFF;
      for (int i = 4; i < burst_bytes - 2; i++) begin
        crc = crc_byte(crc, burst_byte[i]);
      end
      if ({burst_byte[burst_bytes - 1], burst_byte[burst_bytes - 2]} != crc) begin
        fail($sformatf("packet %0d (DI %02h WC %0d): CRC %04h, expected %04h", packets_seen, data_id, word_count,
                       {burst_byte[burst_bytes - 1], burst_byte[burst_bytes - 2]}, crc));
      end
      line = identify_line();
      if (log_packets) begin
        note($sformatf("packet %0d: DI %02h WC %0d, line %0d of the stream", packets_seen, data_id, word_count, line));
      end
      if (line < 0 && frame_open && foreign_allowed()) begin
        if (data_id[7:6] != frame_channel) begin
          fail($sformatf("long packet %0d on virtual channel %0d inside frame %0d of channel %0d", packets_seen,
                         data_id[7:6], frame_number_open, frame_channel));
        end
        frame_foreign++;
        return;
      end
      if (line < 0) begin
        fail($sformatf("long packet %0d (DI %02h WC %0d, pixels %02h %02h %02h ...) is no whole line of the stream",
                       packets_seen, data_id, word_count, burst_byte[4], burst_byte[5], burst_byte[6]));
        return;
      end
      lines_seen++;
      if (line <= last_line_sent) begin
        fail($sformatf("line %0d sent after line %0d", line, last_line_sent));
      end
      last_line_sent = line;
      if (data_id != line_memory[line_start[line]][7:0]) begin
        fail($sformatf("line %0d sent with DI %02h, expected %02h", line, data_id, line_memory[line_start[line]][7:0]));
      end
      if (!frame_open) begin
        fail($sformatf("line %0d outside a frame", line));
      end else begin
        if (data_id[7:6] != frame_channel) begin
          fail($sformatf("line %0d on virtual channel %0d inside frame %0d of channel %0d", line, data_id[7:6],
                         frame_number_open, frame_channel));
        end
        if (frame_line_count < LINE_LIMIT) begin
          frame_lines[frame_line_count] = line;
          frame_line_count++;
        end
      end
    end
  endfunction

  function automatic void take_word(input logic [7:0] valid, input logic [63:0] data);
    int count;
    logic [7:0] pattern;
    if (burst_bytes == 0) begin
      burst_total = (data[5:0] < 6'h10) ? 4 : int'({data[39:32], data[23:16]}) + 6;
      if (burst_total > BURST_DEPTH) begin
        fail($sformatf("packet header DI %02h WC %0d is longer than any line", data[7:0], {data[39:32], data[23:16]}));
        burst_total = BURST_DEPTH;
      end
    end
    count = (burst_total - burst_bytes > 8) ? 8 : burst_total - burst_bytes;
    pattern = valid_pattern(count);
    if (valid != pattern) begin
      fail($sformatf("ppi_valid %08b at byte %0d of %0d, expected %08b", valid, burst_bytes, burst_total, pattern));
    end
    for (int j = 0; j < count; j++) begin
      burst_byte[burst_bytes + j] = (j < 4) ? data[16 * j +: 8] : data[16 * (j - 4) + 8 +: 8];
    end
    burst_bytes += count;
    burst_done = burst_bytes == burst_total;
  endfunction

  function automatic void monitor_cycle();
    logic [3:0] request;
    logic [7:0] valid;
    logic [63:0] data;
    bit clock;
    bit high;
    longint index;

    request = ppi_request;
    valid = ppi_valid;
    data = ppi_data;
    clock = ppi_clk_request;
    if (request != 4'h0 && request != 4'hF) begin
      fail($sformatf("ppi_request %04b: the four data lanes differ", request));
    end
    high = request != 4'h0;

    // clock lane
    if (clock && !clock_previous) begin
      if (clock_fell && $realtime - clock_fall_time < CLOCK_LANE_REST_NS) begin
        fail($sformatf("ppi_clk_request rose %0.1f ns after it fell, the clock lane needs %0.0f ns in LP",
                       $realtime - clock_fall_time, CLOCK_LANE_REST_NS));
      end
      if (clock_fell) begin
        clock_restarts++;
      end
      clock_rise = core_cycle;
      awaiting_first_request = 1'b1;
    end
    if (!clock && clock_previous) begin
      if (frame_open) begin
        fail($sformatf("ppi_clk_request fell inside frame %0d", frame_number_open));
      end else if (frame_end_fall >= 0 && core_cycle - frame_end_fall != clk_post) begin
        fail($sformatf("ppi_clk_request fell %0d cycles after the frame end request, CLK_POST %0d",
                       core_cycle - frame_end_fall, clk_post));
      end
      clock_fell = 1'b1;
      clock_fall_time = $realtime;
      frame_end_fall = -1;
      awaiting_first_request = 1'b0;
    end
    if (high && !clock) begin
      fail("ppi_request without ppi_clk_request");
    end

    // data lanes
    if (high && !request_previous) begin
      if (awaiting_first_request) begin
        if (core_cycle - clock_rise != clk_start) begin
          fail($sformatf("first ppi_request %0d cycles after ppi_clk_request rose, CLK_START %0d",
                         core_cycle - clock_rise, clk_start));
        end
        awaiting_first_request = 1'b0;
      end else if (last_fall >= 0 && core_cycle - last_fall < lp_gap) begin
        fail($sformatf("ppi_request rose %0d cycles after it fell, LP_GAP %0d", core_cycle - last_fall, lp_gap));
      end
      frame_end_fall = -1;
      in_burst = 1'b1;
      burst_rise = core_cycle;
      burst_bytes = 0;
      burst_total = 0;
      burst_done = 1'b0;
      burst_broken = 1'b0;
    end
    if (!high && request_previous && in_burst) begin
      in_burst = 1'b0;
      if (!burst_done) begin
        fail($sformatf("ppi_request fell after %0d of %0d bytes", burst_bytes, burst_total));
      end else if (!burst_broken) begin
        judge_packet();
      end
      last_fall = core_cycle;
      if (last_packet_frame_end) begin
        frame_end_fall = core_cycle;
      end
    end
    ppi_ready = (high && in_burst && core_cycle - burst_rise >= phy_start) ? 4'hF : 4'h0;
    if (high && in_burst) begin
      index = core_cycle - burst_rise;
      if (burst_done) begin
        fail("ppi_request still high the cycle after the last word");
        burst_broken = 1'b1;
      end else if (index < phy_start) begin
        if (valid != 0) begin
          fail($sformatf("ppi_valid %08b in request cycle %0d, before ppi_ready", valid, index));
        end
      end else if (valid == 0) begin
        fail($sformatf("no valid byte in ready cycle %0d", index - phy_start));
        burst_broken = 1'b1;
      end else begin
        take_word(valid, data);
      end
    end else if (valid != 0) begin
      fail($sformatf("ppi_valid %08b without ppi_request", valid));
    end
    request_previous = high;
    clock_previous = clock;
  endfunction

  // a core reset ends the packet under way and the open frame, and the frame number starts again
  function automatic void monitor_core_reset();
    if (!in_core_reset && frame_open) begin
      frame_open = 1'b0;
      match_frame(1'b1);
    end
    in_core_reset = 1'b1;
    in_burst = 1'b0;
    request_previous = 1'b0;
    clock_previous = 1'b0;
    clock_fell = 1'b0;
    awaiting_first_request = 1'b0;
    frame_end_fall = -1;
    last_fall = -1;
    frame_number_next = 1;
    if (ppi_request !== 4'h0 || ppi_clk_request !== 1'b0 || ppi_valid !== 8'h00) begin
      fail($sformatf("ppi outputs not 0 under core_rst_n: request %b clock %b valid %b", ppi_request, ppi_clk_request,
                     ppi_valid));
    end
  endfunction

  always @(posedge core_clk) begin
    #(SKEW);
    core_cycle++;
    if (!monitor_on) begin
      ppi_ready = '0;
    end else if (!core_rst_n) begin
      monitor_core_reset();
      ppi_ready = '0;
    end else begin
      in_core_reset = 1'b0;
      monitor_cycle();
    end
  end

  // ahb-lite master

  longint hclk_edges;

  always @(posedge hclk) begin
    hclk_edges++;
  end

  task automatic hclk_step();
    @(posedge hclk);
    #(SKEW);
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    hclk_step();
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = 3'b010;
    hclk_step();
    rdata = hrdata;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : '0;
    hclk_step();
    if (!write) begin
      rdata = hrdata;
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(address, 1'b0, '0, data);
  endtask

  // resets, each held for the given length

  task automatic apply_reset(input logic [2:0] which, input real length_ns);
    if (log_packets) begin
      note($sformatf("reset rx %0d core %0d hclk %0d for %0.1f ns at rx position %0d", which[0], which[1], which[2],
                     length_ns, rx_position));
    end
    if (which[1]) begin
      core_rst_n = 1'b0;
    end
    if (which[0]) begin
      rx_rst_n = 1'b0;
    end
    if (which[2]) begin
      hresetn = 1'b0;
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
    end
    #(length_ns);
    if (which[0]) begin
      rx_rst_n = 1'b1;
    end
    if (which[1]) begin
      core_rst_n = 1'b1;
    end
    if (which[2]) begin
      hclk_step();
      hresetn = 1'b1;
    end
  endtask

  // CFG_BUSY must clear, with both domains ready, within the given number of hclk cycles
  task automatic settle(input int limit, input string what);
    longint start;
    logic [31:0] status;
    start = hclk_edges;
    forever begin
      ahb_read(REG_STATUS, status);
      if (!status[0] && status[1] && status[2]) begin
        if (log_packets) begin
          note($sformatf("%s: settings carried in %0d hclk cycles", what, hclk_edges - start));
        end
        return;
      end
      if (hclk_edges - start > limit) begin
        fail($sformatf("%s: STATUS %08h %0d hclk cycles on, CFG_BUSY must clear within %0d", what, status,
                       hclk_edges - start, limit));
        return;
      end
    end
  endtask

  task automatic run_event(input int e);
    logic [31:0] position;
    logic [31:0] delay;
    logic [15:0] kind;
    logic [11:0] address;
    logic [31:0] argument;
    logic [31:0] value;
    int total;
    string named;
    real edge_time;
    real target;
    position = event_memory[4 * e];
    delay = event_memory[4 * e + 1];
    kind = event_memory[4 * e + 2][31:16];
    address = event_memory[4 * e + 2][11:0];
    argument = event_memory[4 * e + 3];

    // the delay is in thousandths of an rx word after the edge that drives the position's word
    wait_rx_position(int'(position), edge_time);
    target = edge_time + delay * rx_period / 1000.0;
    if (target < $realtime) begin
      fail($sformatf("event %0d at rx position %0d + %0d/1000 words is late", e, position, delay));
    end else begin
      #(target - $realtime);
    end

    case (kind)
      EVENT_WRITE: ahb_write(address, argument);
      EVENT_RESET: apply_reset(argument[2:0], real'(argument[31:8]));
      EVENT_EXPECT: begin
        ahb_read(address, value);
        if (argument != NOT_CHECKED && value !== argument) begin
          fail($sformatf("register %03h reads %0d (%08h), expected %0d (event %0d at rx position %0d)", address, value,
                         value, argument, e, position));
        end
      end
      EVENT_SETTLE: settle(int'(argument), $sformatf("event %0d at rx position %0d", e, position));
      EVENT_RANGE: begin
        ahb_read(address, value);
        if (value < argument[31:16] || value > argument[15:0]) begin
          fail($sformatf("register %03h reads %0d (%08h), expected %0d to %0d (event %0d at rx position %0d)", address,
                         value, value, argument[31:16], argument[15:0], e, position));
        end
      end
      EVENT_SUM: begin
        total = 0;
        named = "";
        for (int i = 0; i < 8; i++) begin
          if (argument[i]) begin
            ahb_read(12'h020 + 12'(4 * i), value);
            total += int'(value);
            named = {named, $sformatf(" %03h:%0d", 12'h020 + 12'(4 * i), value)};
          end
        end
        if (total < int'(argument[23:16]) || total > int'(argument[31:24])) begin
          fail($sformatf("counters{%s } add up to %0d, expected %0d to %0d (event %0d at rx position %0d)", named,
                         total, argument[23:16], argument[31:24], e, position));
        end
      end
      default: fail($sformatf("event %0d of unknown kind %0d", e, kind));
    endcase
  endtask

  // main

  initial begin : main
    real period;
    real deadline;
    logic [31:0] value;

    error_count = 0;
    core_period = 12.8;
    rx_period = 20.83;
    hclk_period = 25.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    log_packets = $test$plusargs("packets");
    random_state = 32'h6A09_E667;
    for (int i = 0; i < case_name.len(); i++) begin
      random_state = random_state * 33 + case_name[i];
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    core_phase = (random32() % 12000) / 1000.0;
    rx_phase = (random32() % 20000) / 1000.0;
    hclk_phase = (random32() % 25000) / 1000.0;
    watchdog_ns = 1.0e9;

    rx_word = '0;
    ppi_ready = '0;
    hresetn = 1'b1;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_running = 1'b0;
    rx_position = 0;
    core_cycle = 0;
    hclk_edges = 0;
    monitor_on = 1'b0;
    in_core_reset = 1'b0;
    frame_open = 1'b0;
    frame_number_next = 1;
    next_expected_frame = 0;
    last_line_sent = -1;
    packets_seen = 0;
    lines_seen = 0;
    frames_seen = 0;
    clock_restarts = 0;
    in_burst = 1'b0;
    request_previous = 1'b0;
    clock_previous = 1'b0;
    clock_fell = 1'b0;
    awaiting_first_request = 1'b0;
    frame_end_fall = -1;
    last_fall = -1;

    load_case();
    set_phy_timing(info[4]);
    watchdog_ns = (rx_length + 2000) * rx_period * 2.0 + 500000.0;

    // all resets together, then the case's settings
    #(10.0 + (random32() % 100000) / 1000.0);
    apply_reset(3'b111, 200.0);
    monitor_on = 1'b1;
    if (info[4] != PHY_TIMING_RESET) begin
      ahb_write(12'h00C, info[4]);
    end
    ahb_write(12'h004, info[5]);
    ahb_write(12'h008, info[6]);
    ahb_write(12'h000, info[7]);
    settle(400, "settings before the stream");

    @(negedge rx_clk);
    rx_running = 1'b1;
    for (int e = 0; e < event_count; e++) begin
      run_event(e);
    end
    while (rx_position < rx_length) begin
      @(posedge rx_clk);
    end

    // every packet out and the clock lane back in LP
    deadline = $realtime + 200000.0;
    while ((in_burst || ppi_clk_request || frame_open) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (in_burst || ppi_clk_request || frame_open) begin
      fail($sformatf("200 us after the stream: ppi_request %b, ppi_clk_request %b, %s", ppi_request, ppi_clk_request,
                     frame_open ? {frame_text(), " open"} : "no frame open"));
    end
    for (int f = next_expected_frame; f < expected_frames; f++) begin
      if (!frame_optional[f]) begin
        fail($sformatf("%s was never sent", expected_text(f)));
      end
    end
    ahb_read(12'h03C, value);
    note($sformatf("%0d packets, %0d lines, %0d frames, %0d clock lane restarts, LINES_SENT %0d", packets_seen,
                   lines_seen, frames_seen, clock_restarts, value));
    finish_run();
  end

endmodule
