`timescale 1ns/1ps

module fourstate_tb #(
  parameter real CORE_PERIOD_NS = 12.8
);

  localparam int WIDTH = 64;
  localparam int WORDS = WIDTH / 8;
  localparam int LINES = 2;
  localparam int PHY_START = 20;
  localparam int REGISTERS = 17;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LINE_WIDTH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_FRAMES_SENT = 12'h038;
  localparam logic [11:0] REG_LINES_SENT = 12'h03C;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [95:0] rx_word = '0;
  logic [3:0]  ppi_ready = '0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic [31:0] hwdata = '0;
  logic        rx_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  wire  [63:0] ppi_data;
  wire  [7:0]  ppi_valid;
  wire  [3:0]  ppi_request;
  wire         ppi_clk_request;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  dalea_brg dut (
    .rx_clk          (rx_clk),
    .rx_word         (rx_word),
    .core_clk        (core_clk),
    .ppi_data        (ppi_data),
    .ppi_valid       (ppi_valid),
    .ppi_request     (ppi_request),
    .ppi_clk_request (ppi_clk_request),
    .ppi_ready       (ppi_ready),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .hwrite          (hwrite),
    .hready          (1'b1),
    .haddr           (haddr),
    .htrans          (htrans),
    .hsize           (3'd2),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .rx_rst_n        (rx_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #10.415 rx_clk = ~rx_clk;
  always #12.5 hclk = ~hclk;

  // checks
  bit checking = 1'b0;
  int failures = 0;
  int core_samples = 0;
  int rx_samples = 0;
  int host_samples = 0;
  int reads = 0;
  int ppi_words = 0;

  task automatic unknown(input string name, input string value);
    failures++;
    if (failures <= 10) begin
      $display("FAIL %s is %s at %0d ns", name, value, $time);
    end
  endtask

  // counted and printed apart from unknown(), whose ten lines unknown words can use up
  int unflagged_failures = 0;

  task automatic unflagged(input int index, input logic [7:0] value);
    failures++;
    unflagged_failures++;
    if (unflagged_failures <= 10) begin
      $display("FAIL ppi_data byte %0d is %h without its ppi_valid bit at %0d ns", index, value, $time);
    end
  endtask

  // outputs read in the middle of each cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(ppi_request)) unknown("ppi_request", $sformatf("%b", ppi_request));
      if ($isunknown(ppi_clk_request)) unknown("ppi_clk_request", $sformatf("%b", ppi_clk_request));
      if ($isunknown(ppi_valid)) unknown("ppi_valid", $sformatf("%b", ppi_valid));
      if ($isunknown(ppi_data)) begin
        unknown("ppi_data", $sformatf("%h", ppi_data));
      end else begin
        for (int index = 0; index < 8; index++) begin
          if (ppi_valid[index] !== 1'b1 && ppi_data[8 * index +: 8] != 8'h00) begin
            unflagged(index, ppi_data[8 * index +: 8]);
          end
        end
      end
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge rx_clk) begin
    if (checking) begin
      rx_samples++;
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      host_samples++;
      if ($isunknown(hreadyout)) unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) unknown("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq)) unknown("irq", $sformatf("%b", irq));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  // phy: TxReadyHS on all lanes PHY_START cycles after TxRequestHS
  int request_cycles = 0;

  always @(posedge core_clk) begin
    if (ppi_request == 4'hF) begin
      request_cycles <= request_cycles + 1;
      ppi_ready <= #1 {4{request_cycles + 1 >= PHY_START}};
    end else begin
      request_cycles <= 0;
      ppi_ready <= #1 4'h0;
    end
    if (ppi_valid !== 8'h00 && !$isunknown(ppi_valid)) begin
      ppi_words++;
    end
  end

  // inputs change 1 ns after the clock edge, as behind a port delay, so
  // that flops on gated clocks never race them
  task automatic hclk_step();
    @(posedge hclk);
    #1;
  endtask

  // ahb-lite master, hrdata read at the end of the data phase
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    hclk_step();
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    hclk_step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    hclk_step();
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    hclk_step();
    hsel = 1'b0;
    htrans = 2'b00;
    #23;
    data = hrdata;
    reads++;
    if ($isunknown(data)) begin
      unknown($sformatf("hrdata of a read at %h", address), $sformatf("%h", data));
    end
  endtask

  task automatic read_every_register();
    logic [31:0] value;
    for (int index = 0; index < REGISTERS; index++) begin
      ahb_read(12'(4 * index), value);
    end
    ahb_read(12'hFFC, value);
  endtask

  // sensor lanes, all at bit offset 0
  task automatic send_all(input logic [11:0] word);
    @(posedge rx_clk);
    #1;
    rx_word = {8{word}};
  endtask

  task automatic send_sync(input logic [11:0] code);
    send_all(12'hFFF);
    send_all(12'h000);
    send_all(12'h000);
    send_all(code);
  endtask

  task automatic send_blanking_line();
    send_sync(12'hAB0);
    repeat (WORDS) send_all(12'h040);
    send_sync(12'hB60);
    repeat (40) send_all(12'h200);
  endtask

  task automatic send_active_line(input int line);
    send_sync(12'h800);
    for (int index = 0; index < WORDS; index++) begin
      @(posedge rx_clk);
      #1;
      for (int lane = 0; lane < 8; lane++) begin
        rx_word[12 * lane +: 12] = 12'h100 + 12'(line * 128 + lane * 16 + index);
      end
    end
    send_sync(12'h9D0);
    repeat (100) send_all(12'h200);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] frames;

    // every reset at its minimum length
    hclk_step();
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #200;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;

    // idle
    read_every_register();
    #3000;
    read_every_register();

    // a short frame
    ahb_write(REG_LINE_WIDTH, WIDTH);
    ahb_write(REG_IRQ_ENABLE, 32'h7F);
    ahb_write(REG_CTRL, 32'd1);
    do begin
      ahb_read(REG_STATUS, value);
    end while (value[2:0] != 3'b110);
    repeat (100) send_all(12'h000);
    send_blanking_line();
    for (int line = 0; line < LINES; line++) begin
      send_active_line(line);
    end
    send_blanking_line();
    repeat (100) send_all(12'h040);

    // idle again
    #2000;
    read_every_register();
    ahb_read(REG_LINES_SENT, value);
    ahb_read(REG_FRAMES_SENT, frames);

    $display("samples after reset: %0d core, %0d rx, %0d hclk, %0d register reads", core_samples, rx_samples,
             host_samples, reads);
    $display("ppi words %0d, lines sent %0d, frames sent %0d", ppi_words, value, frames);
    if (value !== LINES || frames !== 1) begin
      $display("FAIL the frame did not pass: %0d lines and %0d frames sent, %0d and 1 expected", value, frames,
               LINES);
      failures++;
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL watchdog");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
