module brg_line_tagger
  import brg_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,
  input  logic [LANES-1:0]               first_push,
  input  logic [LANES-1:0]               frame_start_push,
  input  logic [LANES-1:0]               lock_lost,
  input  logic [LANES-1:0]               line_missed,
  input  logic [LANES-1:0]               start_missed,
  output logic [LANES-1:0][TAG_BITS-1:0] line_tag,
  output logic [LANES-1:0]               line_late
);

  localparam int          LINE_BITS = 6;
  localparam int          AGE_BITS  = 4;
  localparam logic [AGE_BITS-1:0] LATE_AGE = AGE_BITS'(11);

  typedef enum logic [2:0] {
    JOIN_NEWEST,
    JOIN_PREVIOUS,
    OPEN_NEXT,
    OPEN_FRAME
  } match_t;

  logic                 have_window_q;
  logic [TAG_BITS-1:0]  newest_tag_q;
  logic [LINE_BITS-1:0] newest_line_q;
  logic                 newest_frame_q;
  logic [AGE_BITS-1:0]  newest_age_q;
  logic                 previous_valid_q;
  logic [AGE_BITS-1:0]  previous_age_q;

  logic [LINE_BITS-1:0] lane_line_q [LANES];
  logic [LANES-1:0]     lane_frame_q;
  logic [LANES-1:0]     resync_q;

  logic                 newest_young;
  logic [LANES-1:0]     push_frame;
  logic [LINE_BITS-1:0] push_line [LANES];
  logic [LINE_BITS-1:0] ahead [LANES];
  match_t               match [LANES];
  logic [LANES-1:0]     by_time;
  logic [LANES-1:0]     opens;
  logic [LANES-1:0]     opens_frame;
  logic                 any_open;
  logic                 any_open_frame;
  logic [LINE_BITS-1:0] open_line;
  logic                 open_frame;
  logic [LINE_BITS-1:0] joined_line [LANES];

  assign newest_young = newest_age_q != LATE_AGE;

  // A lane's line is its count of active lines since its frame start, so a late lane joins the
  // window of its own line. A lane that lost its lock since its last line, that has had no line
  // since a link clear, that missed a frame start, or whose count is two or more lines from the
  // newest window is matched by time: it joins the newest window while that is less than 11 words
  // old and otherwise opens the next one. Windows open one tag at a time.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      push_frame[lane] = frame_start_push[lane] ? ~lane_frame_q[lane] : lane_frame_q[lane];
      push_line[lane]  = frame_start_push[lane] ? '0 : lane_line_q[lane];
      ahead[lane]      = push_line[lane] - newest_line_q;
      match[lane]   = OPEN_NEXT;
      by_time[lane] = 1'b0;
      if (!have_window_q) begin
        match[lane] = OPEN_FRAME;
      end else if (frame_start_push[lane] && push_frame[lane] != newest_frame_q) begin
        match[lane] = OPEN_FRAME;
      end else if ((resync_q[lane] & ~frame_start_push[lane]) | (push_frame[lane] != newest_frame_q)) begin
        by_time[lane] = 1'b1;
      end else if (ahead[lane] == '0) begin
        match[lane] = JOIN_NEWEST;
      end else if (ahead[lane] == '1 && previous_valid_q) begin
        match[lane] = JOIN_PREVIOUS;
      end else if (ahead[lane] != LINE_BITS'(1)) begin
        by_time[lane] = 1'b1;
      end
      if (by_time[lane] && newest_young) begin
        match[lane] = JOIN_NEWEST;
      end
      opens[lane]       = first_push[lane] & (match[lane] == OPEN_NEXT | match[lane] == OPEN_FRAME);
      opens_frame[lane] = first_push[lane] & (match[lane] == OPEN_FRAME);
    end
  end

  // a new frame outranks the next line of the newest frame in one cycle
  assign any_open       = |opens;
  assign any_open_frame = |opens_frame;
  assign open_line      = any_open_frame ? '0 : newest_line_q + LINE_BITS'(1);

  always_comb begin
    open_frame = newest_frame_q;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (opens_frame[lane]) begin
        open_frame = push_frame[lane];
      end
    end
  end

  // tag and lateness in the cycle of the push
  // a first pixel 11 words or more after its window opened is late, and so is one whose window lost to a new frame
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (match[lane])
        JOIN_NEWEST: begin
          line_tag[lane]    = newest_tag_q;
          line_late[lane]   = ~newest_young;
          joined_line[lane] = newest_line_q;
        end
        JOIN_PREVIOUS: begin
          line_tag[lane]    = newest_tag_q - TAG_BITS'(1);
          line_late[lane]   = previous_age_q == LATE_AGE;
          joined_line[lane] = newest_line_q - LINE_BITS'(1);
        end
        OPEN_NEXT: begin
          line_tag[lane]    = newest_tag_q + TAG_BITS'(1);
          line_late[lane]   = any_open_frame;
          joined_line[lane] = newest_line_q + LINE_BITS'(1);
        end
        default: begin
          line_tag[lane]    = newest_tag_q + TAG_BITS'(1);
          line_late[lane]   = 1'b0;
          joined_line[lane] = '0;
        end
      endcase
      line_late[lane] = line_late[lane] & first_push[lane];
    end
  end

  // window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_window_q    <= 1'b0;
      newest_tag_q     <= '1;
      newest_line_q    <= '0;
      newest_frame_q   <= 1'b0;
      newest_age_q     <= LATE_AGE;
      previous_valid_q <= 1'b0;
      previous_age_q   <= LATE_AGE;
    end else if (clear) begin
      have_window_q    <= 1'b0;
      newest_tag_q     <= '1;
      previous_valid_q <= 1'b0;
    end else if (any_open) begin
      have_window_q    <= 1'b1;
      newest_tag_q     <= newest_tag_q + TAG_BITS'(1);
      newest_line_q    <= open_line;
      newest_frame_q   <= open_frame;
      newest_age_q     <= AGE_BITS'(1);
      previous_valid_q <= have_window_q & ~any_open_frame;
      previous_age_q   <= newest_young ? newest_age_q + AGE_BITS'(1) : LATE_AGE;
    end else begin
      if (newest_young) begin
        newest_age_q <= newest_age_q + AGE_BITS'(1);
      end
      if (previous_age_q != LATE_AGE) begin
        previous_age_q <= previous_age_q + AGE_BITS'(1);
      end
    end
  end

  // lane state, every lane matched by time after a link clear
  // a loss of lock in the cycle of a first push acts on the lane's next line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_frame_q <= '0;
      resync_q     <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_line_q[lane] <= '0;
      end
    end else if (clear) begin
      resync_q <= '1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_push[lane]) begin
          lane_line_q[lane]  <= joined_line[lane] + LINE_BITS'(1) + LINE_BITS'(line_missed[lane]);
          lane_frame_q[lane] <= open_frame;
        end else if (start_missed[lane]) begin
          lane_line_q[lane]  <= LINE_BITS'(1);
          lane_frame_q[lane] <= ~lane_frame_q[lane];
        end else if (line_missed[lane]) begin
          lane_line_q[lane] <= lane_line_q[lane] + LINE_BITS'(1);
        end
        resync_q[lane] <= lock_lost[lane] | (resync_q[lane] & ~first_push[lane]);
      end
    end
  end

endmodule
