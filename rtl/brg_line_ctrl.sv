module brg_line_ctrl import brg_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 line_start,
  input  logic                 line_frame_start,
  input  logic                 line_new_frame,
  input  logic                 line_epoch,
  input  logic                 line_abort,
  input  logic                 frame_end,
  input  core_settings_t [1:0] slot_settings,
  output logic [1:0]           slot_in_use,
  input  logic [LANES-1:0]     lane_done,
  output logic                 line_active,
  output logic                 line_half,
  output logic                 line_map,
  output logic [8:0]           line_width16,
  output logic                 dropped_event,
  output logic                 cmd_valid,
  output logic                 cmd_frame_end,
  output logic                 cmd_frame_start,
  output logic                 cmd_half,
  output core_settings_t       cmd_settings,
  input  logic                 cmd_take,
  input  logic                 half_release,
  input  logic                 half_release_index
);

  localparam int CMD_DEPTH = 4;

  typedef struct packed {
    logic           frame_end;
    logic           frame_start;
    logic           half;
    core_settings_t settings;
  } command_t;

  logic [1:0]     half_busy_q;
  logic [1:0]     half_busy_next;
  logic [1:0]     half_epoch_q;
  core_settings_t line_settings_q;
  logic           line_taken_q;
  logic           start_due_q;
  logic           start_pending_q;
  logic           in_frame_q;
  logic           frame_open_q;
  logic           frame_epoch_q;
  core_settings_t frame_settings_q;
  logic           frame_end_pending_q;
  command_t       command_q [CMD_DEPTH];
  logic [1:0]     write_ptr_q;
  logic [1:0]     read_ptr_q;
  logic [2:0]     command_count_q;

  core_settings_t start_settings;
  logic           open_half;
  logic           accept;
  logic           new_frame_start;
  logic           open_frame;
  logic           abort_line;
  logic           drop_line;
  logic           command_full;
  logic           line_complete;
  logic           push_start;
  logic           push_end;
  logic           close_frame;
  logic           push;
  logic           pop;
  command_t       push_command;
  command_t       head_command;

  // line start
  assign start_settings = slot_settings[line_epoch];
  assign open_half      = half_busy_q[0];
  assign accept         = line_start & ~clear & ~line_active & ~&half_busy_q & start_settings.enable
                        & (in_frame_q | line_frame_start) & ~frame_end_pending_q & ~start_pending_q;

  // the deskew passes the frame start of a dropped line on to the next line, which then
  // belongs to the same frame, unless no frame start has been seen since the last frame end
  assign new_frame_start = line_start & line_frame_start & (line_new_frame | ~in_frame_q);
  assign open_frame      = accept & (new_frame_start | start_due_q);

  // line end
  assign abort_line    = line_abort & line_taken_q;
  assign drop_line     = line_active & (clear | abort_line);
  assign command_full  = (command_count_q == 3'(CMD_DEPTH));
  assign line_complete = line_active & (&lane_done) & ~start_pending_q & ~command_full & ~clear & ~abort_line;

  // frame start and frame end commands
  // a frame start while a frame is open (its frame end was lost) closes that frame first
  // a frame end waits for the frame's last line and for its frame start, and is queued only after a frame start
  assign push_start  = start_pending_q & ~frame_open_q & ~command_full;
  assign close_frame = frame_end_pending_q & ~line_active & ~start_pending_q & ~command_full;
  assign push_end    = start_pending_q & frame_open_q & ~command_full | close_frame & frame_open_q;

  always_comb begin
    half_busy_next = half_busy_q;
    if (half_release) begin
      half_busy_next[half_release_index] = 1'b0;
    end
    if (drop_line) begin
      half_busy_next[line_half] = 1'b0;
    end else if (accept) begin
      half_busy_next[open_half] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy_q         <= 2'b00;
      half_epoch_q        <= 2'b00;
      line_active         <= 1'b0;
      line_half           <= 1'b0;
      line_settings_q     <= CORE_SETTINGS_RESET;
      line_taken_q        <= 1'b0;
      start_due_q         <= 1'b0;
      start_pending_q     <= 1'b0;
      in_frame_q          <= 1'b0;
      frame_open_q        <= 1'b0;
      frame_epoch_q       <= 1'b0;
      frame_end_pending_q <= 1'b0;
      dropped_event       <= 1'b0;
    end else begin
      half_busy_q   <= half_busy_next;
      dropped_event <= line_start & ~accept;
      if (clear) begin
        line_active         <= 1'b0;
        in_frame_q          <= 1'b0;
        frame_end_pending_q <= 1'b1;
      end else begin
        if (accept) begin
          line_active             <= 1'b1;
          line_half               <= open_half;
          line_settings_q         <= start_settings;
          half_epoch_q[open_half] <= line_epoch;
        end else if (drop_line | line_complete) begin
          line_active <= 1'b0;
        end
        if (line_start) begin
          line_taken_q <= accept;
        end
        if (open_frame) begin
          start_due_q <= 1'b0;
        end else if (new_frame_start) begin
          start_due_q <= 1'b1;
        end
        if (frame_end) begin
          in_frame_q <= 1'b0;
        end else if (line_start & line_frame_start) begin
          in_frame_q <= 1'b1;
        end
        if (frame_end) begin
          frame_end_pending_q <= 1'b1;
        end else if (close_frame) begin
          frame_end_pending_q <= 1'b0;
        end
      end
      if (open_frame) begin
        start_pending_q <= 1'b1;
      end else if (push_start) begin
        start_pending_q <= 1'b0;
      end
      if (push_start) begin
        frame_open_q  <= 1'b1;
        frame_epoch_q <= half_epoch_q[line_half];
      end else if (push_end) begin
        frame_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_start) begin
      frame_settings_q <= line_settings_q;
    end
  end

  // command queue to the reader
  assign push = push_start | push_end | line_complete;
  assign pop  = cmd_take & cmd_valid;

  always_comb begin
    push_command.frame_end   = push_end;
    push_command.frame_start = push_start;
    push_command.half        = line_half;
    push_command.settings    = push_end ? frame_settings_q : line_settings_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CMD_DEPTH; i++) begin
        command_q[i] <= '0;
      end
      write_ptr_q     <= 2'd0;
      read_ptr_q      <= 2'd0;
      command_count_q <= 3'd0;
    end else begin
      for (int i = 0; i < CMD_DEPTH; i++) begin
        if (push & (write_ptr_q == 2'(i))) begin
          command_q[i] <= push_command;
        end
      end
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      command_count_q <= command_count_q + 3'(push) - 3'(pop);
    end
  end

  assign head_command    = command_q[read_ptr_q];
  assign cmd_valid       = (command_count_q != 3'd0);
  assign cmd_frame_end   = head_command.frame_end;
  assign cmd_frame_start = head_command.frame_start;
  assign cmd_half        = head_command.half;
  assign cmd_settings    = head_command.settings;

  // settings to the queues and the scheduler
  assign line_map     = line_settings_q.lane_map;
  assign line_width16 = line_settings_q.width16;

  // slots held by open or full halves and by the open frame
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      slot_in_use[e] = (half_busy_q[0] & (half_epoch_q[0] == 1'(e)))
                     | (half_busy_q[1] & (half_epoch_q[1] == 1'(e)))
                     | (frame_open_q & (frame_epoch_q == 1'(e)));
    end
  end

endmodule
