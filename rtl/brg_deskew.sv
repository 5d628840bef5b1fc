module brg_deskew
  import brg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  lane_status_t [LANES-1:0] status,
  output logic [LANES-1:0]         pop,
  output logic [LANES-1:0]         keep,
  output logic [LANES-1:0]         pixel_valid,
  output logic                     pixel_first,
  output logic [LANES-1:0]         pixel_last,
  output logic                     line_start,
  output logic                     line_frame_start,
  output logic                     line_epoch,
  output logic                     line_abort,
  output logic                     frame_end,
  output logic                     aborted_event
);

  typedef struct packed {
    logic [LANES-1:0] pixel_valid;
    logic             pixel_first;
    logic [LANES-1:0] pixel_last;
    logic             line_start;
    logic             line_frame_start;
    logic             line_epoch;
    logic             line_abort;
    logic             frame_end;
    logic             aborted_event;
  } decision_t;

  logic [LANES-1:0] head_valid;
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
  decision_t        decision;
  decision_t        decision_q;
  decision_t        output_q;

  // effective head flags of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_valid[lane]       = status[lane].valid;
      head_first[lane]       = status[lane].valid & status[lane].first;
      head_last[lane]        = status[lane].last;
      head_abort[lane]       = status[lane].valid & status[lane].abort;
      head_frame_end[lane]   = status[lane].valid & status[lane].frame_end;
      head_frame_start[lane] = head_first[lane] & status[lane].frame_start;
      head_spread[lane]      = head_first[lane] & status[lane].holds_twelve;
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
  assign running_pop   = line_running & ~running_abort & (&(head_valid | ~in_line_q));

  assign opens_frame = (|head_frame_start) | frame_start_pending_q;

  // pops, every lane of the line together or discards up to the next first or frame end word
  always_comb begin
    if (line_running) begin
      pop = in_line_q & {LANES{running_pop}};
    end else if (waiting_frame_end | waiting_abort | waiting_start) begin
      pop = head_valid;
    end else begin
      pop = head_valid & ~head_first & ~head_frame_end;
    end
  end

  assign keep = pop & {LANES{waiting_start | running_pop}};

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
  always_comb begin
    decision.pixel_valid      = keep;
    decision.pixel_first      = waiting_start;
    decision.pixel_last       = head_last;
    decision.line_start       = waiting_start;
    decision.line_frame_start = opens_frame;
    decision.line_epoch       = status[0].epoch;
    decision.line_abort       = running_abort;
    decision.frame_end        = waiting_frame_end;
    decision.aborted_event    = waiting_abort | running_abort;
  end

  // every output of a decision is delayed two cycles, to leave with the pixels that the lanes register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_q <= '0;
      output_q   <= '0;
    end else if (clear) begin
      decision_q <= '0;
      output_q   <= '0;
    end else begin
      decision_q <= decision;
      output_q   <= decision_q;
    end
  end

  assign pixel_valid      = output_q.pixel_valid;
  assign pixel_first      = output_q.pixel_first;
  assign pixel_last       = output_q.pixel_last;
  assign line_start       = output_q.line_start;
  assign line_frame_start = output_q.line_frame_start;
  assign line_epoch       = output_q.line_epoch;
  assign line_abort       = output_q.line_abort;
  assign frame_end        = output_q.frame_end;
  assign aborted_event    = output_q.aborted_event;

endmodule
