module brg_reorder_queue import brg_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic [11:0] pixel,
  input  logic        pixel_first,
  input  logic        pixel_last,
  input  logic        line_active,
  input  logic        line_half,
  input  logic        line_map,
  input  logic [8:0]  line_width16,
  input  logic [2:0]  phase,
  output logic        write_valid,
  output logic [8:0]  write_addr,
  output logic [23:0] write_data,
  output logic        lane_done,
  output logic        short_event,
  output logic        long_event,
  output logic [4:0]  occupancy
);

  localparam int DEPTH = REORDER_DEPTH;

  // a queue holds up to 8 pairs and takes a new one in the cycle that frees the eighth,
  // and the insert has no full check, so a smaller queue would lose pairs
  if (DEPTH < 9 || DEPTH > 16) begin : g_depth_check
    $fatal(1, "REORDER_DEPTH %0d is outside 9 to 16", DEPTH);
  end

  typedef enum logic [2:0] {
    IDLE,
    FORMING,
    PADDING,
    DRAIN,
    DONE
  } lane_state_t;

  logic             pixel_valid_q;
  logic             pixel_first_q;
  logic             pixel_last_q;
  logic [11:0]      pixel_q;
  logic             in_valid_q;
  logic             in_first_q;
  logic             in_last_q;
  logic [11:0]      in_pixel_q;
  logic             line_active_q;
  logic             line_half_q;
  logic             line_map_q;
  logic [8:0]       line_width16_q;
  logic [2:0]       slot_q;
  lane_state_t      state_q;
  lane_state_t      state_next;
  logic             even_valid_q;
  logic [11:0]      even_pixel_q;
  logic [8:0]       remaining_q;
  logic [8:0]       remaining_next;
  logic [10:0]      pair_index_q;
  logic             excess_q;
  logic [4:0]       occupancy_next;
  logic [DEPTH-1:0] entry_valid_q;
  logic [2:0]       entry_bank [DEPTH];
  logic [8:0]       entry_addr [DEPTH];
  logic [23:0]      entry_data [DEPTH];

  logic             flush;
  logic             start;
  logic             take_pixel;
  logic             stream_end;
  logic             pixel_excess;
  logic             pixel_pair;
  logic             pad_insert;
  logic             advance;
  logic             insert;
  logic [2:0]       insert_bank;
  logic [8:0]       insert_addr;
  logic [23:0]      insert_data;
  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] release_select;
  logic             release_pair;
  logic [8:0]       release_addr;
  logic [23:0]      release_data;

  // slot register
  // the keep stops synthesis from merging equal bits of different lanes, which would
  // leave one flop driving queues across the strip. It must stay on the block, because
  // a keep on the declaration does not hold the flops.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 3'(LANE);
    end else begin
      slot_q <= line_map ? 3'(LANE + 1) + phase : 3'(LANE);
    end
  end

  // line state, one cycle after line control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active_q <= 1'b0;
    end else begin
      line_active_q <= line_active;
    end
  end

  always_ff @(posedge clk) begin
    line_half_q    <= line_half;
    line_map_q     <= line_map;
    line_width16_q <= line_width16;
  end

  // input registers, two stages to match the line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
      pixel_first_q <= 1'b0;
      pixel_last_q  <= 1'b0;
      in_valid_q    <= 1'b0;
      in_first_q    <= 1'b0;
      in_last_q     <= 1'b0;
    end else begin
      pixel_valid_q <= pixel_valid;
      pixel_first_q <= pixel_first;
      pixel_last_q  <= pixel_last;
      in_valid_q    <= pixel_valid_q;
      in_first_q    <= pixel_first_q;
      in_last_q     <= pixel_last_q;
    end
  end

  always_ff @(posedge clk) begin
    pixel_q    <= pixel;
    in_pixel_q <= pixel_q;
  end

  // pair forming
  assign flush        = clear | ~line_active_q;
  assign start        = in_valid_q & in_first_q & line_active_q & (state_q == IDLE);
  assign take_pixel   = in_valid_q & ~in_first_q & (state_q == FORMING);
  assign stream_end   = in_valid_q & ((state_q == FORMING) & in_first_q | (take_pixel | start) & in_last_q);
  assign pixel_excess = take_pixel & (remaining_q == 9'd0);
  assign pixel_pair   = take_pixel & even_valid_q & (remaining_q != 9'd0);
  assign pad_insert   = (state_q == PADDING);
  assign advance      = pixel_pair | pad_insert;
  assign insert       = advance;

  assign insert_bank = pair_index_q[2:0];
  assign insert_addr = {line_half_q, pair_index_q[10:3]};
  assign insert_data = {in_pixel_q & {12{pixel_pair}}, even_pixel_q & {12{even_valid_q}}};

  assign remaining_next = start ? line_width16_q : remaining_q - 9'(advance);

  // a first pixel while forming ends the line like a last pixel
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = FORMING;
        end
      end
      PADDING: begin
        if (remaining_next == 9'd0) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (occupancy_next == 5'd0) begin
          state_next = DONE;
        end
      end
      default: begin
      end
    endcase
    if (stream_end) begin
      if (remaining_next != 9'd0) begin
        state_next = PADDING;
      end else begin
        state_next = DRAIN;
      end
    end
    if (flush) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      even_valid_q <= 1'b0;
      remaining_q  <= 9'd0;
      excess_q     <= 1'b0;
      short_event  <= 1'b0;
      long_event   <= 1'b0;
    end else begin
      state_q     <= state_next;
      remaining_q <= remaining_next;
      short_event <= stream_end & (remaining_next != 9'd0) & ~flush;
      long_event  <= pixel_excess & ~excess_q;
      if (flush) begin
        even_valid_q <= 1'b0;
        excess_q     <= 1'b0;
      end else begin
        if (start | take_pixel & ~pixel_excess | pad_insert) begin
          even_valid_q <= start | take_pixel & ~even_valid_q;
        end
        if (pixel_excess) begin
          excess_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start | take_pixel & ~even_valid_q) begin
      even_pixel_q <= in_pixel_q;
    end
  end

  // pair index: LANE * W/16 + j in the block map, 8j + LANE in the interleaved map
  always_ff @(posedge clk) begin
    if (start) begin
      pair_index_q <= line_map_q ? 11'(LANE * line_width16_q) : 11'(LANE);
    end else if (advance) begin
      pair_index_q <= pair_index_q + (line_map_q ? 11'd1 : 11'd8);
    end
  end

  // entry storage
  assign free_select = ~entry_valid_q & (entry_valid_q + DEPTH'(1));
  assign entry_write = free_select & {DEPTH{insert}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [2:0]  bank_q;
    logic [8:0]  addr_q;
    logic [23:0] data_q;

    brg_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank_q <= insert_bank;
      addr_q <= insert_addr;
      data_q <= insert_data;
    end

    assign entry_bank[i] = bank_q;
    assign entry_addr[i] = addr_q;
    assign entry_data[i] = data_q;
  end

  // release to the slot, lowest matching entry first
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = entry_valid_q[i] & (entry_bank[i] == slot_q);
    end
  end

  assign release_select = match & (~match + DEPTH'(1));
  assign release_pair   = |match;

  always_comb begin
    release_addr = '0;
    release_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      release_addr = release_addr | (entry_addr[i] & {9{release_select[i]}});
      release_data = release_data | (entry_data[i] & {24{release_select[i]}});
    end
  end

  assign occupancy_next = flush ? 5'd0 : occupancy + 5'(insert) - 5'(release_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      occupancy     <= 5'd0;
      write_valid   <= 1'b0;
    end else begin
      entry_valid_q <= flush ? '0 : (entry_valid_q & ~release_select) | entry_write;
      occupancy     <= occupancy_next;
      write_valid   <= release_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pair) begin
      write_addr <= release_addr;
      write_data <= release_data;
    end
  end

  // a lane done with the last line must not count for a line that opened in the cycle after
  assign lane_done = (state_q == DONE) & line_active_q;

endmodule
