`timescale 1ns/1ps
module merge_tree_tb;
  import p2l_pkg::*;

  localparam int RING = 32;                  // segments between the victim port and the tree output
  localparam int FULL_AHEAD = 16;            // limit of that distance with full segments
  localparam int STALL_LIMIT = 4000;         // cycles without an output word before the run is abandoned
  localparam int MAX_REPORTED = 20;
  localparam logic [39:0] LBA_ONES = '1;

  // KEY PATTERNS
  localparam int ORDERED = 0;
  localparam int REVERSED = 1;
  localparam int EQUAL = 2;
  localparam int SMALLEST = 3;
  localparam int RANDOM = 4;
  localparam int PATTERNS = 5;

  // RESET POINTS
  localparam int AT_VICTIM = 0;              // victim segment partly taken, the next beat is a header
  localparam int AT_GAP = 1;                 // no segment partly taken or partly out
  localparam int AT_OUTPUT = 2;              // segment partly out
  localparam int AT_STALL = 3;               // output word held by back-pressure
  localparam int AT_RESTART = 4;             // a few cycles after the previous reset
  localparam int AT_VICTIM_REST = 5;         // victim segment partly taken, its other beats still sent
  localparam int POINTS = 6;

  // SETTINGS
  string run_name;
  string pattern_name;
  int    pattern_fixed;                      // -1 for a new pattern every segment
  int    segments;
  int    warmup;
  int    stall_percent;
  int    delay_limit;                        // 0 leaves the delay unbounded
  int    short_counts;                       // 1 draws each record count over 1 to 128
  int    resets;
  longint unsigned seed;

  initial begin
    pattern_name = "random";
    segments = 2000;
    warmup = 8;
    stall_percent = 0;
    delay_limit = 0;
    short_counts = 0;
    resets = 0;
    seed = 1;
    void'($value$plusargs("pattern=%s", pattern_name));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("delay_limit=%d", delay_limit));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    short_counts = $test$plusargs("short") ? 1 : 0;
    run_name = stall_percent > 0 ? $sformatf("%s/stall%0d", pattern_name, stall_percent) : pattern_name;
    void'($value$plusargs("name=%s", run_name));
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
    forever begin
      #0.5 clk = ~clk;
      if (clk) p2l_macro_clock::core_rise = $realtime;
    end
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
  int          record_count [RING];
  logic [63:0] odd_filler [RING];            // upper half of the last beat of an odd count
  int          ones_count [RING];            // records with LBA all ones
  int          ones_padded [RING];           // of those, records in a last group with pads
  int          previous_pattern;
  int          previous_group;
  logic [24:0] segment_base;

  function automatic logic [63:0] make_record(input logic [39:0] lba, input logic bad_crc);
    logic [15:0] sequence_number;
    sequence_number = 16'(next_random());
    return {crc8({sequence_number, lba}) ^ {7'd0, bad_crc}, sequence_number, lba};
  endfunction

  // Short counts favour the edges of a group: 8m+1 leaves seven pads, 8m none
  function automatic int draw_count();
    int edges [14] = '{1, 2, 7, 8, 9, 15, 16, 17, 63, 64, 65, 121, 127, 128};
    case (int'(random_below(4)))
      0: return edges[int'(random_below(14))];
      1: return 8 * int'(random_below(16)) + 1;
      default: return 1 + int'(random_below(128));
    endcase
  endfunction

  // LBA all ones in one segment of four: one record, records of a short last group, several, or all
  task automatic place_ones(inout logic [39:0] lbas [128], input int count);
    int first;
    int slots;
    if (random_below(4) != 0) begin
      return;
    end
    first = count % 8 == 0 ? 0 : count - count % 8;
    case (int'(random_below(4)))
      0: lbas[int'(random_below(64'(count)))] = LBA_ONES;
      1: begin
        slots = 1 + int'(random_below(64'(count - first)));
        for (int k = 0; k < slots; k++) begin
          lbas[first + int'(random_below(64'(count - first)))] = LBA_ONES;
        end
      end
      2: begin
        slots = 2 + int'(random_below(5));
        for (int k = 0; k < slots; k++) begin
          lbas[int'(random_below(64'(count)))] = LBA_ONES;
        end
        lbas[int'(random_below(64'(count)))] = LBA_ONES - 40'd1;
      end
      default: begin
        for (int s = 0; s < count; s++) begin
          lbas[s] = LBA_ONES;
        end
      end
    endcase
  endtask

  task automatic build_segment(input int index);
    int              slot_ring;
    int              pattern;
    int              group;
    int              count;
    logic [39:0]     lba;
    logic [39:0]     lbas [128];
    logic [110:0]    keyed [$];

    slot_ring = index % RING;
    count = short_counts ? draw_count() : 128;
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
    if (short_counts) begin
      place_ones(lbas, count);
    end

    // reference words in key order, one record in 64 with a bad CRC in short segments
    ones_count[slot_ring] = 0;
    ones_padded[slot_ring] = 0;
    for (int s = 0; s < count; s++) begin
      logic [63:0] word;
      logic        bad_crc;
      bad_crc = 1'b0;
      if (short_counts) begin
        bad_crc = random_below(64) == 0;
      end
      record[slot_ring][s] = make_record(lbas[s], bad_crc);
      word = {!bad_crc, 7'(s), record[slot_ring][s][55:0]};
      keyed.push_back({word[39:0], word[62:56], word});
      if (lbas[s] == LBA_ONES) begin
        ones_count[slot_ring]++;
        if (count % 8 != 0 && s >= count - count % 8) begin
          ones_padded[slot_ring]++;
        end
      end
    end
    keyed.sort();
    for (int i = 0; i < count; i++) begin
      expected[slot_ring][i] = keyed[i][63:0];
    end

    // the sorter must ignore the upper half of the last beat of an odd count
    odd_filler[slot_ring] = '0;
    if (short_counts && count % 2 == 1) begin
      odd_filler[slot_ring] = random_below(2) == 0 ? {8'd0, 16'(next_random()), LBA_ONES} : next_random();
    end

    record_count[slot_ring] = count;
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
  int out_records [];                        // record count of a segment out whole, 0 if not out

  function automatic string kind_name(input int index);
    string names [PATTERNS] = '{"ordered", "reversed", "equal", "smallest", "random"};
    return names[segment_kind[index]];
  endfunction

  // RUN STATE
  int   cycle;
  int   send_segment;                        // segment on the victim port
  int   send_beat;                           // 0 for the header, then the data beats
  int   rest_segment;                        // abandoned segment whose other beats are still sent
  int   rest_beat;                           // 0 when none are left
  int   starts_seen;
  logic start_after_reset;
  int   check_segment;                       // segment expected at the output
  int   check_word;
  int   words_seen;
  int   last_word_cycle;
  int   errors;
  int   order_errors;
  int   reported;
  int   reported_segment;
  logic [46:0]  previous_key;
  logic [127:0] slots_out;
  int   ahead_high;
  logic finished;

  // sorter counters against the beats sent, since the last reset
  int   bad_frames;
  int   bad_frames_sent;
  int   crc_errors;
  int   crc_errors_sent;
  int   victims_counted;
  int   victims_sent;
  int   counter_excess;

  // all-ones records of the segments out
  int   ones_expected;
  int   ones_out;
  int   ones_segment;
  int   ones_alone;
  int   ones_padded_out;
  int   ones_several;
  int   ones_wrong;                         // words of LBA all ones not in the reference
  int   pads_out;                           // of those, words with the pad's CRC flag and sequence
  logic [128:0] counts_out;

  // core resets
  int   resets_done;
  int   reset_point;
  int   reset_segment;                       // the next reset waits for this segment at the victim port
  int   reset_cycle;                         // and for this cycle
  int   reset_deadline;                      // past it the reset is applied at once
  int   reset_hits [POINTS];
  int   resets_forced;
  int   dropped;

  task automatic report_error(input string text);
    errors++;
    reported++;
    if (reported <= MAX_REPORTED) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // The reason a run ends early is shown whatever was reported before
  task automatic report_end(input string text);
    errors++;
    reported++;
    $display("ERROR cycle %0d: %s", cycle, text);
    finished = 1'b1;
  endtask

  task automatic report_order(input string text);
    order_errors++;
    reported++;
    if (reported <= MAX_REPORTED) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // The segment of a failing word once, with its all-ones and bad-CRC slots
  task automatic describe_segment(input int index);
    int    slot_ring;
    string ones;
    string bad;
    if (index == reported_segment || reported > MAX_REPORTED) begin
      return;
    end
    reported_segment = index;
    slot_ring = index % RING;
    ones = "";
    bad = "";
    for (int s = 0; s < record_count[slot_ring]; s++) begin
      if (record[slot_ring][s][39:0] == LBA_ONES) begin
        ones = {ones, $sformatf(" %0d", s)};
      end
      if (record[slot_ring][s][63:56] != crc8(record[slot_ring][s][55:0])) begin
        bad = {bad, $sformatf(" %0d", s)};
      end
    end
    $display("ERROR segment %0d (%s): %0d records, LBA all ones in slots [%s ], bad CRC in slots [%s ]", index,
             kind_name(index), record_count[slot_ring], ones, bad);
  endtask

  function automatic int beats_of(input int index);
    return (record_count[index % RING] + 1) / 2;
  endfunction

  function automatic logic [127:0] victim_beat(input int index, input int beat);
    int slot_ring;
    slot_ring = index % RING;
    if (beat == 0) begin
      return {88'd0, 8'(record_count[slot_ring]), 7'd0, segment_number[slot_ring]};
    end
    if (2 * beat - 1 >= record_count[slot_ring]) begin
      return {odd_filler[slot_ring], record[slot_ring][2 * beat - 2]};
    end
    return {record[slot_ring][2 * beat - 1], record[slot_ring][2 * beat - 2]};
  endfunction

  function automatic int bad_in_beat(input int index, input int beat);
    int slot_ring;
    int bad;
    slot_ring = index % RING;
    bad = 0;
    for (int s = 2 * beat - 2; s < 2 * beat && s < record_count[slot_ring]; s++) begin
      bad += int'(record[slot_ring][s][63:56] != crc8(record[slot_ring][s][55:0]));
    end
    return bad;
  endfunction

  // CORE RESET
  // Reset is held 3 to 8 cycles, since the reset synchronizer gives at least 3. We assume that it clears
  // every sorter and tree state but the run buffer words, so whatever is partly taken, in the sorter or in
  // the tree is lost, and every segment whose header is taken after the release comes out whole and sorted,
  // the first of them in buffer 0. Beats of an abandoned segment sent after the release are dropped and
  // counted as bad frames.
  task automatic plan_reset();
    int spacing;
    reset_point = resets_done % POINTS;
    spacing = (segments - 64) / (resets + 1);
    reset_segment = (resets_done + 1) * spacing + int'(random_below(64'(spacing / 2 + 1)));
    reset_cycle = cycle + (reset_point == AT_RESTART ? 1 + int'(random_below(30)) : 0);
    reset_deadline = -1;
  endtask

  function automatic logic reset_due();
    logic hit;
    if (send_segment >= segments - 32) begin
      return 1'b0;
    end
    if (reset_point == AT_RESTART) begin
      if (cycle >= reset_cycle) begin
        reset_hits[AT_RESTART]++;
        return 1'b1;
      end
      return 1'b0;
    end
    if (send_segment < reset_segment) begin
      return 1'b0;
    end
    if (reset_deadline < 0) begin
      reset_deadline = cycle + 3000;
    end
    case (reset_point)
      AT_VICTIM, AT_VICTIM_REST: hit = send_beat > 0 && rest_beat == 0 && random_below(8) == 0;
      AT_GAP:                    hit = send_beat == 0 && rest_beat == 0 && check_word == 0;
      AT_OUTPUT:                 hit = check_word > 0 && random_below(8) == 0;
      default:                   hit = out_valid && !out_ready;
    endcase
    if (hit) begin
      reset_hits[reset_point]++;
    end else if (cycle >= reset_deadline) begin
      resets_forced++;
      hit = 1'b1;
    end
    return hit;
  endfunction

  task automatic core_reset();
    int hold;
    hold = 3 + int'(random_below(6));
    rst = 1'b1;
    fb_vic_valid = 1'b0;
    fb_vic_head = 1'b0;

    // pulses in flight are lost with the reset, so a count may only fall short
    if (bad_frames > bad_frames_sent || crc_errors > crc_errors_sent || victims_counted > victims_sent) begin
      counter_excess++;
      report_error($sformatf("before reset %0d the sorter counted %0d bad frames, %0d CRC errors and %0d records for %0d, %0d and %0d sent",
                             resets_done, bad_frames, crc_errors, victims_counted, bad_frames_sent, crc_errors_sent,
                             victims_sent));
    end
    bad_frames = 0;
    bad_frames_sent = 0;
    crc_errors = 0;
    crc_errors_sent = 0;
    victims_counted = 0;
    victims_sent = 0;

    // drop every segment not out whole
    dropped += send_segment + (send_beat > 0 ? 1 : 0) - check_segment;
    if (send_beat > 0) begin
      if (reset_point == AT_VICTIM_REST) begin
        rest_segment = send_segment;
        rest_beat = send_beat;
      end
      send_segment++;
      send_beat = 0;
      if (send_segment < segments) begin
        build_segment(send_segment);
      end
    end
    check_segment = send_segment;
    check_word = 0;
    starts_seen = send_segment;
    start_after_reset = 1'b1;
    slots_out = '0;
    ones_segment = 0;

    repeat (hold) begin
      @(negedge clk);
      cycle++;
      if (fb_vic_ready !== 1'b0 || out_valid !== 1'b0 || run_start !== 2'b00) begin
        report_error($sformatf("reset %0d: ready %0d, out_valid %0d, run_start %b while in reset", resets_done,
                               fb_vic_ready, out_valid, run_start));
      end
    end
    rst = 1'b0;
    last_word_cycle = cycle;
    resets_done++;
    plan_reset();
  endtask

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
    out_records = new[segments];
    cycle = 0;
    send_segment = 0;
    send_beat = 0;
    rest_segment = 0;
    rest_beat = 0;
    starts_seen = 0;
    start_after_reset = 1'b0;
    check_segment = 0;
    check_word = 0;
    words_seen = 0;
    last_word_cycle = 0;
    errors = 0;
    order_errors = 0;
    reported = 0;
    reported_segment = -1;
    previous_key = '0;
    slots_out = '0;
    ahead_high = 0;
    finished = 1'b0;
    bad_frames = 0;
    bad_frames_sent = 0;
    crc_errors = 0;
    crc_errors_sent = 0;
    victims_counted = 0;
    victims_sent = 0;
    counter_excess = 0;
    ones_expected = 0;
    ones_out = 0;
    ones_segment = 0;
    ones_alone = 0;
    ones_padded_out = 0;
    ones_several = 0;
    ones_wrong = 0;
    pads_out = 0;
    counts_out = '0;
    resets_done = 0;
    resets_forced = 0;
    dropped = 0;
    foreach (reset_hits[i]) begin
      reset_hits[i] = 0;
    end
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
    if (resets > 0) begin
      plan_reset();
    end

    while (!finished) begin
      // victim port, the rest of an abandoned segment first
      if (rest_beat > 0) begin
        fb_vic_valid = 1'b1;
        fb_vic_head = 1'b0;
        fb_vic_data = victim_beat(rest_segment, rest_beat);
      end else begin
        fb_vic_valid = send_segment < segments;
        fb_vic_head = send_beat == 0;
        fb_vic_data = fb_vic_valid ? victim_beat(send_segment, send_beat) : '0;
      end
      out_ready = stall_percent == 0 || int'(random_below(100)) >= stall_percent;

      if (resets_done < resets) begin
        if (reset_due()) begin
          core_reset();
          continue;
        end
      end

      if (fb_vic_valid && fb_vic_ready) begin
        if (rest_beat > 0) begin
          bad_frames_sent++;
          rest_beat = rest_beat == beats_of(rest_segment) ? 0 : rest_beat + 1;
        end else begin
          if (send_beat == 0) begin
            header_cycle[send_segment] = cycle;
          end else begin
            victims_sent += send_beat == beats_of(send_segment) && record_count[send_segment % RING] % 2 == 1 ? 1 : 2;
            crc_errors_sent += bad_in_beat(send_segment, send_beat);
          end
          if (send_beat == beats_of(send_segment)) begin
            send_beat = 0;
            send_segment++;
            if (send_segment < segments) begin
              if (send_segment - check_segment >= (short_counts ? RING : FULL_AHEAD)) begin
                report_end($sformatf("victim port runs %0d segments ahead of the output", send_segment - check_segment));
              end
              build_segment(send_segment);
            end
          end else begin
            send_beat++;
          end
          ahead_high = send_segment - check_segment > ahead_high ? send_segment - check_segment : ahead_high;
        end
      end

      // sorter events
      bad_frames += int'(count_bad_frame);
      crc_errors += int'(count_crc_error);
      victims_counted += int'(count_victim);

      if (run_start != 2'b00) begin
        if (run_start == 2'b11) begin
          report_error("run_start on both buffers");
        end else if (starts_seen < segments) begin
          start_cycle[starts_seen] = cycle;
          start_buffer[starts_seen] = run_start[1] ? 1 : 0;
          if (start_after_reset && start_buffer[starts_seen] != 0) begin
            report_error($sformatf("segment %0d, the first after a reset, opens buffer 1", starts_seen));
          end
          if (!start_after_reset && starts_seen > 0 && start_buffer[starts_seen] == start_buffer[starts_seen - 1]) begin
            report_error($sformatf("segment %0d opens the buffer of the previous segment", starts_seen));
          end
        end else begin
          report_error("run_start after the last segment");
        end
        starts_seen++;
        start_after_reset = 1'b0;
      end

      // merge output
      if (out_valid && out_ready) begin
        words_seen++;
        last_word_cycle = cycle;

        // A first word inside a segment ends it there, so that a lost word fails its own segment only
        if (out_first === 1'b1 && check_word > 0) begin
          report_error($sformatf("segment %0d (%s) ends after %0d of %0d words", check_segment, kind_name(check_segment),
                                 check_word, record_count[check_segment % RING]));
          ones_segment = 0;
          slots_out = '0;
          check_segment++;
          check_word = 0;
          finished = check_segment == segments;
        end

        if (check_segment >= segments || check_segment >= send_segment + 1 || check_segment >= starts_seen) begin
          report_error($sformatf("word %016h with no segment left to send", out_word));
        end else begin
          int slot_ring;
          int count;
          logic [63:0] want;
          logic [46:0] key;

          slot_ring = check_segment % RING;
          count = record_count[slot_ring];
          want = expected[slot_ring][check_word];
          if (out_word !== want) begin
            describe_segment(check_segment);
            report_error($sformatf("segment %0d (%s, %0d records) word %0d is %016h, expected %016h", check_segment,
                                   kind_name(check_segment), count, check_word, out_word, want));
          end
          if (out_segment !== segment_number[slot_ring]) begin
            report_error($sformatf("segment %0d word %0d carries segment number %0h, expected %0h", check_segment,
                                   check_word, out_segment, segment_number[slot_ring]));
          end
          if (out_count !== 8'(count)) begin
            report_error($sformatf("segment %0d word %0d carries count %0d, expected %0d", check_segment, check_word,
                                   out_count, count));
          end
          if (out_parity !== 1'(start_buffer[check_segment])) begin
            report_error($sformatf("segment %0d word %0d carries parity %0d, buffer %0d", check_segment, check_word,
                                   out_parity, start_buffer[check_segment]));
          end
          if (out_first !== (check_word == 0) || out_last !== (check_word == count - 1)) begin
            report_error($sformatf("segment %0d word %0d of %0d has first %0d last %0d", check_segment, check_word,
                                   count, out_first, out_last));
          end

          // key order and slots, whatever the rest of the word holds
          key = {out_word[39:0], out_word[62:56]};
          if (check_word > 0 && key <= previous_key) begin
            report_order($sformatf("segment %0d word %0d key %012h not above the previous key %012h", check_segment,
                                   check_word, key, previous_key));
          end
          if (32'(out_word[62:56]) >= count) begin
            report_order($sformatf("segment %0d word %0d %016h has slot %0d of %0d records%s", check_segment, check_word,
                                   out_word, out_word[62:56], count, out_word[39:0] == LBA_ONES ? ", a pad" : ""));
          end else if (slots_out[out_word[62:56]]) begin
            report_order($sformatf("segment %0d word %0d repeats slot %0d", check_segment, check_word,
                                   out_word[62:56]));
          end
          previous_key = key;
          slots_out[out_word[62:56]] = 1'b1;
          if (out_word[39:0] == LBA_ONES) begin
            if (out_word === want) begin
              ones_segment++;
            end else begin
              ones_wrong++;
              pads_out += int'(out_word[63] == 1'b0 && out_word[55:40] == 16'd0);
            end
          end

          if (check_word == 0) begin
            first_cycle[check_segment] = cycle;
          end
          if (check_word == count - 1) begin
            last_cycle[check_segment] = cycle;
            out_records[check_segment] = count;
            counts_out[count] = 1'b1;
            ones_expected += ones_count[slot_ring];
            ones_out += ones_segment;
            ones_alone += int'(count == 1 && ones_count[slot_ring] == 1);
            ones_padded_out += ones_padded[slot_ring];
            ones_several += int'(ones_count[slot_ring] > 1);
            ones_segment = 0;
            slots_out = '0;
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
        report_end($sformatf("no output word for %0d cycles, segment %0d of %0d expected next", STALL_LIMIT,
                             check_segment, segments));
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
      bad_frames += int'(count_bad_frame);
      crc_errors += int'(count_crc_error);
      victims_counted += int'(count_victim);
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
    int segments_out;
    string name;
    int milestone [10] = '{0, 1, 2, 8, 30, 100, 300, 1000, 2000, 3000};

    name = run_name;
    complete = check_segment;
    failures = 0;

    if (bad_frames != bad_frames_sent || crc_errors != crc_errors_sent) begin
      report_error($sformatf("the sorter counted %0d bad frames and %0d CRC errors, expected %0d and %0d", bad_frames,
                             crc_errors, bad_frames_sent, crc_errors_sent));
    end
    if (complete == segments && victims_counted != victims_sent) begin
      report_error($sformatf("the sorter counted %0d victim records, expected %0d", victims_counted, victims_sent));
    end

    // content of every word
    segments_out = 0;
    foreach (out_records[k]) begin
      segments_out += int'(out_records[k] != 0);
    end
    if (errors == 0 && complete == segments) begin
      $display("PASS %s words: %0d segments out, %0d words equal to the reference with segment, count, flags and parity%s",
               name, segments_out, words_seen, resets > 0 ? $sformatf(", %0d segments dropped by resets", dropped) : "");
    end else begin
      $display("FAIL %s words: %0d errors, %0d of %0d segments out", name, errors, segments_out, segments - dropped);
      failures++;
    end

    // key order alone
    if (order_errors == 0 && complete == segments) begin
      $display("PASS %s order: %0d words in ascending key order in their segments, no slot repeated or past the count",
               name, words_seen);
    end else begin
      $display("FAIL %s order: %0d errors, %0d of %0d segments out", name, order_errors, segments_out,
               segments - dropped);
      failures++;
    end

    if (short_counts) begin
      failures += summarize_short(name, segments_out);
    end
    if (resets > 0) begin
      failures += summarize_resets(name);
    end

    if (stall_percent > 0 || short_counts) begin
      $display("FIGURE %s segments=%0d words=%0d cycles=%0d ahead_max=%0d", name, segments_out, words_seen, cycle,
               ahead_high);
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

  // Record counts and all-ones records of the segments out, and the start-up delay less the count
  function automatic int summarize_short(input string name, input int segments_out);
    int    failures;
    int    required [7] = '{1, 2, 7, 8, 9, 121, 127};
    string missing;
    int    margin_low;
    int    margin_high;

    failures = 0;
    missing = "";
    foreach (required[i]) begin
      if (!counts_out[required[i]]) begin
        missing = {missing, $sformatf(" %0d", required[i])};
      end
    end
    for (int m = 0; m < 16; m++) begin
      if (!counts_out[8 * m + 1] && !(8 * m + 1 inside {required})) begin
        missing = {missing, $sformatf(" %0d", 8 * m + 1)};
      end
    end
    if (missing == "") begin
      $display("PASS %s counts: %0d short and full segments out, counts 1, 2, 7, 8, 9, 121, 127 and every 8m+1 among them",
               name, segments_out);
    end else begin
      $display("FAIL %s counts: %0d segments out, counts missing [%s ]", name, segments_out, missing);
      failures++;
    end

    if (ones_out == ones_expected && ones_wrong == 0 && ones_alone > 0 && ones_padded_out > 0 && ones_several > 0) begin
      $display("PASS %s ones: %0d records of LBA all ones out once each (%0d alone in a segment, %0d in a last group with pads, %0d segments with several), no pad out",
               name, ones_expected, ones_alone, ones_padded_out, ones_several);
    end else begin
      $display("FAIL %s ones: %0d records of LBA all ones out of %0d expected, %0d other words of LBA all ones out, %0d of them pads (%0d alone, %0d in a last group with pads, %0d segments with several)",
               name, ones_out, ones_expected, ones_wrong, pads_out, ones_alone, ones_padded_out, ones_several);
      failures++;
    end

    margin_low = 1 << 30;
    margin_high = -(1 << 30);
    foreach (out_records[k]) begin
      if (out_records[k] != 0) begin
        int margin;
        margin = first_cycle[k] - start_cycle[k] - out_records[k];
        margin_low = margin < margin_low ? margin : margin_low;
        margin_high = margin > margin_high ? margin : margin_high;
      end
    end
    $display("FIGURE %s delay_less_count_min=%0d delay_less_count_max=%0d crc_errors=%0d", name, margin_low,
             margin_high, crc_errors);
    return failures;
  endfunction

  function automatic int summarize_resets(input string name);
    string points [POINTS] = '{"victim", "gap", "output", "stall", "restart", "victim_rest"};
    string tally;
    logic  every_point;

    tally = "";
    every_point = 1'b1;
    foreach (points[i]) begin
      tally = {tally, $sformatf(" %s=%0d", points[i], reset_hits[i])};
      every_point &= reset_hits[i] > 0;
    end
    $display("FIGURE %s resets=%0d forced=%0d%s dropped=%0d bad_frames=%0d", name, resets_done, resets_forced, tally,
             dropped, bad_frames);
    if (resets_done == resets && every_point && counter_excess == 0) begin
      $display("PASS %s reset: %0d core resets at every kind of point, each segment sent after a reset out whole",
               name, resets_done);
      return 0;
    end
    $display("FAIL %s reset: %0d of %0d core resets, %s, %0d counter excesses", name, resets_done, resets,
             every_point ? "every kind of point" : "some kinds of point missed", counter_excess);
    return 1;
  endfunction

  task automatic finish_run(input int failures);
    if (failures == 0) begin
      $display("MERGE PASS");
    end else begin
      $display("MERGE FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  endtask

endmodule
