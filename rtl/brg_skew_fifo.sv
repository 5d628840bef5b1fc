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
  input  logic [TAG_BITS-1:0] expected_tag,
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
  logic             head_valid_d;
  logic             next_valid_d;
  logic [4:0]       count_d;
  fifo_word_t       head_d;
  fifo_word_t       next_d;
  logic             twelve_if_popped;
  logic             twelve_if_held;
  logic             first_if_popped;
  logic             first_if_held;
  logic             current_match_if_popped;
  logic             current_match_if_held;
  logic             behind_match_if_popped;
  logic             behind_match_if_held;
  logic [TAG_BITS-1:0] previous_tag;
  logic [TAG_BITS-1:0] behind_distance_if_popped;
  logic [TAG_BITS-1:0] behind_distance_if_held;
  lane_status_t     status_if_popped;
  lane_status_t     status_if_held;
  (* keep *) head_flags_t flags_if_popped;
  (* keep *) head_flags_t flags_if_held;
  lane_status_t     status_q;
  head_flags_t      flags_q;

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

  // output registers and count for the next cycle
  always_comb begin
    if (pop_q) begin
      head_valid_d = next_valid_q | fetch;
      next_valid_d = next_valid_q & fetch;
    end else begin
      head_valid_d = head_valid_q | fetch;
      next_valid_d = next_valid_q | (head_valid_q & fetch);
    end
    if (pop_q & next_valid_q) begin
      head_d = next_q;
    end else if (fetch_to_head) begin
      head_d = row_word;
    end else begin
      head_d = head_q;
    end
    if (fetch & ~fetch_to_head) begin
      next_d = row_word;
    end else begin
      next_d = next_q;
    end
  end

  // one cycle behind the view, as are the head and next that were loaded from it
  assign count_d = write_view_q - read_binary_q + 5'(head_valid_q) + 5'(next_valid_q) - 5'(pop_q);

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
      head_valid_q <= head_valid_d;
      next_valid_q <= next_valid_d;
      count_q      <= count_d;
      if (fetch) begin
        read_binary_q <= read_binary_next;
        read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // output registers, loaded from the row that the read pointer names
  always_ff @(posedge rd_clk) begin
    head_q <= head_d;
    next_q <= next_d;
  end

  // kept pixel, taken from the head in which its pop lands
  always_ff @(posedge rd_clk) begin
    if (keep_q) begin
      pixel_q <= head_q.pixel;
    end
  end

  // effective status of the next cycle, with and without the pop that lands then
  // the count and the tag are compared before the pop select, which keeps both off the path to the deskew
  // a head is behind when its tag is 1 to 8 lines before the expected one
  assign previous_tag     = expected_tag - TAG_BITS'(1);
  assign behind_distance_if_popped = previous_tag - next_d.tag;
  assign behind_distance_if_held   = previous_tag - head_d.tag;
  assign twelve_if_popped = count_d > SPREAD_WORDS;
  assign twelve_if_held   = count_d >= SPREAD_WORDS;

  // The flags are formed from the tag matches and not from each other, so no flag waits for another.
  // A drop cause is a head ahead, a first word not behind in a FIFO that holds 12 words, or a current
  // head with abort, which for a current head is the 12-word bit or abort and otherwise any tag but behind.
  always_comb begin
    first_if_popped                      = next_valid_d & next_d.first;
    current_match_if_popped              = next_d.tag == expected_tag;
    behind_match_if_popped               = ~behind_distance_if_popped[TAG_BITS-1];
    status_if_popped.flags.valid         = next_valid_d;
    status_if_popped.flags.current       = first_if_popped & current_match_if_popped;
    status_if_popped.flags.behind        = first_if_popped & behind_match_if_popped;
    status_if_popped.flags.drop_cause    = first_if_popped & (current_match_if_popped ? twelve_if_popped | next_d.abort : ~behind_match_if_popped);
    status_if_popped.flags.spread        = first_if_popped & ~behind_match_if_popped & twelve_if_popped;
    status_if_popped.flags.stray         = next_valid_d & ~next_d.first & ~next_d.frame_end;
    status_if_popped.flags.stale_end     = next_valid_d & next_d.frame_end & twelve_if_popped;
    status_if_popped.flags.current_start = first_if_popped & current_match_if_popped & next_d.frame_start;
    status_if_popped.epoch               = next_d.epoch;
    status_if_popped.frame_end           = next_d.frame_end;
    status_if_popped.abort               = next_d.abort;
    status_if_popped.last                = next_d.last;
    first_if_held                        = head_valid_d & head_d.first;
    current_match_if_held                = head_d.tag == expected_tag;
    behind_match_if_held                 = ~behind_distance_if_held[TAG_BITS-1];
    status_if_held.flags.valid           = head_valid_d;
    status_if_held.flags.current         = first_if_held & current_match_if_held;
    status_if_held.flags.behind          = first_if_held & behind_match_if_held;
    status_if_held.flags.drop_cause      = first_if_held & (current_match_if_held ? twelve_if_held | head_d.abort : ~behind_match_if_held);
    status_if_held.flags.spread          = first_if_held & ~behind_match_if_held & twelve_if_held;
    status_if_held.flags.stray           = head_valid_d & ~head_d.first & ~head_d.frame_end;
    status_if_held.flags.stale_end       = head_valid_d & head_d.frame_end & twelve_if_held;
    status_if_held.flags.current_start   = first_if_held & current_match_if_held & head_d.frame_start;
    status_if_held.epoch                 = head_d.epoch;
    status_if_held.frame_end             = head_d.frame_end;
    status_if_held.abort                 = head_d.abort;
    status_if_held.last                  = head_d.last;
  end

  // Synthesis merged both comparisons with the select and put the late pop
  // six gates before the register (run r17), so the candidate flags are kept.
  assign flags_if_popped = status_if_popped.flags;
  assign flags_if_held   = status_if_held.flags;

  // the incoming pop is the last select, so the deskew sees registers and no head select
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      flags_q <= '0;
    end else if (rd_clear) begin
      flags_q <= '0;
    end else if (pop) begin
      flags_q <= flags_if_popped;
    end else begin
      flags_q <= flags_if_held;
    end
  end

  // markers are neither reset nor cleared, like the head that they follow
  always_ff @(posedge rd_clk) begin
    if (pop) begin
      status_q <= status_if_popped;
    end else begin
      status_q <= status_if_held;
    end
  end

  always_comb begin
    status       = status_q;
    status.flags = flags_q;
  end

  assign pixel = pixel_q;

endmodule
