`timescale 1ns/1ps

module dalea_brg_tb;

  localparam int RX_DEPTH = 32768;
  localparam int EXPECTED_DEPTH = 262144;
  localparam int PACKET_LIMIT = 1024;
  localparam int BURST_DEPTH = 8192;
  localparam int INFO_WORDS = 32;
  localparam int LINE_LIMIT = 256;
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] NOT_CHECKED = 32'hFFFF_FFFF;

  // inputs are driven, and outputs sampled, this long after each rising edge. A drive made at
  // the edge itself can reach the design's flops in the same time step under Verilator.
  localparam real SKEW = 1.0;
  localparam int PHASE_STEPS = 16;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LINE_WIDTH = 12'h004;
  localparam logic [11:0] REG_DATA_FORMAT = 12'h008;
  localparam logic [11:0] REG_PHY_TIMING = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_QUEUE_PEAK = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_ABORTED_LINES = 12'h020;
  localparam logic [11:0] REG_DROPPED_LINES = 12'h024;
  localparam logic [11:0] REG_SHORT_LINES = 12'h028;
  localparam logic [11:0] REG_LONG_LINES = 12'h02C;
  localparam logic [11:0] REG_LOCK_LOSSES = 12'h030;
  localparam logic [11:0] REG_PPI_ERRORS = 12'h034;
  localparam logic [11:0] REG_FRAMES_SENT = 12'h038;
  localparam logic [11:0] REG_LINES_SENT = 12'h03C;
  localparam logic [11:0] REG_ID = 12'h040;

  localparam logic [31:0] PHY_TIMING_RESET = 32'h0D10_2014;
  localparam logic [31:0] ID_VALUE = 32'hB2C5_0001;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam int MODE_OFF = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_LOOSE = 2;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_LATE = 1;
  localparam int FAULT_DROP = 2;
  localparam int FAULT_MISSING = 3;
  localparam int FAULT_LANE = 4;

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

  string test_name;
  bit log_packets;
  bit peak_check;
  int error_count;
  logic [31:0] random_state;
  real watchdog_ns;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed in %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL %s at %0.3f ns (core cycle %0d): %s", test_name, $realtime, core_cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void note(input string message);
    $display("%s %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  initial begin : watchdog
    forever begin
      #(5000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: no completion by %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  task automatic set_watchdog(input real from_now_ns);
    watchdog_ns = $realtime + from_now_ns;
  endtask

  // clock generators

  real core_phase;
  real rx_phase;
  real hclk_phase;
  bit core_stopped;

  initial begin : core_clock
    core_clk = 1'b0;
    #(0.001);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_stopped) begin
        core_clk = ~core_clk;
      end
    end
  end

  // rx_stretch_ns lengthens the next low phase of rx_clk once
  real rx_stretch_ns;
  real rx_rise_time;
  real core_rise_time;

  initial begin : rx_clock
    rx_clk = 1'b0;
    #(0.001);
    #(rx_phase);
    forever begin
      #(rx_period / 2.0);
      rx_clk = ~rx_clk;
      if (rx_clk) begin
        rx_rise_time = $realtime;
      end else if (rx_stretch_ns > 0.0) begin
        #(rx_stretch_ns);
        rx_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge core_clk) begin
    core_rise_time = $realtime;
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
  logic [8:0] expected_memory [0:EXPECTED_DEPTH-1];
  logic [31:0] info [0:INFO_WORDS-1];
  int rx_length;
  int expected_entries;
  int expected_start [0:PACKET_LIMIT-1];
  int expected_length [0:PACKET_LIMIT-1];
  int expected_count;
  int active_line_start [0:LINE_LIMIT-1];
  int active_line_count;
  string case_name;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void index_expected();
    expected_count = 0;
    for (int i = 0; i < expected_entries; i++) begin
      if (expected_memory[i][8]) begin
        if (expected_count == PACKET_LIMIT) begin
          fail("expected stream holds too many packets for the bench");
          return;
        end
        expected_start[expected_count] = i;
        expected_count++;
      end else if (expected_count == 0) begin
        fail("expected stream does not begin with a packet's first byte");
        return;
      end
    end
    for (int p = 0; p < expected_count; p++) begin
      expected_length[p] = (p + 1 < expected_count) ? expected_start[p + 1] - expected_start[p]
                                                     : expected_entries - expected_start[p];
    end
  endfunction

  // lane 0 of the stream locates the active lines, so that tests can aim at mid-line
  function automatic void find_active_lines();
    logic [11:0] raw_previous;
    logic [11:0] raw_current;
    logic [23:0] window;
    logic [11:0] aligned [0:3];
    int offset;
    int first_sync;
    active_line_count = 0;
    offset = -1;
    first_sync = rx_length;
    for (int o = 0; o < 12; o++) begin
      for (int n = 0; n < rx_length && n < first_sync; n++) begin
        for (int s = 0; s < 4; s++) begin
          raw_previous = (n - 3 + s > 0) ? rx_memory[n - 4 + s][11:0] : 12'h000;
          raw_current = (n - 3 + s >= 0) ? rx_memory[n - 3 + s][11:0] : 12'h000;
          window = {raw_previous, raw_current};
          aligned[s] = window[o +: 12];
        end
        if (aligned[0] == 12'hFFF && aligned[1] == 12'h000 && aligned[2] == 12'h000
            && (aligned[3] == 12'h800 || aligned[3] == 12'h9D0 || aligned[3] == 12'hAB0 || aligned[3] == 12'hB60)) begin
          offset = o;
          first_sync = n;
        end
      end
    end
    if (offset < 0) begin
      fail($sformatf("case %s: no sync sequence found on lane 0", case_name));
      return;
    end
    for (int n = 3; n < rx_length; n++) begin
      for (int s = 0; s < 4; s++) begin
        raw_previous = (n - 3 + s > 0) ? rx_memory[n - 4 + s][11:0] : 12'h000;
        raw_current = rx_memory[n - 3 + s][11:0];
        window = {raw_previous, raw_current};
        aligned[s] = window[offset +: 12];
      end
      if (aligned[0] == 12'hFFF && aligned[1] == 12'h000 && aligned[2] == 12'h000 && aligned[3] == 12'h800
          && active_line_count < LINE_LIMIT) begin
        active_line_start[active_line_count] = n + 1;
        active_line_count++;
      end
    end
  endfunction

  // aligned word of a lane that ends in raw word n, at a bit offset
  function automatic logic [11:0] aligned_at(input int lane, input int offset, input int n);
    logic [23:0] window;
    window = {(n > 0) ? rx_memory[n - 1][12 * lane +: 12] : 12'h000, rx_memory[n][12 * lane +: 12]};
    return window[offset +: 12];
  endfunction

  function automatic bit code_word(input logic [11:0] word);
    return word == 12'h800 || word == 12'h9D0 || word == 12'hAB0 || word == 12'hB60;
  endfunction

  function automatic bit prefix_at(input int lane, input int offset, input int n);
    return n >= 3 && aligned_at(lane, offset, n - 3) == 12'hFFF && aligned_at(lane, offset, n - 2) == 12'h000
           && aligned_at(lane, offset, n - 1) == 12'h000;
  endfunction

  // offset of the first sync sequence of a lane, -1 if none
  function automatic int lane_offset(input int lane);
    int first;
    int offset;
    first = rx_length;
    offset = -1;
    for (int o = 0; o < 12; o++) begin
      for (int n = 3; n < first; n++) begin
        if (prefix_at(lane, o, n) && code_word(aligned_at(lane, o, n))) begin
          first = n;
          offset = o;
        end
      end
    end
    return offset;
  endfunction

  // raw word that completes the first invalid code word after a lane has locked, -1 if none
  function automatic int invalid_code_position(input int lane, input int offset);
    bit locked;
    locked = 1'b0;
    for (int n = 3; n < rx_length; n++) begin
      if (prefix_at(lane, offset, n)) begin
        if (code_word(aligned_at(lane, offset, n))) begin
          locked = 1'b1;
        end else if (locked) begin
          return n;
        end
      end
    end
    return -1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "rx.hex"})) begin
      fail($sformatf("case %s: files missing under %s", name, folder));
      finish_run();
    end
    for (int i = 0; i < INFO_WORDS; i++) begin
      info[i] = '0;
    end
    $readmemh({folder, "info.hex"}, info);
    rx_length = int'(info[0]);
    if (rx_length <= 0 || rx_length > RX_DEPTH) begin
      fail($sformatf("case %s: %0d rx cycles does not fit the bench", name, rx_length));
      finish_run();
    end
    $readmemh({folder, "rx.hex"}, rx_memory, 0, rx_length - 1);
    expected_entries = 0;
    if (info[1] != 0) begin
      expected_entries = int'(info[1]);
      if (!file_exists({folder, "expected.hex"}) || expected_entries > EXPECTED_DEPTH) begin
        fail($sformatf("case %s: expected.hex missing or too long", name));
        finish_run();
      end
      $readmemh({folder, "expected.hex"}, expected_memory, 0, expected_entries - 1);
    end else if (info[16] != 0) begin
      expected_entries = int'(info[16]);
      if (!file_exists({folder, "candidates.hex"}) || expected_entries > EXPECTED_DEPTH) begin
        fail($sformatf("case %s: candidates.hex missing or too long", name));
        finish_run();
      end
      $readmemh({folder, "candidates.hex"}, expected_memory, 0, expected_entries - 1);
    end
    index_expected();
    find_active_lines();
    note($sformatf("case %s: %0d rx cycles, %0d expected packets, %0d active lines",
                   name, rx_length, expected_count, active_line_count));
  endtask

  // sensor stream player

  int rx_position;
  int rx_plays_left;
  int rx_play_number;
  bit rx_running;
  int rx_shift_step;
  real rx_play_start_time;

  // each play cuts every lane rx_shift_step bits later than the one before, so that a lane's
  // offset moves on by that much (and the lane comes one word earlier where it passes 11)
  function automatic logic [95:0] played_word(input int position, input int play_number);
    logic [95:0] word;
    logic [95:0] next;
    logic [23:0] pair;
    int shift;
    word = rx_memory[position];
    shift = (play_number * rx_shift_step) % 12;
    if (shift == 0) begin
      return word;
    end
    next = (position + 1 < rx_length) ? rx_memory[position + 1] : '0;
    for (int k = 0; k < 8; k++) begin
      pair = {word[12 * k +: 12], next[12 * k +: 12]} << shift;
      word[12 * k +: 12] = pair[23:12];
    end
    return word;
  endfunction

  always @(posedge rx_clk) begin
    #(SKEW);
    if (rx_running) begin
      if (rx_position == 0) begin
        rx_play_start_time = $realtime;
      end
      rx_word = played_word(rx_position, rx_play_number);
      rx_position++;
      if (rx_position == rx_length) begin
        rx_position = 0;
        rx_play_number++;
        if (rx_plays_left > 0) begin
          rx_plays_left--;
        end
        if (rx_plays_left == 0) begin
          rx_running = 1'b0;
        end
      end
    end else begin
      rx_word = '0;
    end
  end

  // plays of -1 repeat the stream until rx_plays_left is set
  task automatic play(input int plays);
    @(negedge rx_clk);
    rx_position = 0;
    rx_play_number = 0;
    rx_plays_left = plays;
    rx_running = 1'b1;
  endtask

  task automatic wait_rx_position(input int play_number, input int position);
    while (rx_running && (rx_play_number < play_number || (rx_play_number == play_number && rx_position < position))) begin
      @(posedge rx_clk);
    end
    if (!rx_running) begin
      fail($sformatf("stream ended before play %0d position %0d", play_number, position));
    end
  endtask

  task automatic wait_stream_end();
    while (rx_running) begin
      @(posedge rx_clk);
    end
  endtask

  // packet header and payload codes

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

  // settings in force at the ppi, as the bench programmed them

  int phy_start_now;
  int clk_start_now;
  int clk_post_now;
  int lp_gap_now;

  function automatic void set_phy_timing_now(input logic [31:0] value);
    phy_start_now = (value[7:0] < 7) ? 7 : int'(value[7:0]);
    clk_start_now = (value[15:8] < 30) ? 30 : int'(value[15:8]);
    clk_post_now = int'(value[23:16]);
    lp_gap_now = int'(value[31:24]);
  endfunction

  // ppi monitor and phy model

  longint core_cycle;
  bit core_reset_acted;
  bit core_reset_event;

  int check_mode;
  bit expected_wraps;
  bit expected_numbers_valid;
  bit exact_after_frame_start;
  int exact_start_packet;
  int exact_play_number;
  real last_packet_time;
  int expected_packet;
  int loose_packet;
  int exact_frames;

  bit request_previous;
  bit clock_previous;
  bit in_burst;
  longint burst_rise;
  int burst_bytes;
  int burst_total;
  bit burst_done;
  bit burst_faulted;
  bit burst_must_end;
  longint burst_first_word;
  longint burst_last_word;
  logic [7:0] burst_byte [0:BURST_DEPTH-1];
  longint last_fall;
  real last_fall_time;

  // exact gap to a packet whose line was received this long before ppi_request fell
  localparam real READY_MARGIN_NS = 500.0;
  bit gap_check;
  int gap_measured;
  real gap_fall_time;
  int gaps_checked;
  longint clock_rise;
  bit awaiting_first_request;
  bit first_packet_of_clock;
  longint frame_end_fall;
  bit last_packet_frame_end;

  bit frame_open;
  int frame_number_next;
  logic [15:0] frame_number_open;
  logic [1:0] frame_channel;
  bit frame_has_long;
  logic [7:0] frame_long_id;
  logic [15:0] frame_long_count;

  int packets_seen;
  int lines_seen;
  int frame_ends_seen;
  int wide_packets_seen;
  int faulted_seen;
  int packet_cycles_max;

  int fault_packet [0:15];
  int fault_kind [0:15];
  int fault_argument [0:15];
  int fault_count;
  int phy_fault_kind;
  int phy_fault_argument;

  function automatic void monitor_reset();
    in_burst = 1'b0;
    burst_done = 1'b0;
    burst_faulted = 1'b0;
    burst_must_end = 1'b0;
    request_previous = 1'b0;
    clock_previous = 1'b0;
    last_fall = -1;
    frame_end_fall = -1;
    awaiting_first_request = 1'b0;
    first_packet_of_clock = 1'b0;
    last_packet_frame_end = 1'b0;
    frame_open = 1'b0;
    frame_number_next = 1;
    phy_fault_kind = FAULT_NONE;
  endfunction

  function automatic string packet_name(input int index);
    return $sformatf("packet %0d of the stream (expected packet %0d)", packets_seen, index);
  endfunction

  function automatic bit packet_equals(input int index);
    int start;
    if (expected_length[index] != burst_bytes) begin
      return 1'b0;
    end
    start = expected_start[index];
    for (int i = 0; i < burst_bytes; i++) begin
      if (expected_memory[start + i][7:0] != burst_byte[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void compare_exact(input bit is_short);
    int start;
    if (expected_packet >= expected_count) begin
      if (expected_wraps && expected_count > 0) begin
        expected_packet = 0;
        expected_numbers_valid = 1'b0;
      end else begin
        fail($sformatf("unexpected packet: DI %02h WC %0d after all %0d expected packets",
                       burst_byte[0], {burst_byte[2], burst_byte[1]}, expected_count));
        return;
      end
    end
    start = expected_start[expected_packet];
    if (expected_length[expected_packet] != burst_bytes) begin
      fail($sformatf("%s: %0d bytes, expected %0d (DI %02h WC %0d, expected DI %02h)",
                     packet_name(expected_packet), burst_bytes, expected_length[expected_packet],
                     burst_byte[0], {burst_byte[2], burst_byte[1]}, expected_memory[start][7:0]));
    end else begin
      for (int i = 0; i < burst_bytes; i++) begin
        if (is_short && !expected_numbers_valid && i > 0) begin
          break;
        end
        if (expected_memory[start + i][7:0] != burst_byte[i]) begin
          fail($sformatf("%s: byte %0d is %02h, expected %02h (DI %02h WC %0d)",
                         packet_name(expected_packet), i, burst_byte[i], expected_memory[start + i][7:0],
                         burst_byte[0], {burst_byte[2], burst_byte[1]}));
          break;
        end
      end
    end
    expected_packet++;
  endfunction

  function automatic void compare_loose();
    for (int p = loose_packet; p < expected_count; p++) begin
      if (packet_equals(p)) begin
        loose_packet = p + 1;
        return;
      end
    end
    if (expected_wraps) begin
      for (int p = 0; p < loose_packet && p < expected_count; p++) begin
        if (packet_equals(p)) begin
          loose_packet = p + 1;
          return;
        end
      end
    end
    fail($sformatf("long packet %0d (DI %02h WC %0d) is no line of the stream at or after expected packet %0d",
                   packets_seen, burst_byte[0], {burst_byte[2], burst_byte[1]}, loose_packet));
  endfunction

  // a line packet that was ready when ppi_request fell rises LP_GAP + 1 cycles later, and never
  // earlier than 3; lines_seen names the packet's line, so only cases without dropped lines use this
  function automatic void check_gap();
    real ready_time;
    int width;
    int expected;
    if (gap_measured < 0 || lines_seen >= active_line_count) begin
      return;
    end
    width = (info[7] > info[2]) ? int'(info[7]) : int'(info[2]);
    ready_time = rx_play_start_time + (active_line_start[lines_seen] + width / 8 + 4 + 10) * rx_period;
    if (log_packets) begin
      note($sformatf("gap %0d to line %0d, ready %0.1f ns before the fall", gap_measured, lines_seen + 1,
                     gap_fall_time - ready_time));
    end
    if (gap_fall_time - ready_time < READY_MARGIN_NS) begin
      return;
    end
    gaps_checked++;
    expected = (lp_gap_now + 1 < 3) ? 3 : lp_gap_now + 1;
    if (gap_measured != expected) begin
      fail($sformatf("line packet %0d rose %0d cycles after the previous ppi_request fell, LP_GAP %0d",
                     lines_seen + 1, gap_measured, lp_gap_now));
    end
  endfunction

  function automatic void judge_faulted();
    faulted_seen++;
    if (log_packets) begin
      note($sformatf("packet ended by the phy fault after %0d bytes", burst_bytes));
    end
    if (check_mode != MODE_EXACT) begin
      return;
    end
    if (expected_packet >= expected_count) begin
      fail("a packet ended by the phy fault was not expected at all");
      return;
    end
    if (burst_bytes > expected_length[expected_packet]) begin
      fail($sformatf("ended %s carried %0d bytes, more than its %0d", packet_name(expected_packet),
                     burst_bytes, expected_length[expected_packet]));
    end else begin
      for (int i = 0; i < burst_bytes; i++) begin
        if (expected_memory[expected_start[expected_packet] + i][7:0] != burst_byte[i]) begin
          fail($sformatf("ended %s: byte %0d is %02h, expected %02h", packet_name(expected_packet), i,
                         burst_byte[i], expected_memory[expected_start[expected_packet] + i][7:0]));
          break;
        end
      end
    end
    expected_packet++;
  endfunction

  function automatic void judge_packet();
    logic [7:0] data_id;
    logic [15:0] word_count;
    logic [5:0] data_type;
    logic [15:0] crc;
    bit is_short;
    int cycles;

    last_packet_frame_end = 1'b0;
    last_packet_time = $realtime;
    if (burst_faulted) begin
      judge_faulted();
      first_packet_of_clock = 1'b0;
      return;
    end
    data_id = burst_byte[0];
    word_count = {burst_byte[2], burst_byte[1]};
    data_type = data_id[5:0];
    is_short = data_type < 6'h10;
    packets_seen++;
    if (log_packets) begin
      note($sformatf("packet %0d: DI %02h WC %0d, %0d bytes, words in core cycles %0d to %0d, rx play %0d position %0d",
                     packets_seen, data_id, word_count, burst_bytes, burst_first_word, burst_last_word, rx_play_number,
                     rx_position));
    end

    // header and payload codes
    if (burst_byte[3] != header_ecc({word_count, data_id})) begin
      fail($sformatf("packet %0d (DI %02h WC %0d): ECC %02h, expected %02h", packets_seen, data_id, word_count,
                     burst_byte[3], header_ecc({word_count, data_id})));
    end
    if (is_short && data_type > 6'h01) begin
      fail($sformatf("packet %0d: short packet of data type %02h", packets_seen, data_type));
    end
    if (!is_short) begin
      crc = 16'hFFFF;
      for (int i = 4; i < burst_bytes - 2; i++) begin
        crc = crc_byte(crc, burst_byte[i]);
      end
      if ({burst_byte[burst_bytes - 1], burst_byte[burst_bytes - 2]} != crc) begin
        fail($sformatf("packet %0d (DI %02h WC %0d): CRC %04h, expected %04h", packets_seen, data_id, word_count,
                       {burst_byte[burst_bytes - 1], burst_byte[burst_bytes - 2]}, crc));
      end
    end

    // frame structure
    if (data_type == 6'h00) begin
      if (frame_open) begin
        fail($sformatf("frame start %0d while frame %0d is open", word_count, frame_number_open));
      end
      if (!first_packet_of_clock) begin
        fail($sformatf("frame start %0d is not the first packet after ppi_clk_request rose", word_count));
      end
      if (frame_number_next != 0 && word_count != frame_number_next[15:0]) begin
        fail($sformatf("frame start carries frame number %0d, expected %0d", word_count, frame_number_next));
      end
      frame_open = 1'b1;
      frame_number_open = word_count;
      frame_channel = data_id[7:6];
      frame_has_long = 1'b0;
      frame_number_next = (word_count == 16'hFFFF) ? 1 : int'(word_count) + 1;
    end else if (data_type == 6'h01) begin
      if (!frame_open) begin
        fail($sformatf("frame end %0d outside a frame", word_count));
      end else begin
        if (word_count != frame_number_open) begin
          fail($sformatf("frame end carries %0d, its frame start %0d", word_count, frame_number_open));
        end
        if (data_id[7:6] != frame_channel) begin
          fail($sformatf("frame end on virtual channel %0d, frame start on %0d", data_id[7:6], frame_channel));
        end
      end
      frame_open = 1'b0;
      frame_ends_seen++;
      last_packet_frame_end = 1'b1;
    end else begin
      if (!frame_open) begin
        fail($sformatf("long packet %0d (DI %02h WC %0d) outside a frame", packets_seen, data_id, word_count));
      end else if (data_id[7:6] != frame_channel) begin
        fail($sformatf("long packet %0d on virtual channel %0d inside a frame of channel %0d", packets_seen,
                       data_id[7:6], frame_channel));
      end
      if (frame_has_long && (data_id != frame_long_id || word_count != frame_long_count)) begin
        fail($sformatf("long packet %0d (DI %02h WC %0d) differs from the frame's first line (DI %02h WC %0d)",
                       packets_seen, data_id, word_count, frame_long_id, frame_long_count));
      end
      if (word_count == 0 || word_count % 24 != 0 || word_count > 6144) begin
        fail($sformatf("long packet %0d: word count %0d is not 1.5 W for a legal W", packets_seen, word_count));
      end
      if (gap_check) begin
        check_gap();
      end
      frame_has_long = 1'b1;
      frame_long_id = data_id;
      frame_long_count = word_count;
      lines_seen++;
      if (word_count == 16'd6144) begin
        wide_packets_seen++;
        cycles = int'(burst_last_word - burst_first_word) + 1;
        if (cycles > packet_cycles_max) begin
          packet_cycles_max = cycles;
        end
      end
    end
    first_packet_of_clock = 1'b0;

    // against the expected stream
    if (check_mode == MODE_LOOSE && exact_after_frame_start && data_type == 6'h00
        && rx_play_number >= exact_play_number) begin
      check_mode = MODE_EXACT;
      exact_after_frame_start = 1'b0;
      expected_packet = exact_start_packet;
    end
    if (check_mode == MODE_EXACT) begin
      compare_exact(is_short);
      if (data_type == 6'h01) begin
        exact_frames++;
      end
    end else if (check_mode == MODE_LOOSE && !is_short) begin
      compare_loose();
    end
  endfunction

  function automatic void start_burst();
    in_burst = 1'b1;
    burst_rise = core_cycle;
    burst_bytes = 0;
    burst_total = 0;
    burst_done = 1'b0;
    burst_faulted = 1'b0;
    burst_must_end = 1'b0;
    phy_fault_kind = FAULT_NONE;
    phy_fault_argument = 0;
    if (check_mode == MODE_EXACT) begin
      for (int f = 0; f < fault_count; f++) begin
        if (fault_packet[f] == expected_packet) begin
          phy_fault_kind = fault_kind[f];
          phy_fault_argument = fault_argument[f];
        end
      end
    end
  endfunction

  function automatic void end_burst();
    in_burst = 1'b0;
    if (!burst_done && !burst_faulted) begin
      fail($sformatf("ppi_request fell after %0d of %0d bytes (packet %0d)", burst_bytes, burst_total, packets_seen + 1));
      if (check_mode == MODE_EXACT) begin
        expected_packet++;
      end
      return;
    end
    judge_packet();
  endfunction

  function automatic void take_word(input logic [7:0] valid, input logic [63:0] data);
    logic [7:0] header [0:3];
    logic [7:0] pattern;
    int count;
    if (burst_bytes == 0) begin
      for (int k = 0; k < 4; k++) begin
        header[k] = data[16 * k +: 8];
      end
      burst_total = (header[0][5:0] < 6'h10) ? 4 : int'({header[2], header[1]}) + 6;
      burst_first_word = core_cycle;
      if (burst_total > BURST_DEPTH) begin
        fail($sformatf("packet header DI %02h WC %0d is longer than any line", header[0], {header[2], header[1]}));
        burst_total = BURST_DEPTH;
      end
    end
    count = burst_total - burst_bytes;
    if (count > 8) begin
      count = 8;
    end
    pattern = valid_pattern(count);
    if (valid != pattern) begin
      fail($sformatf("ppi_valid %08b at byte %0d of %0d (packet %0d), expected %08b", valid, burst_bytes,
                     burst_total, packets_seen + 1, pattern));
    end
    for (int j = 0; j < count; j++) begin
      burst_byte[burst_bytes + j] = (j < 4) ? data[16 * j +: 8] : data[16 * (j - 4) + 8 +: 8];
    end
    burst_bytes += count;
    burst_last_word = core_cycle;
    if (burst_bytes == burst_total) begin
      burst_done = 1'b1;
    end
  endfunction

  function automatic void burst_cycle(input logic [7:0] valid, input logic [63:0] data, input bit ready);
    longint index;
    index = core_cycle - burst_rise;
    if (burst_must_end) begin
      fail($sformatf("ppi_request still high the cycle after ppi_ready was missing (packet %0d)", packets_seen + 1));
      burst_must_end = 1'b0;
    end
    if (burst_done) begin
      fail($sformatf("ppi_request still high the cycle after the last word (packet %0d)", packets_seen + 1));
      burst_done = 1'b0;
      burst_faulted = 1'b1;
      return;
    end
    if (index < phy_start_now) begin
      if (valid != 0) begin
        fail($sformatf("ppi_valid %08b in request cycle %0d, before ppi_ready (PHY_START %0d)", valid, index,
                       phy_start_now));
      end
    end else if (!ready) begin
      if (!burst_faulted) begin
        burst_faulted = 1'b1;
        burst_must_end = 1'b1;
      end
    end else if (valid == 0) begin
      fail($sformatf("bubble: no valid byte in ready cycle %0d of packet %0d", index - phy_start_now,
                     packets_seen + 1));
    end else begin
      take_word(valid, data);
    end
  endfunction

  function automatic void monitor_cycle();
    logic [3:0] request;
    logic [7:0] valid;
    logic [63:0] data;
    bit clock;
    bit high;
    bit ready;

    request = ppi_request;
    valid = ppi_valid;
    data = ppi_data;
    clock = ppi_clk_request;
    if ($isunknown(request) || $isunknown(clock) || $isunknown(valid)) begin
      fail($sformatf("unknown ppi control output: request %b clock %b valid %b", request, clock, valid));
    end
    if (valid != 0 && $isunknown(data)) begin
      fail("unknown ppi_data under ppi_valid");
    end
    if (request != 4'h0 && request != 4'hF) begin
      fail($sformatf("ppi_request %04b: the four data lanes differ", request));
    end
    high = request != 4'h0;

    // clock lane
    if (clock && !clock_previous) begin
      clock_rise = core_cycle;
      awaiting_first_request = 1'b1;
      first_packet_of_clock = 1'b1;
    end
    if (!clock && clock_previous) begin
      if (frame_open) begin
        fail($sformatf("ppi_clk_request fell inside frame %0d", frame_number_open));
      end else if (frame_end_fall < 0) begin
        if (check_mode == MODE_EXACT) begin
          fail("ppi_clk_request fell without a frame end packet");
        end
      end else if (core_cycle - frame_end_fall != clk_post_now) begin
        fail($sformatf("ppi_clk_request fell %0d cycles after the frame end request, CLK_POST %0d",
                       core_cycle - frame_end_fall, clk_post_now));
      end
      frame_end_fall = -1;
      awaiting_first_request = 1'b0;
    end
    if (clock && frame_end_fall >= 0 && core_cycle - frame_end_fall > clk_post_now) begin
      fail($sformatf("ppi_clk_request still high %0d cycles after the frame end request, CLK_POST %0d",
                     core_cycle - frame_end_fall, clk_post_now));
      frame_end_fall = -1;
    end
    if (high && !clock) begin
      fail("ppi_request without ppi_clk_request");
    end

    // data lanes; a frame start inside CLK_POST finds the clock lane still high
    if (high && !request_previous) begin
      gap_measured = -1;
      if (frame_end_fall >= 0) begin
        frame_end_fall = -1;
        first_packet_of_clock = 1'b1;
      end
      if (awaiting_first_request) begin
        if (core_cycle - clock_rise != clk_start_now) begin
          fail($sformatf("first ppi_request %0d cycles after ppi_clk_request, CLK_START %0d",
                         core_cycle - clock_rise, clk_start_now));
        end
        awaiting_first_request = 1'b0;
      end else if (last_fall >= 0) begin
        gap_measured = int'(core_cycle - last_fall);
        gap_fall_time = last_fall_time;
        if (gap_measured < lp_gap_now) begin
          fail($sformatf("ppi_request rose %0d cycles after it fell, LP_GAP %0d", gap_measured, lp_gap_now));
        end
      end
      start_burst();
    end
    if (!high && request_previous) begin
      end_burst();
      last_fall = core_cycle;
      last_fall_time = $realtime;
      if (last_packet_frame_end) begin
        frame_end_fall = core_cycle;
      end
    end
    ppi_ready = (high && in_burst) ? phy_ready() : 4'h0;
    ready = &ppi_ready;
    if (high) begin
      burst_cycle(valid, data, ready);
    end else if (valid != 0) begin
      fail($sformatf("ppi_valid %08b without ppi_request", valid));
    end
    request_previous = high;
    clock_previous = clock;
  endfunction

  // ready of the current request cycle; a lane fault drops lane 2 only
  function automatic logic [3:0] phy_ready();
    longint index;
    bit on_time;
    index = core_cycle - burst_rise;
    on_time = index >= phy_start_now;
    case (phy_fault_kind)
      FAULT_LATE: return {4{index >= phy_start_now + phy_fault_argument}};
      FAULT_MISSING: return 4'h0;
      FAULT_DROP: return {4{on_time && index != phy_start_now + phy_fault_argument}};
      FAULT_LANE: return (on_time && index == phy_start_now + phy_fault_argument) ? 4'hB : {4{on_time}};
      default: return {4{on_time}};
    endcase
  endfunction

  // unflagged ppi bytes
  function automatic void check_unflagged_bytes();
    logic [7:0] value;
    for (int i = 0; i < 8; i++) begin
      value = ppi_data[8 * i +: 8];
      if (ppi_valid[i] !== 1'b1 && value !== 8'h00) begin
        fail($sformatf("ppi_data byte %0d is %02h in core cycle %0d without its ppi_valid bit (ppi_valid %08b)", i,
                       value, core_cycle, ppi_valid));
      end
    end
  endfunction

  always @(posedge core_clk) begin
    #(SKEW);
    core_cycle++;
    if (core_reset_event) begin
      core_reset_event = 1'b0;
      monitor_reset();
    end
    if (!core_reset_acted) begin
      ppi_ready = '0;
    end else if (!core_rst_n) begin
      if (ppi_request !== 4'h0 || ppi_clk_request !== 1'b0 || ppi_valid !== 8'h00 || ppi_data !== 64'h0) begin
        fail($sformatf("ppi outputs not 0 under core_rst_n: request %b clock %b valid %b data %h", ppi_request,
                       ppi_clk_request, ppi_valid, ppi_data));
      end

      // ppi_ready is ignored under reset
      ppi_ready = random32();
    end else begin
      monitor_cycle();
      check_unflagged_bytes();
    end
  end

  // ahb-lite master

  bit host_reset_acted;
  logic [11:0] sequence_address [0:15];
  logic sequence_write [0:15];
  logic [1:0] sequence_trans [0:15];
  logic [31:0] sequence_wdata [0:15];
  logic [31:0] sequence_rdata [0:15];
  longint sequence_end_edge [0:15];

  // hclk edges so far, and the first edge after which irq was seen high once armed
  longint hclk_edges;
  bit irq_armed;
  longint irq_rise_edge;

  always @(posedge hclk) begin
    hclk_edges++;
    #(SKEW);
    if (irq_armed && irq === 1'b1 && irq_rise_edge < 0) begin
      irq_rise_edge = hclk_edges;
    end
  end

  // idle cycles carry selected IDLE transfers and junk, which the slave must ignore
  task automatic hclk_step();
    @(posedge hclk);
    #(SKEW);
  endtask

  task automatic bus_idle();
    hsel = random32() % 3 == 0;
    htrans = HTRANS_IDLE;
    haddr = random32();
    hwrite = random32();
    hsize = random32();
  endtask

  // transfers back to back; returns once the last data phase has ended
  task automatic ahb_run(input int count, input bit at_step);
    for (int e = 0; e <= count + 1; e++) begin
      if (!(e == 0 && at_step)) begin
        hclk_step();
      end
      if (e >= 1 && e - 1 < count && !sequence_write[e - 1]) begin
        sequence_rdata[e - 1] = hrdata;
      end
      if (e < count) begin
        sequence_end_edge[e] = hclk_edges + 2;
        hsel = 1'b1;
        haddr = sequence_address[e];
        htrans = sequence_trans[e];
        hwrite = sequence_write[e];
        hsize = 3'b010;
      end else begin
        bus_idle();
      end
      if (e >= 1 && e - 1 < count && sequence_write[e - 1]) begin
        hwdata = sequence_wdata[e - 1];
      end else begin
        hwdata = random32();
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    sequence_address[0] = address;
    sequence_write[0] = 1'b1;
    sequence_trans[0] = HTRANS_NONSEQ;
    sequence_wdata[0] = data;
    ahb_run(1, 1'b0);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    sequence_address[0] = address;
    sequence_write[0] = 1'b0;
    sequence_trans[0] = HTRANS_NONSEQ;
    ahb_run(1, 1'b0);
    data = sequence_rdata[0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // write then read of the same register in back-to-back transfers
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected,
                                 input bit at_edge, input string what);
    sequence_address[0] = address;
    sequence_write[0] = 1'b1;
    sequence_trans[0] = HTRANS_NONSEQ;
    sequence_wdata[0] = data;
    sequence_address[1] = address;
    sequence_write[1] = 1'b0;
    sequence_trans[1] = HTRANS_NONSEQ;
    ahb_run(2, at_edge);
    if (sequence_rdata[1] !== expected) begin
      fail($sformatf("%s: read after write of %08h to %03h gives %08h, expected %08h", what, data, address,
                     sequence_rdata[1], expected));
    end
  endtask

  bit host_low_previous;

  always @(posedge hclk) begin
    #(SKEW);
    if (host_low_previous && !hresetn
        && (hrdata !== 32'h0 || irq !== 1'b0 || hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("under hresetn: hrdata %h irq %b hreadyout %b hresp %b", hrdata, irq, hreadyout, hresp));
    end
    host_low_previous = !hresetn;
    if (host_reset_acted && hresetn) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b: the slave must answer OKAY with no wait state", hreadyout, hresp));
      end
      if ($isunknown(hrdata) || $isunknown(irq)) begin
        fail("unknown hrdata or irq");
      end
    end
  end

  // resets

  task automatic apply_reset(input bit rx, input bit core, input bit host, input real length_ns);
    if (log_packets) begin
      note($sformatf("reset rx %0d core %0d hclk %0d for %0.1f ns, rx play %0d position %0d", rx, core, host, length_ns,
                     rx_play_number, rx_position));
    end
    if (core) begin
      core_reset_event = 1'b1;
      core_reset_acted = 1'b1;
      core_rst_n = 1'b0;
    end
    if (rx) begin
      rx_rst_n = 1'b0;
    end
    if (host) begin
      hresetn = 1'b0;
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
    end
    #(length_ns);
    if (rx) begin
      rx_rst_n = 1'b1;
    end
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (host) begin
      host_reset_acted = 1'b1;
      hclk_step();
      hresetn = 1'b1;
    end
  endtask

  // clocks run for a random time with the resets high before all three are asserted together
  task automatic start_from_random_state();
    #(10.0 + random_below(300000) / 1000.0);
    apply_reset(1'b1, 1'b1, 1'b1, 200.0 + random_below(2000) / 1000.0);
  endtask

  // settings

  logic [31:0] written_ctrl;
  logic [31:0] written_width;
  logic [31:0] written_format;

  task automatic program_settings(input int width, input int lane_map, input int data_type, input int channel);
    written_width = width;
    written_format = (channel << 8) | data_type;
    written_ctrl = (lane_map << 1) | 1;
    ahb_write(REG_LINE_WIDTH, written_width);
    ahb_write(REG_DATA_FORMAT, written_format);
    ahb_write(REG_CTRL, written_ctrl);
  endtask

  task automatic wait_settings_carried(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_read(REG_STATUS, status);
      if (!status[0] && status[1] && status[2]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS %08h, settings not carried (CFG_BUSY, RX_READY, CORE_READY)", what, status));
  endtask

  task automatic set_exact(input bit wraps);
    check_mode = MODE_EXACT;
    expected_wraps = wraps;
    expected_packet = 0;
    loose_packet = 0;
    exact_after_frame_start = 1'b0;
  endtask

  task automatic clear_observations();
    packets_seen = 0;
    lines_seen = 0;
    frame_ends_seen = 0;
    wide_packets_seen = 0;
    faulted_seen = 0;
    packet_cycles_max = 0;
    exact_frames = 0;
    fault_count = 0;
  endtask

  // full reset and the case's first settings
  task automatic begin_case(input string name, input logic [31:0] phy_timing, input logic [31:0] irq_enable);
    check_mode = MODE_OFF;
    load_case(name);
    clear_observations();
    set_phy_timing_now(phy_timing);
    apply_reset(1'b1, 1'b1, 1'b1, 200.0 + random_below(3000) / 1000.0);
    if (phy_timing != PHY_TIMING_RESET) begin
      ahb_write(REG_PHY_TIMING, phy_timing);
    end
    ahb_write(REG_IRQ_ENABLE, irq_enable);
    program_settings(int'(info[2]), int'(info[3]), int'(info[4]), int'(info[5]));
    wait_settings_carried({"case ", name});
    expected_numbers_valid = 1'b1;
    frame_number_next = 1;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  // every expected packet out, the clock lane back in LP and a quiet tail
  task automatic drain(input int packets, input real limit_ns);
    real deadline;
    int seen;
    logic [31:0] status;
    deadline = $realtime + limit_ns;
    while ((expected_packet < packets || in_burst || ppi_clk_request) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if ($realtime >= deadline) begin
      ahb_read(REG_STATUS, status);
      fail($sformatf("%0d of %0d expected packets out after the stream (%0d complete, %0d ended by the phy), STATUS %08h",
                     expected_packet, packets, packets_seen, faulted_seen, status));
    end
    seen = packets_seen;
    wait_core_cycles(400);
    if (packets_seen != seen) begin
      fail("packets after the expected stream");
    end
  endtask

  task automatic expect_counter(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    if (expected == NOT_CHECKED) begin
      return;
    end
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
    end
  endtask

  // counters, status and interrupt against what was seen at the ppi
  task automatic check_counters(input logic [31:0] dropped, input bit check_locked);
    logic [31:0] counter [0:7];
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] irq_enable;
    logic [6:0] expected_bits;
    expect_counter(REG_ABORTED_LINES, info[11], "ABORTED_LINES");
    expect_counter(REG_DROPPED_LINES, dropped, "DROPPED_LINES");
    expect_counter(REG_SHORT_LINES, info[12], "SHORT_LINES");
    expect_counter(REG_LONG_LINES, info[13], "LONG_LINES");
    expect_counter(REG_LOCK_LOSSES, info[14], "LOCK_LOSSES");
    expect_counter(REG_PPI_ERRORS, faulted_seen, "PPI_ERRORS");
    expect_counter(REG_FRAMES_SENT, frame_ends_seen, "FRAMES_SENT");
    expect_counter(REG_LINES_SENT, lines_seen, "LINES_SENT");
    if (info[15] != NOT_CHECKED && wide_packets_seen != int'(info[15])) begin
      fail($sformatf("%0d packets of 4,096 pixels, expected %0d", wide_packets_seen, info[15]));
    end
    for (int i = 0; i < 8; i++) begin
      ahb_read(REG_ABORTED_LINES + 4 * i, counter[i]);
    end
    expected_bits = {counter[6] != 0, counter[5] != 0, counter[4] != 0, counter[3] != 0, counter[2] != 0,
                     counter[1] != 0, counter[0] != 0};
    ahb_read(REG_IRQ_STATUS, irq_status);
    if (irq_status !== {25'd0, expected_bits}) begin
      fail($sformatf("IRQ_STATUS %08h does not match the counters (expected %02h)", irq_status, expected_bits));
    end
    ahb_read(REG_IRQ_ENABLE, irq_enable);
    if (irq !== |(irq_status & irq_enable)) begin
      fail($sformatf("irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, irq_status, irq_enable));
    end
    ahb_read(REG_STATUS, status);
    if (status[0] || !status[1] || !status[2] || (check_locked && status[15:8] != 8'hFF)) begin
      fail($sformatf("STATUS %08h at the end of the stream", status));
    end
  endtask

  // the case's second set during active lines, after another set that it must replace
  task automatic program_second_set();
    logic [31:0] status;
    program_settings(int'(info[7]) == 32 ? 48 : 32, 1 - int'(info[8]), 6'h12, 2);
    ahb_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %08h during active lines after a setting write: CFG_BUSY not set", status));
    end
    program_settings(int'(info[7]), int'(info[8]), int'(info[9]), int'(info[10]));
    expect_register(REG_LINE_WIDTH, written_width, "LINE_WIDTH written while CFG_BUSY");
    expect_register(REG_DATA_FORMAT, written_format, "DATA_FORMAT written while CFG_BUSY");
    expect_register(REG_CTRL, written_ctrl, "CTRL written while CFG_BUSY");
  endtask

  // a write to QUEUE_PEAK while the queues fill restarts it from the occupancies after the write
  task automatic check_peak_restart();
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] lowest;
    ahb_read(REG_QUEUE_PEAK, earlier);
    lowest = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++) begin
      sequence_address[0] = REG_QUEUE_PEAK;
      sequence_write[0] = 1'b1;
      sequence_trans[0] = HTRANS_NONSEQ;
      sequence_wdata[0] = random32();
      sequence_address[1] = REG_QUEUE_PEAK;
      sequence_write[1] = 1'b0;
      sequence_trans[1] = HTRANS_NONSEQ;
      ahb_run(2, 1'b0);
      lowest = (sequence_rdata[1] < lowest) ? sequence_rdata[1] : lowest;
      repeat (7) begin
        hclk_step();
      end
    end
    if (earlier == 0 || earlier > 16 || lowest >= earlier) begin
      fail($sformatf("QUEUE_PEAK %0d before writes while the queues fill, %0d at least after them", earlier, lowest));
    end
    repeat (40) begin
      hclk_step();
    end
    ahb_read(REG_QUEUE_PEAK, value);
    if (value == 0 || value > 16) begin
      fail($sformatf("QUEUE_PEAK %0d 40 hclk cycles after a write while the queues fill", value));
    end
  endtask

  // plain case run: configure, play once, compare bit for bit
  task automatic run_case(input string name, input logic [31:0] phy_timing);
    begin_case(name, phy_timing, 32'h7F);
    set_exact(1'b0);
    set_watchdog(rx_length * rx_period * 1.5 + 200000.0);
    play(1);
    if (info[6] != 0) begin
      wait_rx_position(0, int'(info[6]));
      program_second_set();
    end
    if (peak_check) begin
      wait_rx_position(0, active_line_start[active_line_count - 2]);
      check_peak_restart();
    end
    wait_stream_end();
    drain(expected_count, 100000.0);
    check_counters(32'd0, 1'b1);
    if (peak_check) begin
      write_then_read(REG_QUEUE_PEAK, 32'h0, 32'h0, 1'b0, "QUEUE_PEAK written with the queues empty");
      repeat (40) begin
        hclk_step();
      end
      expect_register(REG_QUEUE_PEAK, 32'h0, "QUEUE_PEAK with the queues empty");
    end
  endtask

  task automatic report_figures();
    logic [31:0] peak;
    ahb_read(REG_QUEUE_PEAK, peak);
    if (peak == 0 || peak > 16) begin
      fail($sformatf("QUEUE_PEAK %0d after the workload", peak));
    end
    if (wide_packets_seen == 0) begin
      fail("no 4,096-pixel packet to measure");
    end
    $display("FIGURE packet_cycles %0d", packet_cycles_max);
    $display("FIGURE queue_peak %0d", peak);
  endtask

  // interrupt status cleared by writing ones
  task automatic clear_interrupts();
    logic [31:0] value;
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb_read(REG_IRQ_STATUS, value);
    if (value != 0) begin
      fail($sformatf("IRQ_STATUS %08h after writing ones", value));
    end
    if (irq !== 1'b0) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end
  endtask

  // tests

  task automatic test_workload(input string name);
    run_case(name, PHY_TIMING_RESET);
    report_figures();
    clear_interrupts();
  endtask

  task automatic test_r6();
    run_case("r6_bad_sav", PHY_TIMING_RESET);
    run_case("r6_lock_loss", PHY_TIMING_RESET);
    run_phase_steps("r6_skew10");
    run_phase_steps("r6_skew11");
    test_blanking_stop();
    test_overflow();
  endtask

  // the first rx edge of the next play lands offset_ns after a core_clk edge
  task automatic set_rx_start_phase(input real offset_ns);
    real next_rise;
    real stretch;
    @(posedge rx_clk);
    next_rise = rx_rise_time + rx_period;
    stretch = offset_ns - (next_rise - core_rise_time);
    while (stretch < 0.0) begin
      stretch += core_period;
    end
    while (stretch >= core_period) begin
      stretch -= core_period;
    end
    rx_stretch_ns = stretch;
  endtask

  // one play for each of 16 rx start phases across a core period, every play bit for bit.
  // The 3 ps keeps rx and core edges apart, since both periods are multiples of 10 ps.
  task automatic run_phase_steps(input string name);
    begin_case(name, PHY_TIMING_RESET, 32'h7F);
    set_exact(1'b1);
    set_watchdog(PHASE_STEPS * (rx_length * rx_period + 2000.0) + 200000.0);
    for (int step = 0; step < PHASE_STEPS; step++) begin
      set_rx_start_phase(0.003 + step * core_period / PHASE_STEPS);
      play(1);
      wait_stream_end();
      drain(expected_count, 100000.0);
      if (error_count > 0) begin
        note($sformatf("%s failed at rx start phase %0.3f ns", name, 0.003 + step * core_period / PHASE_STEPS));
      end
    end
    for (int i = 11; i <= 15; i++) begin
      if (info[i] != NOT_CHECKED) begin
        info[i] = info[i] * PHASE_STEPS;
      end
    end
    check_counters(32'd0, 1'b1);
    note($sformatf("%s: %0d plays, %0d line packets", name, PHASE_STEPS, lines_seen));
  endtask

  // core_clk stops from 40 words before each active SAV until 12 words after it. A lane pushes no
  // word in horizontal blanking and only a few of the new line by then, so every line is sent whole.
  task automatic test_blanking_stop();
    begin_case("r6_bad_sav", PHY_TIMING_RESET, 32'h7F);
    set_exact(1'b0);
    set_watchdog(rx_length * rx_period * 1.5 + 200000.0);
    play(1);
    for (int line = 0; line < active_line_count; line++) begin
      wait_rx_position(0, active_line_start[line] - 40);
      core_stopped = 1'b1;
      #(48.0 * rx_period);
      core_stopped = 1'b0;
    end
    wait_stream_end();
    drain(expected_count, 100000.0);
    check_counters(32'd0, 1'b1);
  endtask

  // core_clk stops for eight rx words in the middle of every line but the first. Lane 4 leads the
  // others by 8 words, so its skew FIFO overflows. A line may then be dropped and counted, but
  // every line packet that leaves must be a whole line of the stream.
  task automatic test_overflow();
    logic [31:0] aborted;
    begin_case("r6_overflow", PHY_TIMING_RESET, 32'h7F);
    check_mode = MODE_LOOSE;
    expected_wraps = 1'b0;
    exact_after_frame_start = 1'b0;
    loose_packet = 0;
    set_watchdog(rx_length * rx_period * 1.5 + 200000.0);
    play(1);
    for (int line = 1; line < active_line_count; line++) begin
      wait_rx_position(0, active_line_start[line] + 16);
      core_stopped = 1'b1;
      #(8.0 * rx_period);
      core_stopped = 1'b0;
    end
    wait_stream_end();
    while ((in_burst || ppi_clk_request) && $realtime < watchdog_ns - 10000.0) begin
      @(posedge core_clk);
    end
    wait_core_cycles(400);
    if (frame_ends_seen != 1) begin
      fail($sformatf("r6_overflow: %0d frame end packets, expected 1", frame_ends_seen));
    end
    ahb_read(REG_ABORTED_LINES, aborted);
    note($sformatf("r6_overflow: %0d lines sent, %0d dropped", lines_seen, aborted));
    if (aborted + lines_seen != active_line_count) begin
      fail($sformatf("r6_overflow: ABORTED_LINES %0d and %0d line packets, expected %0d lines in all", aborted,
                     lines_seen, active_line_count));
    end
    info[11] = aborted;
    check_counters(32'd0, 1'b1);
  endtask

  // narrow lines at minimum blanking: drops are allowed, each packet must be a line of the stream in order
  task automatic test_narrow();
    logic [31:0] dropped;
    int lines;
    begin_case("narrow", PHY_TIMING_RESET, 32'h7F);
    check_mode = MODE_LOOSE;
    expected_wraps = 1'b0;
    exact_after_frame_start = 1'b0;
    loose_packet = 0;
    lines = 0;
    for (int p = 0; p < expected_count; p++) begin
      if (expected_memory[expected_start[p]][5:0] >= 6'h10) begin
        lines++;
      end
    end
    if (lines != active_line_count) begin
      fail($sformatf("the candidates hold %0d lines, the stream %0d", lines, active_line_count));
    end
    set_watchdog(rx_length * rx_period * 1.5 + 200000.0);
    play(1);
    wait_stream_end();
    while ((in_burst || ppi_clk_request) && $realtime < watchdog_ns - 10000.0) begin
      @(posedge core_clk);
    end
    wait_core_cycles(400);
    if (frame_ends_seen != 1) begin
      fail($sformatf("%0d frame end packets, expected 1", frame_ends_seen));
    end
    ahb_read(REG_DROPPED_LINES, dropped);
    note($sformatf("narrow: %0d of %0d lines sent, DROPPED_LINES %0d", lines_seen, lines, dropped));
    if (dropped + lines_seen != lines) begin
      fail($sformatf("DROPPED_LINES %0d + %0d packets differs from %0d lines", dropped, lines_seen, lines));
    end
    if (dropped == 0) begin
      fail("no line dropped, yet the packets cannot keep up with lines at minimum blanking");
    end
    info[11] = 0;
    info[12] = 0;
    info[13] = 0;
    info[14] = 0;
    info[15] = NOT_CHECKED;
    check_counters(dropped, 1'b1);
  endtask

  // every lane at every bit offset, one play per offset step. Each play ends with an invalid code word
  // at the locked offset on one lane after another, each an isolated event whose arrival at the
  // registers is timed by irq and met by writes to IRQ_STATUS or LOCK_LOSSES.
  task automatic test_offsets();
    int plays;
    int offset [0:7];
    int tail_position [0:7];
    int tail_first;
    int position;
    int shift;
    int variant;
    int writes;
    int latency;
    int latency_last;
    int latency_max;
    int met [0:2];
    longint event_edge;
    longint last_write_edge;
    logic [31:0] value;
    logic [31:0] losses;
    logic [31:0] losses_after_tail;
    bit flag_expected;

    plays = 12;
    begin_case("offsets", PHY_TIMING_RESET, 32'h10);
    tail_first = rx_length;
    for (int k = 0; k < 8; k++) begin
      offset[k] = lane_offset(k);
      tail_position[k] = (offset[k] < 0) ? -1 : invalid_code_position(k, offset[k]);
      if (tail_position[k] < 0) begin
        fail($sformatf("offsets: no lock loss found on lane %0d", k));
        return;
      end
      if (k > 0 && tail_position[k] <= tail_position[k - 1] + 40) begin
        fail("offsets: the lock losses of the lanes are not spread out in lane order");
        return;
      end
      tail_first = (tail_position[k] < tail_first) ? tail_position[k] : tail_first;
    end
    set_exact(1'b1);
    rx_shift_step = 1;
    set_watchdog(rx_length * rx_period * plays * 1.5 + 200000.0);
    latency_last = 6;
    latency_max = 0;
    met = '{0, 0, 0};
    losses_after_tail = 0;
    play(plays);

    for (int p = 0; p < plays; p++) begin
      shift = (p * rx_shift_step) % 12;

      // near misses in the lead-in: no lane may lock before the first sync sequence
      wait_rx_position(p, 90);
      ahb_read(REG_STATUS, value);
      if (value[15:8] != 8'h00) begin
        fail($sformatf("offsets play %0d: STATUS %08h, a lane locked on a near miss", p, value));
      end

      // the frame's two missing EAVs
      wait_rx_position(p, tail_first - 30);
      ahb_read(REG_LOCK_LOSSES, losses);
      if (losses != losses_after_tail + 2) begin
        fail($sformatf("offsets play %0d: LOCK_LOSSES %0d after the frame, expected %0d", p, losses,
                       losses_after_tail + 2));
      end
      ahb_write(REG_IRQ_STATUS, 32'h10);

      for (int k = 0; k < 8; k++) begin
        position = tail_position[k] - ((offset[k] + shift >= 12) ? 1 : 0);
        if (rx_play_number != p || rx_position > position) begin
          fail($sformatf("offsets play %0d lane %0d: the bench came too late for the lock loss", p, k));
          continue;
        end
        if (irq !== 1'b0) begin
          fail($sformatf("offsets play %0d lane %0d: irq high before the lock loss", p, k));
        end
        irq_rise_edge = -1;
        irq_armed = 1'b1;
        wait_rx_position(p, position + 1);

        // an hclk edge in the same time step as the sampling edge counts as before the event
        #(0.001);
        event_edge = hclk_edges;

        // writes whose last data phase ends about when the event arrives
        variant = (p * 8 + k) % 3;
        writes = latency_last - 3 + random_below(3);
        writes = (writes < 1) ? 1 : writes;
        if (variant != 0) begin
          for (int w = 0; w < writes; w++) begin
            sequence_address[w] = (variant == 1) ? REG_IRQ_STATUS : REG_LOCK_LOSSES;
            sequence_write[w] = 1'b1;
            sequence_trans[w] = HTRANS_NONSEQ;
            sequence_wdata[w] = (variant == 1) ? 32'h10 : 32'h0;
          end
          ahb_run(writes, 1'b0);
          last_write_edge = sequence_end_edge[writes - 1];
        end
        while (irq_rise_edge < 0 && hclk_edges < event_edge + 40) begin
          hclk_step();
        end
        irq_armed = 1'b0;

        // an isolated event reaches the registers within 8 hclk cycles
        latency = int'(irq_rise_edge - event_edge);
        if (irq_rise_edge < 0) begin
          fail($sformatf("offsets play %0d lane %0d: the lock loss never set IRQ_STATUS.LOCK_LOST", p, k));
          continue;
        end
        if (latency < 1 || latency > 8) begin
          fail($sformatf("offsets play %0d lane %0d: the lock loss reached IRQ_STATUS %0d hclk cycles after it",
                         p, k, latency));
        end
        latency_last = latency;
        latency_max = (latency > latency_max) ? latency : latency_max;

        // a set wins over a clear in the same cycle, and a counter cleared then holds that cycle's events
        flag_expected = 1'b1;
        if (variant != 0 && last_write_edge == irq_rise_edge) begin
          met[variant]++;
        end
        if (variant == 1) begin
          flag_expected = last_write_edge <= irq_rise_edge;
        end
        if (variant == 2) begin
          losses = (last_write_edge <= irq_rise_edge) ? 1 : 0;
        end else begin
          losses++;
        end
        expect_counter(REG_LOCK_LOSSES, losses, $sformatf("offsets play %0d lane %0d: LOCK_LOSSES", p, k));
        ahb_read(REG_IRQ_STATUS, value);
        if (value[4] !== flag_expected || irq !== flag_expected) begin
          fail($sformatf("offsets play %0d lane %0d: IRQ_STATUS %02h and irq %b after writes that ended at edge %0d, event at %0d",
                         p, k, value, irq, last_write_edge - event_edge, latency));
        end
        ahb_write(REG_IRQ_STATUS, 32'h10);
      end
      losses_after_tail = losses;
    end
    wait_stream_end();
    drain(expected_count, 100000.0);

    expect_counter(REG_ABORTED_LINES, info[11] * plays, "ABORTED_LINES");
    expect_counter(REG_SHORT_LINES, 0, "SHORT_LINES");
    expect_counter(REG_LONG_LINES, 0, "LONG_LINES");
    expect_counter(REG_DROPPED_LINES, 0, "DROPPED_LINES");
    expect_counter(REG_PPI_ERRORS, 0, "PPI_ERRORS");
    expect_counter(REG_FRAMES_SENT, plays, "FRAMES_SENT");
    expect_counter(REG_LINES_SENT, lines_seen, "LINES_SENT");
    if (frame_ends_seen != plays || exact_frames != plays) begin
      fail($sformatf("offsets: %0d frames, %0d exact, expected %0d", frame_ends_seen, exact_frames, plays));
    end
    if (met[1] == 0 || met[2] == 0) begin
      fail($sformatf("offsets: no write met an event in its own cycle (IRQ_STATUS %0d, LOCK_LOSSES %0d)", met[1], met[2]));
    end
    note($sformatf("offsets: %0d plays, lock loss at most %0d hclk cycles to IRQ_STATUS, writes met events %0d + %0d times",
                   plays, latency_max, met[1], met[2]));
  endtask

  // settings written mid-frame, then hresetn alone mid-frame
  task automatic test_cfg_change();
    int position;
    peak_check = 1'b1;
    run_case("cfg_change", PHY_TIMING_RESET);
    peak_check = 1'b0;
    if (active_line_count < 6) begin
      fail("cfg_change has too few lines for the hresetn test");
      return;
    end

    // hresetn alone in the second line of the first frame; the next frame must be exact
    begin_case("cfg_change", PHY_TIMING_RESET, 32'h7F);
    set_exact(1'b0);
    set_watchdog(rx_length * rx_period * 1.5 + 200000.0);
    play(1);
    position = active_line_start[1] + 200;
    wait_rx_position(0, position);
    check_mode = MODE_LOOSE;
    loose_packet = expected_packet;
    exact_after_frame_start = 1'b1;
    exact_start_packet = 0;
    exact_play_number = 0;
    for (int p = 1; p < expected_count; p++) begin
      if (expected_memory[expected_start[p]][5:0] == 6'h00) begin
        exact_start_packet = p;
        break;
      end
    end
    #(random_below(20000) / 1000.0);
    apply_reset(1'b0, 1'b0, 1'b1, 200.0);
    written_ctrl = (info[8] << 1) | 1;
    write_then_read(REG_CTRL, written_ctrl, written_ctrl, 1'b1, "first transfer after hresetn");
    ahb_write(REG_IRQ_ENABLE, 32'h7F);
    program_settings(int'(info[7]), int'(info[8]), int'(info[9]), int'(info[10]));
    wait_stream_end();
    drain(expected_count, 100000.0);
    if (check_mode != MODE_EXACT) begin
      fail("no frame start after hresetn");
    end
  endtask

  // phy at the register's counts, with late, dropped and missing ready
  task automatic test_phy();
    localparam int SLOW_LP_GAP = 18;
    int line_packets [0:15];
    int lines;
    int line_cycles;
    int phy_start;

    // minimum counts: values below the minimum are stored as the minimum
    begin_case("r1_edge", 32'h0905_0A03, 32'h7F);
    expect_register(REG_PHY_TIMING, 32'h0905_1E07, "PHY_TIMING minimum");
    lines = 0;
    for (int p = 0; p < expected_count && lines < 16; p++) begin
      if (expected_memory[expected_start[p]][5:0] >= 6'h10) begin
        line_packets[lines] = p;
        lines++;
      end
    end
    if (lines < 12) begin
      fail("r1_edge has too few lines for the phy test");
      return;
    end
    fault_packet[0] = line_packets[1];
    fault_kind[0] = FAULT_LATE;
    fault_argument[0] = 2;
    fault_packet[1] = line_packets[3];
    fault_kind[1] = FAULT_DROP;
    fault_argument[1] = 10;
    fault_packet[2] = line_packets[5];
    fault_kind[2] = FAULT_MISSING;
    fault_argument[2] = 0;
    fault_packet[3] = line_packets[8];
    fault_kind[3] = FAULT_DROP;
    fault_argument[3] = (expected_length[line_packets[8]] + 7) / 8 - 1;
    fault_packet[4] = line_packets[9];
    fault_kind[4] = FAULT_LATE;
    fault_argument[4] = 1;
    fault_packet[5] = line_packets[11];
    fault_kind[5] = FAULT_LANE;
    fault_argument[5] = 30;
    fault_count = 6;
    set_exact(1'b0);
    set_watchdog(rx_length * rx_period * 3.0 + 200000.0);
    play(1);
    wait_rx_position(0, int'(info[6]));
    program_second_set();
    wait_stream_end();
    drain(expected_count, 100000.0);
    if (faulted_seen != 6) begin
      fail($sformatf("%0d packets ended by the phy faults, expected 6", faulted_seen));
    end
    check_counters(32'd0, 1'b1);

    // long counts
    begin_case("r1_edge", 32'h1E2D_4630, 32'h7F);
    expect_register(REG_PHY_TIMING, 32'h1E2D_4630, "PHY_TIMING long counts");
    set_exact(1'b0);
    fault_packet[0] = line_packets[6];
    fault_kind[0] = FAULT_DROP;
    fault_argument[0] = 20;
    fault_count = 1;
    set_watchdog(rx_length * rx_period * 3.0 + 200000.0);
    play(1);
    wait_rx_position(0, int'(info[6]));
    program_second_set();
    wait_stream_end();
    drain(expected_count, 100000.0);
    check_counters(32'd0, 1'b1);
    clear_interrupts();

    // packets slower than lines, so that each line waits for the packet before it, and an
    // LP_GAP with bit 3 clear; the gap to a waiting packet is exact. A line packet repeats
    // every PHY_START + 49 words + LP_GAP + 1 cycles, and PHY_START makes that 4 cycles longer
    // than a line (100 rx cycles, 2,083 ns): 99 at 12.8 ns and 110 at 12.0 ns, about 2,137 ns.
    line_cycles = int'($ceil((active_line_start[1] - active_line_start[0]) * rx_period / core_period));
    phy_start = line_cycles + 4 - (expected_length[line_packets[0]] + 7) / 8 - (SLOW_LP_GAP + 1);
    begin_case("r1_edge", {8'(SLOW_LP_GAP), 8'h10, 8'h20, 8'(phy_start)}, 32'h7F);
    set_exact(1'b0);
    gap_check = 1'b1;
    gaps_checked = 0;
    set_watchdog(rx_length * rx_period * 3.0 + 200000.0);
    play(1);
    wait_rx_position(0, int'(info[6]));
    program_second_set();
    wait_stream_end();
    drain(expected_count, 100000.0);
    gap_check = 1'b0;
    check_counters(32'd0, 1'b1);
    note($sformatf("PHY_TIMING %08h at %0.1f ns", {8'(SLOW_LP_GAP), 8'h10, 8'h20, 8'(phy_start)}, core_period));
    $display("FIGURE lp_gaps_checked %0d", gaps_checked);
    if (gaps_checked < 6) begin
      fail($sformatf("only %0d gaps to a waiting line packet, too few to check LP_GAP", gaps_checked));
    end
  endtask

  // one reset scenario: a reset mid-line in one play, then the next play bit exact
  int lines_at_clear;
  int frames_at_clear;

  task automatic reset_scenario(input bit rx, input bit core, input bit host, input int line, input real phase_ns,
                                input int variant, input string what);
    int play_number;
    int target_frames;
    real reset_time;
    logic [31:0] value;
    play_number = rx_play_number + 1;
    wait_rx_position(play_number, active_line_start[line] + 14);

    // a settings transfer in flight when the reset hits
    ahb_write(REG_CTRL, written_ctrl);
    #(phase_ns);
    check_mode = MODE_LOOSE;
    expected_numbers_valid = 1'b0;
    loose_packet = expected_packet;
    exact_after_frame_start = 1'b1;
    exact_start_packet = 0;
    exact_play_number = play_number + 1;
    target_frames = exact_frames + 1;
    reset_time = $realtime;

    // the domain's ready flag reads 0 while its reset is held
    fork
      apply_reset(rx, core, host, 200.0);
      if (!host) begin
        #(100.0);
        ahb_read(REG_STATUS, value);
        if ((rx && (value[1] || value[15:8] != 0)) || (core && value[2])) begin
          fail($sformatf("%s: STATUS %08h while the reset is held", what, value));
        end
      end
    join

    if (host) begin
      lines_at_clear = -1;
      if (variant % 2 == 0) begin
        write_then_read(REG_CTRL, written_ctrl, written_ctrl, 1'b1, {what, ": first transfer after hresetn"});
      end else begin
        sequence_address[0] = REG_STATUS;
        sequence_write[0] = 1'b0;
        sequence_trans[0] = HTRANS_NONSEQ;
        sequence_address[1] = REG_CTRL;
        sequence_write[1] = 1'b1;
        sequence_trans[1] = HTRANS_NONSEQ;
        sequence_wdata[1] = written_ctrl;
        ahb_run(2, 1'b1);
        if (sequence_rdata[0] !== 32'h1) begin
          fail($sformatf("%s: STATUS %08h in the first cycle after hresetn", what, sequence_rdata[0]));
        end
        expect_register(REG_CTRL, written_ctrl, {what, ": CTRL written in the second cycle after hresetn"});
      end
      ahb_write(REG_IRQ_ENABLE, 32'h7F);
      ahb_write(REG_LINE_WIDTH, written_width);
      ahb_write(REG_DATA_FORMAT, written_format);
    end else begin
      write_then_read(REG_DATA_FORMAT, written_format, written_format, 1'b0, {what, ": transfer after the reset"});
    end

    // an event at the reset edge may be lost, so that scenario leaves the counters unchecked
    if (core && reset_time - last_packet_time < 300.0) begin
      lines_at_clear = -1;
    end
    while (exact_frames < target_frames && rx_running && rx_play_number <= play_number + 2) begin
      @(posedge rx_clk);
    end
    if (exact_frames < target_frames) begin
      ahb_read(REG_STATUS, value);
      fail($sformatf("%s: no exact frame in the two plays after the reset, STATUS %08h", what, value));
      exact_play_number = rx_play_number + 1;
      return;
    end

    // counters of the exact frame, read while the stream is in its idle words
    wait_core_cycles(200);
    ahb_read(REG_STATUS, value);
    if (value[0] || !value[1] || !value[2] || value[15:8] != 8'hFF) begin
      fail($sformatf("%s: STATUS %08h after the exact frame", what, value));
    end
    if (lines_at_clear >= 0) begin
      expect_counter(REG_LINES_SENT, lines_seen - lines_at_clear, {what, ": LINES_SENT"});
      expect_counter(REG_FRAMES_SENT, frame_ends_seen - frames_at_clear, {what, ": FRAMES_SENT"});
    end
    ahb_write(REG_LINES_SENT, 32'h0);
    ahb_write(REG_FRAMES_SENT, 32'h0);
    lines_at_clear = lines_seen;
    frames_at_clear = frame_ends_seen;
  endtask

  task automatic test_resets();
    int line;
    real phase;
    int scenarios;
    begin_case("r6_skew10", PHY_TIMING_RESET, 32'h7F);
    if (active_line_count < 6) begin
      fail("r6_skew10 has too few lines for the reset test");
      return;
    end
    set_exact(1'b1);
    lines_at_clear = 0;
    frames_at_clear = 0;
    scenarios = 0;
    set_watchdog(rx_length * rx_period * 60.0 + 200000.0);
    play(-1);

    // rx alone over the phases of an rx cycle, core alone over the cycles of the settings transfer
    for (int i = 0; i < 6; i++) begin
      line = 1 + i % 4;
      phase = i * 3.37 + 0.113;
      reset_scenario(1'b1, 1'b0, 1'b0, line, phase, i, $sformatf("rx_rst_n alone, phase %0.2f ns", phase));
      phase = i * 23.3 + 0.113;
      reset_scenario(1'b0, 1'b1, 1'b0, line, phase, i, $sformatf("core_rst_n alone, phase %0.2f ns", phase));
      scenarios += 2;
    end

    // hresetn alone
    for (int i = 0; i < 3; i++) begin
      phase = i * 31.7 + 0.271;
      reset_scenario(1'b0, 1'b0, 1'b1, 2 + i, phase, i, $sformatf("hresetn alone, phase %0.2f ns", phase));
      scenarios++;
    end

    // all three together at a random point
    for (int i = 0; i < 2; i++) begin
      phase = random_below(20000) / 1000.0;
      reset_scenario(1'b1, 1'b1, 1'b1, 1 + random_below(4), phase, i, $sformatf("all resets, phase %0.2f ns", phase));
      scenarios++;
    end
    rx_plays_left = 1;
    wait_stream_end();
    note($sformatf("%0d reset scenarios, %0d frames exact", scenarios, exact_frames));
  endtask

  // register map
  task automatic test_regs();
    logic [31:0] value;
    logic [11:0] unmapped [0:6];

    check_mode = MODE_OFF;
    set_watchdog(400000.0);
    clear_observations();
    apply_reset(1'b1, 1'b1, 1'b1, 200.0);

    // reset values
    expect_register(REG_CTRL, 32'h0, "CTRL reset");
    expect_register(REG_LINE_WIDTH, 32'h1000, "LINE_WIDTH reset");
    expect_register(REG_DATA_FORMAT, 32'h2C, "DATA_FORMAT reset");
    expect_register(REG_PHY_TIMING, PHY_TIMING_RESET, "PHY_TIMING reset");
    expect_register(REG_QUEUE_PEAK, 32'h0, "QUEUE_PEAK reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    for (int i = 0; i < 8; i++) begin
      expect_register(REG_ABORTED_LINES + 4 * i, 32'h0, "counter reset");
    end
    expect_register(REG_ID, ID_VALUE, "ID");
    wait_settings_carried("after reset");
    expect_register(REG_STATUS, 32'h0000_0006, "STATUS after reset");
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // read and write fields
    write_then_read(REG_CTRL, 32'hFFFF_FFFF, 32'h3, 1'b0, "CTRL fields");
    write_then_read(REG_CTRL, 32'h2, 32'h2, 1'b0, "CTRL LANE_MAP");
    write_then_read(REG_CTRL, 32'h1, 32'h1, 1'b0, "CTRL ENABLE");
    write_then_read(REG_CTRL, 32'h0, 32'h0, 1'b0, "CTRL clear");
    write_then_read(REG_LINE_WIDTH, 32'h100, 32'h100, 1'b0, "LINE_WIDTH 256");
    write_then_read(REG_LINE_WIDTH, 32'hFF7, 32'hFF0, 1'b0, "LINE_WIDTH low bits");
    write_then_read(REG_LINE_WIDTH, 32'h0, 32'hFF0, 1'b0, "LINE_WIDTH write of 0 ignored");
    write_then_read(REG_LINE_WIDTH, 32'h1010, 32'hFF0, 1'b0, "LINE_WIDTH write of 4112 ignored");
    write_then_read(REG_LINE_WIDTH, 32'h2000, 32'hFF0, 1'b0, "LINE_WIDTH write of 8192 ignored");
    write_then_read(REG_LINE_WIDTH, 32'h8, 32'hFF0, 1'b0, "LINE_WIDTH write of 8 ignored");
    write_then_read(REG_LINE_WIDTH, 32'h1001, 32'hFF0, 1'b0, "LINE_WIDTH write of 4097 ignored");
    write_then_read(REG_LINE_WIDTH, 32'h8000_1000, 32'hFF0, 1'b0, "LINE_WIDTH write with bit 31 ignored");
    write_then_read(REG_LINE_WIDTH, 32'h10, 32'h10, 1'b0, "LINE_WIDTH 16");
    write_then_read(REG_LINE_WIDTH, 32'h1000, 32'h1000, 1'b0, "LINE_WIDTH 4096");
    write_then_read(REG_DATA_FORMAT, 32'hFFFF_FFFF, 32'h33F, 1'b0, "DATA_FORMAT fields");
    write_then_read(REG_DATA_FORMAT, 32'h0000_012A, 32'h12A, 1'b0, "DATA_FORMAT value");
    write_then_read(REG_PHY_TIMING, 32'h0, 32'h0001_1E07, 1'b0, "PHY_TIMING minimum");
    write_then_read(REG_PHY_TIMING, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0, "PHY_TIMING maximum");
    write_then_read(REG_PHY_TIMING, 32'h0506_1D06, 32'h0506_1E07, 1'b0, "PHY_TIMING below minimum");
    write_then_read(REG_PHY_TIMING, 32'h0A0B_1F08, 32'h0A0B_1F08, 1'b0, "PHY_TIMING above minimum");
    write_then_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7F, 1'b0, "IRQ_ENABLE fields");
    write_then_read(REG_IRQ_ENABLE, 32'h0000_0015, 32'h15, 1'b0, "IRQ_ENABLE value");
    write_then_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, 1'b0, "IRQ_STATUS with no event");
    if (irq !== 1'b0) begin
      fail("irq high with no event");
    end

    // the settings transfer shows at once
    sequence_address[0] = REG_CTRL;
    sequence_write[0] = 1'b1;
    sequence_trans[0] = HTRANS_NONSEQ;
    sequence_wdata[0] = 32'h0;
    sequence_address[1] = REG_STATUS;
    sequence_write[1] = 1'b0;
    sequence_trans[1] = HTRANS_NONSEQ;
    ahb_run(2, 1'b0);
    if (sequence_rdata[1][0] !== 1'b1) begin
      fail($sformatf("STATUS %08h in the cycle after a CTRL write: CFG_BUSY not set", sequence_rdata[1]));
    end
    wait_settings_carried("after the CTRL write");

    // read-only registers ignore writes
    write_then_read(REG_ID, 32'h0, ID_VALUE, 1'b0, "ID write");
    write_then_read(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0006, 1'b0, "STATUS write");
    write_then_read(REG_QUEUE_PEAK, 32'hFFFF_FFFF, 32'h0, 1'b0, "QUEUE_PEAK write");
    expect_register(REG_DATA_FORMAT, 32'h12A, "DATA_FORMAT kept");

    // unmapped addresses read 0 and do not alias
    unmapped[0] = 12'h044;
    unmapped[1] = 12'h07C;
    unmapped[2] = 12'h100;
    unmapped[3] = 12'h400;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'hC08;
    unmapped[6] = 12'hFFC;
    for (int i = 0; i < 7; i++) begin
      write_then_read(unmapped[i], 32'hFFFF_FFFF, 32'h0, 1'b0, $sformatf("unmapped %03h", unmapped[i]));
    end
    expect_register(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    expect_register(REG_LINE_WIDTH, 32'h1000, "LINE_WIDTH after unmapped writes");
    expect_register(REG_DATA_FORMAT, 32'h12A, "DATA_FORMAT after unmapped writes");
    expect_register(REG_IRQ_ENABLE, 32'h15, "IRQ_ENABLE after unmapped writes");

    // haddr[1:0] is not decoded
    write_then_read(12'h009, 32'h0000_0125, 32'h125, 1'b0, "DATA_FORMAT at 009");
    expect_register(12'h043, ID_VALUE, "ID at 043");
    expect_register(REG_DATA_FORMAT, 32'h125, "DATA_FORMAT written at 009");
    ahb_write(REG_DATA_FORMAT, 32'h12A);

    // a write to one register then a read of another
    sequence_address[0] = REG_DATA_FORMAT;
    sequence_write[0] = 1'b1;
    sequence_trans[0] = HTRANS_NONSEQ;
    sequence_wdata[0] = 32'h0000_0231;
    sequence_address[1] = REG_LINE_WIDTH;
    sequence_write[1] = 1'b0;
    sequence_trans[1] = HTRANS_NONSEQ;
    ahb_run(2, 1'b0);
    if (sequence_rdata[1] !== 32'h1000) begin
      fail($sformatf("LINE_WIDTH read after a DATA_FORMAT write gives %08h", sequence_rdata[1]));
    end

    // incrementing bursts
    for (int i = 0; i < 4; i++) begin
      sequence_address[i] = REG_CTRL + 4 * i;
      sequence_write[i] = 1'b1;
      sequence_trans[i] = (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
    end
    sequence_wdata[0] = 32'h2;
    sequence_wdata[1] = 32'h0000_0200;
    sequence_wdata[2] = 32'h0000_0112;
    sequence_wdata[3] = 32'h0C0F_2115;
    ahb_run(4, 1'b0);
    for (int i = 0; i < 5; i++) begin
      sequence_address[i] = REG_CTRL + 4 * i;
      sequence_write[i] = 1'b0;
      sequence_trans[i] = (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
    end
    ahb_run(5, 1'b0);
    if (sequence_rdata[0] !== 32'h2 || sequence_rdata[1] !== 32'h200 || sequence_rdata[2] !== 32'h112
        || sequence_rdata[3] !== 32'h0C0F_2115 || sequence_rdata[4][2:1] !== 2'b11) begin
      fail($sformatf("burst read %08h %08h %08h %08h %08h", sequence_rdata[0], sequence_rdata[1], sequence_rdata[2],
                     sequence_rdata[3], sequence_rdata[4]));
    end

    // unselected and idle transfers are ignored
    hclk_step();
    hsel = 1'b0;
    haddr = REG_CTRL;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hclk_step();
    hwdata = 32'h3;
    hsel = 1'b1;
    htrans = HTRANS_IDLE;
    haddr = REG_LINE_WIDTH;
    hclk_step();
    hwdata = 32'h20;
    bus_idle();
    hclk_step();
    expect_register(REG_CTRL, 32'h2, "CTRL after an unselected write");
    expect_register(REG_LINE_WIDTH, 32'h200, "LINE_WIDTH after an IDLE transfer");

    // an address phase held by another slave's wait state is taken once, with the data of its own data phase
    hclk_step();
    hsel = 1'b1;
    haddr = REG_DATA_FORMAT;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hready = 1'b0;
    hwdata = 32'h0000_0011;
    hclk_step();
    hwdata = 32'h0000_0022;
    hclk_step();
    hready = 1'b1;
    hwdata = 32'h0000_0033;
    hclk_step();
    bus_idle();
    hwdata = 32'h0000_0234;
    hclk_step();
    hwdata = random32();
    expect_register(REG_DATA_FORMAT, 32'h234, "DATA_FORMAT written under hready low");

    // hresetn alone: a read, then a write and read, in the first cycle after release
    apply_reset(1'b0, 1'b0, 1'b1, 200.0);
    sequence_address[0] = REG_STATUS;
    sequence_write[0] = 1'b0;
    sequence_trans[0] = HTRANS_NONSEQ;
    ahb_run(1, 1'b1);
    if (sequence_rdata[0] !== 32'h1) begin
      fail($sformatf("STATUS %08h in the first cycle after hresetn", sequence_rdata[0]));
    end
    expect_register(REG_LINE_WIDTH, 32'h1000, "LINE_WIDTH after hresetn");
    wait_settings_carried("reset values after hresetn alone");
    apply_reset(1'b0, 1'b0, 1'b1, 200.0);
    write_then_read(REG_LINE_WIDTH, 32'h100, 32'h100, 1'b1, "first transfer after hresetn");
    expect_register(REG_CTRL, 32'h0, "CTRL after hresetn");
    expect_register(REG_DATA_FORMAT, 32'h2C, "DATA_FORMAT after hresetn");
    expect_register(REG_PHY_TIMING, PHY_TIMING_RESET, "PHY_TIMING after hresetn");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn");

    // events: a frame with one aborted line, interrupt masked then enabled
    begin_case("r6_skew11", PHY_TIMING_RESET, 32'h0);
    set_exact(1'b0);
    set_watchdog(rx_length * rx_period * 1.5 + 200000.0);
    play(1);
    wait_stream_end();
    drain(expected_count, 100000.0);
    expect_register(REG_IRQ_STATUS, 32'h41, "IRQ_STATUS after an aborted line and a frame");
    if (irq !== 1'b0) begin
      fail("irq high while IRQ_ENABLE is 0");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h40);
    if (irq !== 1'b1) begin
      fail("irq low with FRAME_END pending and enabled");
    end
    write_then_read(REG_IRQ_STATUS, 32'h1, 32'h40, 1'b0, "IRQ_STATUS clear of ABORTED");
    if (irq !== 1'b1) begin
      fail("irq low after clearing a masked bit");
    end
    write_then_read(REG_IRQ_STATUS, 32'h40, 32'h0, 1'b0, "IRQ_STATUS clear of FRAME_END");
    if (irq !== 1'b0) begin
      fail("irq high after FRAME_END was cleared");
    end
    ahb_read(REG_QUEUE_PEAK, value);
    if (value == 0 || value > 16) begin
      fail($sformatf("QUEUE_PEAK %0d after a frame", value));
    end
    write_then_read(REG_QUEUE_PEAK, 32'h0, 32'h0, 1'b0, "QUEUE_PEAK clear");
    expect_counter(REG_ABORTED_LINES, 1, "ABORTED_LINES");
    expect_counter(REG_LINES_SENT, lines_seen, "LINES_SENT");
    expect_counter(REG_FRAMES_SENT, 1, "FRAMES_SENT");
    for (int i = 0; i < 8; i++) begin
      write_then_read(REG_ABORTED_LINES + 4 * i, 32'hFFFF_FFFF, 32'h0, 1'b0, "counter clear");
    end
    ahb_read(REG_STATUS, value);
    if (value[15:8] != 8'hFF) begin
      fail($sformatf("STATUS %08h: lanes not locked after a frame", value));
    end
    test_saturation();
  endtask

  // every lane locks on an EAV of a blanking line and loses the lock on an invalid code word
  // eight rx cycles later, so LOCK_LOSSES gains eight in every eight rx cycles
  task automatic test_saturation();
    logic [11:0] pattern [0:7];
    int plays;
    pattern = '{12'hFFF, 12'h000, 12'h000, 12'hB60, 12'hFFF, 12'h000, 12'h000, 12'h810};
    for (int i = 0; i < 8; i++) begin
      rx_memory[i] = {8{pattern[i]}};
    end
    rx_length = 8;
    plays = 65536 / 8 + 4;
    set_watchdog(plays * 8 * rx_period * 1.5 + 200000.0);
    ahb_write(REG_IRQ_STATUS, 32'h7F);
    ahb_write(REG_LOCK_LOSSES, 32'h0);
    play(plays);
    wait_stream_end();
    repeat (30) begin
      hclk_step();
    end
    expect_register(REG_LOCK_LOSSES, 32'hFFFF, "LOCK_LOSSES after 65,568 lock losses");
    expect_register(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after lock losses");
    play(2);
    wait_stream_end();
    repeat (30) begin
      hclk_step();
    end
    expect_register(REG_LOCK_LOSSES, 32'hFFFF, "LOCK_LOSSES held at FFFFh");
    write_then_read(REG_LOCK_LOSSES, 32'h0, 32'h0, 1'b0, "LOCK_LOSSES cleared from FFFFh");
    play(1);
    wait_stream_end();
    repeat (30) begin
      hclk_step();
    end
    expect_register(REG_LOCK_LOSSES, 32'h8, "LOCK_LOSSES after one lock loss on each lane");
    expect_register(REG_ABORTED_LINES, 32'h0, "ABORTED_LINES with no line");
  endtask

  // main

  initial begin : main
    real period;
    int seed;

    error_count = 0;
    watchdog_ns = 1.0e9;
    core_stopped = 1'b0;
    rx_stretch_ns = 0.0;
    rx_rise_time = 0.0;
    core_rise_time = 0.0;
    peak_check = 1'b0;
    core_period = 12.8;
    rx_period = 20.83;
    hclk_period = 25.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload_interleaved";
    end
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    log_packets = $test$plusargs("packets");
    random_state = 32'h2545_F491 ^ seed;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 33 + test_name[i];
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    core_phase = random_below(12000) / 1000.0;
    rx_phase = random_below(20000) / 1000.0;
    hclk_phase = random_below(25000) / 1000.0;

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
    rx_shift_step = 0;
    rx_position = 0;
    rx_plays_left = 0;
    rx_play_number = 0;
    core_cycle = 0;
    gap_check = 1'b0;
    gaps_checked = 0;
    hclk_edges = 0;
    irq_armed = 1'b0;
    irq_rise_edge = -1;
    core_reset_acted = 1'b0;
    core_reset_event = 1'b0;
    host_reset_acted = 1'b0;
    host_low_previous = 1'b0;
    last_packet_time = 0.0;
    exact_play_number = 0;
    check_mode = MODE_OFF;
    fault_count = 0;
    frame_number_next = 1;
    written_ctrl = 0;
    written_width = 32'h1000;
    written_format = 32'h2C;
    set_phy_timing_now(PHY_TIMING_RESET);
    monitor_reset();
    clear_observations();

    start_from_random_state();

    case (test_name)
      "workload_interleaved", "workload_block": test_workload(test_name);
      "r1_edge": run_case("r1_edge", PHY_TIMING_RESET);
      "r6": test_r6();
      "r7": run_case("r7_short_eav", PHY_TIMING_RESET);
      "cfg_change": test_cfg_change();
      "phy": test_phy();
      "resets": test_resets();
      "regs": test_regs();
      "narrow": test_narrow();
      "offsets": test_offsets();
      default: begin
        if (file_exists({"tests/cases/", test_name, "/info.hex"})) begin
          run_case(test_name, PHY_TIMING_RESET);
        end else begin
          fail({"unknown test ", test_name});
        end
      end
    endcase
    finish_run();
  end

endmodule
