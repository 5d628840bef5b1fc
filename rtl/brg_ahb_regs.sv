module brg_ahb_regs
  import brg_pkg::*;
(
  input  logic                         hclk,
  input  logic                         hresetn,
  input  logic                         scan_en,
  input  logic                         hsel,
  // byte offset and burst type are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  haddr,
  input  logic [1:0]                   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         hwrite,
  input  logic [31:0]                  hwdata,
  input  logic                         hready,
  output logic [31:0]                  hrdata,
  output logic                         hreadyout,
  output logic                         hresp,
  output logic                         irq,
  output core_settings_t               settings,
  output logic                         settings_written,
  input  logic                         cfg_busy,
  input  logic                         rx_ready,
  input  logic                         core_ready,
  input  logic [LANES-1:0]             locked,
  input  logic [7:0][7:0]              event_count,
  input  logic [REORDER_DEPTH-1:0]     peak_level
);

  localparam logic [31:0] ID_VALUE = 32'hB2C5_0001;

  // register offsets (word index)
  localparam logic [4:0] INDEX_CTRL        = 5'd0;
  localparam logic [4:0] INDEX_LINE_WIDTH  = 5'd1;
  localparam logic [4:0] INDEX_DATA_FORMAT = 5'd2;
  localparam logic [4:0] INDEX_PHY_TIMING  = 5'd3;
  localparam logic [4:0] INDEX_QUEUE_PEAK  = 5'd5;
  localparam logic [4:0] INDEX_IRQ_STATUS  = 5'd6;
  localparam logic [4:0] INDEX_IRQ_ENABLE  = 5'd7;

  logic        transfer;
  logic        address_mapped;
  logic        write_q;
  logic [4:0]  write_index_q;

  logic        write_ctrl;
  logic        write_line_width;
  logic        write_data_format;
  logic        write_phy_timing;
  logic        write_queue_peak;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [7:0]  write_counter;
  logic        line_width_valid;

  logic        ctrl_clk;
  logic        line_width_clk;
  logic        data_format_clk;
  logic        phy_timing_clk;
  logic        irq_enable_clk;

  logic [1:0]  ctrl_q;
  logic [8:0]  width16_q;
  logic [5:0]  data_type_q;
  logic [1:0]  virtual_channel_q;
  logic [31:0] phy_timing_q;
  logic [6:0]  irq_enable_q;
  logic [6:0]  irq_status_q;
  logic [7:0][15:0] counter_q;
  logic [REORDER_DEPTH-1:0] peak_q;
  logic [31:0] hrdata_q;
  logic        irq_q;

  logic [31:0] phy_timing_write;
  logic [1:0]  ctrl_next;
  logic [8:0]  width16_next;
  logic [5:0]  data_type_next;
  logic [1:0]  virtual_channel_next;
  logic [31:0] phy_timing_next;
  logic [6:0]  irq_enable_next;
  logic [6:0]  irq_status_next;
  logic [6:0]  irq_clear;
  logic [6:0]  irq_set;
  logic [7:0][16:0] counter_sum;
  logic [7:0][15:0] counter_next;
  logic [REORDER_DEPTH-1:0] peak_next;
  logic [4:0]  peak_value;
  logic [31:0] read_value;
  core_settings_t reset_settings;

  assign reset_settings = CORE_SETTINGS_RESET;

  // address phase
  assign transfer = hsel & htrans[1] & hready;
  assign address_mapped = (haddr[11:7] == 5'd0) & (~haddr[6] | (haddr[5:2] == 4'd0));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      write_index_q <= 5'd0;
    end else begin
      write_q <= transfer & hwrite & address_mapped;
      write_index_q <= haddr[6:2];
    end
  end

  // data phase write strobes
  always_comb begin
    write_ctrl = write_q & (write_index_q == INDEX_CTRL);
    write_line_width = write_q & (write_index_q == INDEX_LINE_WIDTH);
    write_data_format = write_q & (write_index_q == INDEX_DATA_FORMAT);
    write_phy_timing = write_q & (write_index_q == INDEX_PHY_TIMING);
    write_queue_peak = write_q & (write_index_q == INDEX_QUEUE_PEAK);
    write_irq_status = write_q & (write_index_q == INDEX_IRQ_STATUS);
    write_irq_enable = write_q & (write_index_q == INDEX_IRQ_ENABLE);
    for (int i = 0; i < 8; i++) begin
      write_counter[i] = write_q & (write_index_q == 5'd8 + 5'(i));
    end
  end

  assign settings_written = write_ctrl | write_line_width | write_data_format | write_phy_timing;

  // line width from 16 to 4096
  assign line_width_valid = (hwdata[31:13] == 19'd0)
                          & (hwdata[12] ? (hwdata[11:0] == 12'd0) : (hwdata[11:4] != 8'd0));

  // phy counts below their minimum are raised
  always_comb begin
    phy_timing_write = hwdata;
    if (hwdata[7:0] < 8'd7) begin
      phy_timing_write[7:0] = 8'd7;
    end
    if (hwdata[15:8] < 8'd30) begin
      phy_timing_write[15:8] = 8'd30;
    end
    if (hwdata[23:16] == 8'd0) begin
      phy_timing_write[23:16] = 8'd1;
    end
  end

  // setting registers, one clock gate each
  // the gates stay open during reset, so that simulation resets these registers even when reset is low from time zero
  brg_clock_gate u_ctrl_gate (
    .clk         (hclk),
    .enable      (write_ctrl | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  brg_clock_gate u_line_width_gate (
    .clk         (hclk),
    .enable      (write_line_width & line_width_valid | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (line_width_clk)
  );

  brg_clock_gate u_data_format_gate (
    .clk         (hclk),
    .enable      (write_data_format | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (data_format_clk)
  );

  brg_clock_gate u_phy_timing_gate (
    .clk         (hclk),
    .enable      (write_phy_timing | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (phy_timing_clk)
  );

  brg_clock_gate u_irq_enable_gate (
    .clk         (hclk),
    .enable      (write_irq_enable | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge ctrl_clk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_q <= 2'd0;
    end else begin
      ctrl_q <= hwdata[1:0];
    end
  end

  always_ff @(posedge line_width_clk or negedge hresetn) begin
    if (!hresetn) begin
      width16_q <= reset_settings.width16;
    end else begin
      width16_q <= hwdata[12:4];
    end
  end

  always_ff @(posedge data_format_clk or negedge hresetn) begin
    if (!hresetn) begin
      data_type_q <= reset_settings.data_type;
      virtual_channel_q <= reset_settings.virtual_channel;
    end else begin
      data_type_q <= hwdata[5:0];
      virtual_channel_q <= hwdata[9:8];
    end
  end

  always_ff @(posedge phy_timing_clk or negedge hresetn) begin
    if (!hresetn) begin
      phy_timing_q <= {reset_settings.lp_gap, reset_settings.clk_post,
                       reset_settings.clk_start, reset_settings.phy_start};
    end else begin
      phy_timing_q <= phy_timing_write;
    end
  end

  always_ff @(posedge irq_enable_clk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable_q <= 7'd0;
    end else begin
      irq_enable_q <= hwdata[6:0];
    end
  end

  // programmed set
  always_comb begin
    settings.enable = ctrl_q[0];
    settings.lane_map = ctrl_q[1];
    settings.width16 = width16_q;
    settings.data_type = data_type_q;
    settings.virtual_channel = virtual_channel_q;
    settings.phy_start = phy_timing_q[7:0];
    settings.clk_start = phy_timing_q[15:8];
    settings.clk_post = phy_timing_q[23:16];
    settings.lp_gap = phy_timing_q[31:24];
  end

  // next values, also read back in the write's data phase
  assign ctrl_next = write_ctrl ? hwdata[1:0] : ctrl_q;
  assign width16_next = (write_line_width & line_width_valid) ? hwdata[12:4] : width16_q;
  assign data_type_next = write_data_format ? hwdata[5:0] : data_type_q;
  assign virtual_channel_next = write_data_format ? hwdata[9:8] : virtual_channel_q;
  assign phy_timing_next = write_phy_timing ? phy_timing_write : phy_timing_q;
  assign irq_enable_next = write_irq_enable ? hwdata[6:0] : irq_enable_q;

  // event flags, a set wins over a clear
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      irq_set[i] = (event_count[i] != 8'd0);
    end
  end

  assign irq_clear = write_irq_status ? hwdata[6:0] : 7'd0;
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;

  // saturating counters, cleared by any write
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counter_sum[i] = {1'b0, write_counter[i] ? 16'd0 : counter_q[i]} + {9'd0, event_count[i]};
    end
  end

  always_comb begin
    logic [16:0] sum;
    for (int i = 0; i < 8; i++) begin
      sum = counter_sum[i];
      counter_next[i] = sum[15:0] | {16{sum[16]}};
    end
  end

  // queue peak as a thermometer code
  assign peak_next = write_queue_peak ? peak_level : (peak_q | peak_level);

  always_comb begin
    peak_value = 5'd0;
    for (int i = 0; i < REORDER_DEPTH; i++) begin
      if (peak_next[i]) begin
        peak_value = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status_q <= 7'd0;
      counter_q <= '0;
      peak_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= irq_status_next;
      counter_q <= counter_next;
      peak_q <= peak_next;
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data, registered at the end of the address phase
  always_comb begin
    read_value = 32'd0;
    case (haddr[11:2])
      10'd0: read_value[1:0] = ctrl_next;
      10'd1: read_value[12:4] = width16_next;
      10'd2: begin
        read_value[5:0] = data_type_next;
        read_value[9:8] = virtual_channel_next;
      end
      10'd3: read_value = phy_timing_next;
      10'd4: begin
        read_value[0] = cfg_busy | settings_written;
        read_value[1] = rx_ready;
        read_value[2] = core_ready;
        read_value[15:8] = locked;
      end
      10'd5: read_value[4:0] = peak_value;
      10'd6: read_value[6:0] = irq_status_next;
      10'd7: read_value[6:0] = irq_enable_next;
      10'd8: read_value[15:0] = counter_next[0];
      10'd9: read_value[15:0] = counter_next[1];
      10'd10: read_value[15:0] = counter_next[2];
      10'd11: read_value[15:0] = counter_next[3];
      10'd12: read_value[15:0] = counter_next[4];
      10'd13: read_value[15:0] = counter_next[5];
      10'd14: read_value[15:0] = counter_next[6];
      10'd15: read_value[15:0] = counter_next[7];
      10'd16: read_value = ID_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= 32'd0;
    end else begin
      hrdata_q <= read_value;
    end
  end

  assign hrdata = hrdata_q;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign irq = irq_q;

endmodule
