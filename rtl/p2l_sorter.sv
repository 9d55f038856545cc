// Victim-segment sorter that writes sorted runs into two ping-pong run buffers.
module p2l_sorter
  import p2l_pkg::*;
#(
  parameter int SORT_LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   fb_vic_valid,
  output logic                   fb_vic_ready,
  input  logic                   fb_vic_head,
  input  logic [127:0]           fb_vic_data,
  input  logic                   enable,
  input  logic [1:0]             run_read_enable,
  input  logic [1:0][6:0]        run_read_address,
  output logic [1:0][63:0]       run_read_data,
  output logic [1:0]             run_start,
  output logic [1:0][7:0]        run_count,
  output logic [1:0][24:0]       run_segment,
  output logic [1:0][7:0]        run_written,
  output logic [1:0][SLOT_BITS-$clog2(SORT_LANES)-1:0] run_place,
  input  logic [1:0]             run_open,
  input  logic [1:0][SEGMENT_RECORDS/SORT_LANES-1:0] run_read,
  output logic [1:0]             count_victim,
  output logic                   count_crc_error,
  output logic                   count_bad_frame
);

  localparam int LANE_BITS = $clog2(SORT_LANES);
  localparam int GROUP_BITS = SLOT_BITS - LANE_BITS;
  localparam int BEAT_DEPTH = 4;
  localparam int SIDE_BITS = SLOT_BITS + SEGMENT_BITS + 8;

  // Set low for a cycle when the network output is held, stalls every stage behind the writer
  logic advance;

  // PORT REGISTERS
  logic          port_valid_q;
  logic          port_ready_q;
  logic          port_head_q;
  logic [127:0]  port_data_q;
  logic          port_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      port_valid_q <= fb_vic_valid;
      port_ready_q <= fb_vic_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_head_q <= fb_vic_head;
    port_data_q <= fb_vic_data;
  end

  assign port_beat = port_valid_q && port_ready_q;

  // BEAT FIFO
  logic [BEAT_DEPTH-1:0]          beat_head;
  logic [BEAT_DEPTH-1:0][127:0]   beat_data;
  logic [1:0]                     beat_write_pointer;
  logic [1:0]                     beat_read_pointer;
  logic [2:0]                     beat_count;
  logic [2:0]                     beat_count_next;
  logic                           beat_pop;
  logic                           front_valid;
  logic                           front_head;
  logic [127:0]                   front_data;

  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat
    logic          gated_clk;
    logic          head_q;
    logic [127:0]  data_q;

    p2l_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_beat && (beat_write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      head_q <= port_head_q;
      data_q <= port_data_q;
    end

    assign beat_head[i] = head_q;
    assign beat_data[i] = data_q;
  end

  assign beat_count_next = beat_count + 3'(port_beat) - 3'(beat_pop);

  // Ready assumes a beat is taken whenever ready is high, so one more beat may still be in the port register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write_pointer <= '0;
      beat_read_pointer <= '0;
      beat_count <= '0;
      fb_vic_ready <= 1'b0;
    end else begin
      if (port_beat) begin
        beat_write_pointer <= beat_write_pointer + 2'd1;
      end
      if (beat_pop) begin
        beat_read_pointer <= beat_read_pointer + 2'd1;
      end
      beat_count <= beat_count_next;
      fb_vic_ready <= (beat_count_next + 3'(fb_vic_ready)) <= 3'(BEAT_DEPTH - 1);
    end
  end

  assign front_valid = beat_count != 3'd0;
  assign front_head = beat_head[beat_read_pointer];
  assign front_data = beat_data[beat_read_pointer];

  // FRAMING
  logic                    expect_header;
  logic [6:0]              beats_left;
  logic [SEGMENT_BITS-1:0] frame_segment;
  logic [7:0]              frame_count;
  logic [6:0]              frame_slot;
  logic [7:0]              header_count;
  logic                    header_good;
  logic                    take_header;
  logic                    drop_beat;
  logic                    take_data;
  logic                    unpack_free;
  logic                    data_single;

  assign header_count = front_data[39:32];
  assign header_good = front_head && (header_count != 8'd0) && (header_count <= 8'd128);
  assign take_header = front_valid && expect_header && header_good && enable;
  assign drop_beat = front_valid && expect_header && !header_good;
  assign take_data = front_valid && !expect_header && unpack_free;
  assign beat_pop = take_header || drop_beat || take_data;
  assign data_single = (beats_left == 7'd1) && frame_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header <= 1'b1;
      beats_left <= '0;
      frame_segment <= '0;
      frame_count <= '0;
      frame_slot <= '0;
    end else if (take_header) begin
      expect_header <= 1'b0;
      beats_left <= 7'((header_count + 8'd1) >> 1);
      frame_segment <= front_data[SEGMENT_BITS-1:0];
      frame_count <= header_count;
      frame_slot <= '0;
    end else if (take_data) begin
      expect_header <= beats_left == 7'd1;
      beats_left <= beats_left - 7'd1;
      frame_slot <= frame_slot + 7'd2;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      count_victim <= '0;
      count_bad_frame <= 1'b0;
    end else begin
      count_victim <= take_data ? (data_single ? 2'd1 : 2'd2) : 2'd0;
      count_bad_frame <= drop_beat;
    end
  end

  // UNPACK
  logic                    unpack_valid;
  logic                    unpack_half;
  logic                    unpack_single;
  logic                    unpack_last_beat;
  logic [127:0]            unpack_data;
  logic [6:0]              unpack_slot;
  logic [SEGMENT_BITS-1:0] unpack_segment;
  logic [7:0]              unpack_count;
  logic                    unpack_final;
  logic                    unpack_emit;
  logic                    unpack_gated_clk;

  assign unpack_final = unpack_half || unpack_single;
  assign unpack_emit = unpack_valid && advance;
  assign unpack_free = !unpack_valid || (advance && unpack_final);

  always_ff @(posedge clk) begin
    if (rst) begin
      unpack_valid <= 1'b0;
      unpack_half <= 1'b0;
    end else if (take_data) begin
      unpack_valid <= 1'b1;
      unpack_half <= 1'b0;
    end else if (unpack_emit) begin
      unpack_valid <= !unpack_final;
      unpack_half <= 1'b1;
    end
  end

  p2l_clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (take_data),
    .test_enable (scan_en),
    .gated_clk   (unpack_gated_clk)
  );

  always_ff @(posedge unpack_gated_clk) begin
    unpack_data <= front_data;
    unpack_single <= data_single;
    unpack_last_beat <= beats_left == 7'd1;
    unpack_slot <= frame_slot;
    unpack_segment <= frame_segment;
    unpack_count <= frame_count;
  end

  // RECORD STAGE
  logic                    record_valid;
  logic [63:0]             record_word;
  logic [6:0]              record_slot;
  logic                    record_last;
  logic [SEGMENT_BITS-1:0] record_segment;
  logic [7:0]              record_count;
  logic                    record_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (advance) begin
      record_valid <= unpack_valid;
    end
  end

  p2l_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (unpack_emit),
    .test_enable (scan_en),
    .gated_clk   (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk) begin
    record_word <= unpack_half ? unpack_data[127:64] : unpack_data[63:0];
    record_slot <= {unpack_slot[6:1], unpack_half};
    record_last <= unpack_last_beat && unpack_final;
    record_segment <= unpack_segment;
    record_count <= unpack_count;
  end

  // CRC STAGE
  logic                    check_valid;
  logic [63:0]             check_word;
  logic [7:0]              check_crc;
  logic [6:0]              check_slot;
  logic                    check_last;
  logic [SEGMENT_BITS-1:0] check_segment;
  logic [7:0]              check_count;
  logic                    check_gated_clk;
  logic                    check_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= record_valid;
    end
  end

  p2l_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (advance && record_valid),
    .test_enable (scan_en),
    .gated_clk   (check_gated_clk)
  );

  always_ff @(posedge check_gated_clk) begin
    check_word <= record_word;
    check_crc <= crc8(record_word[55:0]);
    check_slot <= record_slot;
    check_last <= record_last;
    check_segment <= record_segment;
    check_count <= record_count;
  end

  assign check_good = check_crc == check_word[63:56];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_crc_error <= 1'b0;
    end else begin
      count_crc_error <= advance && check_valid && !check_good;
    end
  end

  // GATHER
  logic [SORT_LANES-1:0][63:0]   gather_word;
  logic                          gather_done;
  logic [SIDE_BITS-1:0]          gather_side;
  logic [LANE_BITS-1:0]          check_lane;
  logic                          check_end;
  logic                          gather_side_gated_clk;

  assign check_lane = check_slot[LANE_BITS-1:0];
  assign check_end = check_last || (check_lane == LANE_BITS'(SORT_LANES - 1));

  // Padding takes LBA all ones and its own slot, so it sorts after every record of the group
  for (genvar i = 0; i < SORT_LANES; i++) begin : g_gather
    logic         record_here;
    logic         pad_here;
    logic         gated_clk;
    logic [63:0]  word_q;

    assign record_here = check_lane == LANE_BITS'(i);
    if (i == 0) begin : g_first
      assign pad_here = 1'b0;
    end else begin : g_next
      assign pad_here = check_end && (check_lane <= LANE_BITS'(i - 1));
    end

    p2l_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && check_valid && (record_here || pad_here)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (record_here) begin
        word_q <= {check_good, check_slot, check_word[55:0]};
      end else begin
        word_q <= {1'b0, check_slot[6:LANE_BITS], LANE_BITS'(i), 16'd0, {LBA_BITS{1'b1}}};
      end
    end

    assign gather_word[i] = word_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_done <= 1'b0;
    end else if (advance) begin
      gather_done <= check_valid && check_end;
    end
  end

  p2l_clock_gate u_gather_side_gate (
    .clk         (clk),
    .enable      (advance && check_valid && check_end),
    .test_enable (scan_en),
    .gated_clk   (gather_side_gated_clk)
  );

  // group index, records less one, segment, count
  always_ff @(posedge gather_side_gated_clk) begin
    gather_side <= {check_slot[6:LANE_BITS], check_lane, check_segment, check_count};
  end

  // SORTING NETWORK
  logic                          sorted_valid;
  logic [SORT_LANES-1:0][63:0]   sorted_word;
  logic [SIDE_BITS-1:0]          sorted_side;

  p2l_sort_network #(
    .LANES     (SORT_LANES),
    .SIDE_BITS (SIDE_BITS)
  ) u_network (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (gather_done),
    .in_word   (gather_word),
    .in_side   (gather_side),
    .out_valid (sorted_valid),
    .out_word  (sorted_word),
    .out_side  (sorted_side)
  );

  // WRITER
  logic                          write_valid;
  logic [SORT_LANES-1:0][63:0]   write_lane;
  logic [GROUP_BITS-1:0]         write_group;
  logic [LANE_BITS-1:0]          write_final;
  logic [LANE_BITS-1:0]          write_position;
  logic [SEGMENT_BITS-1:0]       write_segment;
  logic [7:0]                    write_count;
  logic                          write_buffer;
  logic                          write_opens;
  logic                          write_go;
  logic                          write_finish;
  logic                          write_take;
  logic                          write_target;
  logic [2:0]                    settle;
  logic [1:0][(1<<GROUP_BITS)-1:0] occupied;
  logic [GROUP_BITS-1:0]         write_place;
  logic [GROUP_BITS-1:0]         pick_place;
  logic                          any_free;
  logic [GROUP_BITS-1:0]         place_now;

  // A group goes into the lowest place (eight words) of its buffer that holds no unread run. The tree
  // is told the place with the group's words, and tells back when the last word of a place is read.
  always_comb begin
    pick_place = '0;
    any_free = 1'b0;
    for (int r = (1 << GROUP_BITS) - 1; r >= 0; r--) begin
      if (!occupied[write_target][r]) begin
        pick_place = GROUP_BITS'(r);
        any_free = 1'b1;
      end
    end
  end

  assign place_now = (write_position == '0) ? pick_place : write_place;
  logic                          lane_gated_clk;
  logic                          side_gated_clk;

  // The first word of a group with index 0 opens a segment in the other buffer
  assign write_opens = (write_group == '0) && (write_position == '0);
  assign write_target = write_opens ? !write_buffer : write_buffer;
  // A group starts once a place of its buffer is free. No segment opens until the tree has seen the
  // last opening, so that its count of open segments is whole.
  assign write_go = write_valid && ((write_position != '0)
                                    || (any_free && (!write_opens || (run_open[write_target] && (settle == '0)))));
  assign write_finish = write_go && (write_position == write_final);
  assign write_take = sorted_valid && (!write_valid || write_finish);
  assign advance = !sorted_valid || !write_valid || write_finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_position <= '0;
    end else if (write_take) begin
      write_valid <= 1'b1;
      write_position <= '0;
    end else if (write_go) begin
      write_valid <= !write_finish;
      write_position <= write_position + LANE_BITS'(1);
    end
  end

  p2l_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (write_take || write_go),
    .test_enable (scan_en),
    .gated_clk   (lane_gated_clk)
  );

  // words leave from lane 0, the others shift down
  always_ff @(posedge lane_gated_clk) begin
    if (write_take) begin
      write_lane <= sorted_word;
    end else begin
      write_lane <= {64'd0, write_lane[SORT_LANES-1:1]};
    end
  end

  p2l_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (side_gated_clk)
  );

  always_ff @(posedge side_gated_clk) begin
    {write_group, write_final} <= sorted_side[SIDE_BITS-1 -: SLOT_BITS];
    write_segment <= sorted_side[8 +: SEGMENT_BITS];
    write_count <= sorted_side[7:0];
  end

  // BUFFER OWNERSHIP
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
      occupied <= '0;
      write_place <= '0;
      write_buffer <= 1'b1;
    end else begin
      if (write_go && (write_position == '0)) begin
        write_place <= pick_place;
      end
      if (write_go && write_opens) begin
        settle <= 3'd5;
      end else if (settle != '0) begin
        settle <= settle - 3'd1;
      end
      for (int b = 0; b < 2; b++) begin
        occupied[b] <= (occupied[b] & ~run_read[b])
                       | (((1 << GROUP_BITS))'(write_go && (write_position == '0) && (write_target == 1'(b))) << pick_place);
      end
      if (write_go && write_opens) begin
        write_buffer <= !write_buffer;
      end
    end
  end

  // RUN BUFFER WRITE PORT
  logic [1:0]      ram_write_enable;
  logic [6:0]      ram_write_address;
  logic [63:0]     ram_write_data;
  logic            ram_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_write_enable <= '0;
      run_start <= '0;
      run_written <= '0;
      run_place <= '0;
      run_count <= '0;
      run_segment <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ram_write_enable[b] <= write_go && (write_target == 1'(b));
        run_start[b] <= write_go && write_opens && (write_target == 1'(b));
        if (write_go && (write_target == 1'(b))) begin
          run_written[b] <= write_opens ? 8'd1 : run_written[b] + 8'd1;
          run_place[b] <= place_now;
        end
        if (write_go && write_opens && (write_target == 1'(b))) begin
          run_count[b] <= write_count;
          run_segment[b] <= write_segment;
        end
      end
    end
  end

  p2l_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (ram_gated_clk)
  );

  always_ff @(posedge ram_gated_clk) begin
    ram_write_address <= {place_now, write_position};
    ram_write_data <= write_lane[0];
  end

  // A run buffer word is never read in the cycle it is written
  for (genvar b = 0; b < 2; b++) begin : g_run_collision
    a_read_during_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(ram_write_enable[b] && run_read_enable[b] && (run_read_address[b] == ram_write_address)));
  end

  p2l_sram_128x64_2p u_run0 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (run_read_enable[0]),
    .read_address  (run_read_address[0]),
    .read_data     (run_read_data[0])
  );

  p2l_sram_128x64_2p u_run1 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (run_read_enable[1]),
    .read_address  (run_read_address[1]),
    .read_data     (run_read_data[1])
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_go && (write_position == '0) |-> !occupied[write_target][pick_place]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (run_read[0] & ~occupied[0]) == '0 && (run_read[1] & ~occupied[1]) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) port_beat |-> beat_count != 3'(BEAT_DEPTH));

endmodule
