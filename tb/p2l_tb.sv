`timescale 1ns/1ps
module p2l_tb;
  import p2l_ref_pkg::*;

  localparam int VICTIM_RING = 32;
  localparam int SEGMENT_RING = 512;
  localparam int COMPLETION_RING = 65536;
  localparam int HISTORY_DEPTH = 256;
  localparam int NEVER = 32'h7fffffff;
  localparam int RESET_DELAY = 4;           // edges from a sampled reset level to the outputs
  localparam real APB_PERIOD = 5.0;
  localparam logic [31:0] ID_VALUE = 32'h50324C04;
  localparam int MAX_REPORTED = 30;

  // LAST RECORDS OF A SHAPED VICTIM
  localparam int TAIL_ANY = 0;
  localparam int TAIL_LIVE = 1;
  localparam int TAIL_STALE = 2;                // page check fails
  localparam int TAIL_BAD = 3;                  // bad CRC

  // COUNTER INDEX
  localparam int C_APPENDED = 0;
  localparam int C_DRAINED = 1;
  localparam int C_VICTIMS = 2;
  localparam int C_RELOCATED = 3;
  localparam int C_MAP_MISSES = 4;
  localparam int C_HAZARD_HITS = 5;
  localparam int C_CRC_ERRORS = 6;
  localparam int C_UNMATCHED = 7;
  localparam int C_UNEXPECTED = 8;
  localparam int C_BAD_FRAMES = 9;
  localparam int COUNTERS = 10;

  // CLOCKS
  real core_period;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;

  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
      if (core_clk) p2l_macro_clock::core_rise = $realtime;
    end
  end

  // Edges of apb_clk are kept 0.2 ns off the core edges so that no reset or data change meets both.
  initial begin
    apb_clk = 1'b0;
    #1.2;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // DESIGN
  logic fb_cmp_valid;
  logic fb_cmp_ready;
  logic [127:0] fb_cmp_data;
  logic fb_seg_valid;
  logic fb_seg_ready;
  logic fb_seg_head;
  logic [127:0] fb_seg_data;
  logic fb_vic_valid;
  logic fb_vic_ready;
  logic fb_vic_head;
  logic [127:0] fb_vic_data;
  logic mc_req_valid;
  logic mc_req_ready;
  logic [63:0] mc_req_data;
  logic mc_rsp_valid;
  logic mc_rsp_ready;
  logic [63:0] mc_rsp_data;
  logic mc_ack_valid;
  logic mc_ack_ready;
  logic [63:0] mc_ack_data;
  logic rl_valid;
  logic rl_ready;
  logic [127:0] rl_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  p2l_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .fb_cmp_valid(fb_cmp_valid),
    .fb_cmp_ready(fb_cmp_ready),
    .fb_cmp_data(fb_cmp_data),
    .fb_seg_valid(fb_seg_valid),
    .fb_seg_ready(fb_seg_ready),
    .fb_seg_head(fb_seg_head),
    .fb_seg_data(fb_seg_data),
    .fb_vic_valid(fb_vic_valid),
    .fb_vic_ready(fb_vic_ready),
    .fb_vic_head(fb_vic_head),
    .fb_vic_data(fb_vic_data),
    .mc_req_valid(mc_req_valid),
    .mc_req_ready(mc_req_ready),
    .mc_req_data(mc_req_data),
    .mc_rsp_valid(mc_rsp_valid),
    .mc_rsp_ready(mc_rsp_ready),
    .mc_rsp_data(mc_rsp_data),
    .mc_ack_valid(mc_ack_valid),
    .mc_ack_ready(mc_ack_ready),
    .mc_ack_data(mc_ack_data),
    .rl_valid(rl_valid),
    .rl_ready(rl_ready),
    .rl_data(rl_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int seed;
  bit trace;
  int cycle;
  int apb_cycle;
  int errors;
  bit finished;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors == MAX_REPORTED) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    int stream_errors;
    stream_errors = seg_stream_errors + req_stream_errors + rl_stream_errors;
    if (stream_errors > 0) $display("port hold checks: %0d errors", stream_errors);
    finished = 1;
    if (errors == 0 && stream_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors + stream_errors);
    $finish;
  endtask

  // RANDOM
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [63:0] random_64();
    return {random_word(), random_word()};
  endfunction

  // KNOBS
  int map_latency;
  int map_latency_spread;
  int ack_latency;
  int seg_ready_percent;
  int req_ready_percent;
  int rl_ready_percent;
  int cmp_gap_percent;
  int vic_gap_percent;
  int rsp_gap_percent;
  int ack_gap_percent;
  bit responses_in_order;
  bit responses_held;
  bit request_ready_forced_low;
  bit seg_ready_forced_low;
  bit rl_ready_forced_low;
  bit copies_enabled;
  int copy_zone;
  int conflict_percent;
  int append_mode;                          // 0 queue only, 1 round robin, 2 random
  bit vic_head_noise;
  int hazard_window;
  bit victims_paused;
  bit cmp_paused;
  bit cmp_withdraw;
  bit vic_withdraw;
  bit rsp_withdraw;

  // RESET TRACKING
  logic [7:0] core_samples;                 // bit k: core_rst_n seen k edges ago
  logic [7:0] apb_samples;
  bit core_judged;
  bit apb_judged;
  int core_reset_count;
  int release_edges;
  logic [2:0] readies_seen;
  logic [2:0] apb_control;                  // CTRL as last written over APB
  int last_core_reset_cycle;
  bit core_quiet;
  bit apb_quiet;
  bit core_active;

  // REFERENCE STATE: APPEND
  typedef struct packed {
    logic [127:0] data;
    logic [1:0] copy;
    logic [1:0] hold_ack;
    logic [1:0][31:0] old_ppa;
    logic race;
  } beat_t;

  typedef struct packed {
    logic [39:0] lba;
    logic [15:0] sequence_number;
    logic [31:0] old_ppa;
    logic host;                             // a host write that overtakes the copy
  } copy_t;

  typedef struct packed {
    int due;
    int id;
    logic [39:0] lba;
    logic [15:0] sequence_number;
  } ack_t;

  beat_t cmp_queue[$];
  beat_t cmp_priority[$];
  beat_t cmp_current;
  copy_t copy_queue[$];

  logic [24:0] zone_segment [ZONE_COUNT];
  int zone_fill [ZONE_COUNT];
  logic [63:0] zone_words [ZONE_COUNT][SEGMENT_SLOTS];
  int zone_completion [ZONE_COUNT][SEGMENT_SLOTS];
  int zone_pending [ZONE_COUNT][$];         // full or closed segments not yet drained
  logic [24:0] zone_replay [ZONE_COUNT][$];
  logic [24:0] next_segment_number;

  int segment_zone [SEGMENT_RING];
  logic [24:0] segment_number [SEGMENT_RING];
  int segment_count [SEGMENT_RING];
  bit segment_closed [SEGMENT_RING];
  logic [63:0] segment_words [SEGMENT_RING][SEGMENT_SLOTS];
  int segment_completion [SEGMENT_RING][SEGMENT_SLOTS];
  int segments_made;
  int flash_segments[$];

  logic [39:0] completion_lba [COMPLETION_RING];
  logic [15:0] completion_sequence [COMPLETION_RING];
  int completion_accepted [COMPLETION_RING];
  int completion_retired [COMPLETION_RING];
  logic [31:0] completion_ppa [COMPLETION_RING];
  bit completion_copy [COMPLETION_RING];
  logic [31:0] completion_old_ppa [COMPLETION_RING];
  int completions;
  int reset_completion_mark;

  int hazard_history [logic [39:0]][$];
  int outstanding [logic [55:0]][$];
  int outstanding_total;
  ack_t ack_queue[$];
  ack_t held_acks[$];
  ack_t ack_current;

  logic [31:0] map_ppa [logic [39:0]];
  logic [15:0] map_sequence [logic [39:0]];
  logic [15:0] last_sequence [logic [39:0]];
  int refused_updates;
  int applied_copies;

  // fb_seg receiver
  bit seg_expect_header;
  int seg_current;
  int seg_beat;
  int header_cycles[$];

  // round robin writer
  int rr_zones;
  int rr_stagger;
  int rr_prefill_zone;
  int rr_prefill_left;
  int rr_beat;
  logic [39:0] fresh_lba;
  int host_pool_size;
  logic [39:0] host_pool_base;
  int random_zones;
  int close_percent;

  // REFERENCE STATE: GARBAGE COLLECTION
  int victim_identity [VICTIM_RING];
  bit victim_active [VICTIM_RING];
  bit victim_queued [VICTIM_RING];
  logic [24:0] victim_segment [VICTIM_RING];
  int victim_count [VICTIM_RING];
  logic [63:0] victim_word [VICTIM_RING][SEGMENT_SLOTS];
  int victim_decision [VICTIM_RING][SEGMENT_SLOTS];
  int victim_answered [VICTIM_RING][SEGMENT_SLOTS];
  bit victim_emitted [VICTIM_RING][SEGMENT_SLOTS];
  logic [32:0] victim_response [VICTIM_RING][SEGMENT_SLOTS];
  int victim_relocated [VICTIM_RING];
  int victim_first_request [VICTIM_RING];
  int victims_built;
  int victims_retired;
  logic [24:0] synthetic_segment;

  typedef struct packed {
    logic [127:0] data;
    logic head;
  } bad_beat_t;

  int vic_queue[$];                         // victim identity, or -1 for the next bad beat
  bad_beat_t bad_beats[$];
  int vic_item;                             // -2 idle, -1 bad beat, else victim identity
  int vic_beat;
  int lookups[$];                           // identity * 128 + slot, in expected request order
  int victim_starts[$];                     // fb_vic header handshakes
  int end_cycles[$];                        // segment ends, entry or marker
  int end_relocated[$];
  int end_entries;
  int standalone_markers;
  int ends_passing;                         // ends ahead of an older segment still in flight
  int lookups_overlapping;                  // first lookups issued before an older segment ended

  typedef struct packed {
    int due;
    int tag;
    int code;
    logic unexpected;
    logic held;
  } response_t;

  response_t responses[$];
  response_t response_current;
  bit tag_busy [TAG_COUNT];
  int tag_code [TAG_COUNT];
  bit tag_mapped [TAG_COUNT];
  int tag_freed [TAG_COUNT];
  logic [31:0] tag_ppa [TAG_COUNT];
  int deadlines[$];
  int rl_stall_cycle;                       // last cycle with rl_ready low
  int response_waits;
  int victim_waits;
  int request_gaps;
  int rl_idle_total;
  int rl_idle_history [256];
  int requests_seen;

  bit race_armed;
  logic [39:0] race_lba;
  logic [127:0] race_data;
  bit race_fired;
  int race_accept_cycle;
  int race_response_cycle;
  bit race_on_ack;                          // hold the response against an acknowledgment instead
  int race_ack_offset;
  int race_ack_edge;
  int race_ack_cycle;

  // EXPECTED COUNTERS
  int unsigned expected_count [COUNTERS];
  int unsigned counter_history [COUNTERS][HISTORY_DEPTH];
  int unsigned count_at_clear [COUNTERS];
  bit changed_since_clear [COUNTERS];
  bit error_bits_known;

  // PORT CHECKS
  int seg_stream_errors;
  int req_stream_errors;
  int rl_stream_errors;

  p2l_tb_stream_check #(.WIDTH(129), .NAME("fb_seg")) u_seg_check (
    .clk(core_clk), .active(core_active), .valid(fb_seg_valid), .ready(fb_seg_ready),
    .data({fb_seg_head, fb_seg_data}), .errors(seg_stream_errors));

  p2l_tb_stream_check #(.WIDTH(64), .NAME("mc_req")) u_req_check (
    .clk(core_clk), .active(core_active), .valid(mc_req_valid), .ready(mc_req_ready),
    .data(mc_req_data), .errors(req_stream_errors));

  p2l_tb_stream_check #(.WIDTH(128), .NAME("rl")) u_rl_check (
    .clk(core_clk), .active(core_active), .valid(rl_valid), .ready(rl_ready),
    .data(rl_data), .errors(rl_stream_errors));

  // ------------------------------------------------------------------
  // APPEND MODEL
  // ------------------------------------------------------------------

  function automatic logic [15:0] next_sequence(input logic [39:0] lba);
    if (!last_sequence.exists(lba)) last_sequence[lba] = 16'(random_word());
    last_sequence[lba] = last_sequence[lba] + 16'd1;
    return last_sequence[lba];
  endfunction

  function automatic logic [63:0] idle_lane();
    logic [63:0] lane;
    lane = random_64();
    lane[60] = 1'b0;
    return lane;
  endfunction

  function automatic logic [63:0] host_lane(input logic [39:0] lba, input int zone, input bit close);
    logic [63:0] lane;
    lane = make_lane(lba, next_sequence(lba), zone, close);
    lane[63:62] = 2'(random_word());
    return lane;
  endfunction

  function automatic beat_t make_beat(input logic [63:0] lane0, input logic [63:0] lane1);
    beat_t beat;
    beat = '0;
    beat.data = {lane1, lane0};
    return beat;
  endfunction

  task automatic push_beat(input logic [63:0] lane0, input logic [63:0] lane1);
    cmp_queue.push_back(make_beat(lane0, lane1));
  endtask

  function automatic int allocate_segment(input int zone, input logic [24:0] number);
    int index;
    index = segments_made % SEGMENT_RING;
    segments_made++;
    segment_zone[index] = zone;
    segment_number[index] = number;
    segment_count[index] = 0;
    segment_closed[index] = 0;
    return index;
  endfunction

  task automatic complete_segment(input int zone, input bit closed);
    int index;
    index = allocate_segment(zone, zone_segment[zone]);
    segment_count[index] = zone_fill[zone];
    segment_closed[index] = closed;
    for (int slot = 0; slot < zone_fill[zone]; slot++) begin
      segment_words[index][slot] = zone_words[zone][slot];
      segment_completion[index][slot] = zone_completion[zone][slot];
    end
    zone_pending[zone].push_back(index);
    if (zone_replay[zone].size() > 0) begin
      zone_segment[zone] = zone_replay[zone][0];
      zone_replay[zone].delete(0);
    end else begin
      zone_segment[zone] = next_segment_number;
      next_segment_number++;
    end
    zone_fill[zone] = 0;
  endtask

  task automatic schedule_ack(input int id, input int delay);
    ack_t item;
    int position;
    item.due = cycle + delay;
    item.id = id;
    item.lba = completion_lba[id % COMPLETION_RING];
    item.sequence_number = completion_sequence[id % COMPLETION_RING];
    position = ack_queue.size();
    while (position > 0 && ack_queue[position - 1].due > item.due) position--;
    ack_queue.insert(position, item);
  endtask

  task automatic append_lane(input logic [63:0] lane, input bit copy, input logic [31:0] old_ppa, input bit hold);
    int zone;
    int slot;
    int id;
    int index;
    logic [39:0] lba;
    logic [15:0] sequence_number;
    zone = int'(lane[59:56]);
    slot = zone_fill[zone];
    lba = lane[39:0];
    sequence_number = lane[55:40];
    zone_words[zone][slot] = make_record(lba, sequence_number);
    id = completions;
    completions++;
    index = id % COMPLETION_RING;
    zone_completion[zone][slot] = id;
    completion_lba[index] = lba;
    completion_sequence[index] = sequence_number;
    completion_accepted[index] = cycle;
    completion_retired[index] = NEVER;
    completion_ppa[index] = make_ppa(zone_segment[zone], slot);
    completion_copy[index] = copy;
    completion_old_ppa[index] = old_ppa;
    hazard_history[lba].push_back(id);
    outstanding[{sequence_number, lba}].push_back(id);
    outstanding_total++;
    if (hold) begin
      held_acks.push_back('{due: NEVER, id: id, lba: lba, sequence_number: sequence_number});
    end else begin
      schedule_ack(id, ack_latency);
    end
    zone_fill[zone]++;
    if (lane[61] || zone_fill[zone] == SEGMENT_SLOTS) complete_segment(zone, lane[61]);
  endtask

  task automatic accept_beat();
    int lanes;
    lanes = int'(fb_cmp_data[60]) + int'(fb_cmp_data[124]);
    if (outstanding_total + lanes > HAZARD_DEPTH)
      fail($sformatf("fb_cmp accepted %0d records with %0d hazard entries unacknowledged", lanes, outstanding_total));
    for (int lane = 0; lane < 2; lane++) begin
      if (fb_cmp_data[64 * lane + 60]) begin
        append_lane(fb_cmp_data[64 * lane +: 64], cmp_current.copy[lane], cmp_current.old_ppa[lane],
                    cmp_current.hold_ack[lane]);
      end
    end
    expected_count[C_APPENDED] += lanes;
    if (cmp_current.race) begin
      race_fired = 1;
      race_accept_cycle = cycle;
    end
  endtask

  // Host writes keep sequence order per LBA, and a copy only moves a record the map still points to.
  task automatic apply_map_update(input int id);
    int index;
    logic [39:0] lba;
    index = id % COMPLETION_RING;
    lba = completion_lba[index];
    if (completion_copy[index]) begin
      if (map_ppa.exists(lba) && map_ppa[lba] == completion_old_ppa[index]) begin
        map_ppa[lba] = completion_ppa[index];
        applied_copies++;
      end else begin
        refused_updates++;
      end
    end else if (!map_sequence.exists(lba) || !sequence_newer(map_sequence[lba], completion_sequence[index])) begin
      map_ppa[lba] = completion_ppa[index];
      map_sequence[lba] = completion_sequence[index];
    end
  endtask

  task automatic accept_ack();
    logic [55:0] key;
    int id;
    key = {ack_current.sequence_number, ack_current.lba};
    if (ack_current.lba == race_lba) race_ack_cycle = cycle;
    if (outstanding.exists(key) && outstanding[key].size() > 0) begin
      id = outstanding[key].pop_front();
      completion_retired[id % COMPLETION_RING] = cycle;
      outstanding_total--;
    end else begin
      expected_count[C_UNMATCHED]++;
    end
    if (ack_current.id >= 0) apply_map_update(ack_current.id);
  endtask

  task automatic release_held_acks();
    foreach (held_acks[i]) schedule_ack(held_acks[i].id, 8 + i);
    held_acks.delete();
  endtask

  task automatic inject_ack(input logic [39:0] lba, input logic [15:0] sequence_number);
    ack_t item;
    int position;
    item.due = cycle + 2;
    item.id = -1;
    item.lba = lba;
    item.sequence_number = sequence_number;
    position = ack_queue.size();
    while (position > 0 && ack_queue[position - 1].due > item.due) position--;
    ack_queue.insert(position, item);
  endtask

  // SEGMENT RECEIVER
  task automatic receive_segment_beat();
    int zone;
    int count;
    logic [63:0] expected_low;
    logic [63:0] expected_high;
    if (seg_expect_header) begin
      if (fb_seg_head !== 1'b1) begin
        fail($sformatf("fb_seg data beat %h where a header was expected", fb_seg_data));
        return;
      end
      count = int'(fb_seg_data[7:0]);
      zone = int'(fb_seg_data[11:8]);
      header_cycles.push_back(cycle);
      expected_count[C_DRAINED]++;
      if (fb_seg_data[127:12] !== '0) fail($sformatf("fb_seg header reserved bits set: %h", fb_seg_data));
      if (zone_pending[zone].size() == 0) begin
        fail($sformatf("fb_seg header for zone %0d count %0d, but that zone has no full or closed segment", zone, count));
        seg_current = -1;
      end else begin
        seg_current = zone_pending[zone][0];
        if (segment_count[seg_current] != count)
          fail($sformatf("fb_seg zone %0d segment %0h: count %0d expected, %0d seen", zone,
                         segment_number[seg_current], segment_count[seg_current], count));
      end
      if (count == 0 || count > SEGMENT_SLOTS) begin
        fail($sformatf("fb_seg header count %0d out of range", count));
        return;
      end
      if (seg_current >= 0) segment_count[seg_current] = count;
      seg_beat = 0;
      seg_expect_header = 0;
      return;
    end
    if (fb_seg_head !== 1'b0) fail("fb_seg_head set on a data beat");
    if (seg_current >= 0) begin
      count = segment_count[seg_current];
      expected_low = segment_words[seg_current][2 * seg_beat];
      expected_high = (2 * seg_beat + 1 < count) ? segment_words[seg_current][2 * seg_beat + 1] : 64'h0;
      if (fb_seg_data[63:0] !== expected_low)
        fail($sformatf("fb_seg zone %0d slot %0d: expected %h, seen %h", segment_zone[seg_current],
                       2 * seg_beat, expected_low, fb_seg_data[63:0]));
      if (fb_seg_data[127:64] !== expected_high)
        fail($sformatf("fb_seg zone %0d slot %0d: expected %h, seen %h", segment_zone[seg_current],
                       2 * seg_beat + 1, expected_high, fb_seg_data[127:64]));
      seg_beat++;
      if (2 * seg_beat >= count) begin
        zone = segment_zone[seg_current];
        void'(zone_pending[zone].pop_front());
        flash_segments.push_back(seg_current);
        if (flash_segments.size() > SEGMENT_RING / 2) void'(flash_segments.pop_front());
        seg_expect_header = 1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // GARBAGE COLLECTION MODEL
  // ------------------------------------------------------------------

  function automatic int victim_room();
    int used;
    used = 0;
    for (int index = 0; index < VICTIM_RING; index++) used += int'(victim_active[index] || victim_queued[index]);
    return VICTIM_RING - 4 - used;
  endfunction

  function automatic int new_victim(input logic [24:0] number, input int count);
    int id;
    int index;
    id = victims_built;
    victims_built++;
    index = id % VICTIM_RING;
    victim_identity[index] = id;
    victim_segment[index] = number;
    victim_count[index] = count;
    victim_relocated[index] = 0;
    victim_first_request[index] = NEVER;
    victim_queued[index] = 1;
    victim_active[index] = 0;
    for (int slot = 0; slot < SEGMENT_SLOTS; slot++) begin
      victim_word[index][slot] = '0;
      victim_decision[index][slot] = DECIDE_NONE;
      victim_answered[index][slot] = NEVER;
      victim_emitted[index][slot] = 0;
    end
    return id;
  endfunction

  function automatic logic [63:0] corrupt(input logic [63:0] record);
    int position;
    position = random_range(0, 63);
    record[position] = ~record[position];
    if (chance(30)) begin
      position = random_range(56, 63);
      record[position] = ~record[position];
    end
    if (record_good(record)) record[63:56] = ~record[63:56];
    return record;
  endfunction

  // Map state for a synthetic record: live, unmapped, one PPA bit off, or elsewhere.
  function automatic void place_in_map(input logic [39:0] lba, input logic [15:0] sequence_number,
                                      input logic [31:0] ppa, input int live_percent);
    int kind;
    if (chance(live_percent)) begin
      map_ppa[lba] = ppa;
      map_sequence[lba] = sequence_number;
      return;
    end
    kind = random_range(0, 2);
    if (kind == 0) begin
      map_ppa.delete(lba);
      map_sequence.delete(lba);
    end else if (kind == 1) begin
      map_ppa[lba] = ppa ^ (32'h1 << random_range(0, 31));
      map_sequence[lba] = sequence_number;
    end else begin
      map_ppa[lba] = random_word();
      map_sequence[lba] = sequence_number;
    end
  endfunction

  // Order kinds: 0 random, 1 ascending, 2 descending, 3 one LBA, 4 high and low bit patterns, 5 host pool
  function automatic logic [39:0] victim_lba(input int order, input int slot, input int count, inout logic [39:0] walk);
    case (order)
      1: begin
        walk = walk + 40'(random_range(1, 1 << 16));
        return walk;
      end
      2: begin
        walk = walk - 40'(random_range(1, 1 << 16));
        return walk;
      end
      3: return walk;
      4: return chance(10) ? 40'hff_ffff_ffff : {random_word() % 2 == 1, 18'h0, random_word() % 2 == 1, 18'h0, 2'(random_word())};
      5: return host_pool_base + 40'(random_range(0, host_pool_size - 1));
      default: return {8'h80 | 8'(random_word()), random_word()};
    endcase
  endfunction

  function automatic int synthetic_victim(input int count, input int order, input int live_percent, input int bad_percent);
    int id;
    int index;
    logic [39:0] walk;
    logic [39:0] lba;
    logic [15:0] sequence_number;
    logic [31:0] ppa;
    id = new_victim(synthetic_segment, count);
    index = id % VICTIM_RING;
    synthetic_segment++;
    walk = (order == 2) ? {8'hf0, random_word()} : {8'h40, random_word()};
    for (int slot = 0; slot < count; slot++) begin
      lba = victim_lba(order, slot, count, walk);
      if (last_sequence.exists(lba)) sequence_number = last_sequence[lba];
      else begin
        sequence_number = 16'(random_word());
        last_sequence[lba] = sequence_number;
      end
      ppa = make_ppa(victim_segment[index], slot);
      place_in_map(lba, sequence_number, ppa, live_percent);
      victim_word[index][slot] = make_record(lba, sequence_number);
      if (chance(bad_percent)) victim_word[index][slot] = corrupt(victim_word[index][slot]);
    end
    return id;
  endfunction

  // Slots in the order the validity check takes them
  function automatic void sorted_slots(input int index, output int order [SEGMENT_SLOTS]);
    int position;
    for (int slot = 0; slot < victim_count[index]; slot++) begin
      position = slot;
      while (position > 0 && sort_key(victim_word[index][order[position - 1]], order[position - 1]) >
                             sort_key(victim_word[index][slot], slot)) begin
        order[position] = order[position - 1];
        position--;
      end
      order[position] = slot;
    end
  endfunction

  // A synthetic victim whose last tail_length records in sort order are made live, stale or bad. Only the CRC byte
  // is spoiled, so the order holds.
  function automatic int shaped_victim(input int count, input int live_percent, input int bad_percent, input int tail,
                                       input int tail_length);
    int id;
    int index;
    int slot;
    int order [SEGMENT_SLOTS];
    logic [63:0] record;
    logic [31:0] ppa;
    id = synthetic_victim(count, 0, live_percent, bad_percent);
    index = id % VICTIM_RING;
    sorted_slots(index, order);
    for (int rank = count - 1; rank >= 0 && rank >= count - tail_length; rank--) begin
      slot = order[rank];
      record = victim_word[index][slot];
      ppa = make_ppa(victim_segment[index], slot);
      if (tail == TAIL_BAD) begin
        victim_word[index][slot] = make_record(record[39:0], record[55:40]) ^ {8'hff, 56'h0};
        continue;
      end
      victim_word[index][slot] = make_record(record[39:0], record[55:40]);
      map_ppa[record[39:0]] = tail == TAIL_LIVE ? ppa : ppa ^ 32'h1;
      map_sequence[record[39:0]] = record[55:40];
    end
    return id;
  endfunction

  function automatic int stored_victim(input int segment, input int bad_percent);
    int id;
    int index;
    id = new_victim(segment_number[segment], segment_count[segment]);
    index = id % VICTIM_RING;
    for (int slot = 0; slot < segment_count[segment]; slot++) begin
      victim_word[index][slot] = segment_words[segment][slot];
      if (chance(bad_percent)) victim_word[index][slot] = corrupt(victim_word[index][slot]);
    end
    return id;
  endfunction

  task automatic queue_victim(input int id);
    vic_queue.push_back(id);
  endtask

  task automatic queue_bad_beat(input logic head, input logic [127:0] data);
    bad_beats.push_back('{data: data, head: head});
    vic_queue.push_back(-1);
  endtask

  // Requests follow the sorted order of the CRC-good records, segment after segment.
  task automatic activate_victim(input int id);
    int index;
    int order [SEGMENT_SLOTS];
    int good;
    int position;
    logic [46:0] key;
    index = id % VICTIM_RING;
    victim_starts.push_back(cycle);
    victim_queued[index] = 0;
    victim_active[index] = 1;
    good = 0;
    for (int slot = 0; slot < victim_count[index]; slot++) begin
      if (!record_good(victim_word[index][slot])) begin
        victim_decision[index][slot] = DECIDE_CRC;
        continue;
      end
      key = sort_key(victim_word[index][slot], slot);
      position = good;
      while (position > 0 && sort_key(victim_word[index][order[position - 1]], order[position - 1]) > key) begin
        order[position] = order[position - 1];
        position--;
      end
      order[position] = slot;
      good++;
    end
    for (int rank = 0; rank < good; rank++) lookups.push_back(id * SEGMENT_SLOTS + order[rank]);
  endtask

  function automatic int find_victim(input logic [24:0] number);
    int best;
    best = -1;
    for (int index = 0; index < VICTIM_RING; index++) begin
      if (victim_active[index] && victim_segment[index] == number) begin
        if (best < 0 || victim_identity[index] < victim_identity[best]) best = index;
      end
    end
    return best;
  endfunction

  // A completion accepted in cycle C is seen by responses accepted from C+1 on, and until the cycle before its
  // acknowledgment. A response accepted up to hazard_window cycles before the completion may go either way.
  task automatic hazard_lookup(input logic [39:0] lba, input logic [15:0] sequence_number, input int accepted,
                               output bit seen, output bit maybe);
    int index;
    seen = 0;
    maybe = 0;
    if (!hazard_history.exists(lba)) return;
    for (int position = 0; position < hazard_history[lba].size(); position++) begin
      index = hazard_history[lba][position] % COMPLETION_RING;
      if (completion_lba[index] != lba) continue;
      if (!sequence_newer(completion_sequence[index], sequence_number)) continue;
      if (accepted <= completion_accepted[index]) begin
        if (accepted + hazard_window >= completion_accepted[index]) maybe = 1;
      end else if (accepted < completion_retired[index]) begin
        seen = 1;
      end
    end
  endtask

  task automatic show_history(input logic [39:0] lba);
    int index;
    if (!hazard_history.exists(lba)) return;
    for (int position = 0; position < hazard_history[lba].size(); position++) begin
      index = hazard_history[lba][position] % COMPLETION_RING;
      $display("  completion %0d: LBA %h sequence %h accepted %0d retired %0d", hazard_history[lba][position],
               completion_lba[index], completion_sequence[index], completion_accepted[index], completion_retired[index]);
    end
  endtask

  task automatic decide_response(input int tag);
    int code;
    int index;
    int slot;
    logic [63:0] record;
    bit seen;
    bit maybe;
    code = tag_code[tag];
    index = (code / SEGMENT_SLOTS) % VICTIM_RING;
    slot = code % SEGMENT_SLOTS;
    record = victim_word[index][slot];
    hazard_lookup(record[39:0], record[55:40], cycle, seen, maybe);
    victim_decision[index][slot] = decide(1'b1, tag_mapped[tag], tag_ppa[tag], make_ppa(victim_segment[index], slot),
                                          seen, maybe);
    victim_answered[index][slot] = cycle;
    victim_response[index][slot] = {tag_mapped[tag], tag_ppa[tag]};
    if (victim_decision[index][slot] == DECIDE_MISS) expected_count[C_MAP_MISSES]++;
    if (victim_decision[index][slot] == DECIDE_RELOCATE) deadlines.push_back(code);
    if (race_armed && record[39:0] == race_lba && (race_fired || race_on_ack)) begin
      race_response_cycle = cycle;
      race_armed = 0;
    end
  endtask

  task automatic receive_request();
    int tag;
    int code;
    int index;
    int slot;
    response_t item;
    tag = int'(mc_req_data[45:40]);
    if (mc_req_data[63:46] !== '0) fail($sformatf("mc_req reserved bits set: %h", mc_req_data));
    if (lookups.size() == 0) begin
      fail($sformatf("mc_req for LBA %h with no record waiting for a lookup", mc_req_data[39:0]));
      return;
    end
    code = lookups.pop_front();
    index = (code / SEGMENT_SLOTS) % VICTIM_RING;
    slot = code % SEGMENT_SLOTS;
    if (mc_req_data[39:0] !== victim_word[index][slot][39:0])
      fail($sformatf("mc_req LBA %h, expected %h (segment %h slot %0d in sorted order)", mc_req_data[39:0],
                     victim_word[index][slot][39:0], victim_segment[index], slot));
    if (tag_busy[tag]) fail($sformatf("mc_req tag %0d reused while in flight", tag));
    tag_busy[tag] = 1;
    tag_code[tag] = code;
    requests_seen++;
    if (victim_first_request[index] == NEVER) begin
      victim_first_request[index] = cycle;
      for (int other = 0; other < VICTIM_RING; other++)
        if (victim_active[other] && victim_identity[other] < victim_identity[index]) begin
          lookups_overlapping++;
          break;
        end
    end
    item.due = cycle + map_latency + (map_latency_spread > 0 ? random_range(0, map_latency_spread) : 0);
    item.tag = tag;
    item.code = code;
    item.unexpected = 0;
    item.held = race_armed && (mc_req_data[39:0] == race_lba);
    if (item.held && !race_on_ack) begin
      beat_t beat;
      beat = '0;
      beat.data = race_data;
      beat.hold_ack = 2'b01;
      beat.race = 1'b1;
      cmp_priority.push_back(beat);
    end
    responses.push_back(item);
  endtask

  task automatic receive_response();
    int tag;
    tag = int'(mc_rsp_data[45:40]);
    if (response_current.unexpected) begin
      if (tag_busy[tag]) fail("bench error: injected response names a busy tag");
      expected_count[C_UNEXPECTED]++;
      return;
    end
    if (!tag_busy[tag]) begin
      fail($sformatf("bench error: response for idle tag %0d", tag));
      return;
    end
    decide_response(tag);
    tag_busy[tag] = 0;
    tag_freed[tag] = cycle;
  endtask

  // The record decided last among the looked-up ones of a segment, or -1 when none was looked up
  function automatic int last_decided_slot(input int index);
    int best;
    best = -1;
    for (int slot = 0; slot < victim_count[index]; slot++) begin
      if (victim_decision[index][slot] == DECIDE_CRC || victim_answered[index][slot] == NEVER) continue;
      if (best < 0 || victim_answered[index][slot] > victim_answered[index][best]) best = slot;
    end
    return best;
  endfunction

  // The record with the largest sort key is the one the validity check takes last
  function automatic int last_taken_slot(input int index);
    int best;
    best = 0;
    for (int slot = 1; slot < victim_count[index]; slot++)
      if (sort_key(victim_word[index][slot], slot) > sort_key(victim_word[index][best], best)) best = slot;
    return best;
  endfunction

  // Segment end, from an end entry (end_slot >= 0, already counted as sent) or a marker (end_slot < 0)
  task automatic end_segment(input int index, input int end_slot, output int relocated, output int stale,
                             output int crc_bad);
    int misses;
    int pending;
    int last;
    string kind;
    logic [24:0] number;
    number = victim_segment[index];
    kind = end_slot >= 0 ? "end entry" : "marker";
    relocated = 0;
    misses = 0;
    stale = 0;
    crc_bad = 0;
    pending = 0;
    for (int slot = 0; slot < victim_count[index]; slot++) begin
      case (victim_decision[index][slot])
        DECIDE_CRC: crc_bad++;
        DECIDE_MISS: misses++;
        DECIDE_HAZARD: begin
          stale++;
          expected_count[C_HAZARD_HITS]++;
        end
        DECIDE_RELOCATE: begin
          relocated++;
          if (!victim_emitted[index][slot])
            fail($sformatf("rl %s for segment %h before the entry of slot %0d", kind, number, slot));
        end
        DECIDE_EITHER: begin
          if (victim_emitted[index][slot]) relocated++;
          else begin
            stale++;
            expected_count[C_HAZARD_HITS]++;
          end
        end
        default: pending++;
      endcase
    end
    stale += misses;
    if (pending > 0) fail($sformatf("rl %s for segment %h with %0d records still undecided", kind, number, pending));
    if (victim_relocated[index] != relocated)
      fail($sformatf("segment %h: %0d entries on rl against %0d relocated", number, victim_relocated[index], relocated));

    // The end goes with the last decided record, unless no lookup was left when the last record was taken
    last = last_decided_slot(index);
    if (end_slot >= 0 && pending == 0 && end_slot != last)
      fail($sformatf("segment %h ends on the entry of slot %0d, but slot %0d was decided last (%0d against %0d)",
                     number, end_slot, last, victim_answered[index][end_slot], victim_answered[index][last]));
    if (end_slot < 0 && last >= 0 && victim_emitted[index][last] && record_good(victim_word[index][last_taken_slot(index)]))
      fail($sformatf("segment %h ends on a marker, but its last decided record (slot %0d) was live", number, last));

    end_cycles.push_back(cycle);
    end_relocated.push_back(relocated);
    if (end_slot >= 0) end_entries++;
    else standalone_markers++;
    for (int other = 0; other < VICTIM_RING; other++)
      if (victim_active[other] && victim_identity[other] < victim_identity[index]) begin
        ends_passing++;
        break;
      end
    victim_active[index] = 0;
    victims_retired++;
  endtask

  task automatic receive_relocation();
    int index;
    int slot;
    int relocated;
    int stale;
    int crc_bad;
    bit last;
    logic [24:0] number;
    logic [31:0] ppa;
    logic [63:0] record;
    logic [127:0] expected;
    if (rl_data[127] === 1'b0) begin
      last = rl_data[88];
      if (rl_data[126:120] !== '0 || rl_data[95:89] !== '0 || (!last && rl_data[119:96] !== '0))
        fail($sformatf("rl entry reserved bits set: %h", rl_data));
      ppa = rl_data[87:56];
      number = ppa[31:7];
      slot = int'(ppa[6:0]);
      index = find_victim(number);
      if (index < 0) begin
        fail($sformatf("rl entry %h names segment %h, which is not in flight or has ended", rl_data, number));
        return;
      end
      if (slot >= victim_count[index]) begin
        fail($sformatf("rl entry %h names slot %0d of a %0d-record segment", rl_data, slot, victim_count[index]));
        return;
      end
      record = victim_word[index][slot];
      expected = make_entry(record[39:0], record[55:40], ppa);
      if (rl_data[87:0] !== expected[87:0]) fail($sformatf("rl entry %h, expected %h", rl_data, expected));
      if (victim_emitted[index][slot]) fail($sformatf("rl entry for segment %h slot %0d sent twice", number, slot));
      else if (victim_decision[index][slot] == DECIDE_NONE)
        fail($sformatf("rl entry for segment %h slot %0d before its lookup response", number, slot));
      else if (victim_decision[index][slot] != DECIDE_RELOCATE && victim_decision[index][slot] != DECIDE_EITHER) begin
        fail($sformatf("rl entry for segment %h slot %0d LBA %h sequence %h, which the reference judges %0d (response at %0d)",
                       number, slot, record[39:0], record[55:40], victim_decision[index][slot], victim_answered[index][slot]));
        show_history(record[39:0]);
      end
      else if (cycle - 1 >= victim_answered[index][slot] + 5 && cycle - victim_answered[index][slot] < 250 &&
               rl_idle_history[(cycle - 1) % 256] != rl_idle_history[(victim_answered[index][slot] + 4) % 256])
        fail($sformatf("rl entry for segment %h slot %0d %0d cycles after its response, with rl idle and ready between",
                       number, slot, cycle - victim_answered[index][slot]));
      victim_emitted[index][slot] = 1;
      victim_relocated[index]++;
      expected_count[C_RELOCATED]++;
      if (copies_enabled && chance(conflict_percent))
        copy_queue.push_back('{lba: record[39:0], sequence_number: 16'h0, old_ppa: 32'h0, host: 1'b1});
      if (copies_enabled)
        copy_queue.push_back('{lba: record[39:0], sequence_number: record[55:40], old_ppa: ppa, host: 1'b0});
      if (last) begin
        end_segment(index, slot, relocated, stale, crc_bad);
        expected = make_end_entry(record[39:0], record[55:40], ppa, relocated, stale, crc_bad);
        if (rl_data[119:88] !== expected[119:88])
          fail($sformatf("rl end entry %h, expected %h (relocated %0d, stale %0d, crc %0d)", rl_data, expected,
                         relocated, stale, crc_bad));
      end
      return;
    end
    if (rl_data[126:56] !== '0 || rl_data[31:25] !== '0) fail($sformatf("rl marker reserved bits set: %h", rl_data));
    number = rl_data[24:0];
    index = find_victim(number);
    if (index < 0) begin
      fail($sformatf("rl marker %h for segment %h, which is not in flight or has ended", rl_data, number));
      return;
    end
    end_segment(index, -1, relocated, stale, crc_bad);
    expected = make_marker(number, relocated, stale, crc_bad);
    if (rl_data !== expected)
      fail($sformatf("rl marker %h, expected %h (relocated %0d, stale %0d, crc %0d)", rl_data, expected,
                     relocated, stale, crc_bad));
  endtask

  // A relocated record whose response was taken in cycle T must leave on rl by cycle T+5 when rl_ready has
  // been high in every cycle from T on. A low rl_ready in any of those cycles exempts it.
  task automatic check_deadlines();
    int code;
    int index;
    int slot;
    int position;
    position = 0;
    while (position < deadlines.size()) begin
      code = deadlines[position];
      index = (code / SEGMENT_SLOTS) % VICTIM_RING;
      slot = code % SEGMENT_SLOTS;
      if (victim_identity[index] != code / SEGMENT_SLOTS || victim_emitted[index][slot] || !victim_active[index] ||
          rl_stall_cycle >= victim_answered[index][slot]) begin
        deadlines.delete(position);
        continue;
      end
      if (cycle < victim_answered[index][slot] + 5) break;
      fail($sformatf("no rl entry for segment %h slot %0d record %h by cycle %0d (response %h at %0d, rl_ready high since)",
                     victim_segment[index], slot, victim_word[index][slot], cycle,
                     victim_response[index][slot], victim_answered[index][slot]));
      deadlines.delete(position);
    end
  endtask

  // ------------------------------------------------------------------
  // RESET MODEL
  // ------------------------------------------------------------------

  // The design drops everything. The system resends every record that did not reach flash, zone by zone,
  // and keeps victims back until the completions from before the reset are acknowledged.
  task automatic core_reset_model();
    beat_t resend[$];
    logic [63:0] lanes[$];
    beat_t beat;
    logic [63:0] lane;
    int segment;
    int id;
    int first;
    logic [24:0] open_number;
    core_reset_count++;
    last_core_reset_cycle = cycle;
    foreach (outstanding[key]) begin
      for (int position = 0; position < outstanding[key].size(); position++) begin
        id = outstanding[key][position];
        completion_retired[id % COMPLETION_RING] = cycle;
      end
    end
    outstanding.delete();
    outstanding_total = 0;
    reset_completion_mark = completions;

    for (int zone = 0; zone < ZONE_COUNT; zone++) begin
      lanes.delete();
      first = 1;
      open_number = zone_segment[zone];
      foreach (zone_pending[zone][position]) begin
        segment = zone_pending[zone][position];
        if (first) zone_segment[zone] = segment_number[segment];
        else zone_replay[zone].push_back(segment_number[segment]);
        first = 0;
        for (int slot = 0; slot < segment_count[segment]; slot++) begin
          lane = make_lane(segment_words[segment][slot][39:0], segment_words[segment][slot][55:40], zone,
                           segment_closed[segment] && slot == segment_count[segment] - 1);
          lanes.push_back(lane);
        end
      end
      if (!first) zone_replay[zone].push_back(open_number);
      for (int slot = 0; slot < zone_fill[zone]; slot++)
        lanes.push_back(make_lane(zone_words[zone][slot][39:0], zone_words[zone][slot][55:40], zone, 1'b0));
      zone_pending[zone].delete();
      zone_fill[zone] = 0;
      while (lanes.size() > 0) begin
        lane = lanes[0];
        lanes.delete(0);
        if (lanes.size() > 0) begin
          beat = make_beat(lane, lanes[0]);
          lanes.delete(0);
        end else begin
          beat = make_beat(lane, idle_lane());
        end
        resend.push_back(beat);
      end
    end
    if (fb_cmp_valid) cmp_queue.push_front(cmp_current);
    cmp_withdraw = 1;
    for (int position = resend.size() - 1; position >= 0; position--) cmp_queue.push_front(resend[position]);
    seg_expect_header = 1;
    seg_current = -1;

    for (int index = 0; index < VICTIM_RING; index++) begin
      if (victim_active[index]) victim_active[index] = 0;
    end
    if (vic_item >= 0 && vic_beat == 0) vic_queue.push_front(vic_item);
    vic_item = -2;
    vic_withdraw = 1;
    lookups.delete();
    responses.delete();
    rsp_withdraw = 1;
    deadlines.delete();
    for (int tag = 0; tag < TAG_COUNT; tag++) tag_busy[tag] = 0;
    race_armed = 0;

    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (expected_count[counter] != 0) changed_since_clear[counter] = 1;
      expected_count[counter] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // CORE DOMAIN: MONITORS AND DRIVERS
  // ------------------------------------------------------------------

  // After release every ready must rise within 8 cycles while CTRL holds all enables
  task automatic check_ready_rise();
    if (core_quiet) begin
      release_edges = 0;
      readies_seen = '0;
      return;
    end
    if (release_edges > 9) return;
    release_edges++;
    readies_seen = readies_seen | {fb_cmp_ready === 1'b1, fb_vic_ready === 1'b1, mc_rsp_ready === 1'b1};
    if (release_edges == 9 && apb_control == 3'b111 && readies_seen != 3'b111)
      fail($sformatf("readies fb_cmp/fb_vic/mc_rsp seen %b in the 8 cycles after the core reset", readies_seen));
  endtask

  task automatic check_reset_levels();
    check_ready_rise();
    if (core_quiet) begin
      if (fb_cmp_ready !== 1'b0) fail("fb_cmp_ready not low in reset");
      if (fb_seg_valid !== 1'b0) fail("fb_seg_valid not low in reset");
      if (fb_vic_ready !== 1'b0) fail("fb_vic_ready not low in reset");
      if (mc_req_valid !== 1'b0) fail("mc_req_valid not low in reset");
      if (mc_rsp_ready !== 1'b0) fail("mc_rsp_ready not low in reset");
      if (mc_ack_ready !== 1'b0) fail("mc_ack_ready not low in reset");
      if (rl_valid !== 1'b0) fail("rl_valid not low in reset");
      return;
    end
    if (mc_ack_ready !== 1'b1) fail("mc_ack_ready not high out of reset");
    if ($isunknown({fb_cmp_ready, fb_vic_ready, mc_rsp_ready})) fail("a ready of the design is unknown");
  endtask

  task automatic refill_append();
    beat_t beat;
    logic [63:0] lanes [2];
    int zone;
    beat = '0;
    if (copy_queue.size() > 0) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (copy_queue.size() > 0 && (lane == 0 || chance(70))) begin
          if (copy_queue[0].host) lanes[lane] = host_lane(copy_queue[0].lba, (copy_zone + 1) % ZONE_COUNT, 1'b0);
          else lanes[lane] = make_lane(copy_queue[0].lba, copy_queue[0].sequence_number, copy_zone, 1'b0);
          beat.copy[lane] = !copy_queue[0].host;
          beat.old_ppa[lane] = copy_queue[0].old_ppa;
          void'(copy_queue.pop_front());
        end else begin
          lanes[lane] = idle_lane();
          beat.copy[lane] = 1'b0;
          beat.old_ppa[lane] = '0;
        end
      end
      beat.data = {lanes[1], lanes[0]};
      beat.hold_ack = '0;
      beat.race = 0;
      cmp_queue.push_back(beat);
      return;
    end
    if (append_mode == 1) begin
      if (rr_prefill_zone < rr_zones) begin
        while (rr_prefill_zone < rr_zones && rr_prefill_left == 0) begin
          rr_prefill_zone++;
          rr_prefill_left = rr_prefill_zone * rr_stagger;
        end
        if (rr_prefill_zone < rr_zones) begin
          zone = rr_prefill_zone;
          lanes[0] = host_lane(fresh_lba, zone, 1'b0);
          fresh_lba++;
          rr_prefill_left--;
          if (rr_prefill_left > 0) begin
            lanes[1] = host_lane(fresh_lba, zone, 1'b0);
            fresh_lba++;
            rr_prefill_left--;
          end else begin
            lanes[1] = idle_lane();
          end
          push_beat(lanes[0], lanes[1]);
          return;
        end
      end
      zone = (2 * rr_beat) % rr_zones;
      rr_beat++;
      lanes[0] = host_lane(fresh_lba, zone, 1'b0);
      lanes[1] = host_lane(fresh_lba + 1, zone + 1, 1'b0);
      fresh_lba += 2;
      push_beat(lanes[0], lanes[1]);
      return;
    end
    if (append_mode == 2) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (chance(85)) begin
          zone = random_range(0, random_zones - 1);
          if (copies_enabled && zone == copy_zone) zone = (zone + 1) % ZONE_COUNT;
          lanes[lane] = host_lane(host_pool_base + 40'(random_range(0, host_pool_size - 1)), zone, chance(close_percent));
        end else begin
          lanes[lane] = idle_lane();
          if (chance(20)) lanes[lane][61] = 1'b1;
        end
      end
      if (lanes[0][60] || lanes[1][60] || chance(20)) push_beat(lanes[0], lanes[1]);
    end
  endtask

  task automatic drive_append(input bit accepted);
    if (fb_cmp_valid && !accepted && !cmp_withdraw) return;
    cmp_withdraw = 0;
    fb_cmp_valid <= 1'b0;
    if (!core_judged || core_samples[0] == 1'b0 && !core_quiet) return;
    if (cmp_paused) return;
    if (cmp_priority.size() == 0 && cmp_queue.size() == 0) refill_append();
    if (cmp_priority.size() == 0 && (cmp_queue.size() == 0 || chance(cmp_gap_percent))) return;
    if (cmp_priority.size() > 0) begin
      cmp_current = cmp_priority[0];
      cmp_priority.delete(0);
    end else begin
      cmp_current = cmp_queue[0];
      cmp_queue.delete(0);
    end
    fb_cmp_valid <= 1'b1;
    fb_cmp_data <= cmp_current.data;
  endtask

  function automatic bit acks_before_reset_pending();
    if (mc_ack_valid && ack_current.id >= 0 && ack_current.id < reset_completion_mark) return 1;
    foreach (ack_queue[position])
      if (ack_queue[position].id >= 0 && ack_queue[position].id < reset_completion_mark) return 1;
    return 0;
  endfunction

  task automatic drive_victim(input bit accepted);
    int index;
    int slot;
    logic [127:0] data;
    if (accepted) begin
      if (vic_item == -1) begin
        expected_count[C_BAD_FRAMES]++;
        vic_item = -2;
      end else if (vic_item >= 0) begin
        index = vic_item % VICTIM_RING;
        if (vic_beat == 0) activate_victim(vic_item);
        else begin
          slot = 2 * (vic_beat - 1);
          expected_count[C_VICTIMS] += (slot + 2 <= victim_count[index]) ? 2 : 1;
          if (!record_good(victim_word[index][slot])) expected_count[C_CRC_ERRORS]++;
          if (slot + 1 < victim_count[index] && !record_good(victim_word[index][slot + 1]))
            expected_count[C_CRC_ERRORS]++;
        end
        vic_beat++;
        if (2 * (vic_beat - 1) >= victim_count[index]) vic_item = -2;
      end
    end
    if (fb_vic_valid && !accepted && !vic_withdraw) return;
    vic_withdraw = 0;
    fb_vic_valid <= 1'b0;
    if (!core_judged || core_samples[0] == 1'b0 && !core_quiet) return;
    if (vic_item == -2) begin
      if (victims_paused || vic_queue.size() == 0 || chance(vic_gap_percent)) return;
      if (acks_before_reset_pending()) return;
      vic_item = vic_queue.pop_front();
      vic_beat = 0;
    end else if (chance(vic_gap_percent)) begin
      return;
    end
    if (vic_item == -1) begin
      fb_vic_valid <= 1'b1;
      fb_vic_head <= bad_beats[0].head;
      fb_vic_data <= bad_beats[0].data;
      void'(bad_beats.pop_front());
      return;
    end
    index = vic_item % VICTIM_RING;
    data = {random_64(), random_64()};
    if (vic_beat == 0) begin
      data[24:0] = victim_segment[index];
      data[39:32] = 8'(victim_count[index]);
      fb_vic_head <= 1'b1;
    end else begin
      slot = 2 * (vic_beat - 1);
      data[63:0] = victim_word[index][slot];
      if (slot + 1 < victim_count[index]) data[127:64] = victim_word[index][slot + 1];
      fb_vic_head <= vic_head_noise ? 1'(random_word()) : 1'b0;
    end
    fb_vic_valid <= 1'b1;
    fb_vic_data <= data;
  endtask

  task automatic drive_response(input bit accepted);
    logic [63:0] data;
    int index;
    int slot;
    int chosen;
    logic [31:0] own;
    logic [39:0] lba;
    if (mc_rsp_valid && !accepted && !rsp_withdraw) return;
    rsp_withdraw = 0;
    mc_rsp_valid <= 1'b0;
    if (!core_judged) return;
    chosen = -1;
    foreach (responses[position]) begin
      if (responses[position].held) begin
        if (race_fired && race_armed) chosen = position;
        else if (race_on_ack && race_armed && !mc_ack_valid && ack_queue.size() == 0) begin
          chosen = position;
          race_ack_edge = cycle + race_ack_offset;
        end
        else if (responses_in_order) break;
        else continue;
      end else if (responses[position].due <= cycle + 1 && !responses_held && !chance(rsp_gap_percent)) begin
        chosen = position;
      end
      if (chosen >= 0 || responses_in_order) break;
    end
    if (chosen < 0) return;
    response_current = responses[chosen];
    responses.delete(chosen);
    data = random_64();
    data[45:40] = 6'(response_current.tag);
    if (response_current.unexpected) begin
      mc_rsp_valid <= 1'b1;
      mc_rsp_data <= data;
      return;
    end
    index = (response_current.code / SEGMENT_SLOTS) % VICTIM_RING;
    slot = response_current.code % SEGMENT_SLOTS;
    lba = victim_word[index][slot][39:0];
    own = make_ppa(victim_segment[index], slot);
    tag_mapped[response_current.tag] = map_ppa.exists(lba);
    if (map_ppa.exists(lba)) begin
      tag_ppa[response_current.tag] = map_ppa[lba];
    end else begin
      tag_ppa[response_current.tag] = chance(50) ? own : random_word();
    end
    data[31:0] = tag_ppa[response_current.tag];
    data[32] = tag_mapped[response_current.tag];
    mc_rsp_valid <= 1'b1;
    mc_rsp_data <= data;
  endtask

  task automatic drive_ack(input bit accepted);
    logic [63:0] data;
    if (mc_ack_valid && !accepted) return;
    mc_ack_valid <= 1'b0;
    if (cycle == race_ack_edge) begin
      foreach (held_acks[position]) begin
        if (held_acks[position].lba != race_lba) continue;
        ack_current = held_acks[position];
        held_acks.delete(position);
        data = random_64();
        data[39:0] = ack_current.lba;
        data[55:40] = ack_current.sequence_number;
        mc_ack_valid <= 1'b1;
        mc_ack_data <= data;
        return;
      end
    end
    if (!core_judged || ack_queue.size() == 0) return;
    if (ack_queue[0].due > cycle + 1 || chance(ack_gap_percent)) return;
    ack_current = ack_queue.pop_front();
    data = random_64();
    data[39:0] = ack_current.lba;
    data[55:40] = ack_current.sequence_number;
    mc_ack_valid <= 1'b1;
    mc_ack_data <= data;
  endtask

  task automatic drive_readies();
    if (!core_judged) begin
      fb_seg_ready <= 1'b0;
      mc_req_ready <= 1'b0;
      rl_ready <= 1'b0;
      return;
    end
    fb_seg_ready <= !seg_ready_forced_low && chance(seg_ready_percent);
    mc_req_ready <= !request_ready_forced_low && chance(req_ready_percent);
    rl_ready <= !rl_ready_forced_low && chance(rl_ready_percent);
  endtask

  always @(posedge core_clk) begin
    bit cmp_taken;
    bit vic_taken;
    bit rsp_taken;
    bit ack_taken;
    cycle = cycle + 1;
    core_samples = {core_samples[6:0], core_rst_n === 1'b1};
    if (trace && core_samples[1:0] == 2'b10) $display("%0d core reset sampled", cycle);
    core_quiet = !core_samples[RESET_DELAY];
    core_active = core_judged && (&core_samples);
    cmp_taken = 0;
    vic_taken = 0;
    rsp_taken = 0;
    ack_taken = 0;
    if (core_judged && !finished) begin
      check_reset_levels();
      if (fb_cmp_valid && fb_cmp_ready === 1'b1) begin
        cmp_taken = 1;
        accept_beat();
      end
      if (fb_seg_valid === 1'b1 && fb_seg_ready) receive_segment_beat();
      if (fb_vic_valid && fb_vic_ready === 1'b1) vic_taken = 1;
      if (trace && mc_req_valid === 1'b1 && mc_req_ready) $display("%0d req %h", cycle, mc_req_data);
      if (trace && mc_rsp_valid && mc_rsp_ready === 1'b1) $display("%0d rsp %h", cycle, mc_rsp_data);
      if (trace && rl_valid === 1'b1 && rl_ready) $display("%0d rl %h", cycle, rl_data);
      if (trace && fb_cmp_valid && fb_cmp_ready === 1'b1) $display("%0d cmp %h", cycle, fb_cmp_data);
      if (trace && mc_ack_valid && mc_ack_ready === 1'b1) $display("%0d ack %h", cycle, mc_ack_data);
      if (trace && fb_seg_valid === 1'b1 && fb_seg_ready) $display("%0d seg %b %h", cycle, fb_seg_head, fb_seg_data);
      if (trace && fb_vic_valid && fb_vic_ready === 1'b1) $display("%0d vic %b %h", cycle, fb_vic_head, fb_vic_data);
      if (mc_req_valid === 1'b1 && mc_req_ready) receive_request();
      // completions and acknowledgments of this cycle go in before the response is judged
      if (mc_ack_valid && mc_ack_ready === 1'b1) begin
        ack_taken = 1;
        accept_ack();
      end
      if (mc_rsp_valid && mc_rsp_ready === 1'b1) begin
        rsp_taken = 1;
        receive_response();
      end
      if (rl_valid === 1'b1 && rl_ready) receive_relocation();
      if (rl_ready !== 1'b1) rl_stall_cycle = cycle;
      if (!core_quiet) check_deadlines();
      if (mc_rsp_valid && mc_rsp_ready !== 1'b1) response_waits++;
      if (fb_vic_valid && fb_vic_ready !== 1'b1) victim_waits++;
      if (lookups.size() > 0 && mc_req_valid !== 1'b1) request_gaps++;
      if (rl_ready && rl_valid === 1'b0) rl_idle_total++;
      rl_idle_history[cycle % 256] = rl_idle_total;
    end
    if (!core_samples[RESET_DELAY] && core_samples[RESET_DELAY + 1]) begin
      if (core_judged) core_reset_model();
      core_judged = 1;
    end
    drive_victim(vic_taken);
    drive_append(cmp_taken);
    drive_response(rsp_taken);
    drive_ack(ack_taken);
    drive_readies();
    for (int counter = 0; counter < COUNTERS; counter++)
      counter_history[counter][cycle % HISTORY_DEPTH] = expected_count[counter];
  end

  // ------------------------------------------------------------------
  // APB DOMAIN
  // ------------------------------------------------------------------

  always @(posedge apb_clk) begin
    apb_cycle = apb_cycle + 1;
    apb_samples = {apb_samples[6:0], apb_rst_n === 1'b1};
    apb_quiet = !apb_samples[RESET_DELAY];
    if (apb_judged && !finished) begin
      if (apb_quiet && apb_pready !== 1'b0) fail("apb_pready not low in reset");
      if (apb_quiet && apb_prdata !== 32'h0) fail("apb_prdata not 0 in reset");
      if (!apb_quiet && apb_pready !== 1'b1) fail("apb_pready not high out of reset");
      if (apb_pslverr !== (apb_psel && apb_penable && apb_pready === 1'b1 && apb_refused(apb_pwrite, apb_paddr)))
        fail($sformatf("apb_pslverr %b with psel %b, penable %b, pready %b, pwrite %b, paddr 0x%03h", apb_pslverr,
                       apb_psel, apb_penable, apb_pready, apb_pwrite, apb_paddr));
    end
    // shadow counters restart from 0, so the first snapshot sets the bit of every nonzero counter
    if (!apb_samples[RESET_DELAY] && apb_samples[RESET_DELAY + 1]) begin
      apb_judged = 1;
      apb_control = 3'b111;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count_at_clear[counter] = 0;
        changed_since_clear[counter] = 0;
      end
      error_bits_known = 1;
    end
  end

  // Inputs change and outputs are sampled at the falling edge, clear of the edge the slice samples on.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge apb_clk);
    read_value = apb_prdata;
    if (write && address[11:2] == 10'h001) apb_control = value[2:0];
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, random_word(), value);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("APB %s (0x%03h) read %h, expected %h", name, address, value, expected));
  endtask

  function automatic string counter_name(input int counter);
    case (counter)
      C_APPENDED: return "APPENDED";
      C_DRAINED: return "DRAINED";
      C_VICTIMS: return "VICTIMS";
      C_RELOCATED: return "RELOCATED";
      C_MAP_MISSES: return "MAP_MISSES";
      C_HAZARD_HITS: return "HAZARD_HITS";
      C_CRC_ERRORS: return "CRC_ERRORS";
      C_UNMATCHED: return "UNMATCHED_ACKS";
      C_UNEXPECTED: return "UNEXPECTED_TAGS";
      default: return "BAD_FRAMES";
    endcase
  endfunction

  function automatic logic [3:0] expected_error_bits();
    logic [3:0] bits;
    bits[0] = changed_since_clear[C_CRC_ERRORS] || expected_count[C_CRC_ERRORS] != count_at_clear[C_CRC_ERRORS];
    bits[1] = changed_since_clear[C_UNEXPECTED] || expected_count[C_UNEXPECTED] != count_at_clear[C_UNEXPECTED];
    bits[2] = changed_since_clear[C_UNMATCHED] || expected_count[C_UNMATCHED] != count_at_clear[C_UNMATCHED];
    bits[3] = changed_since_clear[C_BAD_FRAMES] || expected_count[C_BAD_FRAMES] != count_at_clear[C_BAD_FRAMES];
    return bits;
  endfunction

  // Exact values once the snapshot has settled
  task automatic check_registers();
    logic [31:0] value;
    repeat (12) @(posedge apb_clk);
    apb_expect(12'h000, ID_VALUE, "ID");
    for (int counter = 0; counter < COUNTERS; counter++)
      apb_expect(12'h010 + 12'(4 * counter), expected_count[counter], counter_name(counter));
    if (error_bits_known) apb_expect(12'h008, {28'h0, expected_error_bits()}, "ERR");
  endtask

  // While traffic runs a counter may lag by the snapshot delay
  task automatic check_counter_live(input int counter);
    logic [31:0] value;
    int start;
    int resets;
    start = cycle;
    resets = core_reset_count;
    apb_read(12'h010 + 12'(4 * counter), value);
    if (core_reset_count != resets || cycle - start > HISTORY_DEPTH - 40) return;
    if (value > expected_count[counter] || value < counter_history[counter][(cycle - 64 + HISTORY_DEPTH) % HISTORY_DEPTH])
      fail($sformatf("APB %s read %0d during traffic, expected between %0d and %0d", counter_name(counter), value,
                     counter_history[counter][(cycle - 64 + HISTORY_DEPTH) % HISTORY_DEPTH], expected_count[counter]));
  endtask

  // Reset pin edges, in core cycles
  int core_fall_cycle;
  int core_rise_cycle;
  int apb_fall_cycle;
  int apb_rise_cycle;

  always @(negedge core_rst_n) core_fall_cycle = cycle;
  always @(posedge core_rst_n) core_rise_cycle = cycle;
  always @(negedge apb_rst_n) apb_fall_cycle = cycle;
  always @(posedge apb_rst_n) apb_rise_cycle = cycle;

  // A counter read must return a count the counter had from 8 apb_clk plus 8 core_clk periods before the start of
  // its setup cycle on, less the 8 cycles an event takes to reach the counter. Through a core reset the counts from
  // before the reset are also allowed, and through an APB reset 0.
  task automatic read_counter_fresh(input int counter, output logic [31:0] value);
    int span;
    int setup;
    int first;
    int last;
    bit found;
    span = int'($ceil((8.5 * APB_PERIOD + 8.0 * core_period) / core_period)) + 8;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h010 + 12'(4 * counter);
    setup = cycle;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge apb_clk);
    value = apb_prdata;
    last = cycle;
    @(negedge apb_clk);
    apb_release();

    first = setup - span;
    found = value == 0 && apb_fall_cycle <= last && (apb_rst_n !== 1'b1 || apb_rise_cycle >= first);
    if (core_fall_cycle <= last && (core_rst_n !== 1'b1 || core_rise_cycle >= first) && core_fall_cycle - span < first)
      first = core_fall_cycle - span;
    if (first < 1) first = 1;
    if (last - first >= HISTORY_DEPTH) begin
      fail($sformatf("bench error: APB %s read spans cycles %0d to %0d", counter_name(counter), first, last));
      return;
    end
    for (int step = first; step <= last && !found; step++)
      found = counter_history[counter][step % HISTORY_DEPTH] == value;
    if (!found)
      fail($sformatf("APB %s read %0d, set up in cycle %0d: not a count held from cycle %0d on (%0d then, %0d now)",
                     counter_name(counter), value, setup, first, counter_history[counter][first % HISTORY_DEPTH],
                     expected_count[counter]));
  endtask

  task automatic clear_errors(input logic [3:0] bits);
    apb_write(12'h008, {28'h0, bits});
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      int counter;
      counter = bit_index == 0 ? C_CRC_ERRORS : bit_index == 1 ? C_UNEXPECTED : bit_index == 2 ? C_UNMATCHED : C_BAD_FRAMES;
      if (bits[bit_index]) begin
        changed_since_clear[counter] = 0;
        count_at_clear[counter] = expected_count[counter];
      end
    end
  endtask

  task automatic settle_and_clear_errors();
    repeat (12) @(posedge apb_clk);
    clear_errors(4'hf);
    error_bits_known = 1;
  endtask

  // ------------------------------------------------------------------
  // SEQUENCING TASKS
  // ------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic string busy_reason();
    if (cmp_queue.size() > 0 || cmp_priority.size() > 0 || copy_queue.size() > 0 || fb_cmp_valid) return "fb_cmp traffic";
    if (append_mode != 0) return "append generator on";
    if (ack_queue.size() > 0 || mc_ack_valid) return "acknowledgments";
    if (vic_queue.size() > 0 || vic_item != -2) return "fb_vic traffic";
    if (lookups.size() > 0) return $sformatf("%0d lookups not requested", lookups.size());
    if (responses.size() > 0 || mc_rsp_valid) return "lookup responses";
    for (int index = 0; index < VICTIM_RING; index++)
      if (victim_active[index]) return $sformatf("segment %h has not ended", victim_segment[index]);
    for (int zone = 0; zone < ZONE_COUNT; zone++)
      if (zone_pending[zone].size() > 0) return $sformatf("zone %0d segment not drained", zone);
    if (!seg_expect_header) return "fb_seg segment in progress";
    if (fb_seg_valid === 1'b1 || rl_valid === 1'b1 || mc_req_valid === 1'b1) return "design output valid";
    return "";
  endfunction

  task automatic wait_idle(input int limit);
    int quiet_cycles;
    int start;
    string reason;
    quiet_cycles = 0;
    start = cycle;
    while (quiet_cycles < 40) begin
      @(posedge core_clk);
      reason = busy_reason();
      if (reason == "") quiet_cycles++;
      else quiet_cycles = 0;
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %s", limit, reason));
        return;
      end
    end
  endtask

  task automatic wait_victim_room(input int needed);
    int start;
    start = cycle;
    while (victim_room() < needed || vic_queue.size() > 4) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail("victim segments do not retire");
        return;
      end
    end
  endtask

  task automatic send_synthetic(input int count, input int order, input int live_percent, input int bad_percent);
    wait_victim_room(1);
    queue_victim(synthetic_victim(count, order, live_percent, bad_percent));
  endtask

  task automatic send_stored(input int bad_percent);
    int position;
    wait_victim_room(1);
    if (flash_segments.size() == 0) return;
    position = random_range(0, flash_segments.size() - 1);
    queue_victim(stored_victim(flash_segments[position], bad_percent));
    flash_segments.delete(position);
  endtask

  task automatic start_resets(input bit random_start);
    if (random_start) begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      #(17.3);
      core_rst_n = 1'b0;
      #(1.9);
      apb_rst_n = 1'b0;
      #(20.0);
      core_rst_n = 1'b1;
      #(3.0);
      apb_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      #(30.25);
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end
    while (!core_judged || !apb_judged || core_quiet || apb_quiet) @(posedge core_clk);
    wait_cycles(4);
  endtask

  // Resets are asserted 0.25 of a core period after an edge, clear of both clocks.
  task automatic pulse_core_reset(input real length);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length);
    @(posedge core_clk);
    #(core_period / 4.0);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  function automatic real minimum_reset();
    return (4.0 * APB_PERIOD > 4.0 * core_period) ? 4.0 * APB_PERIOD : 4.0 * core_period;
  endfunction

  task automatic wait_out_of_reset();
    while (core_rst_n !== 1'b1 || apb_rst_n !== 1'b1 || core_quiet || apb_quiet) @(posedge core_clk);
    wait_cycles(2);
  endtask

  function automatic int mean_interval(input int stamps[$], input int first, input int intervals, output int total);
    total = stamps[first + intervals] - stamps[first];
    return (total + intervals - 1) / intervals;
  endfunction

  task automatic reset_model_state();
    next_segment_number = 25'h10;
    for (int zone = 0; zone < ZONE_COUNT; zone++) begin
      zone_segment[zone] = next_segment_number;
      next_segment_number++;
      zone_fill[zone] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // RUNS
  // ------------------------------------------------------------------

  // The merge tree starts a segment once the head of its last run has been read, and lower leaves go first on the
  // buffer's read port. The tree's latency is therefore the worst such wait seen so far. It settles within about
  // 30 segments, then grows by 1 to 4 cycles ever more rarely, so both windows sit behind a warm-up of 1000
  // segments. The all-live segments follow the mixed ones without a break to keep that warm-up.
  task automatic run_workload();
    localparam int WARM_UP = 1000;
    localparam int MIXED = WARM_UP + 24;
    localparam int LIVE = 32;
    localparam int LIVE_START = MIXED + 8;         // first all-live end measured
    localparam int WINDOW = 16;
    int total;
    int mixed_mean;
    int live_mean;
    int gc_mean;
    int append_mean;
    int first;
    int start;
    map_latency = 60;
    ack_latency = 28;
    rr_zones = 16;
    rr_stagger = 8;
    append_mode = 1;
    first = end_cycles.size();
    start = victim_starts.size();

    // mixed, about 20% stale, then every record live
    for (int segment = 0; segment < MIXED + LIVE; segment++) send_synthetic(128, 0, segment < MIXED ? 80 : 100, 0);
    while (end_cycles.size() < first + MIXED + LIVE) begin
      @(posedge core_clk);
      if (cycle > 140 * (MIXED + LIVE)) begin
        fail($sformatf("workload stalled after %0d segment ends", end_cycles.size() - first));
        return;
      end
    end
    append_mode = 0;
    $display("lookup path: %0d cycles of responses waiting for ready, %0d of victim beats waiting, %0d without a request",
             response_waits, victim_waits, request_gaps);

    // Headers are accepted in segment order, so end minus header is each segment's latency through the block
    mixed_mean = mean_interval(end_cycles, first + WARM_UP, WINDOW, total);
    $display("mixed segments: %0d cycles for %0d from end %0d, headers %0d apart, latency %0d then %0d", total, WINDOW,
             WARM_UP, victim_starts[start + WARM_UP + WINDOW] - victim_starts[start + WARM_UP],
             end_cycles[first + WARM_UP] - victim_starts[start + WARM_UP],
             end_cycles[first + WARM_UP + WINDOW] - victim_starts[start + WARM_UP + WINDOW]);
    $display("FIGURE gc_mixed_cycles_per_segment %0d", mixed_mean);
    if (total > 128 * WINDOW) fail($sformatf("mixed segments take %0d cycles for %0d, above 128 each", total, WINDOW));

    live_mean = mean_interval(end_cycles, first + LIVE_START, WINDOW, total);
    $display("all-live segments: %0d cycles for %0d from end %0d, headers %0d apart, latency %0d then %0d", total,
             WINDOW, LIVE_START, victim_starts[start + LIVE_START + WINDOW] - victim_starts[start + LIVE_START],
             end_cycles[first + LIVE_START] - victim_starts[start + LIVE_START],
             end_cycles[first + LIVE_START + WINDOW] - victim_starts[start + LIVE_START + WINDOW]);
    $display("FIGURE gc_all_live_cycles_per_segment %0d", live_mean);
    if (total > 128 * WINDOW) fail($sformatf("all-live segments take %0d cycles for %0d, above 128 each", total, WINDOW));
    for (int segment = MIXED; segment < MIXED + LIVE; segment++)
      if (end_relocated[first + segment] != 128)
        fail($sformatf("all-live segment %0d relocated %0d records", segment, end_relocated[first + segment]));

    append_mean = mean_interval(header_cycles, 2, 16, total);
    $display("FIGURE append_cycles_per_segment %0d", append_mean);
    if (total > 128 * 16) fail($sformatf("append_cycles_per_segment %0d/16 above 128", total));
    wait_idle(20000);
    check_registers();

    gc_mean = live_mean > mixed_mean ? live_mean : mixed_mean;
    $display("FIGURE gc_cycles_per_segment %0d", gc_mean);
  endtask

  task automatic run_short_segments();
    int kinds [16] = '{128, 1, 128, 5, 3, 128, 10, 128, 2, 1, 128, 7, 128, 4, 9, 128};
    map_latency = 60;
    ack_latency = 28;
    append_mode = 2;
    host_pool_size = 64;
    random_zones = 8;
    close_percent = 3;
    for (int round = 0; round < 2; round++) begin
      foreach (kinds[position]) begin
        int bad;
        bad = (kinds[position] == 128) ? 15 : (chance(30) ? 100 : 30);
        send_synthetic(kinds[position], 0, 70, bad);
      end
    end
    send_synthetic(128, 0, 70, 100);
    send_synthetic(1, 0, 100, 0);
    send_synthetic(128, 0, 0, 0);
    wait_cycles(4000);
    append_mode = 0;
    wait_idle(20000);
    check_registers();
    run_interleaved();
  endtask

  // Back-to-back segments of both parities at the latency bound, so that each segment's lookups start under the
  // tail of the one before, with every kind of segment end: on a live last entry, a marker in the slot of a stale
  // last record, and a waiting marker after bad-CRC tails or segments without lookups.
  task automatic run_interleaved();
    int lengths [12] = '{128, 3, 128, 1, 128, 4, 128, 2, 128, 7, 128, 5};
    int live [12] = '{100, 100, 100, 100, 100, 100, 90, 100, 80, 100, 100, 70};
    int bad [12] = '{0, 0, 0, 0, 0, 100, 0, 0, 10, 0, 0, 30};
    int tails [12] = '{TAIL_LIVE, TAIL_LIVE, TAIL_STALE, TAIL_LIVE, TAIL_BAD, TAIL_ANY, TAIL_BAD, TAIL_STALE, TAIL_ANY,
                       TAIL_LIVE, TAIL_LIVE, TAIL_ANY};
    int tail_lengths [12] = '{1, 1, 1, 1, 1, 0, 80, 1, 0, 3, 1, 0};
    int ends;
    int entries;
    int markers;
    int passing;
    int overlapping;
    map_latency = 60;
    ack_latency = 28;
    ends = end_cycles.size();
    entries = end_entries;
    markers = standalone_markers;
    passing = ends_passing;
    overlapping = lookups_overlapping;
    for (int round = 0; round < 2; round++) begin
      foreach (lengths[position]) begin
        wait_victim_room(1);
        queue_victim(shaped_victim(lengths[position], live[position], bad[position], tails[position],
                                   tail_lengths[position]));
      end
    end
    wait_idle(20000);
    $display("interleaved: %0d segment ends, %0d on an entry, %0d markers, %0d ahead of an older segment, %0d segments looked up under an older one",
             end_cycles.size() - ends, end_entries - entries, standalone_markers - markers, ends_passing - passing,
             lookups_overlapping - overlapping);
    if (end_cycles.size() - ends != 24) fail($sformatf("interleaved: %0d of 24 segments ended", end_cycles.size() - ends));
    if (end_entries - entries < 8 || standalone_markers - markers < 8 || ends_passing == passing ||
        lookups_overlapping - overlapping < 8)
      fail("interleaved: segments did not overlap, or a kind of segment end was never seen");
    check_registers();
  endtask

  task automatic run_sort_orders();
    int total;
    int mean;
    int first;
    string names [3] = '{"random", "presorted", "reverse-sorted"};
    int orders [3] = '{0, 1, 2};
    map_latency = 60;
    ack_latency = 28;
    for (int kind = 0; kind < 3; kind++) begin
      first = end_cycles.size();
      for (int segment = 0; segment < 20; segment++) send_synthetic(128, orders[kind], 75, 0);
      while (end_cycles.size() < first + 20) begin
        @(posedge core_clk);
        if (cycle > 60000) begin
          fail("sort run stalled");
          return;
        end
      end
      // Single intervals jitter, so the check takes 16 together
      mean = mean_interval(end_cycles, first + 3, 16, total);
      $display("%s segments: %0d cycles a segment", names[kind], mean);
      if (total > 128 * 16) fail($sformatf("%s segments take %0d cycles for 16, above 128 each", names[kind], total));
    end
    for (int segment = 0; segment < 3; segment++) send_synthetic(random_range(60, 128), 3, 40, 5);
    for (int segment = 0; segment < 3; segment++) send_synthetic(random_range(60, 128), 4, 60, 5);
    for (int segment = 0; segment < 2; segment++) send_synthetic(random_range(1, 128), 0, 60, 10);
    wait_idle(20000);
    check_registers();
  endtask

  task automatic write_zone(input int zone, input int count);
    for (int record = 0; record < count; record++) push_beat(host_lane(fresh_lba + 40'(record), zone, 1'b0), idle_lane());
    fresh_lba += 40'(count);
  endtask

  task automatic run_append_limits();
    logic [63:0] lane0;
    logic [63:0] lane1;
    map_latency = 60;
    ack_latency = 28;

    // odd fill, then two-lane beats that wrap the zone
    write_zone(0, 127);
    push_beat(host_lane(fresh_lba, 0, 1'b0), host_lane(fresh_lba + 1, 0, 1'b0));
    fresh_lba += 2;
    for (int record = 0; record < 20; record++) begin
      push_beat(host_lane(fresh_lba, 0, 1'b0), host_lane(fresh_lba + 1, 0, 1'b0));
      fresh_lba += 2;
    end

    // drain held back while zones wrap: lanes wait for their slots
    seg_ready_forced_low = 1;
    write_zone(1, 125);
    for (int record = 0; record < 40; record++) begin
      push_beat(host_lane(fresh_lba, 1, 1'b0), host_lane(fresh_lba + 1, (record % 3 == 0) ? 1 : 2, 1'b0));
      fresh_lba += 2;
    end
    wait_cycles(600);
    seg_ready_forced_low = 0;
    wait_idle(20000);

    // close on lane 0 with lane 1 of the same zone, close on the 128th record, close on an idle lane
    write_zone(3, 127);
    push_beat(host_lane(fresh_lba, 3, 1'b1), host_lane(fresh_lba + 1, 3, 1'b1));
    fresh_lba += 2;
    lane0 = idle_lane();
    lane0[61] = 1'b1;
    lane0[59:56] = 4'd4;
    push_beat(lane0, host_lane(fresh_lba, 4, 1'b0));
    push_beat(idle_lane(), idle_lane());
    push_beat(host_lane(fresh_lba + 1, 4, 1'b1), idle_lane());
    fresh_lba += 2;

    // zones 0 and 8 at the same slot share a bank
    for (int record = 0; record < 200; record++) begin
      push_beat(host_lane(fresh_lba, 8, 1'b0), host_lane(fresh_lba + 1, 0, 1'b0));
      fresh_lba += 2;
    end
    wait_idle(20000);

    // full hazard table: late acknowledgments stop the port, then it resumes
    ack_latency = 400;
    for (int record = 0; record < 60; record++) begin
      push_beat(host_lane(fresh_lba, 5 + record % 4, 1'b0), host_lane(fresh_lba + 1, 6 + record % 3, 1'b0));
      fresh_lba += 2;
    end
    wait_cycles(300);
    if (outstanding_total < HAZARD_DEPTH - 1)
      fail($sformatf("hazard table not filled by late acknowledgments (%0d entries)", outstanding_total));
    wait_idle(20000);
    ack_latency = 8;
    append_mode = 2;
    host_pool_size = 32;
    random_zones = 16;
    close_percent = 5;
    seg_ready_percent = 70;
    wait_cycles(2000);
    append_mode = 0;
    wait_idle(20000);
    check_registers();
  endtask

  // Pending entries against live records: only a strictly newer sequence blocks.
  task automatic run_refused_updates();
    int id;
    int index;
    logic [15:0] base;
    logic [15:0] offsets [12] = '{16'h0000, 16'hffff, 16'h0001, 16'h0002, 16'h7fff, 16'h8000, 16'h8001, 16'hfffe,
                                   16'h7ffe, 16'h4000, 16'hc000, 16'h0003};
    logic [15:0] bases [4] = '{16'hffff, 16'h0000, 16'h7fff, 16'h8000};
    logic [39:0] lba;
    logic [63:0] lane;
    beat_t beat;
    map_latency = 60;
    ack_latency = 28;
    copies_enabled = 1;
    conflict_percent = 30;
    copy_zone = 15;
    append_mode = 2;
    host_pool_size = 48;
    host_pool_base = 40'h00_0000_1000;
    random_zones = 8;
    close_percent = 4;
    for (int segment = 0; segment < 8; segment++) send_synthetic(random_range(32, 128), segment % 4 == 3 ? 5 : 0, 90, 3);
    wait_cycles(3000);
    for (int segment = 0; segment < 8; segment++) send_stored(2);
    wait_cycles(2000);
    append_mode = 0;
    wait_idle(30000);
    if (refused_updates == 0) fail("no relocation update was refused");
    $display("relocation copies: %0d applied, %0d refused", applied_copies, refused_updates);

    for (int group = 0; group < 4; group++) begin
      id = new_victim(synthetic_segment, 24);
      synthetic_segment++;
      index = id % VICTIM_RING;
      for (int slot = 0; slot < 24; slot++) begin
        lba = {8'h55, 8'(group), 8'(slot), 16'(random_word())};
        base = bases[group] + 16'(slot / 12);
        victim_word[index][slot] = make_record(lba, base);
        map_ppa[lba] = make_ppa(victim_segment[index], slot);
        map_sequence[lba] = base;
        last_sequence[lba] = base;
        if (slot < 12) begin
          beat = make_beat(make_lane(lba, base + offsets[slot], 12, 1'b0), idle_lane());
        end else begin
          beat = make_beat(make_lane(lba ^ (40'h1 << random_range(0, 39)), base + 16'h1, 12, 1'b0), idle_lane());
        end
        beat.hold_ack = 2'b01;
        cmp_queue.push_back(beat);
      end
      while (cmp_queue.size() > 0 || fb_cmp_valid) @(posedge core_clk);
      wait_cycles(10);
      queue_victim(id);
      while (victim_active[index] || victim_queued[index]) @(posedge core_clk);
      release_held_acks();
      wait_idle(20000);
    end

    // a pending copy with the record's own sequence never blocks it, whichever entry holds the copy
    for (int round = 0; round < 4; round++) begin
      int count;
      bit two_lanes;
      logic [15:0] flip;
      two_lanes = round % 2 == 0;
      count = two_lanes ? 30 : 17;
      flip = (round < 2) ? 16'h0000 : 16'hffff;
      id = new_victim(synthetic_segment, count);
      synthetic_segment++;
      index = id % VICTIM_RING;
      for (int slot = 0; slot < count; slot++) begin
        lba = {8'h57, 8'(round), 8'(slot), 16'(random_word())};
        base = 16'((slot * 40503) ^ 16'h5a3c) ^ flip;
        victim_word[index][slot] = make_record(lba, base);
        map_ppa[lba] = make_ppa(victim_segment[index], slot);
        map_sequence[lba] = base;
        last_sequence[lba] = base;
      end
      for (int slot = 0; slot < count; slot += two_lanes ? 2 : 1) begin
        if (two_lanes) begin
          beat = make_beat(make_lane(victim_word[index][slot][39:0], victim_word[index][slot][55:40], 12, 1'b0),
                           make_lane(victim_word[index][slot + 1][39:0], victim_word[index][slot + 1][55:40], 12, 1'b0));
          beat.hold_ack = 2'b11;
        end else begin
          beat = make_beat(make_lane(victim_word[index][slot][39:0], victim_word[index][slot][55:40], 12, 1'b0),
                           idle_lane());
          beat.hold_ack = 2'b01;
        end
        cmp_queue.push_back(beat);
      end
      while (cmp_queue.size() > 0 || fb_cmp_valid) @(posedge core_clk);
      wait_cycles(10);
      queue_victim(id);
      while (victim_active[index] || victim_queued[index]) @(posedge core_clk);
      if (victim_relocated[index] != count)
        fail($sformatf("equal-sequence round %0d: %0d of %0d records relocated", round, victim_relocated[index], count));
      release_held_acks();
      wait_idle(20000);
    end

    for (int trial = 0; trial < 6; trial++) begin
      id = new_victim(synthetic_segment, 1);
      synthetic_segment++;
      index = id % VICTIM_RING;
      lba = {8'h66, 16'(trial), 16'(random_word())};
      base = 16'(random_word());
      victim_word[index][0] = make_record(lba, base);
      map_ppa[lba] = make_ppa(victim_segment[index], 0);
      map_sequence[lba] = base;
      race_lba = lba;
      lane = make_lane(lba, base + ((trial % 3 == 0) ? 16'h0 : (trial % 3 == 1) ? 16'hffff : 16'h1), 13, 1'b0);
      race_data = {idle_lane(), lane};
      race_fired = 0;
      race_armed = 1;
      race_response_cycle = -1;
      queue_victim(id);
      while (victim_active[index] || victim_queued[index]) @(posedge core_clk);
      if (race_response_cycle != race_accept_cycle + 1)
        $display("race %0d: completion at %0d, response at %0d", trial, race_accept_cycle, race_response_cycle);
      release_held_acks();
      wait_idle(20000);
    end

    // the acknowledgment of a newer completion in the cycle after the response, then in the same cycle
    for (int trial = 0; trial < 4; trial++) begin
      id = new_victim(synthetic_segment, 1);
      synthetic_segment++;
      index = id % VICTIM_RING;
      lba = {8'h67, 16'(trial), 16'(random_word())};
      base = 16'(random_word());
      victim_word[index][0] = make_record(lba, base);
      map_ppa[lba] = make_ppa(victim_segment[index], 0);
      map_sequence[lba] = base;
      beat = make_beat(make_lane(lba, base + 16'h1, 13, 1'b0), idle_lane());
      beat.hold_ack = 2'b01;
      cmp_queue.push_back(beat);
      while (cmp_queue.size() > 0 || fb_cmp_valid) @(posedge core_clk);
      wait_idle(2000);
      race_lba = lba;
      race_fired = 0;
      race_on_ack = 1;
      race_ack_offset = 1 - trial % 2;
      race_ack_cycle = -1;
      race_armed = 1;
      race_response_cycle = -1;
      queue_victim(id);
      while (victim_active[index] || victim_queued[index]) @(posedge core_clk);
      $display("acknowledgment race %0d: response at %0d, acknowledgment at %0d", trial, race_response_cycle,
               race_ack_cycle);
      race_on_ack = 0;
      race_ack_edge = -1;
      release_held_acks();
      wait_idle(20000);
    end
    check_registers();
  endtask

  task automatic run_core_reset();
    map_latency = 60;
    ack_latency = 28;
    append_mode = 2;
    host_pool_size = 256;
    random_zones = 12;
    close_percent = 2;
    seg_ready_percent = 60;

    // lookups in flight and segments in progress on both west ports
    for (int segment = 0; segment < 6; segment++) send_synthetic(128, 0, 80, 5);
    for (int wait_count = 0; wait_count < 4000; wait_count++) begin
      if (outstanding_tags() >= 40 && vic_item >= 0 && vic_beat > 10 && !seg_expect_header) break;
      @(posedge core_clk);
    end
    $display("core reset with %0d tags in flight, fb_vic beat %0d, fb_seg beat %0d", outstanding_tags(), vic_beat, seg_beat);
    pulse_core_reset(minimum_reset());
    wait_out_of_reset();
    wait_cycles(400);
    for (int segment = 0; segment < 3; segment++) send_synthetic(128, 0, 80, 5);
    wait_cycles(1500);
    append_mode = 0;
    wait_idle(30000);
    check_registers();
    settle_and_clear_errors();

    // victims only: the header waits through the reset and goes in the first cycle after it
    for (int segment = 0; segment < 4; segment++) send_synthetic(128, 0, 80, 0);
    while (outstanding_tags() < 50) @(posedge core_clk);
    send_synthetic(17, 0, 80, 0);
    victims_paused = 1;
    fork
      pulse_core_reset(minimum_reset() + 3.0);
    join_none
    wait_cycles(8);
    victims_paused = 0;
    while (core_rst_n !== 1'b1) @(posedge core_clk);
    wait_out_of_reset();
    wait_idle(30000);
    check_registers();

    // mid fb_seg with the drain stalling
    append_mode = 2;
    seg_ready_percent = 30;
    while (seg_expect_header || seg_beat < 20) @(posedge core_clk);
    pulse_core_reset(minimum_reset() + 7.0);
    wait_out_of_reset();
    seg_ready_percent = 100;
    wait_cycles(1000);
    for (int segment = 0; segment < 4; segment++) send_stored(0);
    wait_cycles(1000);
    append_mode = 0;
    wait_idle(30000);
    check_registers();

    // Resets at many points of the merge tree's output, then whole segments behind them. Segments above 120
    // records fill every way, and reverse-sorted ones finish the last ways first, so a way left waiting for its
    // partner at the reset must not carry over into the next segment.
    for (int trial = 0; trial < 32; trial++) begin
      int start;
      int limit;
      send_synthetic(random_range(121, 128), (trial % 4 == 3) ? 0 : 2, 80, 0);
      start = requests_seen;
      limit = cycle + 3000;
      while (requests_seen < start + (trial * 3) % 48 && cycle < limit) @(posedge core_clk);
      wait_cycles(trial % 3);
      pulse_core_reset(minimum_reset());
      wait_out_of_reset();
      for (int segment = 0; segment < 2; segment++) send_synthetic(random_range(121, 128), segment, 80, 0);
      wait_idle(30000);
    end
    check_registers();
    core_reset_errors();
  endtask

  task automatic unmatched_acks(input int count);
    for (int ack = 0; ack < count; ack++) inject_ack(40'hFF_FFF0_0000 + 40'(ack), 16'd3);
  endtask

  // The first snapshot after a core reset can hold the same count as the shadow, so ERR must not rely on a
  // difference. The acknowledgments are raised right after the release and are all counted before that snapshot.
  task automatic core_reset_errors();
    pulse_core_reset(minimum_reset());
    wait_out_of_reset();
    wait_idle(2000);
    settle_and_clear_errors();

    // counted back to the old value
    unmatched_acks(6);
    wait_idle(2000);
    repeat (12) @(posedge apb_clk);
    apb_expect(12'h02c, 32'd6, "UNMATCHED_ACKS before the core reset");
    clear_errors(4'h4);
    apb_expect(12'h008, 32'h0, "ERR after clearing UNMATCHED_ACKS");
    pulse_core_reset(minimum_reset());
    unmatched_acks(6);
    wait_out_of_reset();
    wait_idle(2000);
    repeat (12) @(posedge apb_clk);
    apb_expect(12'h02c, 32'd6, "UNMATCHED_ACKS counted back to 6 after the core reset");
    apb_expect(12'h008, 32'h4, "ERR after a core reset that counted UNMATCHED_ACKS back to 6");
    check_registers();

    // nonzero before, nothing after
    clear_errors(4'h4);
    pulse_core_reset(minimum_reset());
    wait_out_of_reset();
    wait_idle(2000);
    repeat (12) @(posedge apb_clk);
    apb_expect(12'h008, 32'h4, "ERR after a core reset that cleared UNMATCHED_ACKS");
    check_registers();

    // zero before, nothing after
    clear_errors(4'h4);
    pulse_core_reset(minimum_reset());
    wait_out_of_reset();
    wait_idle(2000);
    repeat (12) @(posedge apb_clk);
    apb_expect(12'h008, 32'h0, "ERR after a core reset with every error counter at 0");
    check_registers();
  endtask

  function automatic int outstanding_tags();
    int busy;
    busy = 0;
    for (int tag = 0; tag < TAG_COUNT; tag++) busy += int'(tag_busy[tag]);
    return busy;
  endfunction

  // The core's CTRL copy as the ports show it: fb_cmp_ready for APPEND_EN, a one-record victim for GC_EN and a
  // closed segment for DRAIN_EN
  task automatic check_control_effect(input logic [2:0] expected, input string label);
    int ends;
    int headers;
    bit drained;
    for (int check = 0; check < 8; check++) begin
      @(posedge core_clk);
      if (fb_cmp_ready !== expected[0]) fail($sformatf("fb_cmp_ready %b with CTRL %h (%s)", fb_cmp_ready, expected, label));
    end
    ends = end_cycles.size();
    queue_victim(synthetic_victim(1, 0, 100, 100));
    wait_cycles(80);
    if ((end_cycles.size() > ends) != expected[2])
      fail($sformatf("victim segment %s with CTRL %h (%s)", end_cycles.size() > ends ? "taken" : "held",
                     expected, label));
    if (expected[0]) begin
      headers = header_cycles.size();
      push_beat(host_lane(fresh_lba, int'(fresh_lba % 16), 1'b1), idle_lane());
      fresh_lba++;
      wait_cycles(60);
      drained = header_cycles.size() > headers;
      if (drained != expected[1])
        fail($sformatf("closed segment %s with CTRL %h (%s)", drained ? "drained" : "held", expected, label));
    end
  endtask

  // Writes land at every phase of the resend loop. After the last one, fb_cmp_ready must show its APPEND_EN once
  // the given apb_clk and core_clk periods have passed since the access cycle, plus the core cycle of the ready flop.
  task automatic control_follow(input int trials, input int apb_periods, input int core_periods, input string label);
    real bound;
    logic [2:0] control;
    realtime written;
    realtime deadline;
    realtime last_wrong;
    realtime worst;
    int writes;
    worst = 0;
    bound = real'(apb_periods) * APB_PERIOD + real'(core_periods + 1) * core_period;
    for (int trial = 0; trial < trials; trial++) begin
      writes = 1 + trial % 3;
      repeat (random_range(0, 5)) @(posedge apb_clk);
      for (int write = 0; write < writes; write++) begin
        control = 3'(random_word());
        if (write == writes - 1) control[0] = 1'(trial % 2);
        apb_write(12'h004, {29'h0, control});
        if (write < writes - 1) repeat (random_range(0, 2)) @(posedge apb_clk);
      end
      written = $realtime - APB_PERIOD / 2.0;
      deadline = written + bound;
      last_wrong = written;
      while ($realtime < deadline + 8.0 * core_period) begin
        @(posedge core_clk);
        if (fb_cmp_ready !== control[0]) begin
          last_wrong = $realtime;
          if ($realtime > deadline) begin
            fail($sformatf("fb_cmp_ready %b %0.1f ns after CTRL %h was written (%s, trial %0d, %0d writes)",
                           fb_cmp_ready, $realtime - written, control, label, trial, writes));
            break;
          end
        end
      end
      if (last_wrong - written > worst) worst = last_wrong - written;
    end
    $display("%s: fb_cmp_ready followed CTRL within %0.1f ns, bound %0.1f ns", label, worst, bound);
    check_control_effect(control, label);
    apb_write(12'h004, 32'h7);
    wait_idle(2000);
  endtask

  // Every reset position across a CTRL crossing, after odd and even numbers of writes
  task automatic run_control_crossing();
    logic [31:0] expected;
    logic [2:0] control;
    real nominal;
    int iteration;
    iteration = 0;
    ack_latency = 10;
    for (int kind = 0; kind < 2; kind++) begin
      for (int writes = 1; writes <= 2; writes++) begin
        for (int offset = 0; offset < 30; offset++) begin
          control = 3'(iteration % 7);
          iteration++;
          fork
            pulse_core_reset(minimum_reset());
            pulse_apb_reset(minimum_reset());
          join
          wait_out_of_reset();
          repeat (6) @(posedge apb_clk);
          if (writes == 2) apb_write(12'h004, {29'h0, ~control});
          apb_write(12'h004, {29'h0, control});
          #(real'(offset) + 0.1);
          if (kind == 0) pulse_core_reset(minimum_reset());
          else pulse_apb_reset(minimum_reset());
          wait_out_of_reset();
          repeat (16) @(posedge apb_clk);
          expected = (kind == 0) ? {29'h0, control} : 32'h7;
          apb_expect(12'h004, expected, $sformatf("CTRL after reset %0d at +%0d ns", kind, offset));
          wait_cycles(4);
          check_control_effect(expected[2:0], $sformatf("reset %0d at +%0d ns, %0d writes", kind, offset, writes));
          if (expected != 32'h7) apb_write(12'h004, 32'h7);
          wait_idle(2000);
        end
      end
    end

    // Writes during a crossing. The 4 plus 4 period bound is given for the nominal clocks. With core_clk slower
    // than apb_clk one resend round and the delivery take up to 3 apb_clk plus 7 core_clk periods, so there the
    // run checks only that the core ends with the last value written, within a generous 8 plus 16. At 1.1 times
    // the apb_clk period the core edges drift across the apb_clk cycle, so a request toggle sent before the last
    // one was acknowledged can fall between two core samples and be lost.
    control_follow(60, 4, 4, "nominal clocks");
    nominal = core_period;
    @(posedge core_clk);
    core_period = 2.0 * APB_PERIOD;
    wait_cycles(4);
    control_follow(40, 8, 16, "core_clk at twice the apb_clk period");
    @(posedge core_clk);
    core_period = 1.1 * APB_PERIOD;
    wait_cycles(4);
    control_follow(20, 8, 16, "core_clk at 1.1 apb_clk periods");
    @(posedge core_clk);
    core_period = nominal;
    wait_cycles(4);
    check_registers();
  endtask

  // Beyond the bounds each loop sets the rate: a tag serves one lookup every L+3 cycles and a pair of hazard
  // credits one beat every A+3 cycles. One more cycle in either loop adds 2 or 4 cycles a segment, so the totals
  // over 8 segments must land within a quarter of that of the derived ones.
  task automatic run_slow_latency();
    int total;
    int gc_target;
    int append_target;
    map_latency = 124;
    ack_latency = 60;
    rr_zones = 4;
    rr_stagger = 32;
    append_mode = 1;
    for (int segment = 0; segment < 12; segment++) send_synthetic(128, 0, 80, 0);
    while (header_cycles.size() < 12 || end_cycles.size() < 11) begin
      @(posedge core_clk);
      if (cycle > 40000) begin
        fail("slow run stalled");
        return;
      end
    end
    append_mode = 0;
    gc_target = 8 * 128 * (map_latency + 3) / 64;
    append_target = 8 * 128 * (ack_latency + 3) / 32;
    void'(mean_interval(end_cycles, 2, 8, total));
    $display("L = %0d: %0d cycles for 8 segments, %0d derived from 64/(L+3), %0d with one cycle more", map_latency,
             total, gc_target, 8 * 128 * (map_latency + 4) / 64);
    if (total < gc_target - 4 || total > gc_target + 4)
      fail($sformatf("lookup rate: %0d cycles for 8 segments, %0d derived from 64/(L+3)", total, gc_target));
    void'(mean_interval(header_cycles, 3, 8, total));
    $display("A = %0d: %0d cycles for 8 segments, %0d derived from 32/(A+3), %0d with one cycle more", ack_latency,
             total, append_target, 8 * 128 * (ack_latency + 4) / 32);
    if (total < append_target - 8 || total > append_target + 8)
      fail($sformatf("append rate: %0d cycles for 8 segments, %0d derived from 32/(A+3)", total, append_target));
    wait_idle(40000);
    check_registers();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    map_latency = 40;
    ack_latency = 20;
    append_mode = 2;
    host_pool_size = 128;
    random_zones = 16;
    close_percent = 3;
    for (int segment = 0; segment < 3; segment++) send_synthetic(random_range(40, 128), 0, 75, 5);
    wait_cycles(600);
    check_counter_live(C_APPENDED);
    check_counter_live(C_VICTIMS);

    // APB alone, with a read waiting through it
    fork
      pulse_apb_reset(minimum_reset());
      begin
        while (!apb_quiet) @(posedge apb_clk);
        apb_expect(12'h000, ID_VALUE, "ID in the first cycle after the APB reset");
      end
    join
    apb_expect(12'h004, 32'h7, "CTRL after the APB reset");
    for (int segment = 0; segment < 3; segment++) send_synthetic(random_range(40, 128), 0, 75, 5);
    wait_cycles(400);
    check_counter_live(C_APPENDED);
    check_counter_live(C_DRAINED);

    // core alone
    pulse_core_reset(minimum_reset());
    wait_out_of_reset();
    for (int segment = 0; segment < 3; segment++) send_synthetic(random_range(40, 128), 0, 75, 5);
    wait_cycles(800);

    // both, core first
    fork
      pulse_core_reset(minimum_reset());
      begin
        #(7.0);
        pulse_apb_reset(minimum_reset());
      end
    join
    wait_out_of_reset();
    for (int segment = 0; segment < 3; segment++) send_synthetic(random_range(40, 128), 0, 75, 5);
    wait_cycles(800);

    // both, APB first
    fork
      pulse_apb_reset(minimum_reset());
      begin
        #(11.0);
        pulse_core_reset(minimum_reset());
      end
    join
    wait_out_of_reset();
    for (int segment = 0; segment < 3; segment++) send_synthetic(random_range(40, 128), 0, 75, 5);
    wait_cycles(800);
    append_mode = 0;
    wait_idle(30000);
    check_registers();
    core_reset_snapshots();
    wait_idle(30000);
    check_registers();
  endtask

  // Core resets at every phase of the snapshot crossing, each after one bad-CRC record. A shadow copy taken while
  // the reset is seen holds the counts from before it or zeros, never a mix. The crossing restarts in step with the
  // release, and both pulse edges sit on a three-cycle grid of apb_clk, so after the first pulse the 1 ns offsets
  // cover every core_clk phase of its round.
  task automatic core_reset_snapshots();
    logic [31:0] victims;
    logic [31:0] crc_errors;
    logic [31:0] victims_before;
    logic [31:0] crc_errors_before;
    int cleared;
    cleared = 0;
    for (int offset = 0; offset <= 15; offset++) begin
      queue_victim(synthetic_victim(1, 0, 100, 100));
      wait_idle(2000);
      repeat (12) @(posedge apb_clk);
      victims_before = expected_count[C_VICTIMS];
      crc_errors_before = expected_count[C_CRC_ERRORS];

      @(negedge apb_clk);
      while (apb_cycle % 3 != 0) @(negedge apb_clk);
      #(0.05 + real'(offset));
      core_rst_n = 1'b0;
      repeat (4) @(posedge apb_clk);
      apb_read(12'h018, victims);
      apb_read(12'h028, crc_errors);
      @(negedge apb_clk);
      while (apb_cycle % 3 != 0) @(negedge apb_clk);
      #(0.05);
      core_rst_n = 1'b1;
      wait_out_of_reset();

      if (victims == 0 && crc_errors == 0) cleared++;
      else if (victims != victims_before || crc_errors != crc_errors_before)
        fail($sformatf("APB VICTIMS %0d and CRC_ERRORS %0d read in a core reset at +%0d ns, expected %0d and %0d or zeros",
                       victims, crc_errors, offset, victims_before, crc_errors_before));
    end
    $display("core resets across the snapshot crossing: %0d of 16 shadow copies cleared in the reset", cleared);
  endtask

  task automatic inject_response(input int tag);
    response_t item;
    item.due = cycle;
    item.tag = tag;
    item.code = 0;
    item.unexpected = 1;
    item.held = 0;
    responses.push_front(item);
  endtask

  // Freed tags queue behind the free ones, so with the request port held the tag freed last is not reissued.
  task automatic inject_idle_response();
    int tag;
    int idle;
    tag = -1;
    idle = 0;
    for (int candidate = 0; candidate < TAG_COUNT; candidate++) begin
      if (tag_busy[candidate]) continue;
      idle++;
      if (tag < 0 || tag_freed[candidate] > tag_freed[tag]) tag = candidate;
    end
    if (idle < 5) fail("bench error: too few idle tags to inject a response");
    inject_response(tag);
  endtask

  // APB ERROR RESPONSE
  int apb_waits;

  // A word with no register, or a write to ID or a counter
  function automatic bit apb_refused(input bit write, input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (write) return word != 10'h001 && word != 10'h002;
    return word == 10'h003 || word >= 10'h004 + 10'(COUNTERS);
  endfunction

  function automatic logic [31:0] apb_register(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (word == 10'h000) return ID_VALUE;
    if (word == 10'h001) return {29'h0, apb_control};
    if (word == 10'h002) return {28'h0, expected_error_bits()};
    if (word >= 10'h004 && word < 10'h004 + 10'(COUNTERS)) return expected_count[word - 10'h004];
    return 32'h0;
  endfunction

  // Starts at the falling edge where the previous access ended, so chained transfers leave no
  // idle cycle. The response is judged at the rising edge that completes the transfer.
  task automatic apb_chained(input bit write, input logic [11:0] address, input logic [31:0] value);
    bit refused;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1) begin
      apb_waits++;
      @(posedge apb_clk);
    end
    refused = apb_refused(write, address);
    if (apb_pslverr !== refused)
      fail($sformatf("APB %s 0x%03h: pslverr %b, expected %b", string'(write ? "write to" : "read of"), address,
                     apb_pslverr, refused));
    if (!write && apb_prdata !== (refused ? 32'h0 : apb_register(address)))
      fail($sformatf("APB read 0x%03h returned %h, expected %h", address, apb_prdata,
                     refused ? 32'h0 : apb_register(address)));
    if (write && address[11:2] == 10'h001) apb_control = value[2:0];
    @(negedge apb_clk);
  endtask

  task automatic apb_release();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
  endtask

  // Reads all 13 registers, the likeliest victim first: the swept word's own register, or the
  // counter in rotation for a word with none. The next snapshot reloads a counter's shadow within
  // a few APB cycles, so only the first read is sure to see a stray write to a counter.
  task automatic apb_readback(input int word);
    int first;
    first = (word < 4 + COUNTERS && word != 3) ? word : 4 + word % COUNTERS;
    apb_chained(1'b0, 12'(4 * first), random_word());
    for (int register_word = 0; register_word < 4 + COUNTERS; register_word++)
      if (register_word != 3 && register_word != first) apb_chained(1'b0, 12'(4 * register_word), random_word());
  endtask

  // CTRL is held at 0 and every ERR bit is set, so a stray write of ones to either shows
  task automatic apb_sweep();
    logic [11:0] address;
    logic [31:0] value;
    apb_write(12'h004, 32'h0);
    if (expected_error_bits() != 4'hf) fail("bench error: ERR bits not all set before the address sweep");
    @(negedge apb_clk);
    for (int word = 0; word < 1024; word++) begin
      address = {10'(word), 2'(random_word())};
      value = (word == 1 || word == 2) ? random_word() & ~32'hf : random_word() | 32'hf;
      apb_chained(1'b0, address, random_word());
      if (apb_refused(1'b0, address)) apb_readback(word);
      apb_chained(1'b1, address, value);
      apb_readback(word);

      // idle with PENABLE high
      apb_psel = 1'b0;
      apb_pwrite = random_word() % 2 == 1;
      apb_paddr = {10'(word), 2'b00};
      @(negedge apb_clk);
    end
    apb_release();
  endtask

  // Refused transfers run back to back through an APB reset, so one waits in its access phase
  // with PREADY low and completes after the reset.
  task automatic apb_through_reset();
    logic [9:0] word;
    apb_waits = 0;
    fork
      begin
        repeat (3) @(posedge apb_clk);
        pulse_apb_reset(minimum_reset());
      end
      begin
        @(negedge apb_clk);
        for (int transfer = 0; transfer < 16; transfer++) begin
          case (transfer % 4)
            0: word = 10'h003;
            1: word = 10'h000;
            2: word = 10'(random_range(4 + COUNTERS, 1023));
            default: word = 10'h004 + 10'(random_range(0, COUNTERS - 1));
          endcase
          apb_chained(transfer % 2 == 1, {word, 2'b00}, random_word());
        end
        apb_release();
      end
    join
    if (apb_waits == 0) fail("bench error: no transfer waited through the APB reset");
    wait_out_of_reset();
    apb_expect(12'h004, 32'h7, "CTRL after the APB reset");
    check_registers();
  endtask

  task automatic run_errors();
    logic [31:0] value;
    logic [127:0] data;
    int headers;
    int accepted;
    int requests;
    int ends;
    map_latency = 30;
    ack_latency = 16;
    settle_and_clear_errors();

    // registers
    apb_expect(12'h000, ID_VALUE, "ID");
    apb_expect(12'h003, ID_VALUE, "ID with low address bits");
    apb_expect(12'h004, 32'h7, "CTRL reset value");
    apb_write(12'h004, 32'hffff_fffa);
    apb_expect(12'h004, 32'h2, "CTRL");
    apb_write(12'h004, 32'h7);
    apb_expect(12'h00c, 32'h0, "unused 0x00C");
    apb_expect(12'h038, 32'h0, "unused 0x038");
    apb_expect(12'hffc, 32'h0, "unused 0xFFC");
    apb_write(12'h010, 32'h1234_5678);
    apb_write(12'h000, 32'h0);
    apb_expect(12'h010, 32'h0, "APPENDED after a write");
    apb_expect(12'h000, ID_VALUE, "ID after a write");
    check_registers();

    // CRC errors, bad frames, header noise on data beats
    vic_head_noise = 1;
    send_synthetic(20, 0, 70, 30);
    queue_bad_beat(1'b0, {random_64(), random_64()});
    data = {random_64(), random_64()};
    data[39:32] = 8'd0;
    queue_bad_beat(1'b1, data);
    data[39:32] = 8'd129;
    queue_bad_beat(1'b1, data);
    data[39:32] = 8'd255;
    queue_bad_beat(1'b1, data);
    send_synthetic(3, 0, 70, 0);
    queue_bad_beat(1'b0, {random_64(), random_64()});
    send_synthetic(128, 0, 70, 10);
    wait_idle(20000);
    check_registers();

    // responses with no lookup in flight
    request_ready_forced_low = 1;
    wait_cycles(4);
    inject_idle_response();
    wait_cycles(10);
    request_ready_forced_low = 0;
    send_synthetic(128, 0, 70, 0);
    while (outstanding_tags() < 20) @(posedge core_clk);
    request_ready_forced_low = 1;
    wait_cycles(4);
    inject_idle_response();
    inject_idle_response();
    wait_cycles(20);
    request_ready_forced_low = 0;
    wait_idle(20000);
    check_registers();

    // acknowledgments that match nothing, or miss by one field
    inject_ack({8'h77, random_word()}, 16'(random_word()));
    cmp_paused = 1;
    push_beat(host_lane(fresh_lba, 2, 1'b0), idle_lane());
    ack_latency = 60;
    cmp_paused = 0;
    while (cmp_queue.size() > 0 || fb_cmp_valid) @(posedge core_clk);
    wait_cycles(2);
    inject_ack(fresh_lba, last_sequence[fresh_lba] + 16'd1);
    inject_ack(fresh_lba ^ 40'h80_0000_0000, last_sequence[fresh_lba]);
    fresh_lba++;
    ack_latency = 16;
    wait_idle(20000);
    check_registers();

    // every word address, then through an APB reset
    apb_sweep();
    apb_through_reset();
    clear_errors(4'h5);
    check_registers();
    clear_errors(4'h0);
    clear_errors(4'ha);
    check_registers();

    // enables: no new segment, header or beat once the crossing has settled
    append_mode = 2;
    host_pool_size = 64;
    random_zones = 4;
    close_percent = 10;
    for (int segment = 0; segment < 4; segment++) send_synthetic(64, 0, 70, 0);
    wait_cycles(300);
    apb_write(12'h004, 32'h5);
    repeat (20) @(posedge apb_clk);
    wait_cycles(150);
    headers = header_cycles.size();
    wait_cycles(400);
    if (header_cycles.size() != headers) fail("fb_seg started a segment with DRAIN_EN low");
    apb_write(12'h004, 32'h3);
    repeat (20) @(posedge apb_clk);
    while (vic_item != -2) @(posedge core_clk);
    requests = requests_seen;
    ends = end_cycles.size();
    for (int segment = 0; segment < 2; segment++) send_synthetic(32, 0, 70, 0);
    wait_cycles(400);
    if (requests_seen != requests || end_cycles.size() != ends) fail("victim segment taken with GC_EN low");
    apb_write(12'h004, 32'h6);
    repeat (20) @(posedge apb_clk);
    accepted = expected_count[C_APPENDED];
    wait_cycles(300);
    if (expected_count[C_APPENDED] != accepted) fail("fb_cmp accepted records with APPEND_EN low");
    apb_write(12'h004, 32'h7);
    wait_cycles(500);
    append_mode = 0;
    wait_idle(20000);
    check_registers();
  endtask

  task automatic run_backpressure();
    map_latency = 24;
    map_latency_spread = 40;
    responses_in_order = 0;
    ack_latency = 12;
    seg_ready_percent = 50;
    req_ready_percent = 60;
    rl_ready_percent = 45;
    cmp_gap_percent = 30;
    vic_gap_percent = 30;
    rsp_gap_percent = 30;
    ack_gap_percent = 20;
    hazard_window = 24;
    copies_enabled = 1;
    copy_zone = 14;
    append_mode = 2;
    host_pool_size = 96;
    host_pool_base = 40'h00_0000_4000;
    random_zones = 14;
    close_percent = 3;
    for (int segment = 0; segment < 12; segment++) begin
      if (segment % 3 == 2 && flash_segments.size() > 0) send_stored(3);
      else send_synthetic(random_range(1, 128), segment % 6 == 5 ? 5 : 0, 70, 5);
      if (segment == 6) begin
        responses_held = 1;
        wait_cycles(300);
        responses_held = 0;
      end
    end
    wait_cycles(2000);
    append_mode = 0;
    wait_idle(40000);
    check_registers();
  endtask

  task automatic run_random();
    map_latency = random_range(8, 80);
    map_latency_spread = chance(50) ? random_range(0, 30) : 0;
    responses_in_order = map_latency_spread == 0;
    ack_latency = random_range(8, 40);
    seg_ready_percent = random_range(40, 100);
    req_ready_percent = random_range(50, 100);
    rl_ready_percent = random_range(40, 100);
    cmp_gap_percent = random_range(0, 40);
    vic_gap_percent = random_range(0, 40);
    rsp_gap_percent = random_range(0, 30);
    ack_gap_percent = random_range(0, 20);
    hazard_window = 24;
    copies_enabled = chance(70);
    copy_zone = random_range(0, 15);
    append_mode = 2;
    host_pool_size = random_range(16, 400);
    host_pool_base = {8'h01, random_word()};
    random_zones = random_range(2, 16);
    close_percent = random_range(0, 8);
    vic_head_noise = chance(50);
    $display("random: L %0d+%0d, A %0d, ready %0d/%0d/%0d, pool %0d, zones %0d", map_latency, map_latency_spread,
             ack_latency, seg_ready_percent, req_ready_percent, rl_ready_percent, host_pool_size, random_zones);
    for (int segment = 0; segment < 14; segment++) begin
      if (chance(40) && flash_segments.size() > 0) send_stored(random_range(0, 10));
      else send_synthetic(random_range(1, 128), random_range(0, 5), random_range(30, 95), random_range(0, 15));
    end
    wait_cycles(1500);
    append_mode = 0;
    wait_idle(40000);
    check_registers();
  endtask

  // All-live segments at a map latency of 6 with responses in order, one a cycle. rl_ready is held low at several
  // points of a segment while the map cache keeps answering, so the output queue is full when it rises. The last two
  // segments stall rl for 1 to 3 cycles at a time: rl_ready rises again while words wait in the queue and responses
  // still arrive, and each response accepted from then on must meet the 5-cycle bound.
  task automatic run_rl_stall();
    int stalled [14] = '{0, 1, 2, 3, 4, 5, 6, 6, 6, 6, 7, 7, 7, 7};
    int points [14] = '{20, 64, 3, 100, 20, 120, 10, 40, 70, 100, 15, 50, 80, 110};
    int lengths [14] = '{100, 100, 100, 100, 30, 100, 2, 1, 3, 2, 2, 3, 1, 2};
    int ids [8];
    int index;
    int limit;
    map_latency = 6;
    foreach (ids[segment]) begin
      ids[segment] = synthetic_victim(128, 0, 100, 0);
      queue_victim(ids[segment]);
    end
    foreach (points[stall]) begin
      index = ids[stalled[stall]] % VICTIM_RING;
      limit = cycle + 4000;
      while (victim_relocated[index] < points[stall] && cycle < limit) @(posedge core_clk);
      if (cycle >= limit) begin
        fail($sformatf("rl_stall: segment %h never reached %0d entries", victim_segment[index], points[stall]));
        return;
      end
      rl_ready_forced_low = 1;
      wait_cycles(lengths[stall]);
      rl_ready_forced_low = 0;
    end
    wait_idle(20000);
    foreach (ids[segment])
      if (victim_relocated[ids[segment] % VICTIM_RING] != 128)
        fail($sformatf("rl_stall: segment %0d relocated %0d records", segment, victim_relocated[ids[segment] % VICTIM_RING]));
    check_registers();
  endtask

  // APB resets of 40 to 110 ns at random phases while fb_cmp is offered two records every cycle. Each is followed by
  // a read of APPENDED whose setup cycle starts 10 to 25 ns after the release, and two more back to back, which see
  // the first snapshots.
  task automatic run_apb_reset_counts();
    localparam int TRIALS = 60;
    logic [31:0] value;
    int zeros;
    int later_zeros;
    int start;
    int appended;
    real rate;
    ack_latency = 8;
    rr_zones = 16;
    rr_stagger = 8;
    append_mode = 1;
    zeros = 0;
    later_zeros = 0;
    wait_cycles(400);
    start = cycle;
    appended = expected_count[C_APPENDED];
    for (int trial = 0; trial < TRIALS; trial++) begin
      wait_cycles(random_range(60, 240));
      #(0.05 + 0.1 * real'(random_range(0, 49)));
      apb_rst_n = 1'b0;
      #(0.1 * real'(random_range(400, 1100)));
      apb_rst_n = 1'b1;
      #(0.1 * real'(random_range(125, 224)));
      read_counter_fresh(C_APPENDED, value);
      if (value == 0) zeros++;
      repeat (2) begin
        read_counter_fresh(C_APPENDED, value);
        if (value == 0) later_zeros++;
      end
    end
    append_mode = 0;
    rate = real'(expected_count[C_APPENDED] - appended) / real'(cycle - start);
    $display("APB resets under appends: %0d first reads of APPENDED, %0d of them 0, and %0d of %0d later reads 0, at %0.2f records a cycle",
             TRIALS, zeros, later_zeros, 2 * TRIALS, rate);
    if (rate < 0.9) fail("bench error: APPENDED grew by less than 0.9 a cycle");
    wait_idle(20000);
    check_registers();
  endtask

  // APB resets with core_clk at twice the apb_clk period, stepped through one CTRL resend round that carries a value
  // other than the reset value. Then core and APB resets at 0.1 ns steps across an apb_clk period under traffic,
  // with APPENDED read back to back through each.
  task automatic run_reset_phases();
    logic [31:0] value;
    logic [2:0] control;
    bit reading;
    bit core;
    real offset;
    real nominal;
    int reads;
    map_latency = 40;
    ack_latency = 20;
    append_mode = 2;
    host_pool_size = 128;
    random_zones = 16;
    close_percent = 3;
    reads = 0;

    // slow core_clk
    nominal = core_period;
    @(posedge core_clk);
    core_period = 2.0 * APB_PERIOD;
    wait_cycles(4);
    for (int trial = 0; trial < 40; trial++) begin
      control = 3'(trial % 7);
      apb_write(12'h004, {29'h0, control});
      repeat (2) @(posedge apb_clk);
      #(0.05 + 1.3 * real'(trial));
      apb_rst_n = 1'b0;
      #(minimum_reset() + real'(trial % 5));
      apb_rst_n = 1'b1;
      wait_out_of_reset();
      repeat (8) @(posedge apb_clk);
    end
    @(posedge core_clk);
    core_period = nominal;
    wait_cycles(4);

    // nominal clocks
    for (int trial = 0; trial < 100; trial++) begin
      core = trial % 2 == 0;
      offset = 0.05 + 0.1 * real'((trial / 2 * 17) % 50);
      if (vic_queue.size() == 0) send_synthetic(random_range(40, 128), 0, 75, 5);
      if (!core) apb_write(12'h004, {29'h0, 3'(trial % 7)});
      wait_cycles(random_range(20, 120));
      reading = 1;
      fork
        begin
          @(posedge apb_clk);
          #(offset);
          if (core) core_rst_n = 1'b0;
          else apb_rst_n = 1'b0;
          #(minimum_reset() + real'(trial % 21));
          if (core) core_rst_n = 1'b1;
          else apb_rst_n = 1'b1;
          wait_out_of_reset();
          wait_cycles(80);
          reading = 0;
        end
        while (reading) begin
          read_counter_fresh(C_APPENDED, value);
          reads++;
        end
      join
    end

    append_mode = 0;
    wait_idle(30000);
    check_registers();
    $display("reset phases: %0d counter reads", reads);
  endtask

  // ------------------------------------------------------------------
  // MAIN
  // ------------------------------------------------------------------

  initial begin
    int limit;
    cycle = 0;
    apb_cycle = 0;
    errors = 0;
    finished = 0;
    core_samples = 8'hff;
    apb_samples = 8'hff;
    core_quiet = 0;
    apb_quiet = 0;
    core_active = 0;
    core_judged = 0;
    apb_judged = 0;
    core_reset_count = 0;
    last_core_reset_cycle = 0;
    release_edges = 10;
    readies_seen = '0;
    apb_control = 3'b111;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    apb_fall_cycle = 0;
    apb_rise_cycle = 0;

    fb_cmp_valid = 1'b0;
    fb_cmp_data = '0;
    fb_seg_ready = 1'b0;
    fb_vic_valid = 1'b0;
    fb_vic_head = 1'b0;
    fb_vic_data = '0;
    mc_req_ready = 1'b0;
    mc_rsp_valid = 1'b0;
    mc_rsp_data = '0;
    mc_ack_valid = 1'b0;
    mc_ack_data = '0;
    rl_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    void'(random_word());

    map_latency = 60;
    map_latency_spread = 0;
    ack_latency = 28;
    seg_ready_percent = 100;
    req_ready_percent = 100;
    rl_ready_percent = 100;
    cmp_gap_percent = 0;
    vic_gap_percent = 0;
    rsp_gap_percent = 0;
    ack_gap_percent = 0;
    responses_in_order = 1;
    responses_held = 0;
    request_ready_forced_low = 0;
    seg_ready_forced_low = 0;
    rl_ready_forced_low = 0;
    copies_enabled = 0;
    copy_zone = 15;
    conflict_percent = 0;
    append_mode = 0;
    vic_head_noise = 0;
    hazard_window = 8;
    victims_paused = 0;
    cmp_paused = 0;
    cmp_withdraw = 0;
    vic_withdraw = 0;
    rsp_withdraw = 0;
    rr_prefill_zone = 0;
    rr_prefill_left = 0;
    rr_beat = 0;
    fresh_lba = 40'h20_0000_0000;
    host_pool_size = 64;
    host_pool_base = 40'h00_0000_1000;
    random_zones = 8;
    close_percent = 2;
    synthetic_segment = 25'h1000000;
    segments_made = 0;
    completions = 0;
    reset_completion_mark = 0;
    outstanding_total = 0;
    refused_updates = 0;
    applied_copies = 0;
    seg_expect_header = 1;
    seg_current = -1;
    seg_beat = 0;
    victims_built = 0;
    victims_retired = 0;
    end_entries = 0;
    standalone_markers = 0;
    ends_passing = 0;
    lookups_overlapping = 0;
    vic_item = -2;
    vic_beat = 0;
    response_waits = 0;
    victim_waits = 0;
    request_gaps = 0;
    rl_idle_total = 0;
    rl_stall_cycle = 0;
    requests_seen = 0;
    race_armed = 0;
    race_fired = 0;
    race_accept_cycle = -1;
    race_response_cycle = -1;
    race_on_ack = 0;
    race_ack_offset = 0;
    race_ack_edge = -1;
    race_ack_cycle = -1;
    error_bits_known = 0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected_count[counter] = 0;
      count_at_clear[counter] = 0;
      changed_since_clear[counter] = 0;
    end
    for (int index = 0; index < VICTIM_RING; index++) begin
      victim_active[index] = 0;
      victim_queued[index] = 0;
      victim_identity[index] = -1;
    end
    for (int tag = 0; tag < TAG_COUNT; tag++) begin
      tag_busy[tag] = 0;
      tag_freed[tag] = 0;
    end
    reset_model_state();

    if (crc8_self_test() != 0) fail("reference CRC-8 disagrees with its known answers");

    // The errors run reads back every register after each refused transfer of its address sweep,
    // which takes it to about 280,000 cycles
    limit = test_name == "errors" ? 400000 : 200000;
    fork
      begin
        #(real'(limit) * core_period);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
        finish_run();
      end
    join_none

    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    start_resets(test_name == "resets");
    if (test_name != "resets" && test_name != "dr7_crossing") settle_and_clear_errors();

    case (test_name)
      "workload": run_workload();
      "dr1_short": run_short_segments();
      "dr2_order": run_sort_orders();
      "dr3_append": run_append_limits();
      "dr4_refused": run_refused_updates();
      "dr5_core_reset": run_core_reset();
      "dr7_crossing": run_control_crossing();
      "dr9_slow": run_slow_latency();
      "resets": begin
        run_resets();
        run_apb_reset_counts();
        run_reset_phases();
      end
      "errors": run_errors();
      "backpressure": begin
        run_rl_stall();
        run_backpressure();
      end
      "random": run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    for (int index = 0; index < VICTIM_RING; index++)
      if (victim_active[index] || victim_queued[index]) fail($sformatf("segment %h never ended on rl", victim_segment[index]));
    $display("%0d completions, %0d segments drained, %0d victims, %0d relocated, %0d segment ends (%0d on an entry, %0d markers), %0d cycles",
             completions, expected_count[C_DRAINED], victims_built, expected_count[C_RELOCATED], end_cycles.size(),
             end_entries, standalone_markers, cycle);
    finish_run();
  end

endmodule
