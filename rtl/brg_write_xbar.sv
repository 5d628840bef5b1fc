module brg_write_xbar import brg_pkg::*; (
  input  logic [LANES-1:0]       lane_write_valid,
  input  logic [LANES-1:0][8:0]  lane_write_addr,
  input  logic [LANES-1:0][23:0] lane_write_data,
  input  logic [LANES-1:0][2:0]  bank_lane,
  output logic [LANES-1:0]       bank_write_valid,
  output logic [LANES-1:0][8:0]  bank_write_addr,
  output logic [LANES-1:0][23:0] bank_write_data
);

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_write_valid[b] = lane_write_valid[bank_lane[b]];
      bank_write_addr[b]  = lane_write_addr[bank_lane[b]];
      bank_write_data[b]  = lane_write_data[bank_lane[b]];
    end
  end

endmodule
