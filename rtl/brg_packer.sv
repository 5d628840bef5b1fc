module brg_packer
  import brg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cmd_valid,
  input  logic                   cmd_frame_end,
  input  logic                   cmd_frame_start,
  input  logic                   cmd_half,
  // enable and lane map are not used by the packer
  /* verilator lint_off UNUSEDSIGNAL */
  input  core_settings_t         cmd_settings,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   cmd_take,
  output logic                   half_release,
  output logic                   half_release_index,
  output logic                   read_start,
  output logic                   read_half,
  output logic [8:0]             read_width16,
  output logic                   read_stop,
  input  logic                   gather_valid,
  input  logic                   gather_last,
  input  logic [LANES-1:0][23:0] gather_data,
  output logic [63:0]            ppi_data,
  output logic [7:0]             ppi_valid,
  output logic [3:0]             ppi_request,
  output logic                   ppi_clk_request,
  input  logic [3:0]             ppi_ready,
  output logic                   frame_sent_event,
  output logic                   line_sent_event,
  output logic                   ppi_error_event
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLK_WAIT,
    STATE_GAP,
    STATE_REQUEST,
    STATE_BURST,
    STATE_POST,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    KIND_FRAME_START,
    KIND_LINE,
    KIND_FRAME_END
  } kind_t;

  localparam logic [5:0] FRAME_START_CODE = 6'h00;
  localparam logic [5:0] FRAME_END_CODE = 6'h01;

  // cycles left to the first ppi word at the read start and at the header
  localparam logic [7:0] READ_LEAD = 8'd7;
  localparam logic [7:0] HEADER_LEAD = 8'd2;

  // the clock lane's trail and exit take 160 ns, 14 cycles at 12.0 ns, so the request
  // stays low for 14 cycles after it falls
  localparam logic [3:0] CLOCK_EXIT = 4'd13;

  state_t      state_q;
  state_t      state_next;
  kind_t       kind_q;
  kind_t       kind_next;
  logic        request_q;
  logic        request_next;
  logic        clk_request_q;
  logic        clk_request_next;
  logic [7:0]  wait_q;
  logic [7:0]  wait_next;
  logic [7:0]  gap_q;
  logic [7:0]  gap_next;
  logic        wait_done;
  logic        gap_done;
  logic [3:0]  exit_q;
  logic        exit_done;
  logic        post_take_q;
  logic        clock_kept;
  logic        frame_begin;
  logic [15:0] frame_number_q;
  logic        is_short;
  logic        header_slot;

  logic [7:0]  identifier;
  logic [15:0] word_count;
  logic [5:0]  parity;
  logic [31:0] header_q;

  logic [191:0] payload;
  logic [63:0]  chunk;
  logic         chunk_second_q;
  logic         chunk_third_q;
  logic         pack_load;
  logic         pack_clk;
  logic [63:0]  pack_chunk_q;
  logic         pack_valid_q;
  logic         pack_last_q;
  logic [15:0]  crc;

  logic         tail_q;
  logic         lane_load;
  logic         lane_clk;
  logic [63:0]  lane_word_q;
  logic [31:0]  high_half_q;
  logic         lane_present_q;
  logic         lane_middle_q;
  logic         lane_upper_q;
  logic         lane_last_q;

  logic         ready_all;
  logic         ready_error;
  logic         burst_finish;
  logic         burst_open;
  logic         ppi_clk;
  logic [63:0]  ppi_data_q;
  logic [7:0]   ppi_valid_q;
  logic         presented;
  logic         presented_last_q;
  logic         frame_sent_q;
  logic         line_sent_q;
  logic         ppi_error_q;

  // ready check on every presented word
  assign ready_all = &ppi_ready;
  assign ready_error = presented && !ready_all;
  assign burst_finish = presented && presented_last_q && ready_all;

  assign wait_done = (wait_q[7:1] == 7'd0);
  assign gap_done = (gap_q[7:1] == 7'd0);
  assign exit_done = (exit_q == 4'd0);
  assign is_short = (kind_q != KIND_LINE);
  assign header_slot = (state_q == STATE_REQUEST) && (wait_q == HEADER_LEAD);

  // packet sequencer
  always_comb begin
    state_next = state_q;
    kind_next = kind_q;
    request_next = request_q;
    clk_request_next = clk_request_q;
    wait_next = wait_q - {7'd0, wait_q != 8'd0};
    gap_next = gap_q - {7'd0, gap_q != 8'd0};
    frame_begin = 1'b0;
    case (state_q)
      STATE_IDLE: begin
        if (cmd_valid && gap_done && (exit_done || !cmd_frame_start)) begin
          if (cmd_frame_start) begin
            frame_begin = 1'b1;
            kind_next = KIND_FRAME_START;
            clk_request_next = 1'b1;
            wait_next = cmd_settings.clk_start;
            state_next = STATE_CLK_WAIT;
          end else begin
            if (cmd_frame_end) begin
              kind_next = KIND_FRAME_END;
            end else begin
              kind_next = KIND_LINE;
            end
            state_next = STATE_GAP;
          end
        end
      end
      STATE_CLK_WAIT: begin
        if (wait_done) begin
          request_next = 1'b1;
          wait_next = cmd_settings.phy_start;
          state_next = STATE_REQUEST;
        end
      end
      STATE_GAP: begin
        if (gap_done) begin
          request_next = 1'b1;
          wait_next = cmd_settings.phy_start;
          state_next = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        if (header_slot) begin
          state_next = STATE_BURST;
        end
      end
      STATE_BURST: begin
        if (ready_error || burst_finish) begin
          request_next = 1'b0;
          gap_next = cmd_settings.lp_gap;
          if (kind_q == KIND_FRAME_END) begin
            wait_next = cmd_settings.clk_post;
            state_next = STATE_POST;
          end else begin
            state_next = STATE_DONE;
          end
        end
      end
      STATE_POST: begin
        if (clock_kept) begin
          frame_begin = 1'b1;
          kind_next = KIND_FRAME_START;
          state_next = STATE_GAP;
        end else if (wait_done) begin
          clk_request_next = 1'b0;
          state_next = STATE_DONE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      kind_q <= KIND_FRAME_START;
      request_q <= 1'b0;
      clk_request_q <= 1'b0;
      wait_q <= 8'd0;
      gap_q <= 8'd0;
      exit_q <= 4'd0;
      post_take_q <= 1'b0;
    end else begin
      state_q <= state_next;
      kind_q <= kind_next;
      request_q <= request_next;
      clk_request_q <= clk_request_next;
      wait_q <= wait_next;
      gap_q <= gap_next;
      post_take_q <= (state_q == STATE_BURST) && (state_next == STATE_POST);
      if (clk_request_q && !clk_request_next) begin
        exit_q <= CLOCK_EXIT;
      end else if (!exit_done) begin
        exit_q <= exit_q - 4'd1;
      end
    end
  end

  // frame number counts 1 to 0xFFFF, then again from 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number_q <= 16'd0;
    end else if (frame_begin) begin
      frame_number_q <= frame_number_q + 16'd1 + {15'd0, &frame_number_q};
    end
  end

  // the frame end command leaves in the first cycle of CLK_POST, so that a frame start
  // behind it can keep the clock lane in HS when its request rises before the clock would fall
  assign clock_kept = !post_take_q && cmd_valid && cmd_frame_start && gap_done && !wait_done;

  // command queue and reader
  assign cmd_take = (state_q == STATE_DONE) && (kind_q != KIND_FRAME_END) || post_take_q;
  assign half_release = (state_q == STATE_DONE) && (kind_q == KIND_LINE);
  assign half_release_index = cmd_half;
  assign read_start = (state_q == STATE_REQUEST) && (kind_q == KIND_LINE) && (wait_q == READ_LEAD);
  assign read_half = cmd_half;
  assign read_width16 = cmd_settings.width16;
  assign read_stop = ready_error;

  // packet header
  always_comb begin
    case (kind_q)
      KIND_FRAME_START: begin
        identifier = {cmd_settings.virtual_channel, FRAME_START_CODE};
        word_count = frame_number_q;
      end
      KIND_LINE: begin
        identifier = {cmd_settings.virtual_channel, cmd_settings.data_type};
        word_count = 16'({cmd_settings.width16, 4'd0} + {1'b0, cmd_settings.width16, 3'd0});
      end
      default: begin
        identifier = {cmd_settings.virtual_channel, FRAME_END_CODE};
        word_count = frame_number_q;
      end
    endcase
  end

  brg_ecc u_ecc (
    .data   ({word_count, identifier}),
    .parity (parity)
  );

  always_ff @(posedge clk) begin
    if (state_q == STATE_REQUEST) begin
      header_q <= {2'b00, parity, word_count, identifier};
    end
  end

  // raw12 bytes of one read, pair b in bytes 3b to 3b+2
  always_comb begin
    logic [23:0] pair;
    for (int bank = 0; bank < LANES; bank++) begin
      pair = gather_data[bank];
      payload[24*bank +: 8] = pair[11:4];
      payload[24*bank+8 +: 8] = pair[23:16];
      payload[24*bank+16 +: 8] = {pair[15:12], pair[3:0]};
    end
  end

  always_comb begin
    if (gather_valid) begin
      chunk = payload[63:0];
    end else if (chunk_second_q) begin
      chunk = payload[127:64];
    end else begin
      chunk = payload[191:128];
    end
  end

  // pack stage
  assign pack_load = gather_valid || chunk_second_q || chunk_third_q;

  brg_clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (pack_load),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_chunk_q <= chunk;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_second_q <= 1'b0;
      chunk_third_q <= 1'b0;
      pack_valid_q <= 1'b0;
      pack_last_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      chunk_second_q <= gather_valid;
      chunk_third_q <= chunk_second_q;
      pack_valid_q <= pack_load;
      pack_last_q <= chunk_third_q && gather_last;
      tail_q <= pack_last_q;
    end
  end

  brg_crc16 u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .data_valid (pack_load),
    .data       (chunk),
    .crc        (crc)
  );

  // lane stage: the header shifts the payload by four bytes
  assign lane_load = header_slot || pack_valid_q || tail_q;

  brg_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_word_q[31:0] <= header_slot ? header_q : high_half_q;
    lane_word_q[47:32] <= tail_q ? crc : pack_chunk_q[15:0];
    lane_word_q[63:48] <= pack_chunk_q[31:16];
    high_half_q <= pack_chunk_q[63:32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_present_q <= 1'b0;
      lane_middle_q <= 1'b0;
      lane_upper_q <= 1'b0;
      lane_last_q <= 1'b0;
    end else begin
      lane_present_q <= lane_load;
      lane_middle_q <= pack_valid_q || tail_q;
      lane_upper_q <= pack_valid_q;
      lane_last_q <= tail_q || (header_slot && is_short);
    end
  end

  // ppi registers, lane k takes bytes k and k+4
  assign burst_open = (state_q == STATE_BURST) && !ready_error;

  brg_clock_gate u_gate_ppi (
    .clk         (clk),
    .enable      (lane_present_q),
    .test_enable (scan_en),
    .gated_clk   (ppi_clk)
  );

  always_ff @(posedge ppi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ppi_data_q <= 64'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        ppi_data_q[16*lane +: 8] <= lane_word_q[8*lane +: 8];
        ppi_data_q[16*lane+8 +: 8] <= lane_word_q[32+8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppi_valid_q <= 8'd0;
      presented_last_q <= 1'b0;
    end else begin
      ppi_valid_q <= {8{burst_open}} & {lane_upper_q, lane_present_q, lane_upper_q, lane_present_q,
                                         lane_middle_q, lane_present_q, lane_middle_q, lane_present_q};
      presented_last_q <= burst_open && lane_last_q;
    end
  end

  assign presented = ppi_valid_q[0];

  // event pulses for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent_q <= 1'b0;
      line_sent_q <= 1'b0;
      ppi_error_q <= 1'b0;
    end else begin
      frame_sent_q <= burst_finish && (kind_q == KIND_FRAME_END);
      line_sent_q <= burst_finish && (kind_q == KIND_LINE);
      ppi_error_q <= ready_error;
    end
  end

  // unflagged bytes read 0
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      ppi_data[8*byte_index +: 8] = ppi_data_q[8*byte_index +: 8] & {8{ppi_valid_q[byte_index]}};
    end
  end

  assign ppi_valid = ppi_valid_q;
  assign ppi_request = {4{request_q}};
  assign ppi_clk_request = clk_request_q;
  assign frame_sent_event = frame_sent_q;
  assign line_sent_event = line_sent_q;
  assign ppi_error_event = ppi_error_q;

endmodule
