// Looks up each sorted victim record in the forward map and decides whether it moves.
module p2l_validity #(
  parameter int OUTPUT_CAPACITY = 8  // p2l_output queue depth plus its port register
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // MERGE TREE
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_word,
  input  logic        in_parity,
  input  logic [24:0] in_segment,
  input  logic [7:0]  in_count,
  input  logic        in_first,
  input  logic        in_last,

  // MAP CACHE
  output logic        mc_req_valid,
  input  logic        mc_req_ready,
  output logic [63:0] mc_req_data,
  input  logic        mc_rsp_valid,
  output logic        mc_rsp_ready,
  input  logic [63:0] mc_rsp_data,

  // HAZARD TABLE
  output logic        query_valid,
  output logic [39:0] query_lba,
  output logic [15:0] query_seq,
  input  logic        query_hit,

  // OUTPUT QUEUE
  output logic        emit_valid,
  output logic        emit_stale,
  output logic [113:0] emit_word,
  input  logic        emit_credit,
  input  logic        queue_waiting,

  // COUNTER EVENTS
  output logic        count_relocated,
  output logic        count_map_miss,
  output logic        count_hazard_hit,
  output logic        count_unexpected_tag
);

  localparam int TAGS = p2l_pkg::TAGS;
  localparam int TAG_BITS = p2l_pkg::TAG_BITS;
  localparam int RECORD_WIDTH = 92;
  localparam int MARKER_PATIENCE = 24;  // cycles a marker waits for a free slot

  // INPUT BUFFER

  logic [RECORD_WIDTH-1:0]      input_store [2];
  logic                         input_write_pointer;
  logic                         input_read_pointer;
  logic [1:0]                   input_count;
  logic [1:0]                   input_count_next;
  logic                         input_push;
  logic                         input_pop;

  assign input_push = in_valid & in_ready;
  assign input_count_next = input_count + {1'b0, input_push} - {1'b0, input_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      input_write_pointer <= 1'b0;
      input_read_pointer <= 1'b0;
      input_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      input_write_pointer <= input_write_pointer ^ input_push;
      input_read_pointer <= input_read_pointer ^ input_pop;
      input_count <= input_count_next;
      in_ready <= input_count_next != 2'd2;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_input
    logic                    write_enable;
    logic                    gated_clk;
    logic [RECORD_WIDTH-1:0] record;

    assign write_enable = input_push & (input_write_pointer == 1'(i));

    p2l_clock_gate u_cg (
      .clk(clk),
      .enable(write_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      record <= {in_last, in_first, in_segment, in_parity, in_word};
    end

    assign input_store[i] = record;
  end

  // head record
  logic [RECORD_WIDTH-1:0] head;
  logic                    head_valid;
  logic [39:0]             head_lba;
  logic [15:0]             head_seq;
  logic [6:0]              head_slot;
  logic                    head_good;
  logic                    head_parity;
  logic [24:0]             head_segment;
  logic                    head_first;
  logic                    head_last;

  assign head = input_store[input_read_pointer];
  assign head_valid = input_count != 2'd0;
  assign head_lba = head[39:0];
  assign head_seq = head[55:40];
  assign head_slot = head[62:56];
  assign head_good = head[63];
  assign head_parity = head[64];
  assign head_segment = head[89:65];
  assign head_first = head[90];
  assign head_last = head[91];

  // SEGMENT STATE

  logic [1:0][24:0] segment_number;
  logic [1:0][6:0]  outstanding;     // lookups issued and not yet decided
  logic [1:0]       marker_due;      // last record taken, marker not yet queued
  logic [1:0][7:0]  relocated_total;
  logic [1:0][7:0]  stale_total;
  logic [1:0][7:0]  crc_bad_total;

  // TAG FREE LIST

  logic [TAGS-1:0][TAG_BITS-1:0] free_tags;
  logic [TAG_BITS-1:0]           free_read_pointer;
  logic [TAG_BITS-1:0]           free_write_pointer;
  logic [TAG_BITS:0]             free_count;
  logic [TAGS-1:0]               tag_busy;
  logic [TAG_BITS-1:0]           lookup_tag;
  logic                          tag_available;

  assign lookup_tag = free_tags[free_read_pointer];
  assign tag_available = free_count != '0;

  // ISSUE

  logic request_skid_valid;
  logic first_blocked;
  logic record_take;
  logic lookup_issue;
  logic record_skip;

  // The first record of a segment waits until its parity is idle, because the
  // segment number is shared by every lookup of that parity still in flight.
  assign first_blocked = head_first & ((outstanding[head_parity] != '0) | marker_due[head_parity]);
  assign record_take = head_valid & !first_blocked & (!head_good | (tag_available & !request_skid_valid));
  assign lookup_issue = record_take & head_good;
  assign record_skip = record_take & !head_good;
  assign input_pop = record_take;

  // TRACKING RAM

  logic                response_valid;
  logic [31:0]         response_ppa;
  logic                response_mapped;
  logic [TAG_BITS-1:0] response_tag;
  logic                response_expected;
  logic                response_unexpected;
  logic [63:0]         context_word;

  // A tracking word is never read in the cycle it is written
  a_read_during_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(lookup_issue && response_expected && (lookup_tag == response_tag)));

  p2l_sram_64x64_2p u_tracking (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(lookup_issue),
    .write_address(lookup_tag),
    .write_data({head_parity, head_slot, head_seq, head_lba}),
    .read_enable(response_expected),
    .read_address(response_tag),
    .read_data(context_word)
  );

  // REQUEST PORT

  logic        request_take;
  logic [45:0] lookup_word;
  logic [45:0] request_port;
  logic [45:0] request_skid;
  logic        request_port_enable;
  logic        request_skid_enable;
  logic        request_port_clk;
  logic        request_skid_clk;

  assign request_take = !mc_req_valid | mc_req_ready;
  assign lookup_word = {lookup_tag, head_lba};
  assign request_port_enable = request_take & (request_skid_valid | lookup_issue);
  assign request_skid_enable = !request_take & lookup_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_req_valid <= 1'b0;
      request_skid_valid <= 1'b0;
    end else if (request_take) begin
      mc_req_valid <= request_skid_valid | lookup_issue;
      request_skid_valid <= 1'b0;
    end else if (lookup_issue) begin
      request_skid_valid <= 1'b1;
    end
  end

  p2l_clock_gate u_cg_request_port (
    .clk(clk),
    .enable(request_port_enable),
    .test_enable(scan_en),
    .gated_clk(request_port_clk)
  );

  p2l_clock_gate u_cg_request_skid (
    .clk(clk),
    .enable(request_skid_enable),
    .test_enable(scan_en),
    .gated_clk(request_skid_clk)
  );

  always_ff @(posedge request_port_clk) begin
    request_port <= request_skid_valid ? request_skid : lookup_word;
  end

  always_ff @(posedge request_skid_clk) begin
    request_skid <= lookup_word;
  end

  assign mc_req_data = {18'd0, request_port};

  // RESPONSE PORT

  always_ff @(posedge clk) begin
    response_ppa <= mc_rsp_data[31:0];
    response_mapped <= mc_rsp_data[32];
    response_tag <= mc_rsp_data[45:40];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= mc_rsp_valid & mc_rsp_ready;
    end
  end

  assign response_expected = response_valid & tag_busy[response_tag];
  assign response_unexpected = response_valid & !tag_busy[response_tag];

  // TAG BOOKKEEPING

  logic [TAGS-1:0] issue_mask;
  logic [TAGS-1:0] release_mask;

  assign issue_mask = lookup_issue ? (TAGS'(1) << lookup_tag) : '0;
  assign release_mask = response_expected ? (TAGS'(1) << response_tag) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_busy <= '0;
      free_read_pointer <= '0;
      free_write_pointer <= '0;
      free_count <= (TAG_BITS+1)'(TAGS);
      for (int i = 0; i < TAGS; i++) begin
        free_tags[i] <= TAG_BITS'(i);
      end
    end else begin
      tag_busy <= (tag_busy & ~release_mask) | issue_mask;
      free_read_pointer <= free_read_pointer + TAG_BITS'(lookup_issue);
      free_write_pointer <= free_write_pointer + TAG_BITS'(response_expected);
      free_count <= free_count + (TAG_BITS+1)'(response_expected) - (TAG_BITS+1)'(lookup_issue);
      if (response_expected) begin
        free_tags[free_write_pointer] <= response_tag;
      end
    end
  end

  // PAGE CHECK

  logic        check_valid;
  logic [31:0] check_ppa;
  logic        check_mapped;
  logic        context_parity;
  logic [6:0]  context_slot;
  logic        page_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= response_expected;
    end
  end

  always_ff @(posedge clk) begin
    check_ppa <= response_ppa;
    check_mapped <= response_mapped;
  end

  assign context_parity = context_word[63];
  assign context_slot = context_word[62:56];
  assign page_ok = check_mapped & (check_ppa == {segment_number[context_parity], context_slot});

  // HAZARD QUERY

  logic       query_parity;
  logic [6:0] query_slot;
  logic       query_page_ok;
  logic       candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    query_lba <= context_word[39:0];
    query_seq <= context_word[55:40];
    query_parity <= context_parity;
    query_slot <= context_slot;
    query_page_ok <= page_ok;
  end

  assign candidate = query_valid & query_page_ok;

  // END MARKERS

  logic [1:0]   marker_ready;
  logic         marker_wait;
  logic         marker_turn;
  logic         marker_parity;
  logic         marker_room;
  logic         marker_insert;
  logic [3:0]   credit;
  logic [3:0]   credit_next;
  logic [113:0] marker_word;
  logic [113:0] entry_word;
  logic         decide_valid;
  logic         decide_parity;
  logic         decide_page_ok;
  logic         decide_hit;
  logic         decide_end_stale;
  logic [113:0] decide_word;
  logic         relocate_event;
  logic         drop_event;

  for (genvar p = 0; p < 2; p++) begin : g_marker_ready
    assign marker_ready[p] = marker_due[p] & (outstanding[p] == '0);
  end

  assign marker_wait = |marker_ready;
  assign marker_parity = marker_ready[marker_turn] ? marker_turn : !marker_turn;

  // SEGMENT END
  // The last lookup of a segment is the one decided while its parity has taken its last record
  // and has no other lookup undecided. Its slot carries the segment's end: on its entry when the
  // record is live, or as a marker when it is stale. The counts here leave out that record,
  // which is added a cycle later, so the hazard hit stays off the wide mux.
  logic       decide_same;
  logic       end_lookup;
  logic [7:0] end_relocated;
  logic [7:0] end_stale;

  assign decide_same = decide_valid & (decide_parity == query_parity);
  assign end_lookup = query_valid & marker_due[query_parity]
                    & (outstanding[query_parity] == 7'd1 + 7'(decide_same));
  assign end_relocated = relocated_total[query_parity] + 8'(decide_same & relocate_event);
  assign end_stale = stale_total[query_parity] + 8'(decide_same & drop_event);

  // A waiting marker takes the output slot of a cycle with no relocation candidate and no
  // segment end, and only with a credit left over for the response that may be accepted now.
  assign marker_room = credit > 4'(response_valid) + 4'(mc_rsp_ready);
  assign marker_insert = marker_wait & !candidate & !end_lookup & marker_room;

  assign marker_word = {1'b1, 24'd0, 1'b0, 32'd0, crc_bad_total[marker_parity], stale_total[marker_parity],
                        relocated_total[marker_parity], 7'd0, segment_number[marker_parity]};
  assign entry_word = end_lookup
                    ? {1'b0, crc_bad_total[query_parity], end_stale, end_relocated, 1'b1,
                       segment_number[query_parity], query_slot, query_seq, query_lba}
                    : {1'b0, 24'd0, 1'b0, segment_number[query_parity], query_slot, query_seq, query_lba};

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_turn <= 1'b0;
    end else if (marker_insert) begin
      marker_turn <= !marker_parity;
    end
  end

  // DECISION

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_stale <= 1'b0;
      decide_valid <= 1'b0;
      decide_hit <= 1'b0;
      decide_end_stale <= 1'b0;
    end else begin
      emit_valid <= candidate | marker_insert | end_lookup;
      emit_stale <= candidate & query_hit & !end_lookup;
      decide_valid <= query_valid;
      decide_hit <= candidate & query_hit;
      decide_end_stale <= end_lookup & !(candidate & !query_hit);
    end
  end

  always_ff @(posedge clk) begin
    decide_word <= marker_insert ? marker_word : entry_word;
    decide_parity <= query_parity;
    decide_page_ok <= query_page_ok;
  end

  // A stale last record hands its slot to a marker with its own count added, and a live one
  // counts itself as relocated
  always_comb begin
    emit_word = decide_word;
    if (decide_end_stale) begin
      emit_word = {1'b1, 24'd0, 1'b0, 32'd0, decide_word[112:105], decide_word[104:97] + 8'd1,
                   decide_word[96:89], 7'd0, decide_word[87:63]};
    end else if (decide_word[88]) begin
      emit_word[96:89] = decide_word[96:89] + 8'd1;
    end
  end

  assign relocate_event = decide_valid & decide_page_ok & !decide_hit;
  assign drop_event = decide_valid & !relocate_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_relocated <= 1'b0;
      count_map_miss <= 1'b0;
      count_hazard_hit <= 1'b0;
      count_unexpected_tag <= 1'b0;
    end else begin
      count_relocated <= relocate_event;
      count_map_miss <= decide_valid & !decide_page_ok;
      count_hazard_hit <= decide_hit;
      count_unexpected_tag <= response_unexpected;
    end
  end

  // SEGMENT UPDATE

  logic [1:0] take_mask;
  logic [1:0] issue_parity_mask;
  logic [1:0] skip_parity_mask;
  logic [1:0] decide_parity_mask;
  logic [1:0] marker_parity_mask;

  assign take_mask = head_parity ? 2'b10 : 2'b01;
  assign issue_parity_mask = lookup_issue ? take_mask : 2'b00;
  assign skip_parity_mask = record_skip ? take_mask : 2'b00;
  assign decide_parity_mask = !decide_valid ? 2'b00 : decide_parity ? 2'b10 : 2'b01;
  assign marker_parity_mask = marker_insert ? (marker_parity ? 2'b10 : 2'b01)
                            : end_lookup ? (query_parity ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (record_take & head_first) begin
      segment_number[head_parity] <= head_segment;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      marker_due <= '0;
      relocated_total <= '0;
      stale_total <= '0;
      crc_bad_total <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        case ({issue_parity_mask[p], decide_parity_mask[p]})
          2'b10: outstanding[p] <= outstanding[p] + 7'd1;
          2'b01: outstanding[p] <= outstanding[p] - 7'd1;
          default: outstanding[p] <= outstanding[p];
        endcase

        if (record_take & head_last & take_mask[p]) begin
          marker_due[p] <= 1'b1;
        end else if (marker_parity_mask[p]) begin
          marker_due[p] <= 1'b0;
        end

        if (record_take & head_first & take_mask[p]) begin
          relocated_total[p] <= 8'd0;
          stale_total[p] <= 8'd0;
          crc_bad_total[p] <= 8'(!head_good);
        end else begin
          relocated_total[p] <= relocated_total[p] + 8'(decide_parity_mask[p] & relocate_event);
          stale_total[p] <= stale_total[p] + 8'(decide_parity_mask[p] & drop_event);
          crc_bad_total[p] <= crc_bad_total[p] + 8'(skip_parity_mask[p]);
        end
      end
    end
  end

  // RESPONSE CREDITS

  logic bubble_coming;
  logic force_bubble;
  logic marker_hold;

  // Every accepted response owns an output slot until it is dropped or leaves on rl,
  // so the pipeline behind the response port never stalls. No response is taken while
  // a word waits in the output queue, so an entry leaves on rl 5 cycles after its
  // response whenever rl_ready stays high; responses wait at the map cache instead. An unexpected tag gives
  // its slot back a cycle late, from the registered counter pulse. A stale last record
  // keeps its slot for the marker that replaces it.
  assign credit_next = credit - 4'(response_valid) + 4'(count_unexpected_tag)
                     + 4'(drop_event & !decide_end_stale) + 4'(emit_credit) - 4'(marker_insert);

  // A waiting marker, after a segment whose last records had a bad CRC, first looks for a
  // cycle with no relocation candidate, which stale records leave. Only after MARKER_PATIENCE cycles does it hold back a response slot and
  // force one gap in the accepted responses, because at a map latency of 60 a single gap
  // costs a cycle of every later lookup. None is forced while a gap is on its way.
  logic [4:0] marker_waited;
  logic       marker_impatient;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_waited <= '0;
    end else if (!marker_wait | marker_insert) begin
      marker_waited <= '0;
    end else if (!marker_impatient) begin
      marker_waited <= marker_waited + 5'd1;
    end
  end

  assign marker_impatient = marker_waited == 5'(MARKER_PATIENCE);
  assign bubble_coming = !mc_rsp_ready | !response_valid | !check_valid;
  assign force_bubble = marker_wait & !marker_insert & marker_impatient & !bubble_coming;
  assign marker_hold = marker_wait & !marker_insert & marker_impatient;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 4'(OUTPUT_CAPACITY);
      mc_rsp_ready <= 1'b0;
    end else begin
      credit <= credit_next;
      mc_rsp_ready <= (credit_next > 4'(mc_rsp_ready) + 4'(marker_hold)) & !force_bubble & !queue_waiting;
    end
  end

  // ASSERTIONS

  a_credit_range : assert property (@(posedge clk) disable iff (rst !== 1'b0) credit <= 4'(OUTPUT_CAPACITY));
  a_outstanding_range : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (outstanding[0] <= 7'(TAGS + 3)) && (outstanding[1] <= 7'(TAGS + 3)));
  a_first_after_decide : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(record_take & head_first & decide_valid & (decide_parity == head_parity)));
  a_end_after_last_take : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    end_lookup |-> (outstanding[query_parity] != '0) && !marker_insert);
  a_tag_reuse : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(lookup_issue & tag_busy[lookup_tag]));

endmodule
