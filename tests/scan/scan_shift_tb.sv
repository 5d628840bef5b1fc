`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;

  // bits compared at scan_out after the longest chain is full
  localparam int COMPARED = 200;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [63:0] ppi_data;
  wire  [7:0]  ppi_valid;
  wire  [3:0]  ppi_request;
  wire         ppi_clk_request;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  dalea_brg dut (
    .rx_clk          (rx_clk),
    .rx_word         (96'd0),
    .core_clk        (core_clk),
    .ppi_data        (ppi_data),
    .ppi_valid       (ppi_valid),
    .ppi_request     (ppi_request),
    .ppi_clk_request (ppi_clk_request),
    .ppi_ready       (4'd0),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .hsel            (1'b0),
    .hwrite          (1'b0),
    .hready          (1'b1),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hsize           (3'd2),
    .hwdata          (32'd0),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .rx_rst_n        (1'b1),
    .core_rst_n      (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // shift mode clocks, all at 20 MHz
  always #(PERIOD_NS / 2) rx_clk = ~rx_clk;
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  logic [18:0] pattern [CHAINS];
  logic [18:0] expected [CHAINS];
  int   longest;
  int   value;
  int   flag;
  int   failed;

  // each pseudo-random bit is held for one to eight cycles, which keeps
  // the activity of the logic between the flops, and the run time, low
  function automatic logic [18:0] next_pattern(input logic [18:0] state);
    logic [15:0] bits;
    bits = state[18:3];
    if (state[2:0] != 3'd0) begin
      return {bits, state[2:0] - 3'd1};
    end
    bits = {bits[14:0], 1'b0} ^ (bits[15] ? 16'h1021 : 16'h0000);
    return {bits, bits[3:1]};
  endfunction

  initial begin
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      flag = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), flag)
          || value < 1) begin
        $display("FAIL no length for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      inverted[chain] = flag[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      pattern[chain] = {16'hACE1 ^ 16'(16'h1F35 * (chain + 1)), 3'd0};
      expected[chain] = pattern[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // scan data changes on the falling edge, and scan_out is read there
    // before the next bit goes in, so after t rising edges the last flop of
    // a chain of length L holds bit t - L and the expected bits come from a
    // copy of the chain's pattern generator that starts L cycles late
    for (int cycle = 0; cycle <= longest + COMPARED; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected[chain] = next_pattern(expected[chain]);
          compared[chain]++;
          if (scan_out[chain] !== (expected[chain][3] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("FAIL chain %0d: scan_out %b at shift %0d, expected %b", chain, scan_out[chain], cycle,
                       expected[chain][3] ^ inverted[chain]);
            end
          end
        end
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = pattern[chain][3];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < COMPARED) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
