// Staging store: one segment per zone in eight banks, drained to fb_seg in the order segments complete.
module p2l_staging
  import p2l_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       stage_valid,
  output logic                       stage_ready,
  input  logic [1:0]                 stage_lane_valid,
  input  logic [1:0][63:0]           stage_record,
  input  logic [1:0][ZONE_BITS-1:0]  stage_zone,
  input  logic [1:0]                 stage_close,

  output logic                       fb_seg_valid,
  input  logic                       fb_seg_ready,
  output logic                       fb_seg_head,
  output logic [127:0]               fb_seg_data,

  input  logic                       enable,
  output logic                       count_drained
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = 3;

  typedef struct packed {
    logic [63:0]           record;
    logic [ZONE_BITS-1:0]  zone;
    logic [SLOT_BITS-1:0]  slot;
    logic                  last;   // ends its segment
  } entry_t;

  typedef struct packed {
    logic                  valid;
    entry_t                entry;
    logic [2:0]            bank;
  } window_t;

  // INPUT FLOPS
  logic                      in_valid;
  logic [1:0]                in_lane_valid;
  logic [1:0][63:0]          in_record;
  logic [1:0][ZONE_BITS-1:0] in_zone;
  logic [1:0]                in_close;
  logic                      take;

  assign take = stage_valid && stage_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_lane_valid <= '0;
    end else begin
      in_valid <= take;
      in_lane_valid <= take ? stage_lane_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    in_record <= stage_record;
    in_zone <= stage_zone;
    in_close <= stage_close;
  end

  // SLOT ASSIGNMENT
  logic [ZONES-1:0][SLOT_BITS-1:0] fill_slot;   // next slot of each zone
  logic [SLOT_BITS-1:0]            slot0;
  logic [SLOT_BITS-1:0]            slot1;
  logic [SLOT_BITS-1:0]            after0;
  logic [SLOT_BITS-1:0]            after1;
  logic                            last0;
  logic                            last1;
  logic                            same_zone_in;

  assign slot0 = fill_slot[in_zone[0]];
  assign last0 = in_close[0] || (slot0 == 7'd127);
  assign after0 = last0 ? 7'd0 : slot0 + 7'd1;
  assign same_zone_in = in_lane_valid[0] && (in_zone[1] == in_zone[0]);
  assign slot1 = same_zone_in ? after0 : fill_slot[in_zone[1]];
  assign last1 = in_close[1] || (slot1 == 7'd127);
  assign after1 = last1 ? 7'd0 : slot1 + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= '0;
    end else begin
      for (int zone = 0; zone < ZONES; zone++) begin
        if (in_lane_valid[1] && (in_zone[1] == ZONE_BITS'(zone))) begin
          fill_slot[zone] <= after1;
        end else if (in_lane_valid[0] && (in_zone[0] == ZONE_BITS'(zone))) begin
          fill_slot[zone] <= after0;
        end
      end
    end
  end

  // RECORD QUEUE
  entry_t [1:0]                   lane_entry;
  entry_t [QUEUE_DEPTH-1:0]       queue;
  logic   [QUEUE_BITS-1:0]        queue_write;
  logic   [QUEUE_BITS-1:0]        queue_read;
  logic   [QUEUE_BITS:0]          queue_count;
  logic   [1:0]                   push_count;
  logic   [1:0]                   pop_count;
  logic   [QUEUE_BITS:0]          queue_bound;

  assign lane_entry[0] = '{record: in_record[0], zone: in_zone[0], slot: slot0, last: last0};
  assign lane_entry[1] = '{record: in_record[1], zone: in_zone[1], slot: slot1, last: last1};
  assign push_count = {1'b0, in_lane_valid[0]} + {1'b0, in_lane_valid[1]};

  logic [QUEUE_DEPTH-1:0] queue_clock;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_queue
    logic write_lane0;
    logic write_lane1;

    assign write_lane0 = in_lane_valid[0] && (queue_write == QUEUE_BITS'(index));
    assign write_lane1 = in_lane_valid[1] &&
                         ((in_lane_valid[0] ? queue_write + 3'd1 : queue_write) == QUEUE_BITS'(index));

    p2l_clock_gate u_cg (
      .clk        (clk),
      .enable     (write_lane0 || write_lane1),
      .test_enable(scan_en),
      .gated_clk  (queue_clock[index])
    );

    entry_t stored;

    always_ff @(posedge queue_clock[index]) begin
      stored <= write_lane0 ? lane_entry[0] : lane_entry[1];
    end

    assign queue[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(push_count);
      queue_read <= queue_read + QUEUE_BITS'(pop_count);
      queue_count <= queue_count + (QUEUE_BITS + 1)'(push_count) - (QUEUE_BITS + 1)'(pop_count);
    end
  end

  // stage_ready leaves room for the beat in the input flops and one more beat, ignoring pops.
  assign queue_bound = queue_count + (QUEUE_BITS + 1)'(push_count) + (take ? 4'd2 : 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_ready <= 1'b0;
    end else begin
      stage_ready <= queue_bound <= 4'(QUEUE_DEPTH - 2);
    end
  end

  // DRAIN STATE
  logic                  draining;
  logic [ZONE_BITS-1:0]  drain_zone;
  logic [SLOT_BITS-1:0]  drain_slot;    // next slot to read
  logic [7:0]            drain_left;    // records not yet read
  logic [2:0]            drain_bank;    // bank of drain_slot
  logic [ZONES-1:0]      queued;        // complete segment waiting in the zone FIFO
  logic                  room;          // output FIFO has a place
  logic                  enable_q;
  logic                  start;
  logic                  read_go;
  logic                  read_high;
  logic                  read_last;
  logic [BANKS-1:0]      read_mask;

  // ZONE FIFO
  logic [ZONES-1:0][ZONE_BITS-1:0] ready_zone;
  logic [ZONES-1:0][7:0]           ready_count;
  logic [ZONE_BITS-1:0]            ready_write;
  logic [ZONE_BITS-1:0]            ready_read;
  logic [ZONE_BITS:0]              ready_total;
  logic [1:0]                      event_valid;
  logic [1:0][ZONE_BITS-1:0]       event_zone;
  logic [1:0][7:0]                 event_count;

  assign start = !draining && (ready_total != '0) && enable_q && room;
  assign read_go = draining && room;
  assign read_high = drain_left > 8'd1;
  assign read_last = drain_left <= 8'd2;

  always_comb begin
    read_mask = '0;
    read_mask[drain_bank] = 1'b1;
    if (read_high) begin
      read_mask[drain_bank + 3'd1] = 1'b1;
    end
  end

  // WINDOW ARBITRATION
  // The two oldest records not yet written sit in the window. The younger one may pass a
  // waiting older one of another zone, never one of its own zone, so a wrap inside a beat
  // lets lane 0 complete its segment while the new segment's slot 0 waits for the drain.
  window_t window0;
  window_t window1;
  logic    free0;
  logic    free1;
  logic    grant0;
  logic    grant1;
  logic    same_zone;
  logic    same_bank;

  assign free0 = !queued[window0.entry.zone] &&
                 !(draining && (drain_zone == window0.entry.zone) && (window0.entry.slot >= drain_slot));
  assign free1 = !queued[window1.entry.zone] &&
                 !(draining && (drain_zone == window1.entry.zone) && (window1.entry.slot >= drain_slot));
  assign same_zone = window1.entry.zone == window0.entry.zone;
  assign same_bank = window1.bank == window0.bank;

  assign grant0 = window0.valid && free0 && !(read_go && read_mask[window0.bank]);
  assign grant1 = window1.valid && free1 && !(read_go && read_mask[window1.bank]) &&
                  !(grant0 && same_bank) &&
                  (!same_zone || (grant0 && !window0.entry.last));

  // WINDOW REFILL
  entry_t     queue_head0;
  entry_t     queue_head1;
  window_t    head0;
  window_t    head1;
  logic       keep0;
  logic       keep1;
  window_t    window0_next;
  window_t    window1_next;

  assign queue_head0 = queue[queue_read];
  assign queue_head1 = queue[queue_read + 3'd1];
  assign head0 = '{valid: queue_count != '0, entry: queue_head0,
                   bank: queue_head0.slot[2:0] + queue_head0.zone[2:0]};
  assign head1 = '{valid: queue_count > 4'd1, entry: queue_head1,
                   bank: queue_head1.slot[2:0] + queue_head1.zone[2:0]};
  assign keep0 = window0.valid && !grant0;
  assign keep1 = window1.valid && !grant1;

  always_comb begin
    if (keep0 && keep1) begin
      window0_next = window0;
      window1_next = window1;
      pop_count = 2'd0;
    end else if (keep0 || keep1) begin
      window0_next = keep0 ? window0 : window1;
      window1_next = head0;
      pop_count = {1'b0, head0.valid};
    end else begin
      window0_next = head0;
      window1_next = head1;
      pop_count = {1'b0, head0.valid} + {1'b0, head1.valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window0 <= '0;
      window1 <= '0;
    end else begin
      window0 <= window0_next;
      window1 <= window1_next;
    end
  end

  // SEGMENT COMPLETION
  // A zone is marked queued as its last record is granted, which blocks its next segment at
  // once. The zone FIFO push follows a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
      queued <= '0;
    end else begin
      event_valid[0] <= grant0 && window0.entry.last;
      event_valid[1] <= grant1 && window1.entry.last;
      for (int zone = 0; zone < ZONES; zone++) begin
        if (start && (ready_zone[ready_read] == ZONE_BITS'(zone))) begin
          queued[zone] <= 1'b0;
        end
        if (grant0 && window0.entry.last && (window0.entry.zone == ZONE_BITS'(zone))) begin
          queued[zone] <= 1'b1;
        end
        if (grant1 && window1.entry.last && (window1.entry.zone == ZONE_BITS'(zone))) begin
          queued[zone] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    event_zone[0] <= window0.entry.zone;
    event_zone[1] <= window1.entry.zone;
    event_count[0] <= {1'b0, window0.entry.slot} + 8'd1;
    event_count[1] <= {1'b0, window1.entry.slot} + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (event_valid[0]) begin
      ready_zone[ready_write] <= event_zone[0];
      ready_count[ready_write] <= event_count[0];
    end
    if (event_valid[1]) begin
      ready_zone[event_valid[0] ? ready_write + 4'd1 : ready_write] <= event_zone[1];
      ready_count[event_valid[0] ? ready_write + 4'd1 : ready_write] <= event_count[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_write <= '0;
      ready_read <= '0;
      ready_total <= '0;
    end else begin
      ready_write <= ready_write + ZONE_BITS'(event_valid[0]) + ZONE_BITS'(event_valid[1]);
      ready_read <= ready_read + ZONE_BITS'(start);
      ready_total <= ready_total + (ZONE_BITS + 1)'(event_valid[0]) + (ZONE_BITS + 1)'(event_valid[1]) -
                     (ZONE_BITS + 1)'(start);
    end
  end

  // DRAIN CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
      if (start) begin
        draining <= 1'b1;
      end else if (read_go && read_last) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_zone <= ready_zone[ready_read];
      drain_left <= ready_count[ready_read];
      drain_slot <= '0;
      drain_bank <= ready_zone[ready_read][2:0];
    end else if (read_go) begin
      drain_left <= drain_left - 8'd2;
      drain_slot <= drain_slot + 7'd2;
      drain_bank <= drain_bank + 3'd2;
    end
  end

  // BANK REQUESTS
  logic                       read_valid_b;
  logic [2:0]                 read_bank_b;
  logic                       read_high_b;
  logic [7:0]                 read_word_b;
  logic [1:0]                 write_valid_b;
  logic [1:0][2:0]            write_bank_b;
  logic [1:0][7:0]            write_word_b;
  logic [1:0][63:0]           write_data_b;

  logic                       beat_valid_b;
  logic                       beat_head_b;
  logic                       beat_last_b;
  logic [11:0]                beat_header_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_b <= 1'b0;
      write_valid_b <= '0;
      beat_valid_b <= 1'b0;
    end else begin
      read_valid_b <= read_go;
      write_valid_b <= {grant1, grant0};
      beat_valid_b <= start || read_go;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_b <= drain_bank;
    read_high_b <= read_high;
    read_word_b <= {drain_zone, drain_slot[6:3]};
    write_bank_b[0] <= window0.bank;
    write_bank_b[1] <= window1.bank;
    write_word_b[0] <= {window0.entry.zone, window0.entry.slot[6:3]};
    write_word_b[1] <= {window1.entry.zone, window1.entry.slot[6:3]};
    write_data_b[0] <= window0.entry.record;
    write_data_b[1] <= window1.entry.record;
    beat_head_b <= start;
    beat_last_b <= read_last;
    beat_header_b <= {ready_zone[ready_read], ready_count[ready_read]};
  end

  // BANK INPUT FLOPS
  logic [BANKS-1:0]             bank_enable;
  logic [BANKS-1:0]             bank_write;
  logic [BANKS-1:0][7:0]        bank_address;
  logic [BANKS-1:0][63:0]       bank_data;
  logic [BANKS-1:0][63:0]       bank_read_data;
  logic [BANKS-1:0]             bank_clock;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_port
    logic hit_read;
    logic hit0;
    logic hit1;

    assign hit_read = read_valid_b && ((read_bank_b == 3'(bank)) ||
                                       (read_high_b && (read_bank_b + 3'd1 == 3'(bank))));
    assign hit0 = write_valid_b[0] && (write_bank_b[0] == 3'(bank));
    assign hit1 = write_valid_b[1] && (write_bank_b[1] == 3'(bank));

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= hit_read || hit0 || hit1;
        bank_write[bank] <= !hit_read && (hit0 || hit1);
      end
    end

    always_ff @(posedge clk) begin
      if (hit_read) begin
        bank_address[bank] <= read_word_b;
      end else if (hit0) begin
        bank_address[bank] <= write_word_b[0];
      end else begin
        bank_address[bank] <= write_word_b[1];
      end
    end

    p2l_clock_gate u_cg (
      .clk        (clk),
      .enable     (hit0 || hit1),
      .test_enable(scan_en),
      .gated_clk  (bank_clock[bank])
    );

    always_ff @(posedge bank_clock[bank]) begin
      bank_data[bank] <= hit0 ? write_data_b[0] : write_data_b[1];
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({hit_read, hit0, hit1}));
  end

  // BANKS
  p2l_sram_256x64 u_bank0 (.clk(clk), .test_enable(scan_en), .chip_enable(bank_enable[0]),
                           .write_enable(bank_write[0]), .address(bank_address[0]), .write_data(bank_data[0]),
                           .read_data(bank_read_data[0]));
  p2l_sram_256x64 u_bank1 (.clk(clk), .test_enable(scan_en), .chip_enable(bank_enable[1]),
                           .write_enable(bank_write[1]), .address(bank_address[1]), .write_data(bank_data[1]),
                           .read_data(bank_read_data[1]));
  p2l_sram_256x64 u_bank2 (.clk(clk), .test_enable(scan_en), .chip_enable(bank_enable[2]),
                           .write_enable(bank_write[2]), .address(bank_address[2]), .write_data(bank_data[2]),
                           .read_data(bank_read_data[2]));
  p2l_sram_256x64 u_bank3 (.clk(clk), .test_enable(scan_en), .chip_enable(bank_enable[3]),
                           .write_enable(bank_write[3]), .address(bank_address[3]), .write_data(bank_data[3]),
                           .read_data(bank_read_data[3]));
  p2l_sram_256x64 u_bank4 (.clk(clk), .test_enable(scan_en), .chip_enable(bank_enable[4]),
                           .write_enable(bank_write[4]), .address(bank_address[4]), .write_data(bank_data[4]),
                           .read_data(bank_read_data[4]));
  p2l_sram_256x64 u_bank5 (.clk(clk), .test_enable(scan_en), .chip_enable(bank_enable[5]),
                           .write_enable(bank_write[5]), .address(bank_address[5]), .write_data(bank_data[5]),
                           .read_data(bank_read_data[5]));
  p2l_sram_256x64 u_bank6 (.clk(clk), .test_enable(scan_en), .chip_enable(bank_enable[6]),
                           .write_enable(bank_write[6]), .address(bank_address[6]), .write_data(bank_data[6]),
                           .read_data(bank_read_data[6]));
  p2l_sram_256x64 u_bank7 (.clk(clk), .test_enable(scan_en), .chip_enable(bank_enable[7]),
                           .write_enable(bank_write[7]), .address(bank_address[7]), .write_data(bank_data[7]),
                           .read_data(bank_read_data[7]));

  // READ PIPELINE
  // Beat descriptors follow the bank access: one cycle beside the bank input flops and one
  // beside the macro, whose read data is valid in the cycle after.
  logic        beat_valid_c;
  logic        beat_head_c;
  logic        beat_last_c;
  logic        beat_high_c;
  logic [2:0]  beat_bank_c;
  logic [11:0] beat_header_c;
  logic        beat_valid_d;
  logic        beat_head_d;
  logic        beat_last_d;
  logic        beat_high_d;
  logic [2:0]  beat_bank_d;
  logic [11:0] beat_header_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_c <= 1'b0;
      beat_valid_d <= 1'b0;
    end else begin
      beat_valid_c <= beat_valid_b;
      beat_valid_d <= beat_valid_c;
    end
  end

  always_ff @(posedge clk) begin
    beat_head_c <= beat_head_b;
    beat_last_c <= beat_last_b;
    beat_high_c <= read_high_b;
    beat_bank_c <= read_bank_b;
    beat_header_c <= beat_header_b;
    beat_head_d <= beat_head_c;
    beat_last_d <= beat_last_c;
    beat_high_d <= beat_high_c;
    beat_bank_d <= beat_bank_c;
    beat_header_d <= beat_header_c;
  end

  // OUTPUT
  p2l_staging_output u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue         (start || read_go),
    .room          (room),
    .beat_valid    (beat_valid_d),
    .beat_head     (beat_head_d),
    .beat_last     (beat_last_d),
    .beat_high     (beat_high_d),
    .beat_bank     (beat_bank_d),
    .beat_header   (beat_header_d),
    .bank_read_data(bank_read_data),
    .fb_seg_valid  (fb_seg_valid),
    .fb_seg_ready  (fb_seg_ready),
    .fb_seg_head   (fb_seg_head),
    .fb_seg_data   (fb_seg_data),
    .count_drained (count_drained)
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count <= 4'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ready_total <= 5'(ZONES));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !window1.valid || window0.valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(start && read_go));

endmodule
