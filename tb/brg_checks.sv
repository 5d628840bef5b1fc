`timescale 1ns/1ps

package brg_checks_pkg;
  int fifo_peak_rows = -1;
endpackage

// deskew outputs as the reorder queues and line control take them
module brg_deskew_checks
  import brg_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             clear,
  input logic [LANES-1:0] pixel_valid,
  input logic [LANES-1:0] pixel_last,
  input logic             line_start,
  input logic             line_frame_start,
  input logic             line_abort,
  input logic             frame_end
);

  logic frame_open;
  logic frame_end_seen;
  logic [LANES-1:0] lane_open;

  // the lanes keep their frame state through a link clear, so the rest of a frame can follow it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_end_seen <= 1'b0;
      lane_open <= '0;
    end else if (clear) begin
      frame_open <= 1'b0;
      frame_end_seen <= 1'b0;
      lane_open <= '0;
    end else begin
      frame_start_with_first_line : assert (!line_start || frame_open || line_frame_start || !frame_end_seen)
        else $error("line_frame_start is 0 with the first line_start of a frame");
      for (int lane = 0; lane < LANES; lane++) begin
        no_pixel_while_discarding : assert (!pixel_valid[lane] || line_start || (lane_open[lane] && !line_abort))
          else $error("pixel valid on lane %0d while the deskew discards", lane);
      end

      if (line_start) begin
        frame_open <= 1'b1;
      end else if (frame_end) begin
        frame_open <= 1'b0;
      end
      if (frame_end) begin
        frame_end_seen <= 1'b1;
      end
      if (line_abort) begin
        lane_open <= '0;
      end else begin
        lane_open <= (lane_open | {LANES{line_start}}) & ~(pixel_valid & pixel_last);
      end
    end
  end

endmodule

// rows that the write side counts as filled, at most 15 of 16 in every cycle of the skew-10 case
module brg_fifo_checks (
  input logic       wr_clk,
  input logic [4:0] write_pointer,
  input logic [4:0] read_view
);

  logic [4:0] rows;

  always @(posedge wr_clk) begin
    rows = write_pointer - read_view;
    if (dalea_brg_tb.case_name == "r6_skew10") begin
      if (int'(rows) > brg_checks_pkg::fifo_peak_rows) begin
        brg_checks_pkg::fifo_peak_rows = int'(rows);
      end
      fifo_rows_at_skew_10 : assert (rows <= 5'd15)
        else $error("%0d rows filled as the write side sees them in r6_skew10", rows);
    end
  end

endmodule

// a lane's slot against the crossbar's inverse map one cycle later
module brg_slot_checks
  import brg_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [2:0]            lane,
  input logic [2:0]            slot,
  input logic [LANES-1:0][2:0] bank_lane
);

  logic [2:0] slot_before;
  logic       slot_before_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_before_valid <= 1'b0;
    end else begin
      crossbar_follows_slot : assert (!slot_before_valid || bank_lane[slot_before] == lane)
        else $error("bank %0d takes lane %0d, but lane %0d had the slot", slot_before,
                    bank_lane[slot_before], lane);
      slot_before       <= slot;
      slot_before_valid <= 1'b1;
    end
  end

endmodule

// every insert finds a free entry, as the queue's occupancy bound needs
module brg_queue_checks
  import brg_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     insert,
  input logic [REORDER_DEPTH-1:0] entry_valid
);

  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      insert_finds_room : assert (!insert || !(&entry_valid))
        else $error("reorder queue insert with all %0d entries valid", REORDER_DEPTH);
    end
  end

endmodule

// no lane reports done in the first cycle of a line
module brg_line_checks
  import brg_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             line_active,
  input logic [LANES-1:0] lane_done
);

  logic line_active_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active_before <= 1'b0;
    end else begin
      no_done_at_line_open : assert (!line_active || line_active_before || lane_done == '0)
        else $error("lanes %b report done in the first cycle of a line", lane_done);
      line_active_before <= line_active;
    end
  end

endmodule

module brg_checks_report;
  final begin
    if (brg_checks_pkg::fifo_peak_rows >= 0) begin
      $display("FIGURE fifo_peak %0d", brg_checks_pkg::fifo_peak_rows);
    end
  end
endmodule

bind brg_deskew brg_deskew_checks u_deskew_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .clear            (clear),
  .pixel_valid      (pixel_valid),
  .pixel_last       (pixel_last),
  .line_start       (line_start),
  .line_frame_start (line_frame_start),
  .line_abort       (line_abort),
  .frame_end        (frame_end)
);

bind brg_skew_fifo brg_fifo_checks u_fifo_checks (
  .wr_clk        (wr_clk),
  .write_pointer (write_binary_q),
  .read_view     (read_view_q)
);

bind dalea_brg brg_checks_report u_checks_report ();

bind brg_reorder_queue brg_slot_checks u_slot_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .lane      (3'(LANE)),
  .slot      (slot_q),
  .bank_lane (dalea_brg.bank_lane)
);

bind brg_reorder_queue brg_queue_checks u_queue_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .insert      (insert),
  .entry_valid (entry_valid_q)
);

bind brg_line_ctrl brg_line_checks u_line_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .line_active (line_active),
  .lane_done   (lane_done)
);
