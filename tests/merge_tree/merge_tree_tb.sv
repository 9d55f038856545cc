`timescale 1ns/1ps
module merge_tree_tb;
  import p2l_pkg::*;

  localparam int RING = 16;                  // segments between the victim port and the tree output
  localparam int STALL_LIMIT = 4000;         // cycles without an output word before the run is abandoned
  localparam int MAX_REPORTED = 20;

  // KEY PATTERNS
  localparam int ORDERED = 0;
  localparam int REVERSED = 1;
  localparam int EQUAL = 2;
  localparam int SMALLEST = 3;
  localparam int RANDOM = 4;
  localparam int PATTERNS = 5;

  // SETTINGS
  string pattern_name;
  int    pattern_fixed;                      // -1 for a new pattern every segment
  int    segments;
  int    warmup;
  int    stall_percent;
  int    delay_limit;                        // 0 leaves the delay unbounded
  longint unsigned seed;

  initial begin
    pattern_name = "random";
    segments = 2000;
    warmup = 8;
    stall_percent = 0;
    delay_limit = 0;
    seed = 1;
    void'($value$plusargs("pattern=%s", pattern_name));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("delay_limit=%d", delay_limit));
    void'($value$plusargs("seed=%d", seed));
    case (pattern_name)
      "ordered":  pattern_fixed = ORDERED;
      "reversed": pattern_fixed = REVERSED;
      "equal":    pattern_fixed = EQUAL;
      "smallest": pattern_fixed = SMALLEST;
      "random":   pattern_fixed = RANDOM;
      "mixed":    pattern_fixed = -1;
      default: begin
        $display("FAIL %s setup: unknown pattern", pattern_name);
        $fatal(1, "unknown pattern %s", pattern_name);
      end
    endcase
  end

  // CLOCK AND RESET
  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DESIGN
  logic             fb_vic_valid;
  logic             fb_vic_ready;
  logic             fb_vic_head;
  logic [127:0]     fb_vic_data;
  logic [1:0]       run_read_enable;
  logic [1:0][6:0]  run_read_address;
  logic [1:0][63:0] run_read_data;
  logic [1:0]       run_start;
  logic [1:0][7:0]  run_count;
  logic [1:0][24:0] run_segment;
  logic [1:0][7:0]  run_written;
  logic [1:0][15:0] run_read;
  logic [1:0]       run_open;
  logic [1:0][3:0]  run_place;
  logic [1:0]       count_victim;
  logic             count_crc_error;
  logic             count_bad_frame;
  logic             out_valid;
  logic             out_ready;
  logic [63:0]      out_word;
  logic             out_parity;
  logic [24:0]      out_segment;
  logic [7:0]       out_count;
  logic             out_first;
  logic             out_last;

  p2l_sorter #(
    .SORT_LANES (8)
  ) u_sorter (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .fb_vic_valid     (fb_vic_valid),
    .fb_vic_ready     (fb_vic_ready),
    .fb_vic_head      (fb_vic_head),
    .fb_vic_data      (fb_vic_data),
    .enable           (1'b1),
    .run_read_enable  (run_read_enable),
    .run_read_address (run_read_address),
    .run_read_data    (run_read_data),
    .run_start        (run_start),
    .run_count        (run_count),
    .run_segment      (run_segment),
    .run_written      (run_written),
    .run_place         (run_place),
    .run_open         (run_open),
    .run_read         (run_read),
    .count_victim     (count_victim),
    .count_crc_error  (count_crc_error),
    .count_bad_frame  (count_bad_frame)
  );

  p2l_merge #(
    .SORT_LANES (8)
  ) u_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .run_read_enable  (run_read_enable),
    .run_read_address (run_read_address),
    .run_read_data    (run_read_data),
    .run_start        (run_start),
    .run_count        (run_count),
    .run_segment      (run_segment),
    .run_written      (run_written),
    .run_place         (run_place),
    .run_open         (run_open),
    .run_read         (run_read),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_word         (out_word),
    .out_parity       (out_parity),
    .out_segment      (out_segment),
    .out_count        (out_count),
    .out_first        (out_first),
    .out_last         (out_last)
  );

  // RANDOM NUMBERS
  // A xorshift generator of our own keeps the stimulus the same in every simulator.
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic logic [63:0] random_below(input logic [63:0] bound);
    return next_random() % bound;
  endfunction

  // SEGMENT STORE
  logic [63:0] record [RING][128];           // as sent on fb_vic
  logic [63:0] expected [RING][128];         // run-buffer words in key order
  logic [24:0] segment_number [RING];
  int          previous_pattern;
  int          previous_group;
  logic [24:0] segment_base;

  function automatic logic [63:0] make_record(input logic [39:0] lba);
    logic [15:0] sequence_number;
    sequence_number = 16'(next_random());
    return {crc8({sequence_number, lba}), sequence_number, lba};
  endfunction

  task automatic build_segment(input int index);
    int              slot_ring;
    int              pattern;
    int              group;
    logic [39:0]     lba;
    logic [39:0]     lbas [128];
    logic [110:0]    keyed [$];

    slot_ring = index % RING;
    if (pattern_fixed >= 0) begin
      pattern = pattern_fixed;
    end else begin
      pattern = int'(random_below(PATTERNS - 1));
      if (index > 0 && pattern >= previous_pattern) begin
        pattern++;
      end
    end
    previous_pattern = pattern;

    case (pattern)
      ORDERED: begin
        lba = 40'(random_below(64'h1_0000_0000));
        for (int s = 0; s < 128; s++) begin
          lbas[s] = lba;
          lba = lba + 40'(1 + random_below(4096));
        end
      end
      REVERSED: begin
        lba = 40'hff_ffff_ffff - 40'(random_below(64'h1_0000_0000));
        for (int s = 0; s < 128; s++) begin
          lbas[s] = lba;
          lba = lba - 40'(1 + random_below(4096));
        end
      end
      EQUAL: begin
        lba = 40'(next_random());
        for (int s = 0; s < 128; s++) begin
          lbas[s] = lba;
        end
      end
      SMALLEST: begin
        group = int'(random_below(15));
        if (index > 0 && group >= previous_group) begin
          group++;
        end
        previous_group = group;
        for (int s = 0; s < 128; s++) begin
          if (s / 8 == group) begin
            lbas[s] = 40'(random_below(64'h1_0000));
          end else begin
            lbas[s] = 40'h1_0000 + 40'(random_below(64'hff_ffff_0000));
          end
        end
      end
      // one record in eight repeats an earlier LBA of the segment, as a rewritten block does
      default: begin
        for (int s = 0; s < 128; s++) begin
          lbas[s] = 40'(next_random());
          if (s > 0 && random_below(8) == 0) begin
            lbas[s] = lbas[int'(random_below(64'(s)))];
          end
        end
      end
    endcase

    // reference words in key order
    for (int s = 0; s < 128; s++) begin
      logic [63:0] word;
      record[slot_ring][s] = make_record(lbas[s]);
      word = {1'b1, 7'(s), record[slot_ring][s][55:0]};
      keyed.push_back({word[39:0], word[62:56], word});
    end
    keyed.sort();
    for (int i = 0; i < 128; i++) begin
      expected[slot_ring][i] = keyed[i][63:0];
    end

    segment_number[slot_ring] = segment_base + 25'(index);
    segment_kind[index] = pattern;
  endtask

  // TIMING RECORD
  int header_cycle [];
  int start_cycle [];
  int first_cycle [];
  int last_cycle [];
  int start_buffer [];
  int segment_kind [];

  function automatic string kind_name(input int index);
    string names [PATTERNS] = '{"ordered", "reversed", "equal", "smallest", "random"};
    return names[segment_kind[index]];
  endfunction

  // RUN STATE
  int   cycle;
  int   send_segment;                        // segment on the victim port
  int   send_beat;                           // 0 for the header, then data beats 1 to 64
  int   starts_seen;
  int   check_segment;                       // segment expected at the output
  int   check_word;
  int   words_seen;
  int   last_word_cycle;
  int   errors;
  int   frame_errors;
  int   victims_counted;
  logic finished;

  task automatic report_error(input string text);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [127:0] victim_beat(input int index, input int beat);
    int slot_ring;
    slot_ring = index % RING;
    if (beat == 0) begin
      return {88'd0, 8'd128, 7'd0, segment_number[slot_ring]};
    end
    return {record[slot_ring][2 * beat - 1], record[slot_ring][2 * beat - 2]};
  endfunction

  // STIMULUS AND CHECKS
  // Inputs change and outputs are sampled on the falling edge, so a handshake seen here completes on the
  // next rising edge.
  initial begin
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(next_random());
    segment_base = 25'(next_random());
    header_cycle = new[segments];
    start_cycle = new[segments];
    first_cycle = new[segments];
    last_cycle = new[segments];
    start_buffer = new[segments];
    segment_kind = new[segments];
    cycle = 0;
    send_segment = 0;
    send_beat = 0;
    starts_seen = 0;
    check_segment = 0;
    check_word = 0;
    words_seen = 0;
    last_word_cycle = 0;
    errors = 0;
    frame_errors = 0;
    victims_counted = 0;
    finished = 1'b0;
    previous_pattern = 0;
    previous_group = 0;

    rst = 1'b1;
    fb_vic_valid = 1'b0;
    fb_vic_head = 1'b0;
    fb_vic_data = '0;
    out_ready = 1'b0;
    build_segment(0);
    repeat (8) @(negedge clk);
    rst = 1'b0;

    while (!finished) begin
      // victim port
      fb_vic_valid = send_segment < segments;
      fb_vic_head = send_beat == 0;
      fb_vic_data = fb_vic_valid ? victim_beat(send_segment, send_beat) : '0;
      out_ready = stall_percent == 0 || int'(random_below(100)) >= stall_percent;

      if (fb_vic_valid && fb_vic_ready) begin
        if (send_beat == 0) begin
          header_cycle[send_segment] = cycle;
        end
        if (send_beat == 64) begin
          send_beat = 0;
          send_segment++;
          if (send_segment < segments) begin
            if (send_segment - check_segment >= RING) begin
              report_error($sformatf("victim port runs %0d segments ahead of the output", RING));
              finished = 1'b1;
            end
            build_segment(send_segment);
          end
        end else begin
          send_beat++;
        end
      end

      // sorter events
      if (count_bad_frame) begin
        frame_errors++;
      end
      if (count_crc_error) begin
        frame_errors++;
      end
      victims_counted += int'(count_victim);

      if (run_start != 2'b00) begin
        if (run_start == 2'b11) begin
          report_error("run_start on both buffers");
        end else if (starts_seen < segments) begin
          start_cycle[starts_seen] = cycle;
          start_buffer[starts_seen] = run_start[1] ? 1 : 0;
          if (starts_seen > 0 && start_buffer[starts_seen] == start_buffer[starts_seen - 1]) begin
            report_error($sformatf("segment %0d opens the buffer of the previous segment", starts_seen));
          end
        end else begin
          report_error("run_start after the last segment");
        end
        starts_seen++;
      end

      // merge output
      if (out_valid && out_ready) begin
        words_seen++;
        last_word_cycle = cycle;
        if (check_segment >= segments || check_segment >= send_segment + 1 || check_segment >= starts_seen) begin
          report_error($sformatf("word %016h with no segment left to send", out_word));
        end else begin
          int slot_ring;
          logic [63:0] want;
          slot_ring = check_segment % RING;
          want = expected[slot_ring][check_word];
          if (out_word !== want) begin
            report_error($sformatf("segment %0d (%s) word %0d is %016h, expected %016h", check_segment,
                                   kind_name(check_segment), check_word, out_word, want));
          end
          if (out_segment !== segment_number[slot_ring]) begin
            report_error($sformatf("segment %0d word %0d carries segment number %0h, expected %0h", check_segment,
                                   check_word, out_segment, segment_number[slot_ring]));
          end
          if (out_count !== 8'd128) begin
            report_error($sformatf("segment %0d word %0d carries count %0d", check_segment, check_word, out_count));
          end
          if (out_parity !== 1'(start_buffer[check_segment])) begin
            report_error($sformatf("segment %0d word %0d carries parity %0d, buffer %0d", check_segment, check_word,
                                   out_parity, start_buffer[check_segment]));
          end
          if (out_first !== (check_word == 0) || out_last !== (check_word == 127)) begin
            report_error($sformatf("segment %0d word %0d has first %0d last %0d", check_segment, check_word,
                                   out_first, out_last));
          end
          if (check_word == 0) begin
            first_cycle[check_segment] = cycle;
          end
          if (check_word == 127) begin
            last_cycle[check_segment] = cycle;
            check_segment++;
            check_word = 0;
            if (check_segment == segments) begin
              finished = 1'b1;
            end
          end else begin
            check_word++;
          end
        end
      end

      if (cycle - last_word_cycle > STALL_LIMIT) begin
        report_error($sformatf("no output word for %0d cycles, %0d of %0d segments out", STALL_LIMIT, check_segment,
                               segments));
        finished = 1'b1;
      end

      @(negedge clk);
      cycle++;
    end

    // a few more cycles for stray words past the last segment
    repeat (200) begin
      out_ready = 1'b1;
      fb_vic_valid = 1'b0;
      if (out_valid) begin
        report_error($sformatf("word %016h after the last segment", out_word));
      end
      @(negedge clk);
      cycle++;
    end

    summarize();
    $finish;
  end

  // RESULTS
  task automatic summarize();
    int failures;
    int period_low;
    int period_high;
    int period_bad;
    int periods_off;
    int span_bad;
    int delay_low;
    int delay_high;
    int delay_change;
    int delay_steps;
    int header_low;
    int header_high;
    int complete;
    string name;
    int milestone [10] = '{0, 1, 2, 8, 30, 100, 300, 1000, 2000, 3000};

    name = stall_percent > 0 ? $sformatf("%s/stall%0d", pattern_name, stall_percent) : pattern_name;
    complete = check_segment;
    failures = 0;

    if (frame_errors != 0) begin
      report_error($sformatf("the sorter counted %0d bad frames or CRC errors", frame_errors));
    end
    if (complete == segments && victims_counted != 128 * segments) begin
      report_error($sformatf("the sorter counted %0d victim records, expected %0d", victims_counted, 128 * segments));
    end

    // order and content
    if (errors == 0 && complete == segments) begin
      $display("PASS %s order: %0d segments, %0d words in key order with segment, count, flags and parity", name,
               segments, words_seen);
    end else begin
      $display("FAIL %s order: %0d errors, %0d of %0d segments out", name, errors, complete, segments);
      failures++;
    end

    if (stall_percent > 0) begin
      $display("FIGURE %s segments=%0d words=%0d cycles=%0d", name, complete, words_seen, cycle);
      finish_run(failures);
      return;
    end

    if (complete < warmup + 2) begin
      $display("FAIL %s rate: too few segments out to measure", name);
      $display("FAIL %s delay: too few segments out to measure", name);
      $display("MERGE FAIL");
      $fatal(1, "run ended early");
    end

    // segment cycles, first word to the next first word, and no gap inside a segment
    period_low = 1 << 30;
    period_high = 0;
    period_bad = -1;
    periods_off = 0;
    span_bad = -1;
    for (int k = warmup; k < complete; k++) begin
      if (k + 1 < complete) begin
        int period;
        period = first_cycle[k + 1] - first_cycle[k];
        period_low = period < period_low ? period : period_low;
        period_high = period > period_high ? period : period_high;
        if (period != 128) begin
          periods_off++;
          if (period_bad < 0) begin
            period_bad = k;
          end
        end
      end
      if (last_cycle[k] - first_cycle[k] != 127 && span_bad < 0) begin
        span_bad = k;
      end
    end
    if (period_bad < 0 && span_bad < 0) begin
      $display("PASS %s rate: every segment from %0d on takes 128 cycles", name, warmup);
    end else begin
      if (period_bad >= 0) begin
        $display("ERROR segment %0d (%s): %0d cycles to the first word of segment %0d (%s)", period_bad,
                 kind_name(period_bad), first_cycle[period_bad + 1] - first_cycle[period_bad], period_bad + 1,
                 kind_name(period_bad + 1));
      end
      if (span_bad >= 0) begin
        $display("ERROR segment %0d (%s): words spread over %0d cycles", span_bad, kind_name(span_bad),
                 last_cycle[span_bad] - first_cycle[span_bad] + 1);
      end
      $display("FAIL %s rate: segment cycles %0d to %0d from segment %0d on, %0d segments off 128", name, period_low,
               period_high, warmup, periods_off);
      failures++;
    end

    // start-up delay, run_start pulse of the segment to its first output word
    delay_low = 1 << 30;
    delay_high = 0;
    delay_change = -1;
    delay_steps = 0;
    header_low = 1 << 30;
    header_high = 0;
    for (int k = warmup; k < complete; k++) begin
      int delay;
      int header_delay;
      delay = first_cycle[k] - start_cycle[k];
      header_delay = first_cycle[k] - header_cycle[k];
      delay_low = delay < delay_low ? delay : delay_low;
      delay_high = delay > delay_high ? delay : delay_high;
      header_low = header_delay < header_low ? header_delay : header_low;
      header_high = header_delay > header_high ? header_delay : header_high;
      if (k > warmup && delay != first_cycle[k - 1] - start_cycle[k - 1]) begin
        if (delay_change < 0) begin
          $display("ERROR segment %0d (%s): delay %0d, segment %0d (%s) had %0d", k, kind_name(k), delay, k - 1,
                   kind_name(k - 1), first_cycle[k - 1] - start_cycle[k - 1]);
        end
        delay_change = k;
        delay_steps++;
      end
    end
    if (delay_low == delay_high && (delay_limit == 0 || delay_high <= delay_limit)) begin
      $display("PASS %s delay: %0d cycles from run_start to the first word for every segment from %0d on%s", name,
               delay_low, warmup, delay_limit == 0 ? "" : $sformatf(", limit %0d", delay_limit));
    end else begin
      if (delay_limit != 0 && delay_high > delay_limit) begin
        $display("ERROR delay reaches %0d cycles, limit %0d", delay_high, delay_limit);
      end
      $display("FAIL %s delay: %0d to %0d cycles from run_start to the first word, %s", name, delay_low, delay_high,
               delay_change < 0 ? "constant" : $sformatf("last change at segment %0d", delay_change));
      failures++;
    end

    $display("FIGURE %s delay_first=%0d delay_min=%0d delay_max=%0d delay_last=%0d changes=%0d last_change=%0d",
             name, first_cycle[0] - start_cycle[0], delay_low, delay_high,
             first_cycle[complete - 1] - start_cycle[complete - 1], delay_steps, delay_change);
    $write("FIGURE %s delay_by_segment", name);
    foreach (milestone[i]) begin
      if (milestone[i] < complete) begin
        $write(" %0d:%0d", milestone[i], first_cycle[milestone[i]] - start_cycle[milestone[i]]);
      end
    end
    $write("\n");
    $display("FIGURE %s segment_cycles_min=%0d segment_cycles_max=%0d header_delay_min=%0d header_delay_max=%0d", name,
             period_low, period_high, header_low, header_high);
    finish_run(failures);
  endtask

  task automatic finish_run(input int failures);
    if (failures == 0) begin
      $display("MERGE PASS");
    end else begin
      $display("MERGE FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  endtask

endmodule
