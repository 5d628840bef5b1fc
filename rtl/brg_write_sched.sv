module brg_write_sched import brg_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  line_map,
  output logic [LANES-1:0][2:0] slot_bank,
  output logic [LANES-1:0][2:0] bank_lane
);

  logic [2:0] phase_q;
  logic [2:0] phase_next;
  logic       slot_rotating_q;

  assign phase_next = phase_q + 3'd1;

  // the queues release into output registers, so bank_lane follows slot_bank
  // one cycle later with the inverse map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q         <= 3'd0;
      slot_rotating_q <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        slot_bank[k] <= 3'(k);
        bank_lane[k] <= 3'(k);
      end
    end else begin
      phase_q         <= phase_next;
      slot_rotating_q <= line_map;
      for (int k = 0; k < LANES; k++) begin
        slot_bank[k] <= line_map ? 3'(k) + phase_next : 3'(k);
        bank_lane[k] <= slot_rotating_q ? 3'(k) - phase_q : 3'(k);
      end
    end
  end

endmodule
