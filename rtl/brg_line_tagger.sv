module brg_line_tagger
  import brg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [LANES-1:0]    first_push,
  input  logic [LANES-1:0]    end_push,
  output logic [TAG_BITS-1:0] line_tag,
  output logic [LANES-1:0]    line_late
);

  localparam int          AGE_BITS  = 4;
  localparam logic [AGE_BITS-1:0] LATE_AGE = AGE_BITS'(11);

  logic                window_open_q;
  logic [TAG_BITS-1:0] window_tag_q;
  logic [AGE_BITS-1:0] age_q;
  logic                old_q;
  logic [LANES-1:0]    joined_q;
  logic [LANES-1:0]    in_line_q;
  logic                window_ended;
  logic                rejoin;
  logic                new_window;

  // a window ends once it is old and its lanes have ended, or when a lane that joined starts again
  assign window_ended = ~window_open_q | (old_q & ~|in_line_q);
  assign rejoin       = |(first_push & joined_q);
  assign new_window   = |first_push & (window_ended | rejoin);

  assign line_tag  = new_window ? window_tag_q + TAG_BITS'(1) : window_tag_q;
  assign line_late = first_push & {LANES{~new_window & old_q}};

  // the first window after a reset or clear takes tag 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open_q <= 1'b0;
      window_tag_q  <= '1;
      age_q         <= '0;
      old_q         <= 1'b0;
      joined_q      <= '0;
      in_line_q     <= '0;
    end else if (clear) begin
      window_open_q <= 1'b0;
      window_tag_q  <= '1;
      age_q         <= '0;
      old_q         <= 1'b0;
      joined_q      <= '0;
      in_line_q     <= '0;
    end else if (new_window) begin
      window_open_q <= 1'b1;
      window_tag_q  <= line_tag;
      age_q         <= AGE_BITS'(1);
      old_q         <= 1'b0;
      joined_q      <= first_push;
      in_line_q     <= first_push & ~end_push;
    end else begin
      window_open_q <= ~window_ended;
      joined_q      <= joined_q | first_push;
      in_line_q     <= (in_line_q | first_push) & ~end_push;
      if (~old_q) begin
        age_q <= age_q + AGE_BITS'(1);
      end
      old_q <= old_q | (age_q == LATE_AGE - AGE_BITS'(1));
    end
  end

endmodule
