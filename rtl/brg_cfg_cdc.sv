module brg_cfg_cdc
  import brg_pkg::*;
(
  input  logic                           test_mode,

  input  logic                           hclk,
  input  logic                           hresetn,
  input  core_settings_t                 settings,
  input  logic                           settings_written,
  output logic                           cfg_busy,
  output logic                           rx_ready,
  output logic                           core_ready,
  output logic [LANES-1:0]               locked_status,
  output logic [7:0][7:0]                event_count,
  output logic [REORDER_DEPTH-1:0]       peak_level,

  input  logic                           rx_clk,
  input  logic                           rx_rst_n,
  input  logic [LANES-1:0]               locked,
  input  logic [LANES-1:0]               in_frame,
  input  logic [LANES-1:0]               lock_lost,
  output rx_settings_t                   rx_settings,

  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic [1:0]                     slot_in_use,
  output core_settings_t [1:0]           slot_settings,
  input  logic                           aborted_event,
  input  logic                           dropped_event,
  input  logic [LANES-1:0]               short_event,
  input  logic [LANES-1:0]               long_event,
  input  logic                           ppi_error_event,
  input  logic                           frame_sent_event,
  input  logic                           line_sent_event,
  input  logic [LANES-1:0][4:0]          occupancy
);

  typedef enum logic [2:0] {
    IDLE,
    CORE_REQUEST,
    CORE_RELEASE,
    RX_REQUEST,
    RX_RELEASE
  } transfer_state_t;

  transfer_state_t state_q;
  transfer_state_t state_next;

  logic           pending_q;
  logic           pending_next;
  logic           capture;
  logic           fresh_q;
  logic           rx_match_q;
  logic           restore;
  logic           rx_epoch_sync;
  logic           epoch_q;
  core_settings_t send_q;
  logic           core_request_q;
  logic           rx_request_q;
  logic           rx_abort_q;
  logic           core_ready_q;
  logic           rx_ready_q;
  logic           rx_alive;
  logic           rx_alive_q;
  logic           core_alive;
  logic           core_alive_q;
  logic           core_acknowledge_sync;
  logic           rx_acknowledge_sync;
  logic           rx_done;

  logic           rx_cfg_rst_n;
  logic           rx_event_rst_n;
  logic           rx_request_sync;
  logic           rx_abort_sync;
  logic           rx_boundary;
  logic           rx_apply;
  logic           rx_withdraw;
  logic           rx_acknowledge_q;
  logic           rx_applied_q;
  rx_settings_t   rx_settings_q;
  logic [LANES-1:0] lock_lost_q;
  logic [0:0][7:0]  rx_event_count;
  logic [0:0][7:0]  rx_event_delivered;

  logic           core_cfg_rst_n;
  logic           core_event_rst_n;
  logic           core_request_sync;
  logic           core_epoch_sync;
  logic           core_take;
  logic           core_acknowledge_q;
  core_settings_t [1:0] slot_q;
  logic           aborted_q;
  logic           dropped_q;
  logic [LANES-1:0] short_q;
  logic [LANES-1:0] long_q;
  logic           ppi_error_q;
  logic           frame_sent_q;
  logic           line_sent_q;
  logic [6:0][7:0]  core_event_count;
  logic [6:0][7:0]  core_event_delivered;
  logic [REORDER_DEPTH-1:0] level_next;
  logic [REORDER_DEPTH-1:0] level_q;
  logic [REORDER_DEPTH-1:0] peak_pending_q;
  logic           peak_take;
  logic           hresetn_q;
  logic           hresetn_cross;

  // domain resets seen from hclk
  brg_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_sync_alive (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({rx_rst_n, core_rst_n}),
    .q     ({rx_alive, core_alive})
  );

  brg_sync u_sync_core_acknowledge (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_acknowledge_q),
    .q     (core_acknowledge_sync)
  );

  brg_sync u_sync_rx_acknowledge (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rx_acknowledge_q),
    .q     (rx_acknowledge_sync)
  );

  // the rx set number is read at the capture in the first cycle after hresetn, so this
  // synchronizer has no reset
  brg_sync u_sync_rx_epoch (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rx_settings_q.epoch),
    .q     (rx_epoch_sync)
  );

  // transfer sequence: core slot first, then the rx switch
  always_comb begin
    state_next = state_q;
    capture = 1'b0;
    case (state_q)
      IDLE: begin
        if (pending_q) begin
          capture = 1'b1;
          state_next = CORE_REQUEST;
        end
      end
      CORE_REQUEST: begin
        if (core_acknowledge_sync) begin
          state_next = CORE_RELEASE;
        end
      end
      CORE_RELEASE: begin
        if (!core_acknowledge_sync) begin
          if (pending_q) begin
            capture = 1'b1;
            state_next = CORE_REQUEST;
          end else begin
            state_next = RX_REQUEST;
          end
        end
      end
      RX_REQUEST: begin
        if (rx_acknowledge_sync) begin
          state_next = RX_RELEASE;
        end
      end
      default: begin
        if (!rx_acknowledge_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // a domain leaving reset gets the whole set again
  assign pending_next = (pending_q & ~capture)
                      | settings_written
                      | (rx_alive & ~rx_alive_q)
                      | (core_alive & ~core_alive_q);

  // rx answer, sampled once its acknowledge has crossed
  assign rx_done = (state_q == RX_REQUEST) & rx_acknowledge_sync;

  // a resend of the set that the rx domain holds goes to the slot of the number in use
  assign restore = rx_match_q & ~fresh_q & ~settings_written;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q <= IDLE;
      pending_q <= 1'b1;
      fresh_q <= 1'b1;
      rx_match_q <= 1'b0;
      core_request_q <= 1'b0;
      rx_request_q <= 1'b0;
      rx_abort_q <= 1'b0;
      rx_alive_q <= 1'b1;
      core_alive_q <= 1'b1;
      core_ready_q <= 1'b0;
      rx_ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      pending_q <= pending_next;
      fresh_q <= (fresh_q & ~capture) | settings_written;
      if (!rx_alive) begin
        rx_match_q <= 1'b0;
      end else if (rx_done & rx_applied_q) begin
        rx_match_q <= 1'b1;
      end else if (capture & ~restore) begin
        rx_match_q <= 1'b0;
      end
      core_request_q <= (state_next == CORE_REQUEST);
      rx_request_q <= (state_next == RX_REQUEST);
      rx_abort_q <= (state_next == RX_REQUEST) & (rx_abort_q | pending_q);
      rx_alive_q <= rx_alive;
      core_alive_q <= core_alive;
      core_ready_q <= core_alive & (core_ready_q | ((state_q == CORE_REQUEST) & core_acknowledge_sync));
      rx_ready_q <= rx_alive & (rx_ready_q | (rx_done & rx_applied_q));
    end
  end

  // held while a request is high, across hresetn as well
  always_ff @(posedge hclk) begin
    if (capture) begin
      send_q <= settings;
      epoch_q <= restore ? rx_epoch_sync : ~rx_epoch_sync;
    end
  end

  assign cfg_busy = pending_q | (state_q != IDLE);
  assign rx_ready = rx_ready_q;
  assign core_ready = core_ready_q;

  // hresetn is registered once on hclk before it crosses: straight from the port it
  // would carry the 13.75 ns AHB input delay into a 12.8 ns crossing bound
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hresetn_q <= 1'b0;
    end else begin
      hresetn_q <= 1'b1;
    end
  end

  assign hresetn_cross = test_mode ? hresetn : hresetn_q;

  // hresetn resets only the event and peak handshakes in the other domains
  brg_reset_sync u_core_cfg_reset (
    .clk       (core_clk),
    .rst_n     (hresetn_cross),
    .test_mode (test_mode),
    .rst_n_out (core_cfg_rst_n)
  );

  assign core_event_rst_n = core_rst_n & core_cfg_rst_n;

  // core receiver, two slots
  // the epoch settles long before the request rises, so both cross side by side
  brg_sync #(
    .WIDTH (2)
  ) u_sync_core_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({core_request_q, epoch_q}),
    .q     ({core_request_sync, core_epoch_sync})
  );

  // a slot is written only while no line or frame uses it
  assign core_take = core_request_sync & ~core_acknowledge_q & ~slot_in_use[core_epoch_sync];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_acknowledge_q <= 1'b0;
      slot_q <= {CORE_SETTINGS_RESET, CORE_SETTINGS_RESET};
    end else begin
      if (core_take) begin
        slot_q[core_epoch_sync] <= send_q;
        core_acknowledge_q <= 1'b1;
      end else if (!core_request_sync) begin
        core_acknowledge_q <= 1'b0;
      end
    end
  end

  assign slot_settings = slot_q;

  brg_reset_sync u_rx_cfg_reset (
    .clk       (rx_clk),
    .rst_n     (hresetn_cross),
    .test_mode (test_mode),
    .rst_n_out (rx_cfg_rst_n)
  );

  assign rx_event_rst_n = rx_rst_n & rx_cfg_rst_n;

  // rx receiver, switches all lanes together at a frame boundary
  // An unlocked lane keeps its frame state, so a lane unlocked in the active lines holds the switch off.
  brg_sync #(
    .WIDTH (2)
  ) u_sync_rx_request (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     ({rx_request_q, rx_abort_q}),
    .q     ({rx_request_sync, rx_abort_sync})
  );

  assign rx_boundary = ~|in_frame;
  assign rx_apply = rx_request_sync & ~rx_acknowledge_q & rx_boundary;
  assign rx_withdraw = rx_request_sync & ~rx_acknowledge_q & rx_abort_sync;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_acknowledge_q <= 1'b0;
      rx_applied_q <= 1'b0;
      rx_settings_q <= RX_SETTINGS_RESET;
    end else begin
      if (rx_apply) begin
        rx_settings_q.enable <= send_q.enable;
        rx_settings_q.width16 <= send_q.width16;
        rx_settings_q.epoch <= epoch_q;
        rx_applied_q <= 1'b1;
        rx_acknowledge_q <= 1'b1;
      end else if (rx_withdraw) begin
        rx_applied_q <= 1'b0;
        rx_acknowledge_q <= 1'b1;
      end else if (!rx_request_sync) begin
        rx_acknowledge_q <= 1'b0;
      end
    end
  end

  assign rx_settings = rx_settings_q;

  // lane lock status
  brg_sync #(
    .WIDTH (LANES)
  ) u_sync_locked (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (locked),
    .q     (locked_status)
  );

  // rx events
  always_ff @(posedge rx_clk or negedge rx_event_rst_n) begin
    if (!rx_event_rst_n) begin
      lock_lost_q <= '0;
    end else begin
      lock_lost_q <= lock_lost;
    end
  end

  always_comb begin
    rx_event_count[0] = 8'd0;
    for (int k = 0; k < LANES; k++) begin
      rx_event_count[0] = rx_event_count[0] + 8'(lock_lost_q[k]);
    end
  end

  brg_event_sync #(
    .CHANNELS (1)
  ) u_rx_events (
    .src_clk   (rx_clk),
    .src_rst_n (rx_event_rst_n),
    .src_count (rx_event_count),
    .dst_clk   (hclk),
    .dst_rst_n (hresetn),
    .dst_count (rx_event_delivered)
  );

  // core events
  always_ff @(posedge core_clk or negedge core_event_rst_n) begin
    if (!core_event_rst_n) begin
      aborted_q <= 1'b0;
      dropped_q <= 1'b0;
      short_q <= '0;
      long_q <= '0;
      ppi_error_q <= 1'b0;
      frame_sent_q <= 1'b0;
      line_sent_q <= 1'b0;
    end else begin
      aborted_q <= aborted_event;
      dropped_q <= dropped_event;
      short_q <= short_event;
      long_q <= long_event;
      ppi_error_q <= ppi_error_event;
      frame_sent_q <= frame_sent_event;
      line_sent_q <= line_sent_event;
    end
  end

  always_comb begin
    core_event_count[0] = {7'd0, aborted_q};
    core_event_count[1] = {7'd0, dropped_q};
    core_event_count[2] = 8'd0;
    core_event_count[3] = 8'd0;
    for (int k = 0; k < LANES; k++) begin
      core_event_count[2] = core_event_count[2] + 8'(short_q[k]);
      core_event_count[3] = core_event_count[3] + 8'(long_q[k]);
    end
    core_event_count[4] = {7'd0, ppi_error_q};
    core_event_count[5] = {7'd0, frame_sent_q};
    core_event_count[6] = {7'd0, line_sent_q};
  end

  brg_event_sync #(
    .CHANNELS (7)
  ) u_core_events (
    .src_clk   (core_clk),
    .src_rst_n (core_event_rst_n),
    .src_count (core_event_count),
    .dst_clk   (hclk),
    .dst_rst_n (hresetn),
    .dst_count (core_event_delivered)
  );

  // counter order of the register map
  always_comb begin
    event_count[0] = core_event_delivered[0];
    event_count[1] = core_event_delivered[1];
    event_count[2] = core_event_delivered[2];
    event_count[3] = core_event_delivered[3];
    event_count[4] = rx_event_delivered[0];
    event_count[5] = core_event_delivered[4];
    event_count[6] = core_event_delivered[5];
    event_count[7] = core_event_delivered[6];
  end

  // queue occupancy as a thermometer code, ORed until sent
  always_comb begin
    level_next = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < REORDER_DEPTH; i++) begin
        level_next[i] = level_next[i] | (occupancy[k] > 5'(i));
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_event_rst_n) begin
    if (!core_event_rst_n) begin
      level_q <= '0;
      peak_pending_q <= '0;
    end else begin
      level_q <= level_next;
      peak_pending_q <= (peak_take ? '0 : peak_pending_q) | level_q;
    end
  end

  brg_handshake_sync #(
    .WIDTH (REORDER_DEPTH)
  ) u_peak (
    .src_clk   (core_clk),
    .src_rst_n (core_event_rst_n),
    .src_valid (|peak_pending_q),
    .src_data  (peak_pending_q),
    .src_take  (peak_take),
    .dst_clk   (hclk),
    .dst_rst_n (hresetn),
    .dst_data  (peak_level)
  );

endmodule
