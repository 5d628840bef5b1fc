module brg_gather
  import brg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0][23:0] read_data,
  input  logic                   capture_valid,
  input  logic                   capture_last,
  output logic                   gather_valid,
  output logic                   gather_last,
  output logic [LANES-1:0][23:0] gather_data
);

  logic                   gated_clk;
  logic                   valid_q;
  logic                   last_q;
  logic [LANES-1:0][23:0] data_q;

  brg_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // each read is held for its three chunks
  always_ff @(posedge gated_clk) begin
    data_q <= read_data;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 1'b0;
    end else begin
      last_q <= capture_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= capture_valid;
    end
  end

  assign gather_valid = valid_q;
  assign gather_last = last_q;
  assign gather_data = data_q;

endmodule
