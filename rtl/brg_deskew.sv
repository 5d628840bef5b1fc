module brg_deskew
  import brg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  fifo_word_t [LANES-1:0] head,
  input  logic [LANES-1:0]       valid,
  input  logic [4:0]             count [LANES],
  output logic [LANES-1:0]       pop,
  output logic [LANES-1:0]       pixel_valid,
  output logic [11:0]            pixel [LANES],
  output logic                   pixel_first,
  output logic [LANES-1:0]       pixel_last,
  output logic                   line_start,
  output logic                   line_frame_start,
  output logic                   line_epoch,
  output logic                   line_abort,
  output logic                   frame_end,
  output logic                   aborted_event
);

  localparam logic [4:0] SPREAD_WORDS = 5'd12;

  logic [LANES-1:0] head_first;
  logic [LANES-1:0] head_last;
  logic [LANES-1:0] head_abort;
  logic [LANES-1:0] head_frame_end;
  logic [LANES-1:0] head_frame_start;
  logic [LANES-1:0] head_spread;
  logic [LANES-1:0] in_line_q;
  logic             line_running;
  logic             waiting_frame_end;
  logic             waiting_abort;
  logic             waiting_start;
  logic             running_abort;
  logic             running_pop;
  logic             frame_start_pending_q;
  logic             line_opens_frame_q;
  logic             opens_frame;

  // head flags
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_first[lane]       = valid[lane] & head[lane].first;
      head_last[lane]        = head[lane].last;
      head_abort[lane]       = valid[lane] & head[lane].abort;
      head_frame_end[lane]   = valid[lane] & head[lane].frame_end;
      head_frame_start[lane] = head_first[lane] & head[lane].frame_start;
      head_spread[lane]      = head_first[lane] & (count[lane] >= SPREAD_WORDS);
    end
  end

  // decisions between lines
  // a waiting lane that holds 12 words is more than 10 words ahead of a lane without a first pixel
  assign line_running      = |in_line_q;
  assign waiting_frame_end = ~line_running & (&head_frame_end);
  assign waiting_abort     = ~line_running & (|head_spread);
  assign waiting_start     = ~line_running & (&head_first) & ~(|head_spread);

  // decisions within a line
  // abort on a first word means that the lane lost the end of the line in its FIFO
  assign running_abort = line_running & (|(in_line_q & head_abort));
  assign running_pop   = line_running & ~running_abort & (&(valid | ~in_line_q));

  assign opens_frame = (|head_frame_start) | frame_start_pending_q;

  // pops, every lane of the line together or discards up to the next first or frame end word
  always_comb begin
    if (line_running) begin
      pop = in_line_q & {LANES{running_pop}};
    end else if (waiting_frame_end | waiting_abort | waiting_start) begin
      pop = valid;
    end else begin
      pop = valid & ~head_first & ~head_frame_end;
    end
  end

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line_q             <= '0;
      frame_start_pending_q <= 1'b0;
      line_opens_frame_q    <= 1'b0;
    end else if (clear) begin
      in_line_q             <= '0;
      frame_start_pending_q <= 1'b0;
      line_opens_frame_q    <= 1'b0;
    end else begin
      if (waiting_start) begin
        in_line_q          <= ~head_last;
        line_opens_frame_q <= opens_frame;
      end else if (running_abort) begin
        in_line_q <= '0;
      end else if (running_pop) begin
        in_line_q <= in_line_q & ~head_last;
      end
      if (waiting_start | waiting_frame_end) begin
        frame_start_pending_q <= 1'b0;
      end else if (waiting_abort) begin
        frame_start_pending_q <= opens_frame;
      end else if (running_abort) begin
        frame_start_pending_q <= line_opens_frame_q;
      end
    end
  end

  // outputs to the reorder queues and line control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid      <= '0;
      pixel_first      <= 1'b0;
      pixel_last       <= '0;
      line_start       <= 1'b0;
      line_frame_start <= 1'b0;
      line_epoch       <= 1'b0;
      line_abort       <= 1'b0;
      frame_end        <= 1'b0;
      aborted_event    <= 1'b0;
    end else begin
      pixel_valid      <= pop & {LANES{waiting_start | running_pop}};
      pixel_first      <= waiting_start;
      pixel_last       <= head_last;
      line_start       <= waiting_start;
      line_frame_start <= opens_frame;
      line_epoch       <= head[0].epoch;
      line_abort       <= running_abort;
      frame_end        <= waiting_frame_end;
      aborted_event    <= waiting_abort | running_abort;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pixel[lane] <= head[lane].pixel;
    end
  end

endmodule
