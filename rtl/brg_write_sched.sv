module brg_write_sched import brg_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  line_map,
  output logic [2:0]            phase,
  output logic [LANES-1:0][2:0] bank_lane
);

  logic [2:0] phase_q;
  logic       slot_rotating_q;

  assign phase = phase_q;

  // each queue loads its slot from phase_q + 1, and the queues release into output
  // registers, so bank_lane follows the slots one cycle later with the inverse map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q         <= 3'd0;
      slot_rotating_q <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        bank_lane[k] <= 3'(k);
      end
    end else begin
      phase_q         <= phase_q + 3'd1;
      slot_rotating_q <= line_map;
      for (int k = 0; k < LANES; k++) begin
        bank_lane[k] <= slot_rotating_q ? 3'(k) - phase_q : 3'(k);
      end
    end
  end

endmodule
