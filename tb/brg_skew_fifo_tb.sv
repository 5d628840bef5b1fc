`timescale 1ns/1ps

module brg_skew_fifo_tb;
  import brg_pkg::*;

  localparam int WORDS = 4096;
  localparam int WORDS_HELD = 18;
  localparam int OUTSTANDING_LIMIT = 10;
  localparam int ERROR_LIMIT = 20;
  localparam real SKEW = 1.0;

  real rd_period;
  real wr_period;

  logic wr_clk;
  logic wr_rst_n;
  logic push;
  fifo_word_t push_word;
  logic rd_clk;
  logic rd_rst_n;
  logic pop;
  logic keep;
  logic [TAG_BITS-1:0] expected_tag;
  lane_status_t status;
  logic [11:0] pixel;

  brg_skew_fifo dut (
    .wr_clk       (wr_clk),
    .wr_rst_n     (wr_rst_n),
    .wr_clear     (1'b0),
    .push         (push),
    .push_word    (push_word),
    .rd_clk       (rd_clk),
    .rd_rst_n     (rd_rst_n),
    .rd_clear     (1'b0),
    .pop          (pop),
    .keep         (keep),
    .expected_tag (expected_tag),
    .status       (status),
    .pixel        (pixel),
    .scan_en      (1'b0)
  );

  // run control

  string test_name;
  int error_count;
  logic [31:0] random_state;
  longint rd_cycle;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed in %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL %s at %0.3f ns (read cycle %0d): %s", test_name, $realtime, rd_cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  initial begin : watchdog
    #(2.0e6);
    fail("watchdog");
    finish_run();
  end

  // clocks

  real rd_phase;
  real wr_phase;

  initial begin : read_clock
    rd_clk = 1'b0;
    #(0.001);
    #(rd_phase);
    forever begin
      #(rd_period / 2.0);
      rd_clk = ~rd_clk;
    end
  end

  initial begin : write_clock
    wr_clk = 1'b0;
    #(0.001);
    #(wr_phase);
    forever begin
      #(wr_period / 2.0);
      wr_clk = ~wr_clk;
    end
  end

  // words, each with its sequence number as the pixel

  function automatic fifo_word_t word_of(input int number);
    fifo_word_t word;
    word.pixel = 12'(number);
    word.first = number % 7 == 0;
    word.last = number % 7 == 6;
    word.abort = number % 31 == 13;
    word.frame_start = number % 23 == 0;
    word.frame_end = number % 29 == 5;
    word.epoch = number[3];
    word.tag = TAG_BITS'(number / 7);
    return word;
  endfunction

  // write side

  bit pushing;
  int push_percent;
  int pushed;
  int dropped_from;
  int dropped_to;
  int popped;

  always @(posedge wr_clk) begin
    #(SKEW);
    push = 1'b0;
    if (pushing && pushed < WORDS && random_below(100) < push_percent &&
        (test_name != "random" || pushed - popped < OUTSTANDING_LIMIT)) begin
      push = 1'b1;
      push_word = word_of(pushed);
      pushed++;
    end
  end

  // the words the FIFO must deliver, in order; a push into a full FIFO marks the next accepted word
  function automatic bit accepted(input int number);
    return number < dropped_from || number >= dropped_to;
  endfunction

  function automatic fifo_word_t expected_word(input int number);
    fifo_word_t word;
    word = word_of(number);
    if (dropped_to > dropped_from && number == dropped_to) begin
      word.abort = 1'b1;
    end
    return word;
  endfunction

  function automatic int following(input int number);
    int next;
    next = number + 1;
    while (!accepted(next)) begin
      next++;
    end
    return next;
  endfunction

  // read side: pop decisions, and the count, effective head and kept pixel checked every cycle

  bit popping;
  bit pop_every_cycle;
  int pop_percent;
  int head_number;
  int popped_valid_run;
  logic pop_in_flight;
  logic [4:0] view_before;
  logic [11:0] kept_pixel [2];
  logic [1:0] kept_pending;
  int kept_numbers [2];

  // returns whether the FIFO holds 12 words or more without the pop in flight
  function automatic logic check_count();
    logic [4:0] expected;
    expected = view_before - dut.read_binary_q + 5'(dut.head_valid_q) + 5'(dut.next_valid_q);
    if (dut.count_q !== expected) begin
      fail($sformatf("count %0d, expected %0d (view %0d in the previous cycle, read pointer %0d, head %0d, next %0d)",
                     dut.count_q, expected, view_before, dut.read_binary_q, dut.head_valid_q, dut.next_valid_q));
    end
    return (expected - 5'(pop_in_flight)) >= 5'd12;
  endfunction

  // the status compares the head's tag with the expected tag of the previous cycle
  function automatic void check_head(input logic twelve);
    fifo_word_t word;
    head_flags_t expected;
    logic ahead;
    word = expected_word(head_number);
    expected = '0;
    if (status.flags.valid === 1'b1) begin
      expected.valid         = 1'b1;
      expected.current       = word.first && word.tag == expected_tag;
      // behind: the tag is 1 to 8 lines before the expected one
      expected.behind        = word.first && TAG_BITS'(expected_tag - word.tag) inside {[1:8]};
      expected.spread        = word.first && !expected.behind && twelve;
      expected.stray         = !word.first && !word.frame_end;
      expected.stale_end     = word.frame_end && twelve;
      expected.current_start = expected.current && word.frame_start;
      ahead                  = word.first && !expected.current && !expected.behind;
      expected.drop_cause    = ahead || expected.spread || (expected.current && word.abort);
    end
    if (status.flags !== expected) begin
      fail($sformatf("head flags %b (valid current behind drop_cause spread stray stale_end current_start), expected %b for word %0d (first %b, frame end %b, abort %b, frame start %b, tag %0d) with expected tag %0d and 12-word bit %b",
                     status.flags, expected, head_number, word.first, word.frame_end, word.abort, word.frame_start,
                     word.tag, expected_tag, twelve));
    end
    if (status.flags.valid !== 1'b1) begin
      return;
    end
    if ({status.last, status.abort, status.frame_end, status.epoch} !==
        {word.last, word.abort, word.frame_end, word.epoch}) begin
      fail($sformatf("effective head markers %b%b%b%b, expected those of word %0d (%b%b%b%b)",
                     status.last, status.abort, status.frame_end, status.epoch,
                     head_number, word.last, word.abort, word.frame_end, word.epoch));
    end
  endfunction

  always @(posedge rd_clk) begin
    #(SKEW);
    rd_cycle++;
    if (rd_rst_n) begin
      check_head(check_count());

      // kept pixels leave two cycles after their decision
      if (kept_pending[1] && pixel !== kept_pixel[1]) begin
        fail($sformatf("kept pixel %03h, expected %03h of word %0d", pixel, kept_pixel[1], kept_numbers[1]));
      end
      kept_pending[1] = kept_pending[0];
      kept_pixel[1] = kept_pixel[0];
      kept_numbers[1] = kept_numbers[0];
      kept_pending[0] = 1'b0;

      pop = 1'b0;
      keep = 1'b0;
      if (popping && status.flags.valid && (pop_every_cycle || random_below(100) < pop_percent)) begin
        pop = 1'b1;
        keep = pop_every_cycle || random_below(4) != 0;
        kept_pending[0] = keep;
        kept_pixel[0] = expected_word(head_number).pixel;
        kept_numbers[0] = head_number;
        head_number = following(head_number);
        popped++;
      end
      popped_valid_run = pop ? popped_valid_run + 1 : 0;
      pop_in_flight = pop;
      if (random_below(4) == 0) begin
        expected_tag = TAG_BITS'(random_below(1 << TAG_BITS));
      end
    end
    view_before = dut.write_view_q;
  end

  task automatic wait_read_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge rd_clk);
    end
    #(SKEW + 0.5);
  endtask

  task automatic reset_both();
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #(3.0 * wr_period);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    wait_read_cycles(2);
  endtask

  // random pushes and pops, never more than ten words apart, so that no push finds the FIFO full
  task automatic test_random();
    push_percent = 60 + random_below(40);
    pop_percent = 30 + random_below(70);
    pushing = 1'b1;
    popping = 1'b1;
    while (pushed < WORDS) begin
      wait_read_cycles(1);
      if (random_below(500) == 0) begin
        pop_percent = 10 + random_below(90);
        push_percent = 40 + random_below(60);
      end
    end
    push_percent = 100;
    pop_percent = 100;
    wait_read_cycles(100);
    if (popped != pushed) begin
      fail($sformatf("%0d words pushed, %0d popped", pushed, popped));
    end
  endtask

  // 18 words held, a push into the full FIFO dropped, then a pop in every cycle until it is empty,
  // then a push every write cycle, each word popped as soon as it is seen
  task automatic test_full();
    int longest_run;
    push_percent = 100;
    pushing = 1'b1;
    while (pushed < WORDS_HELD) begin
      wait_read_cycles(1);
    end
    pushing = 1'b0;
    wait_read_cycles(16);
    if (dut.count_q !== 5'(WORDS_HELD)) begin
      fail($sformatf("count %0d with %0d words held", dut.count_q, WORDS_HELD));
    end

    dropped_from = WORDS_HELD;
    dropped_to = WORDS_HELD + 1;
    pushing = 1'b1;
    while (pushed < dropped_to) begin
      wait_read_cycles(1);
    end
    pushing = 1'b0;
    wait_read_cycles(8);

    pop_every_cycle = 1'b1;
    popping = 1'b1;
    longest_run = 0;
    repeat (3 * WORDS_HELD) begin
      wait_read_cycles(1);
      longest_run = popped_valid_run > longest_run ? popped_valid_run : longest_run;
    end
    if (popped != WORDS_HELD || longest_run != WORDS_HELD) begin
      fail($sformatf("%0d of the %0d held words popped, in runs of at most %0d cycles, expected one pop every cycle",
                     popped, WORDS_HELD, longest_run));
    end
    if (status.flags.valid !== 1'b0 || dut.count_q !== 5'd0) begin
      fail($sformatf("valid %b and count %0d after every held word was popped", status.flags.valid, dut.count_q));
    end

    pushing = 1'b1;
    while (pushed < 600) begin
      wait_read_cycles(1);
    end
    pushing = 1'b0;
    wait_read_cycles(40);
    if (head_number != pushed) begin
      fail($sformatf("%0d words pushed, the next word to pop is %0d", pushed, head_number));
    end
  endtask

  initial begin : main
    int seed;
    error_count = 0;
    rd_cycle = 0;
    rd_period = 12.8;
    wr_period = 20.83;
    void'($value$plusargs("period_ns=%f", rd_period));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ seed;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 33 + test_name[i];
    end
    rd_phase = random_below(12000) / 1000.0;
    wr_phase = random_below(20000) / 1000.0;

    push = 1'b0;
    push_word = '0;
    pop = 1'b0;
    keep = 1'b0;
    expected_tag = '0;
    pushing = 1'b0;
    popping = 1'b0;
    pop_every_cycle = 1'b0;
    pushed = 0;
    popped = 0;
    head_number = 0;
    dropped_from = 0;
    dropped_to = 0;
    pop_in_flight = 1'b0;
    view_before = '0;
    kept_pending = '0;
    popped_valid_run = 0;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #(5.0 + random_below(40000) / 1000.0);
    reset_both();

    case (test_name)
      "random": test_random();
      "full": test_full();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d words pushed, %0d popped, seed %0d", test_name, pushed, popped, seed);
    finish_run();
  end

endmodule
