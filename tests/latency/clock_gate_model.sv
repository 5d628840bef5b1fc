// the kit's clock gate is built on a latch primitive that this simulator
// does not model, so the latency bench uses a behavioural one
module sky130_fd_sc_hd__sdlclkp_2 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
