module brg_crc16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        data_valid,
  input  logic [63:0] data,
  output logic [15:0] crc
);

  localparam logic [15:0] SEED = 16'hFFFF;
  localparam logic [15:0] POLYNOMIAL = 16'h8408;

  // one reflected crc step per bit, bit 0 of the word first
  function automatic logic [15:0] advance(input logic [15:0] state, input logic [63:0] word);
    logic [15:0] next;
    next = state;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (next[0] ^ word[bit_index]) begin
        next = (next >> 1) ^ POLYNOMIAL;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // xor masks, one row per crc bit: row t of a mask picks the source bits that feed bit t
  function automatic logic [255:0] state_masks();
    logic [255:0] masks;
    logic [15:0] column;
    for (int source = 0; source < 16; source++) begin
      column = advance(16'd1 << source, 64'd0);
      for (int target = 0; target < 16; target++) begin
        masks[16 * target + source] = column[target];
      end
    end
    return masks;
  endfunction

  function automatic logic [1023:0] data_masks();
    logic [1023:0] masks;
    logic [15:0] column;
    for (int source = 0; source < 64; source++) begin
      column = advance(16'd0, 64'd1 << source);
      for (int target = 0; target < 16; target++) begin
        masks[64 * target + source] = column[target];
      end
    end
    return masks;
  endfunction

  localparam logic [255:0] STATE_MASK = state_masks();
  localparam logic [1023:0] DATA_MASK = data_masks();

  logic [15:0] data_term;
  logic [15:0] data_term_q;
  logic        term_valid_q;
  logic [15:0] state_term;
  logic [15:0] crc_q;

  // data term, one stage ahead of the loop
  always_comb begin
    for (int target = 0; target < 16; target++) begin
      data_term[target] = ^(data & DATA_MASK[64 * target +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    data_term_q <= data_term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= data_valid;
    end
  end

  // state loop, reseeded between packets
  always_comb begin
    for (int target = 0; target < 16; target++) begin
      state_term[target] = ^(crc_q & STATE_MASK[16 * target +: 16]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= SEED;
    end else if (term_valid_q) begin
      crc_q <= state_term ^ data_term_q;
    end else begin
      crc_q <= SEED;
    end
  end

  assign crc = crc_q;

endmodule
