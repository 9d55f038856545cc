// Merge tree that streams each sorted segment from the run buffers in key order.
module p2l_merge
  import p2l_pkg::*;
#(
  parameter int SORT_LANES = 8,
  parameter int LEAF_DEPTH = SORT_LANES + 2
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
  localparam int RESERVE_BITS = $clog2(LEAF_DEPTH + 1);

  // A leaf holds a whole run and two more words, so a buffer is read out right after its last run is written
  // and the next segment's heads still fit. With only four words a presorted segment takes about 141 cycles.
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
  logic [1:0][WAYS-1:0]            leaf_done;
  logic [1:0][WAYS-1:0]            leaf_done_set;
  logic [1:0]                      release_now;
  logic                            info_spare;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign release_now[b] = loaded[b] && (&leaf_done[b]) && info_spare;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
      loaded_phase <= '0;
      last_run <= '0;
      last_word <= '0;
      next_tag <= '0;
      leaf_done <= '0;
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
          leaf_done[b] <= '0;
        end else begin
          leaf_done[b] <= leaf_done[b] | leaf_done_set[b];
        end
      end
      if (|start_q) begin
        next_tag <= next_tag + 2'd1;
      end
    end
  end

  // LEAF READ CONTROL
  logic [WAYS-1:0][1:0]            leaf_tag;
  logic [WAYS-1:0][LANE_BITS-1:0]  leaf_offset;
  logic [WAYS-1:0][RESERVE_BITS-1:0] leaf_reserved;
  logic [WAYS-1:0]                 leaf_pop;
  logic [WAYS-1:0]                 leaf_here;
  logic [WAYS-1:0]                 leaf_active;
  logic [WAYS-1:0]                 leaf_at_last;
  logic [WAYS-1:0][6:0]            leaf_address;
  logic [WAYS-1:0]                 request_one;
  logic [WAYS-1:0]                 request_two;
  logic [WAYS-1:0]                 request_port;
  logic [WAYS-1:0]                 granted_q;
  logic [WAYS-1:0]                 eligible;
  logic [1:0][WAYS-1:0]            grant;
  logic [WAYS-1:0]                 granted;

  for (genvar j = 0; j < WAYS; j++) begin : g_leaf
    logic                  buffer;
    logic [LANE_BITS-1:0]  final_offset;

    assign buffer = leaf_tag[j][0];
    assign leaf_here[j] = loaded[buffer] && (loaded_phase[buffer] == leaf_tag[j][1]);
    if (j == 0) begin : g_first
      assign leaf_active[j] = 1'b1;
    end else begin : g_next
      assign leaf_active[j] = last_run[buffer] >= WAY_BITS'(j);
    end
    assign final_offset = (WAY_BITS'(j) == last_run[buffer]) ? last_word[buffer] : LANE_BITS'(SORT_LANES - 1);
    assign leaf_at_last[j] = leaf_offset[j] == final_offset;
    assign leaf_address[j] = {WAY_BITS'(j), leaf_offset[j]};
    assign granted[j] = grant[0][j] || grant[1][j];

    // Requests are registered, so a leaf granted last cycle may go again only if it had room for two words
    assign eligible[j] = request_one[j] && (!granted_q[j] || request_two[j]);

    always_ff @(posedge clk) begin
      if (rst) begin
        leaf_tag[j] <= '0;
        leaf_offset[j] <= '0;
        leaf_reserved[j] <= '0;
        request_one[j] <= 1'b0;
        request_two[j] <= 1'b0;
        request_port[j] <= 1'b0;
      end else begin
        leaf_reserved[j] <= leaf_reserved[j] + RESERVE_BITS'(granted[j]) - RESERVE_BITS'(leaf_pop[j]);
        if (granted[j]) begin
          if (leaf_at_last[j]) begin
            leaf_offset[j] <= '0;
            leaf_tag[j] <= leaf_tag[j] + 2'd1;
          end else begin
            leaf_offset[j] <= leaf_offset[j] + LANE_BITS'(1);
          end
        end else if (leaf_here[j] && !leaf_active[j]) begin
          leaf_tag[j] <= leaf_tag[j] + 2'd1;
        end
        request_one[j] <= leaf_here[j] && leaf_active[j] && (written_q[buffer] > {1'b0, leaf_address[j]})
                          && (leaf_reserved[j] < RESERVE_BITS'(LEAF_DEPTH));
        request_two[j] <= leaf_here[j] && leaf_active[j] && !leaf_at_last[j]
                          && (written_q[buffer] > ({1'b0, leaf_address[j]} + 8'd1))
                          && (leaf_reserved[j] < RESERVE_BITS'(LEAF_DEPTH - 1));
        request_port[j] <= buffer;
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_done
      assign leaf_done_set[b][j] = (buffer == 1'(b)) && leaf_here[j]
                                   && ((granted[j] && leaf_at_last[j]) || !leaf_active[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= '0;
    end else begin
      granted_q <= granted;
    end
  end

  // READ PORTS
  // Fixed priority, lowest leaf first. A leaf asks only while it has room, so the tree bounds the demand.
  logic [1:0][WAY_BITS-1:0]        issue_leaf;
  logic [1:0]                      issue_last;
  logic [1:0][WAY_BITS-1:0]        issue_runs;
  logic [1:0]                      data_valid;
  logic [1:0][WAY_BITS-1:0]        data_leaf;
  logic [1:0]                      data_last;
  logic [1:0][WAY_BITS-1:0]        data_runs;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic [WAYS-1:0]       candidate;
    logic [6:0]            address;
    logic [WAY_BITS-1:0]   index;
    logic                  last;

    assign candidate = eligible & (b == 1 ? request_port : ~request_port);
    assign grant[b] = candidate & (~candidate + WAYS'(1));

    always_comb begin
      address = '0;
      index = '0;
      last = 1'b0;
      for (int j = 0; j < WAYS; j++) begin
        if (grant[b][j]) begin
          address = address | leaf_address[j];
          index = index | WAY_BITS'(j);
          last = last | leaf_at_last[j];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        run_read_enable[b] <= 1'b0;
        data_valid[b] <= 1'b0;
      end else begin
        run_read_enable[b] <= |candidate;
        data_valid[b] <= run_read_enable[b];
      end
    end

    always_ff @(posedge clk) begin
      run_read_address[b] <= address;
      issue_leaf[b] <= index;
      issue_last[b] <= last;
      issue_runs[b] <= last_run[b];
      data_leaf[b] <= issue_leaf[b];
      data_last[b] <= issue_last[b];
      data_runs[b] <= issue_runs[b];
    end
  end

  // TREE
  // Heap order: node 1 is the root, node n feeds from 2n and 2n+1, and leaf j sits at WAYS + j
  logic [2*WAYS-1:2]               queue_valid;
  logic [TOKEN_BITS-1:0]           queue_token [2*WAYS-1:2];
  logic [2*WAYS-1:2]               queue_pop;
  logic [WAYS-1:1]                 node_valid;
  logic [TOKEN_BITS-1:0]           node_token [WAYS-1:1];
  logic [WAYS-1:1]                 node_room;
  logic                            out_room;

  for (genvar j = 0; j < WAYS; j++) begin : g_leaf_queue
    logic                    push;
    logic [TOKEN_BITS-1:0]   token;
    logic                    room;

    assign push = (data_valid[0] && (data_leaf[0] == WAY_BITS'(j))) || (data_valid[1] && (data_leaf[1] == WAY_BITS'(j)));
    assign token = (data_valid[1] && (data_leaf[1] == WAY_BITS'(j))) ? {data_runs[1], data_last[1], run_read_data[1]}
                                                                      : {data_runs[0], data_last[0], run_read_data[0]};
    assign leaf_pop[j] = queue_pop[WAYS+j];

    p2l_merge_fifo #(
      .WIDTH (TOKEN_BITS),
      .DEPTH (LEAF_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (push),
      .push_data  (token),
      .pop        (queue_pop[WAYS+j]),
      .head_valid (queue_valid[WAYS+j]),
      .head_data  (queue_token[WAYS+j]),
      .room       (room)
    );
  end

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
      .push       (node_valid[c] && room),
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
      .scan_en   (scan_en),
      .a_valid   (queue_valid[2*n]),
      .a_token   (queue_token[2*n]),
      .a_pop     (queue_pop[2*n]),
      .b_valid   (queue_valid[2*n+1]),
      .b_token   (queue_token[2*n+1]),
      .b_pop     (queue_pop[2*n+1]),
      .out_room  (node_room[n]),
      .out_valid (node_valid[n]),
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

  assign out_push = node_valid[1] && out_room;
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
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(data_valid[0] && data_valid[1] && (data_leaf[0] == data_leaf[1])));

endmodule
