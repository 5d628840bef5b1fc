module brg_skew_fifo
  import brg_pkg::*;
(
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_clear,
  input  logic         push,
  input  fifo_word_t   push_word,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_clear,
  input  logic         pop,
  input  logic         keep,
  output lane_status_t status,
  output logic [11:0]  pixel,
  input  logic         scan_en
);

  localparam int         DEPTH        = 16;
  localparam logic [4:0] SPREAD_WORDS = 5'd12;

  logic [4:0]       write_binary_q;
  logic [4:0]       write_gray_q;
  logic [4:0]       write_binary_next;
  logic [4:0]       read_gray_synced;
  logic [4:0]       read_view_q;
  logic             full;
  logic             accept;
  logic             overflow_q;
  fifo_word_t       stored_word;
  logic [DEPTH-1:0] row_enable;
  logic [DEPTH-1:0] row_clk;
  fifo_word_t       storage [DEPTH];

  logic [4:0]       read_binary_q;
  logic [4:0]       read_gray_q;
  logic [4:0]       read_binary_next;
  logic [4:0]       write_gray_synced;
  logic [4:0]       write_view_q;
  logic             rows_ready;
  logic             fetch;
  logic             fetch_to_head;
  fifo_word_t       row_word;
  logic             pop_q;
  logic             keep_q;
  logic             head_valid_q;
  logic             next_valid_q;
  logic [4:0]       count_q;
  fifo_word_t       head_q;
  fifo_word_t       next_q;
  logic [11:0]      pixel_q;
  fifo_word_t       effective_head;
  logic             effective_valid;
  logic             holds_twelve;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // write side
  assign full              = (write_binary_q[4] != read_view_q[4]) & (write_binary_q[3:0] == read_view_q[3:0]);
  assign accept            = push & ~full;
  assign write_binary_next = write_binary_q + 5'd1;

  brg_sync #(.WIDTH(5)) u_sync_read_pointer (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  // a dropped push marks the next accepted word
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
      read_view_q    <= '0;
      overflow_q     <= 1'b0;
    end else if (wr_clear) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
      read_view_q    <= '0;
      overflow_q     <= 1'b0;
    end else begin
      read_view_q <= gray_to_binary(read_gray_synced);
      if (push) begin
        overflow_q <= full;
      end
      if (accept) begin
        write_binary_q <= write_binary_next;
        write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_comb begin
    stored_word       = push_word;
    stored_word.abort = push_word.abort | overflow_q;
  end

  // storage rows, one clock gate each
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    assign row_enable[row] = accept & (write_binary_q[3:0] == 4'(row));

    brg_clock_gate u_clock_gate (
      .clk         (wr_clk),
      .enable      (row_enable[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    fifo_word_t row_q;

    always_ff @(posedge row_clk[row]) begin
      row_q <= stored_word;
    end

    assign storage[row] = row_q;
  end

  // read side
  brg_sync #(.WIDTH(5)) u_sync_write_pointer (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

  // one row a cycle, into the head if it is empty after the landing pop, else into next
  assign rows_ready       = write_view_q != read_binary_q;
  assign fetch            = rows_ready & (pop_q | ~next_valid_q);
  assign fetch_to_head    = fetch & (pop_q ? ~next_valid_q : ~head_valid_q);
  assign row_word         = storage[read_binary_q[3:0]];
  assign read_binary_next = read_binary_q + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_view_q  <= '0;
      read_binary_q <= '0;
      read_gray_q   <= '0;
      pop_q         <= 1'b0;
      keep_q        <= 1'b0;
      head_valid_q  <= 1'b0;
      next_valid_q  <= 1'b0;
      count_q       <= '0;
    end else if (rd_clear) begin
      write_view_q  <= '0;
      read_binary_q <= '0;
      read_gray_q   <= '0;
      pop_q         <= 1'b0;
      keep_q        <= 1'b0;
      head_valid_q  <= 1'b0;
      next_valid_q  <= 1'b0;
      count_q       <= '0;
    end else begin
      write_view_q <= gray_to_binary(write_gray_synced);
      pop_q        <= pop;
      keep_q       <= keep;
      if (pop_q) begin
        head_valid_q <= next_valid_q | fetch;
        next_valid_q <= next_valid_q & fetch;
      end else begin
        head_valid_q <= head_valid_q | fetch;
        next_valid_q <= next_valid_q | (head_valid_q & fetch);
      end
      // one cycle behind the view, as are the head and next that were loaded from it
      count_q <= write_view_q - read_binary_q + 5'(head_valid_q) + 5'(next_valid_q) - 5'(pop_q);
      if (fetch) begin
        read_binary_q <= read_binary_next;
        read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // output registers, loaded from the row that the read pointer names
  always_ff @(posedge rd_clk) begin
    if (pop_q & next_valid_q) begin
      head_q <= next_q;
    end else if (fetch_to_head) begin
      head_q <= row_word;
    end
    if (fetch & ~fetch_to_head) begin
      next_q <= row_word;
    end
  end

  // kept pixel, taken from the head in which its pop lands
  always_ff @(posedge rd_clk) begin
    if (keep_q) begin
      pixel_q <= head_q.pixel;
    end
  end

  // effective head while a pop is in flight
  // the count is compared before the pop select, which keeps a decrement off the path to the deskew
  assign effective_head  = pop_q ? next_q : head_q;
  assign effective_valid = pop_q ? next_valid_q : head_valid_q;
  assign holds_twelve    = pop_q ? (count_q > SPREAD_WORDS) : (count_q >= SPREAD_WORDS);

  always_comb begin
    status.holds_twelve = holds_twelve;
    status.valid        = effective_valid;
    status.epoch        = effective_head.epoch;
    status.frame_end    = effective_head.frame_end;
    status.frame_start  = effective_head.frame_start;
    status.abort        = effective_head.abort;
    status.last         = effective_head.last;
    status.first        = effective_head.first;
  end

  assign pixel = pixel_q;

endmodule
