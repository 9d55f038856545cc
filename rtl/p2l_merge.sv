// Merge tree that streams each sorted segment from the run buffers in key order.
module p2l_merge
  import p2l_pkg::*;
#(
  parameter int SORT_LANES = 8,
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  output logic [1:0]               run_read_enable,
  output logic [1:0][6:0]          run_read_address,
  input  logic [1:0][63:0]         run_read_data,
  input  logic [1:0]               run_start,
  input  logic [1:0][7:0]          run_count,
  input  logic [1:0][24:0]         run_segment,
  input  logic [1:0][7:0]          run_written,
  output logic [1:0]               run_release,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [63:0]              out_word,
  output logic                     out_parity,
  output logic [24:0]              out_segment,
  output logic [7:0]               out_count,
  output logic                     out_first,
  output logic                     out_last
);

  localparam int WAYS = SEGMENT_RECORDS / SORT_LANES;
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int LANE_BITS = $clog2(SORT_LANES);
  localparam int RESERVE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int NODE_DEPTH = 2;
  localparam int INFO_DEPTH = 4;
  localparam int TOKEN_BITS = 65 + WAY_BITS;
  localparam int INFO_BITS = 1 + SEGMENT_BITS + 8;
  localparam int OUT_BITS = 2 + INFO_BITS + 64;

  // Leftmost leaf under heap node `node`
  function automatic int first_leaf(input int node);
    int index;
    index = node;
    while (index < WAYS) begin
      index = index * 2;
    end
    return index - WAYS;
  endfunction

  // INPUT REGISTERS
  logic [1:0]                      start_q;
  logic [1:0][7:0]                 count_q;
  logic [1:0][SEGMENT_BITS-1:0]    segment_q;
  logic [1:0][7:0]                 written_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= '0;
      count_q <= '0;
      segment_q <= '0;
      written_q <= '0;
    end else begin
      start_q <= run_start;
      count_q <= run_count;
      segment_q <= run_segment;
      written_q <= run_written;
    end
  end

  // BUFFER STATE
  // Segment n lives in buffer n mod 2, and a phase bit (n / 2 mod 2) tells it from the one two segments back
  logic [1:0]                      loaded;
  logic [1:0]                      loaded_phase;
  logic [1:0][WAY_BITS-1:0]        last_run;
  logic [1:0][LANE_BITS-1:0]       last_word;
  logic [1:0]                      next_tag;
  logic [1:0][WAYS-1:0]            head_done;
  logic [1:0][WAYS-1:0]            head_done_set;
  logic [1:0][WAYS-1:0]            run_done;
  logic [1:0][WAYS-1:0]            run_done_set;
  logic [1:0]                      release_now;
  logic                            info_spare;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign release_now[b] = loaded[b] && (&head_done[b]) && (&run_done[b]) && info_spare;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
      loaded_phase <= '0;
      last_run <= '0;
      last_word <= '0;
      next_tag <= '0;
      head_done <= '0;
      run_done <= '0;
      run_release <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        run_release[b] <= release_now[b];
        if (start_q[b]) begin
          loaded[b] <= 1'b1;
          loaded_phase[b] <= next_tag[1];
          last_run[b] <= WAY_BITS'((count_q[b] - 8'd1) >> LANE_BITS);
          last_word[b] <= LANE_BITS'(count_q[b] - 8'd1);
        end else if (release_now[b]) begin
          loaded[b] <= 1'b0;
        end
        if (release_now[b]) begin
          head_done[b] <= '0;
          run_done[b] <= '0;
        end else begin
          head_done[b] <= head_done[b] | head_done_set[b];
          run_done[b] <= run_done[b] | run_done_set[b];
        end
      end
      if (|start_q) begin
        next_tag <= next_tag + 2'd1;
      end
    end
  end

  // LEAF READ POINTERS
  // The head pointer reads word 0 of each run into the head register, the run pointer reads the
  // rest into the queue. Both follow the segments in order and skip a segment that has no such run.
  logic [WAYS-1:0]                 head_request;
  logic [WAYS-1:0]                 head_port;
  logic [WAYS-1:0]                 head_single;
  logic [WAYS-1:0]                 run_request;
  logic [WAYS-1:0]                 run_port;
  logic [WAYS-1:0]                 run_at_last;
  logic [WAYS-1:0]                 run_ahead;
  logic [WAYS-1:0][RESERVE_BITS-1:0] run_reserved;
  logic [WAYS-1:0]                 leaf_at_head;
  logic [WAYS-1:0][LANE_BITS-1:0]  run_offset;
  logic [1:0][WAYS-1:0]            head_grant;
  logic [1:0][WAYS-1:0]            run_grant;
  logic [WAYS-1:0]                 head_taken;
  logic [WAYS-1:0]                 queue_taken;
  logic [WAYS-1:0]                 last_taken;

  for (genvar j = 0; j < WAYS; j++) begin : g_pointer
    logic [1:0]            head_tag;
    logic                  head_busy;
    logic                  head_here;
    logic                  head_active;
    logic                  head_granted;
    logic [1:0]            run_tag;
    logic                  run_here;
    logic                  run_active;
    logic                  run_granted;
    logic                  run_empty;
    logic [LANE_BITS-1:0]  head_final;
    logic [LANE_BITS-1:0]  run_final;
    logic [RESERVE_BITS-1:0] reserved;
    logic [RESERVE_BITS-1:0] ends_queued;

    if (j == 0) begin : g_first
      assign head_active = 1'b1;
      assign run_active = 1'b1;
    end else begin : g_next
      assign head_active = last_run[head_tag[0]] >= WAY_BITS'(j);
      assign run_active = last_run[run_tag[0]] >= WAY_BITS'(j);
    end

    assign head_here = loaded[head_tag[0]] && (loaded_phase[head_tag[0]] == head_tag[1]);
    assign head_final = (WAY_BITS'(j) == last_run[head_tag[0]]) ? last_word[head_tag[0]] : LANE_BITS'(SORT_LANES - 1);
    assign head_single[j] = head_final == '0;
    assign head_port[j] = head_tag[0];
    assign head_granted = head_grant[0][j] || head_grant[1][j];
    assign head_request[j] = head_here && head_active && !head_busy
                          && (written_q[head_tag[0]] > {1'b0, WAY_BITS'(j), LANE_BITS'(0)});

    assign run_here = loaded[run_tag[0]] && (loaded_phase[run_tag[0]] == run_tag[1]);
    assign run_final = (WAY_BITS'(j) == last_run[run_tag[0]]) ? last_word[run_tag[0]] : LANE_BITS'(SORT_LANES - 1);
    assign run_empty = !run_active || (run_final == '0);
    assign run_at_last[j] = run_offset[j] == run_final;
    assign run_port[j] = run_tag[0];
    assign run_granted = run_grant[0][j] || run_grant[1][j];
    assign run_request[j] = run_here && !run_empty && (reserved < RESERVE_BITS'(QUEUE_DEPTH))
                            && (written_q[run_tag[0]] > {1'b0, WAY_BITS'(j), run_offset[j]});

    always_ff @(posedge clk) begin
      if (rst) begin
        head_tag <= '0;
        head_busy <= 1'b0;
        run_tag <= '0;
        run_offset[j] <= LANE_BITS'(1);
        reserved <= '0;
        ends_queued <= '0;
      end else begin
        if (head_granted || (head_here && !head_active)) begin
          head_tag <= head_tag + 2'd1;
        end
        if (head_granted) begin
          head_busy <= 1'b1;
        end else if (head_taken[j]) begin
          head_busy <= 1'b0;
        end
        if (run_granted && run_at_last[j]) begin
          run_offset[j] <= LANE_BITS'(1);
          run_tag <= run_tag + 2'd1;
        end else if (run_granted) begin
          run_offset[j] <= run_offset[j] + LANE_BITS'(1);
        end else if (run_here && run_empty) begin
          run_tag <= run_tag + 2'd1;
        end
        reserved <= reserved + RESERVE_BITS'(run_granted) - RESERVE_BITS'(queue_taken[j]);
        ends_queued <= ends_queued + RESERVE_BITS'(run_granted && run_at_last[j])
                       - RESERVE_BITS'(queue_taken[j] && last_taken[j]);
      end
    end

    // Words in the queue that end a run: any read now is for a later run than the one being sent
    assign run_ahead[j] = ends_queued != '0;
    assign run_reserved[j] = reserved;

    for (genvar b = 0; b < 2; b++) begin : g_done
      assign head_done_set[b][j] = (head_tag[0] == 1'(b)) && head_here && (head_granted || !head_active);
      assign run_done_set[b][j] = (run_tag[0] == 1'(b)) && run_here && ((run_granted && run_at_last[j]) || run_empty);
    end
  end

  // READ PORTS
  // Head reads go first, so that the last run's head is never held behind other leaves. The
  // address is decided in the cycle of the request, which keeps the refill loop at three cycles.
  logic [1:0]                      data_valid;
  logic [1:0]                      data_head;
  logic [1:0][WAY_BITS-1:0]        data_leaf;
  logic [1:0]                      data_last;
  logic [1:0][WAY_BITS-1:0]        data_runs;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic [WAYS-1:0]       head_candidate;
    logic [WAYS-1:0]       run_candidate;
    logic                  any_head;
    logic [6:0]            address;
    logic [WAY_BITS-1:0]   index;
    logic                  last;

    assign head_candidate = head_request & (b == 1 ? head_port : ~head_port);
    assign run_candidate = run_request & (b == 1 ? run_port : ~run_port);
    assign any_head = |head_candidate;
    assign head_grant[b] = head_candidate & (~head_candidate + WAYS'(1));

    // Run reads by class. A leaf whose head has been taken goes before one still waiting to start,
    // and a read for a later run than the one the leaf is sending goes last. Within a class the leaf
    // holding the fewest words goes first, then the highest leaf, whose run is written last.
    logic [WAYS-1:0] demand_candidate;
    logic [WAYS-1:0] waiting_candidate;
    logic [WAYS-1:0] class_candidate;
    logic [WAYS-1:0] reversed_candidate;
    logic [WAYS-1:0] reversed_grant;

    assign demand_candidate = run_candidate & ~run_ahead & ~leaf_at_head;
    assign waiting_candidate = run_candidate & ~run_ahead & leaf_at_head;

    always_comb begin
      class_candidate = run_candidate;
      for (int level = QUEUE_DEPTH - 1; level >= 0; level--) begin
        logic [WAYS-1:0] at_level;
        for (int j = 0; j < WAYS; j++) begin
          at_level[j] = waiting_candidate[j] && (run_reserved[j] == RESERVE_BITS'(level));
        end
        if (|at_level) begin
          class_candidate = at_level;
        end
      end
      for (int level = QUEUE_DEPTH - 1; level >= 0; level--) begin
        logic [WAYS-1:0] at_level;
        for (int j = 0; j < WAYS; j++) begin
          at_level[j] = demand_candidate[j] && (run_reserved[j] == RESERVE_BITS'(level));
        end
        if (|at_level) begin
          class_candidate = at_level;
        end
      end
    end

    assign reversed_candidate = {<<{class_candidate}};
    assign reversed_grant = reversed_candidate & (~reversed_candidate + WAYS'(1));
    assign run_grant[b] = any_head ? '0 : {<<{reversed_grant}};

    always_comb begin
      address = '0;
      index = '0;
      last = 1'b0;
      for (int j = 0; j < WAYS; j++) begin
        if (head_grant[b][j]) begin
          address = address | {WAY_BITS'(j), LANE_BITS'(0)};
          index = index | WAY_BITS'(j);
          last = last | head_single[j];
        end
        if (run_grant[b][j]) begin
          address = address | {WAY_BITS'(j), run_offset[j]};
          index = index | WAY_BITS'(j);
          last = last | run_at_last[j];
        end
      end
    end

    assign run_read_enable[b] = any_head || (|run_candidate);
    assign run_read_address[b] = address;

    always_ff @(posedge clk) begin
      if (rst) begin
        data_valid[b] <= 1'b0;
      end else begin
        data_valid[b] <= run_read_enable[b];
      end
    end

    always_ff @(posedge clk) begin
      data_head[b] <= any_head;
      data_leaf[b] <= index;
      data_last[b] <= last;
      data_runs[b] <= last_run[b];
    end
  end

  // LEAVES
  // Heap order: node 1 is the root, node n feeds from 2n and 2n+1, and leaf j sits at WAYS + j
  logic [2*WAYS-1:2]               queue_valid;
  logic [TOKEN_BITS-1:0]           queue_token [2*WAYS-1:2];
  logic [2*WAYS-1:2]               queue_pop;
  logic [WAYS-1:1]                 node_push;
  logic [TOKEN_BITS-1:0]           node_token [WAYS-1:1];
  logic [WAYS-1:1]                 node_room;
  logic                            out_room;

  for (genvar j = 0; j < WAYS; j++) begin : g_leaf
    logic                    head_push;
    logic                    queue_push;
    logic                    head_from_one;
    logic                    queue_from_one;
    logic [TOKEN_BITS-1:0]   head_data;
    logic [TOKEN_BITS-1:0]   queue_data;
    logic                    head_full;
    logic [TOKEN_BITS-1:0]   head_token;
    logic                    head_gated_clk;
    logic                    fifo_valid;
    logic [TOKEN_BITS-1:0]   fifo_token;
    logic                    fifo_room;
    logic                    at_head;

    assign head_from_one = data_valid[1] && data_head[1] && (data_leaf[1] == WAY_BITS'(j));
    assign queue_from_one = data_valid[1] && !data_head[1] && (data_leaf[1] == WAY_BITS'(j));
    assign head_push = head_from_one || (data_valid[0] && data_head[0] && (data_leaf[0] == WAY_BITS'(j)));
    assign queue_push = queue_from_one || (data_valid[0] && !data_head[0] && (data_leaf[0] == WAY_BITS'(j)));
    assign head_data = head_from_one ? {data_runs[1], data_last[1], run_read_data[1]}
                                     : {data_runs[0], data_last[0], run_read_data[0]};
    assign queue_data = queue_from_one ? {data_runs[1], data_last[1], run_read_data[1]}
                                       : {data_runs[0], data_last[0], run_read_data[0]};

    // HEAD REGISTER
    always_ff @(posedge clk) begin
      if (rst) begin
        head_full <= 1'b0;
      end else if (head_push) begin
        head_full <= 1'b1;
      end else if (head_taken[j]) begin
        head_full <= 1'b0;
      end
    end

    p2l_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_push),
      .test_enable (scan_en),
      .gated_clk   (head_gated_clk)
    );

    always_ff @(posedge head_gated_clk) begin
      head_token <= head_data;
    end

    // QUEUE
    p2l_merge_fifo #(
      .WIDTH (TOKEN_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (queue_push),
      .push_data  (queue_data),
      .pop        (queue_taken[j]),
      .head_valid (fifo_valid),
      .head_data  (fifo_token),
      .room       (fifo_room)
    );

    // The head register is offered at the start of each run, the queue until the run's last word
    always_ff @(posedge clk) begin
      if (rst) begin
        at_head <= 1'b1;
      end else if (queue_pop[WAYS+j]) begin
        at_head <= queue_token[WAYS+j][64];
      end
    end

    assign queue_valid[WAYS+j] = at_head ? head_full : fifo_valid;
    assign leaf_at_head[j] = at_head;

    assign queue_token[WAYS+j] = at_head ? head_token : fifo_token;
    assign head_taken[j] = queue_pop[WAYS+j] && at_head;
    assign last_taken[j] = queue_token[WAYS+j][64];
    assign queue_taken[j] = queue_pop[WAYS+j] && !at_head;

    a_head_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) head_push |-> !head_full);
    a_queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_push |-> fifo_room || queue_taken[j]);
  end

  // TREE
  for (genvar c = 2; c < WAYS; c++) begin : g_node_queue
    logic room;

    assign node_room[c] = room;

    p2l_merge_fifo #(
      .WIDTH (TOKEN_BITS),
      .DEPTH (NODE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (node_push[c]),
      .push_data  (node_token[c]),
      .pop        (queue_pop[c]),
      .head_valid (queue_valid[c]),
      .head_data  (queue_token[c]),
      .room       (room)
    );
  end

  assign node_room[1] = out_room;

  for (genvar n = 1; n < WAYS; n++) begin : g_node
    p2l_merge_node #(
      .WAY_BITS    (WAY_BITS),
      .RIGHT_FIRST (first_leaf(2 * n + 1))
    ) u_node (
      .clk       (clk),
      .rst       (rst),
      .a_valid   (queue_valid[2*n]),
      .a_token   (queue_token[2*n]),
      .a_pop     (queue_pop[2*n]),
      .b_valid   (queue_valid[2*n+1]),
      .b_token   (queue_token[2*n+1]),
      .b_pop     (queue_pop[2*n+1]),
      .out_room  (node_room[n]),
      .out_push  (node_push[n]),
      .out_token (node_token[n])
    );
  end

  // SEGMENT INFORMATION
  logic                    info_valid;
  logic [INFO_BITS-1:0]    info_head;
  logic                    info_push;
  logic [INFO_BITS-1:0]    info_data;
  logic                    info_pop;
  logic [INFO_DEPTH-1:0]   info_filled;
  logic                    out_push;
  logic                    first_pending;
  logic                    info_room;

  assign info_push = |start_q;
  assign info_data = start_q[1] ? {1'b1, segment_q[1], count_q[1]} : {1'b0, segment_q[0], count_q[0]};

  p2l_merge_fifo #(
    .WIDTH (INFO_BITS),
    .DEPTH (INFO_DEPTH)
  ) u_info (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (info_push),
    .push_data  (info_data),
    .pop        (info_pop),
    .head_valid (info_valid),
    .head_data  (info_head),
    .room       (info_room)
  );

  // A buffer is released only while two entries are free, since each buffer may start one segment before the next check
  always_ff @(posedge clk) begin
    if (rst) begin
      info_filled <= '0;
    end else if (info_push && !info_pop) begin
      info_filled <= {info_filled[INFO_DEPTH-2:0], 1'b1};
    end else if (info_pop && !info_push) begin
      info_filled <= {1'b0, info_filled[INFO_DEPTH-1:1]};
    end
  end

  assign info_spare = !info_filled[INFO_DEPTH-2];

  // OUTPUT
  logic                    output_valid;
  logic [OUT_BITS-1:0]     output_data;

  assign out_push = node_push[1];
  assign info_pop = out_push && node_token[1][64];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b1;
    end else if (out_push) begin
      first_pending <= node_token[1][64];
    end
  end

  p2l_merge_fifo #(
    .WIDTH (OUT_BITS),
    .DEPTH (NODE_DEPTH)
  ) u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (out_push),
    .push_data  ({first_pending, node_token[1][64], info_head, node_token[1][63:0]}),
    .pop        (output_valid && out_ready),
    .head_valid (output_valid),
    .head_data  (output_data),
    .room       (out_room)
  );

  assign out_valid = output_valid;
  assign out_word = output_data[63:0];
  assign out_count = output_data[71:64];
  assign out_segment = output_data[72 +: SEGMENT_BITS];
  assign out_parity = output_data[97];
  assign out_last = output_data[98];
  assign out_first = output_data[99];

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(start_q[0] && start_q[1]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start_q[1] |-> next_tag[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start_q[0] |-> !next_tag[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) info_push |-> !info_filled[INFO_DEPTH-1]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) out_push |-> info_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(data_valid[0] && data_valid[1] && (data_leaf[0] == data_leaf[1])
                                                         && (data_head[0] == data_head[1])));

endmodule
