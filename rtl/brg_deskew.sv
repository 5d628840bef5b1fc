module brg_deskew
  import brg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  lane_status_t [LANES-1:0] status,
  output logic [LANES-1:0]         pop,
  output logic [TAG_BITS-1:0]      expected_tag,
  output logic [LANES-1:0]         keep,
  output logic [LANES-1:0]         pixel_valid,
  output logic                     pixel_first,
  output logic [LANES-1:0]         pixel_last,
  output logic                     line_start,
  output logic                     line_frame_start,
  output logic                     line_new_frame,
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
    logic             line_new_frame;
    logic             line_epoch;
    logic             line_abort;
    logic             frame_end;
    logic             aborted_event;
  } decision_t;

  logic [LANES-1:0]    head_valid;
  logic [LANES-1:0]    head_last;
  logic [LANES-1:0]    head_abort;
  logic [LANES-1:0]    head_frame_end;
  logic [LANES-1:0]    head_current;
  logic [LANES-1:0]    head_behind;
  logic [LANES-1:0]    head_drop_cause;
  logic [LANES-1:0]    head_current_start;
  logic [LANES-1:0]    head_spread;
  logic [LANES-1:0]    head_stale_end;
  logic [LANES-1:0]    head_stray;
  logic [LANES-1:0]    in_line_q;
  logic [TAG_BITS-1:0] expected_tag_q;
  logic                settle_q;
  logic                line_running;
  logic                deciding;
  logic                waiting_frame_end;
  logic                waiting_start;
  logic                waiting_drop;
  logic                waiting_skip;
  logic                advance;
  logic                all_frame_end;
  logic                all_current;
  logic                any_current;
  logic                any_drop_cause;
  logic                any_spread;
  logic                end_drop;
  logic                current_pop;
  logic                line_pop;
  logic                running_abort;
  logic                running_pop;
  logic [LANES-1:0]    current_pops;
  logic [LANES-1:0]    line_pops;
  logic [LANES-1:0]    between_pops;
  logic [LANES-1:0]    end_pops;
  logic                new_start_pending_q;
  logic                carried_start_q;
  logic                line_opens_frame_q;
  logic                new_frame;
  logic                opens_frame;
  decision_t           decision;
  decision_t           decision_q;
  decision_t           output_q;

  // head flags of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_valid[lane]         = status[lane].flags.valid;
      head_last[lane]          = status[lane].last;
      head_abort[lane]         = status[lane].flags.valid & status[lane].abort;
      head_frame_end[lane]     = status[lane].flags.valid & status[lane].frame_end;
      head_current[lane]       = status[lane].flags.current;
      head_behind[lane]        = status[lane].flags.behind;
      head_drop_cause[lane]    = status[lane].flags.drop_cause;
      head_current_start[lane] = status[lane].flags.current_start;
      head_spread[lane]        = status[lane].flags.spread;
      head_stale_end[lane]     = status[lane].flags.stale_end;
      head_stray[lane]         = status[lane].flags.stray;
    end
  end

  assign all_frame_end     = &head_frame_end;
  assign all_current       = &head_current;
  assign any_current       = |head_current;
  assign any_drop_cause    = |head_drop_cause;
  assign any_spread        = |head_spread;

  // a frame end at one head beside first words of a line of its frame shows a lane without that line
  assign end_drop          = (|head_frame_end) & ~(|head_current_start);

  // decisions between lines
  // the status registers compare with the expected tag of the previous cycle, so no tag decision follows an advance
  // a waiting lane that holds 12 words is more than 10 words ahead of a lane without a first word
  // with no head current, every drop cause is a head ahead
  assign line_running      = |in_line_q;
  assign deciding          = ~line_running & ~settle_q;
  assign waiting_frame_end = ~line_running & all_frame_end;
  assign waiting_start     = deciding & all_current & ~any_drop_cause;
  assign waiting_drop      = deciding & any_current & (any_drop_cause | end_drop);
  assign waiting_skip      = deciding & ~any_current & any_drop_cause & ((&(head_valid & ~head_stray)) | any_spread);
  assign advance           = waiting_start | waiting_drop | waiting_skip;

  // decisions within a line
  // abort on a first word means that the lane lost the end of the line in its FIFO
  assign line_pop      = ~(|(in_line_q & head_abort)) & (&(head_valid | ~in_line_q));
  assign running_abort = line_running & (|(in_line_q & head_abort));
  assign running_pop   = line_running & line_pop;

  // pops, every lane of the line together, the current heads of a started or dropped line, or discards
  // A start finds every head current, so the current heads pop on a start and on a drop alike, and the
  // pops do not wait for the start decision. Every head of a frame end is a frame end marker.
  assign current_pop  = all_current | any_drop_cause | end_drop;
  assign current_pops = head_current & {LANES{current_pop}};
  assign line_pops    = in_line_q & {LANES{line_pop}};
  // A frame end beside the first words of a frame's first line is one that the other lanes never give, from a frame
  // that those lanes did not receive, and is discarded.
  assign end_pops     = head_frame_end & {LANES{|head_current_start}};
  assign between_pops = head_stray | head_stale_end | {LANES{all_frame_end}} | ({LANES{~settle_q}} & (head_behind | current_pops | end_pops));
  assign pop          = line_pops | (between_pops & {LANES{~line_running}});
  assign keep         = line_pops | {LANES{waiting_start}};

  assign new_frame   = (|head_current_start) | new_start_pending_q;
  assign opens_frame = new_frame | carried_start_q;

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line_q           <= '0;
      expected_tag_q      <= '0;
      settle_q            <= 1'b0;
      new_start_pending_q <= 1'b0;
      carried_start_q     <= 1'b0;
      line_opens_frame_q  <= 1'b0;
    end else if (clear) begin
      in_line_q           <= '0;
      expected_tag_q      <= '0;
      settle_q            <= 1'b0;
      new_start_pending_q <= 1'b0;
      carried_start_q     <= 1'b0;
      line_opens_frame_q  <= 1'b0;
    end else begin
      settle_q <= advance;
      if (advance) begin
        expected_tag_q <= expected_tag_q + TAG_BITS'(1);
      end
      if (waiting_start) begin
        in_line_q          <= ~head_last;
        line_opens_frame_q <= opens_frame;
      end else if (running_abort) begin
        in_line_q <= '0;
      end else if (running_pop) begin
        in_line_q <= in_line_q & ~head_last;
      end
      if (waiting_start | waiting_frame_end) begin
        new_start_pending_q <= 1'b0;
        carried_start_q     <= 1'b0;
      end else if (waiting_drop) begin
        new_start_pending_q <= new_frame;
      end else if (running_abort) begin
        carried_start_q <= line_opens_frame_q;
      end
    end
  end

  assign expected_tag = expected_tag_q;

  // outputs to the reorder queues and line control
  always_comb begin
    decision.pixel_valid      = keep;
    decision.pixel_first      = waiting_start;
    decision.pixel_last       = head_last;
    decision.line_start       = waiting_start;
    decision.line_frame_start = opens_frame;
    decision.line_new_frame   = new_frame;
    decision.line_epoch       = status[0].epoch;
    decision.line_abort       = running_abort;
    decision.frame_end        = waiting_frame_end;
    decision.aborted_event    = waiting_drop | running_abort;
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
  assign line_new_frame   = output_q.line_new_frame;
  assign line_epoch       = output_q.line_epoch;
  assign line_abort       = output_q.line_abort;
  assign frame_end        = output_q.frame_end;
  assign aborted_event    = output_q.aborted_event;

endmodule
