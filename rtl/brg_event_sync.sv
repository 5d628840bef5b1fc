module brg_event_sync #(
  parameter int CHANNELS = 1
) (
  input  logic                     src_clk,
  input  logic                     src_rst_n,
  input  logic [CHANNELS-1:0][7:0] src_count,
  input  logic                     dst_clk,
  input  logic                     dst_rst_n,
  output logic [CHANNELS-1:0][7:0] dst_count
);

  logic [CHANNELS-1:0][7:0] pending_q;
  logic                     take;

  // events wait here while a transfer is under way
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      pending_q <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        pending_q[i] <= (take ? 8'd0 : pending_q[i]) + src_count[i];
      end
    end
  end

  brg_handshake_sync #(
    .WIDTH (CHANNELS * 8)
  ) u_handshake (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_valid (|pending_q),
    .src_data  (pending_q),
    .src_take  (take),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_data  (dst_count)
  );

endmodule
