module banned_cells (
  input  wire clk,
  input  wire enable,
  input  wire [3:0] a,
  output wire [3:0] y
);

  wire gated_clk;
  wire held;

  sky130_fd_sc_hd__nand2_1 u_nand2 (.A(a[0]), .B(a[1]), .Y(y[0]));
  sky130_fd_sc_hd__nand4_1 u_nand4 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(y[1]));
  sky130_fd_sc_hd__xor3_1 u_parity (.A(a[0]), .B(a[1]), .C(a[2]), .X(y[2]));
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sky130_fd_sc_hd__dlxtp_1 u_hold (.GATE(gated_clk), .D(a[3]), .Q(held));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(gated_clk), .D(held), .Q(y[3]));

endmodule
