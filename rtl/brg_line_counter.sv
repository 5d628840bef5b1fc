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
  logic                 relock_q;

  logic                 push_frame;
  logic [LINE_BITS-1:0] push_line;
  logic [LINE_BITS-1:0] ahead;
  logic                 by_time;
  logic                 doubt;
  match_t               match;
  logic [LINE_BITS-1:0] joined_line;
  logic [LINE_BITS-1:0] counted_line;

  // A lane's line is its count of active lines since its frame start, kept across a loss of lock,
  // so a late lane joins the window of its own line. A lane that has had no line since a link clear,
  // or whose frame is not the newest window's, is matched by time. A count two or more lines from
  // the newest window's drops the line, and so does a first line after a loss of lock whose count
  // and time disagree. A dropped line joins the newest window late.
  always_comb begin
    push_frame = frame_start_push ? ~frame_q : frame_q;
    push_line  = frame_start_push ? '0 : line_q;
    ahead      = push_line - window.newest_line;
    match      = OPEN_NEXT;
    by_time    = 1'b0;
    doubt      = 1'b0;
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
      doubt = relock_q & ~window.previous_old;
    end else if (ahead == LINE_BITS'(1)) begin
      doubt = relock_q & window.newest_young;
    end else begin
      doubt = 1'b1;
    end
    if ((by_time & window.newest_young) | doubt) begin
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
    line_late = (line_late | doubt) & first_push;
  end

  assign counted_line = (by_time | match == OPEN_FRAME) ? joined_line : push_line;

  // a loss of lock in the cycle of a first push acts on the lane's next line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q   <= '0;
      frame_q  <= 1'b0;
      resync_q <= 1'b0;
      relock_q <= 1'b0;
    end else if (clear) begin
      resync_q <= 1'b1;
      relock_q <= 1'b0;
    end else begin
      if (first_push) begin
        line_q  <= counted_line + LINE_BITS'(1) + LINE_BITS'(line_missed);
        frame_q <= match == OPEN_FRAME ? push_frame : window.newest_frame;
      end else if (start_missed) begin
        line_q  <= LINE_BITS'(1);
        frame_q <= ~frame_q;
      end else if (line_missed) begin
        line_q <= line_q + LINE_BITS'(1);
      end
      resync_q <= resync_q & ~first_push;
      relock_q <= lock_lost | (relock_q & ~first_push);
    end
  end

endmodule
