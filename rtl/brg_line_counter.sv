module brg_line_counter
  import brg_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 first_push,
  input  logic                 frame_start_push,
  input  logic                 lock_lost,
  input  logic                 line_missed,
  input  logic                 start_missed,
  input  window_state_t        window,
  output logic [TAG_BITS-1:0]  line_tag,
  output logic                 line_late,
  output logic                 opens,
  output logic                 opens_frame,
  output logic                 open_frame
);

  typedef enum logic [1:0] {
    JOIN_NEWEST,
    JOIN_PREVIOUS,
    OPEN_NEXT,
    OPEN_FRAME
  } match_t;

  logic [LINE_BITS-1:0] line_q;
  logic                 frame_q;
  logic                 resync_q;

  logic                 push_frame;
  logic [LINE_BITS-1:0] push_line;
  logic [LINE_BITS-1:0] ahead;
  logic                 by_time;
  match_t               match;
  logic [LINE_BITS-1:0] joined_line;

  // A lane's line is its count of active lines since its frame start, so a late lane joins the
  // window of its own line. A lane that lost its lock since its last line, that has had no line
  // since a link clear, that missed a frame start, or whose count is two or more lines from the
  // newest window is matched by time: it joins the newest window while that is less than 11 words
  // old and otherwise opens the next one.
  always_comb begin
    push_frame = frame_start_push ? ~frame_q : frame_q;
    push_line  = frame_start_push ? '0 : line_q;
    ahead      = push_line - window.newest_line;
    match      = OPEN_NEXT;
    by_time    = 1'b0;
    if (!window.have_window) begin
      match = OPEN_FRAME;
    end else if (frame_start_push && push_frame != window.newest_frame) begin
      match = OPEN_FRAME;
    end else if ((resync_q & ~frame_start_push) | (push_frame != window.newest_frame)) begin
      by_time = 1'b1;
    end else if (ahead == '0) begin
      match = JOIN_NEWEST;
    end else if (ahead == '1 && window.previous_valid) begin
      match = JOIN_PREVIOUS;
    end else if (ahead != LINE_BITS'(1)) begin
      by_time = 1'b1;
    end
    if (by_time && window.newest_young) begin
      match = JOIN_NEWEST;
    end
  end

  assign opens       = first_push & (match == OPEN_NEXT | match == OPEN_FRAME);
  assign opens_frame = first_push & (match == OPEN_FRAME);
  assign open_frame  = push_frame;

  // tag and lateness in the cycle of the push
  // a first pixel 11 words or more after its window opened is late
  always_comb begin
    case (match)
      JOIN_NEWEST: begin
        line_tag    = window.newest_tag;
        line_late   = ~window.newest_young;
        joined_line = window.newest_line;
      end
      JOIN_PREVIOUS: begin
        line_tag    = window.newest_tag - TAG_BITS'(1);
        line_late   = window.previous_old;
        joined_line = window.newest_line - LINE_BITS'(1);
      end
      OPEN_NEXT: begin
        line_tag    = window.newest_tag + TAG_BITS'(1);
        line_late   = 1'b0;
        joined_line = window.newest_line + LINE_BITS'(1);
      end
      default: begin
        line_tag    = window.newest_tag + TAG_BITS'(1);
        line_late   = 1'b0;
        joined_line = '0;
      end
    endcase
    line_late = line_late & first_push;
  end

  // a loss of lock in the cycle of a first push acts on the lane's next line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q   <= '0;
      frame_q  <= 1'b0;
      resync_q <= 1'b0;
    end else if (clear) begin
      resync_q <= 1'b1;
    end else begin
      if (first_push) begin
        line_q  <= joined_line + LINE_BITS'(1) + LINE_BITS'(line_missed);
        frame_q <= match == OPEN_FRAME ? push_frame : window.newest_frame;
      end else if (start_missed) begin
        line_q  <= LINE_BITS'(1);
        frame_q <= ~frame_q;
      end else if (line_missed) begin
        line_q <= line_q + LINE_BITS'(1);
      end
      resync_q <= lock_lost | (resync_q & ~first_push);
    end
  end

endmodule
