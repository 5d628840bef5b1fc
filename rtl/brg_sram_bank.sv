module brg_sram_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [23:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [23:0] read_data
);

  logic [31:0] write_word_unused;
  logic [7:0]  read_spare_unused;

  // port 0 writes and port 1 reads, with bits 31:24 masked
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b0111),
    .addr0  (write_addr),
    .din0   ({8'h00, write_data}),
    .dout0  (write_word_unused),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  ({read_spare_unused, read_data})
  );

endmodule
