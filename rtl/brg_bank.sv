module brg_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic [23:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [23:0] read_data,
  output logic        read_data_valid
);

  logic        write_enable_q;
  logic [8:0]  write_addr_q;
  logic [23:0] write_data_q;
  logic        read_pending_q;
  logic [23:0] macro_read_data;

  // write register at the write pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_valid;
    end
  end

  // address and data load in every cycle, so the valid drives one flop and
  // not the enables of 33. write_enable_q alone selects the write port
  always_ff @(posedge clk) begin
    write_addr_q <= write_addr;
    write_data_q <= write_data;
  end

  brg_sram_bank u_sram (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (macro_read_data)
  );

  // read capture at the read pins
  // dout1 settles only after the falling edge, so the capture register
  // takes it at the next rising edge and must sit beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q  <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending_q  <= read_enable;
      read_data_valid <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data <= macro_read_data;
    end
  end

endmodule
