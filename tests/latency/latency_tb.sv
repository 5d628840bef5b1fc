`timescale 1ns/1ps

module latency_tb #(
  parameter real CORE_PERIOD_NS = 12.8
);

  localparam int WIDTH = 128;
  localparam int WORDS = WIDTH / 8;
  localparam int LINES = 4;
  localparam int PHY_START = 20;
  localparam int LIMIT = 6;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LINE_WIDTH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h010;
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

  // inputs change 1 ns after the clock edge, as behind a port delay, so
  // that flops on gated clocks never race them
  task automatic hclk_step();
    @(posedge hclk);
    #1;
  endtask

  // ahb-lite master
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
  endtask

  // sensor lanes, all at bit offset 0
  function automatic logic [11:0] pixel(input int line, input int lane, input int index);
    return 12'h100 + 12'(line * 256 + lane * 24 + index * 5);
  endfunction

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
    repeat (60) send_all(12'h200);
  endtask

  task automatic send_active_line(input int line);
    send_sync(12'h800);
    for (int index = 0; index < WORDS; index++) begin
      @(posedge rx_clk);
      #1;
      for (int lane = 0; lane < 8; lane++) begin
        rx_word[12 * lane +: 12] = pixel(line, lane, index);
      end
    end
    send_sync(12'h9D0);
    repeat (120) send_all(12'h200);
  endtask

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
  end

  // The first read enable of a packet opens a measurement. The 24 RAW12
  // bytes of that read, taken from the banks' memory at the read address,
  // must follow the packet's 4-byte header, and the latency counts to the
  // PPI word that carries the first of them.
  longint cycle = 0;
  longint issue_cycle;
  logic [191:0] issue_bytes;
  bit     measuring = 1'b0;
  bit     armed = 1'b1;
  bit     in_packet = 1'b0;
  int     packet_byte;
  int     measured = 0;
  int     worst = 0;
  int     failures = 0;

  function automatic logic [191:0] read_bytes(input logic [8:0] address);
    logic [191:0] bytes;
    logic [31:0] words [8];
    words[0] = dut.g_slice[0].u_bank.u_sram.u_macro.mem[address];
    words[1] = dut.g_slice[1].u_bank.u_sram.u_macro.mem[address];
    words[2] = dut.g_slice[2].u_bank.u_sram.u_macro.mem[address];
    words[3] = dut.g_slice[3].u_bank.u_sram.u_macro.mem[address];
    words[4] = dut.g_slice[4].u_bank.u_sram.u_macro.mem[address];
    words[5] = dut.g_slice[5].u_bank.u_sram.u_macro.mem[address];
    words[6] = dut.g_slice[6].u_bank.u_sram.u_macro.mem[address];
    words[7] = dut.g_slice[7].u_bank.u_sram.u_macro.mem[address];
    for (int bank = 0; bank < 8; bank++) begin
      bytes[24 * bank +: 8] = words[bank][11:4];
      bytes[24 * bank + 8 +: 8] = words[bank][23:16];
      bytes[24 * bank + 16 +: 8] = {words[bank][15:12], words[bank][3:0]};
    end
    return bytes;
  endfunction

  // outputs are read in the middle of the cycle, out of any race with the
  // flops behind clock gates
  always @(negedge core_clk) begin
    cycle <= cycle + 1;

    if (ppi_request == 4'h0) begin
      armed <= 1'b1;
    end else if (dut.u_read.read_enable && armed) begin
      armed <= 1'b0;
      measuring <= 1'b1;
      issue_cycle <= cycle;
      issue_bytes <= read_bytes(dut.u_read.read_addr);
    end

    if (ppi_request == 4'h0) begin
      in_packet <= 1'b0;
    end else if (ppi_valid != 8'h00) begin
      if (!in_packet) begin
        in_packet <= 1'b1;
        packet_byte = 0;
      end
      // lane k carries bytes k and k + 4 of each word
      for (int slot = 0; slot < 8; slot++) begin
        int lane;
        logic [7:0] value;
        lane = slot % 4;
        value = ppi_data[16 * lane + 8 * (slot / 4) +: 8];
        if (ppi_valid[2 * lane + slot / 4]) begin
          if (measuring && packet_byte >= 4 && packet_byte < 28) begin
            if (value !== issue_bytes[8 * (packet_byte - 4) +: 8]) begin
              failures++;
              $display("FAIL packet byte %0d is %h, the first read gave %h", packet_byte, value,
                       issue_bytes[8 * (packet_byte - 4) +: 8]);
            end
            if (packet_byte == 4) begin
              measured++;
              $display("line %0d: read issued in cycle %0d, its first byte on the PPI in cycle %0d", measured,
                       issue_cycle, cycle);
              if (int'(cycle - issue_cycle) > worst) begin
                worst = int'(cycle - issue_cycle);
              end
            end
            if (packet_byte == 27) begin
              measuring <= 1'b0;
            end
          end
          packet_byte++;
        end
      end
    end
  end

  initial begin
    logic [31:0] value;

    // resets at their minimum length
    hclk_step();
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #200;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    ahb_write(REG_LINE_WIDTH, WIDTH);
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
    repeat (400) send_all(12'h040);

    ahb_read(REG_LINES_SENT, value);
    $display("lines sent %0d, measured %0d", value, measured);
    $display("read_latency %0d", worst);
    if (value != LINES || measured != LINES) begin
      $display("FAIL %0d lines measured, %0d sent, %0d expected", measured, value, LINES);
      failures++;
    end
    if (worst > LIMIT) begin
      $display("FAIL read latency %0d cycles, limit %0d", worst, LIMIT);
      failures++;
    end
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL watchdog");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
