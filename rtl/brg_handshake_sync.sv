module brg_handshake_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_take,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic             request_q;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] hold_q;
  logic             request_sync;
  logic             acknowledge_q;
  logic             capture;
  logic [WIDTH-1:0] dst_data_q;

  // source side, four-phase request
  assign src_take = src_valid & ~request_q & ~acknowledge_sync;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request_q <= 1'b0;
    end else if (src_take) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  // held data is not reset, so that a source reset never changes it while the destination samples
  always_ff @(posedge src_clk) begin
    if (src_take) begin
      hold_q <= src_data;
    end
  end

  brg_sync u_sync_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  // destination side
  brg_sync u_sync_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  assign capture = request_sync & ~acknowledge_q;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge_q <= 1'b0;
      dst_data_q <= '0;
    end else begin
      acknowledge_q <= request_sync;
      dst_data_q <= capture ? hold_q : '0;
    end
  end

  assign dst_data = dst_data_q;

endmodule
