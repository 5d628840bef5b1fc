module brg_read_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       start_half,
  input  logic [8:0] start_width16,
  input  logic       stop,
  output logic       read_enable,
  output logic [8:0] read_addr,
  output logic       capture_valid,
  output logic       capture_last
);

  localparam logic [1:0] SPACING = 2'd2;

  logic       enable_q;
  logic [8:0] addr_q;
  logic       last_q;
  logic [7:0] remaining_q;
  logic [1:0] spacing_q;
  logic       macro_valid_q;
  logic       macro_last_q;
  logic       capture_valid_q;
  logic       capture_last_q;
  logic       issue;
  logic       enable_next;
  logic [8:0] addr_next;
  logic       last_next;
  logic [7:0] remaining_next;
  logic [1:0] spacing_next;

  // one read every third cycle, all banks at one address
  assign issue = (remaining_q != 8'd0) && (spacing_q == 2'd0);

  // next state of a running packet
  always_comb begin
    enable_next = 1'b0;
    addr_next = addr_q;
    last_next = last_q;
    remaining_next = remaining_q;
    spacing_next = spacing_q - {1'b0, spacing_q != 2'd0};
    if (start) begin
      enable_next = 1'b1;
      addr_next = {start_half, 8'd0};
      last_next = (start_width16 == 9'd1);
      remaining_next = 8'(start_width16 - 9'd1);
      spacing_next = SPACING;
    end else if (issue) begin
      enable_next = 1'b1;
      addr_next[7:0] = addr_q[7:0] + 8'd1;
      last_next = (remaining_q == 8'd1);
      remaining_next = remaining_q - 8'd1;
      spacing_next = SPACING;
    end
  end

  // stop arrives late from ppi_ready, so it only clears the enable and the
  // count at the flops. the address, last flag and spacing run on until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      addr_q <= 9'd0;
      last_q <= 1'b0;
      remaining_q <= 8'd0;
      spacing_q <= 2'd0;
    end else begin
      enable_q <= enable_next && !stop;
      addr_q <= addr_next;
      last_q <= last_next;
      remaining_q <= remaining_next & {8{!stop}};
      spacing_q <= spacing_next;
    end
  end

  // markers alongside the sram edge and the capture register in the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid_q <= 1'b0;
      macro_last_q <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_last_q <= 1'b0;
    end else begin
      macro_valid_q <= enable_q;
      macro_last_q <= enable_q && last_q;
      capture_valid_q <= macro_valid_q;
      capture_last_q <= macro_last_q;
    end
  end

  assign read_enable = enable_q;
  assign read_addr = addr_q;
  assign capture_valid = capture_valid_q;
  assign capture_last = capture_last_q;

endmodule
