// Two-way merge node that passes the smaller head into its queue and keeps segments apart.
module p2l_merge_node #(
  parameter int WAY_BITS = 4,
  parameter int RIGHT_FIRST = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   a_valid,
  input  logic [64+WAY_BITS:0]   a_token,
  output logic                   a_pop,
  input  logic                   b_valid,
  input  logic [64+WAY_BITS:0]   b_token,
  output logic                   b_pop,
  input  logic                   out_room,
  output logic                   out_push,
  output logic [64+WAY_BITS:0]   out_token
);

  // Token: [63:0] run-buffer word, [64] last of its stream in the segment, then the segment's last run index
  localparam int LAST = 64;
  localparam int RUNS = 65;

  logic                  a_done;
  logic                  b_done;
  logic                  right_active;
  logic                  a_smaller;
  logic                  take_a;
  logic                  take_b;
  logic                  merged_last;
  logic [64+WAY_BITS:0]  chosen;

  // A side is done once its last token of the segment has left, the other side then runs alone
  assign right_active = a_token[RUNS +: WAY_BITS] >= WAY_BITS'(RIGHT_FIRST);
  assign a_smaller = {a_token[39:0], a_token[62:56]} < {b_token[39:0], b_token[62:56]};

  always_comb begin
    take_a = 1'b0;
    take_b = 1'b0;
    merged_last = 1'b0;
    if (a_done) begin
      take_b = b_valid;
      merged_last = b_token[LAST];
    end else if (b_done) begin
      take_a = a_valid;
      merged_last = a_token[LAST];
    end else if (a_valid && !right_active) begin
      take_a = 1'b1;
      merged_last = a_token[LAST];
    end else if (a_valid && b_valid) begin
      take_a = a_smaller;
      take_b = !a_smaller;
    end
  end

  assign out_push = out_room && (take_a || take_b);
  assign a_pop = out_push && take_a;
  assign b_pop = out_push && take_b;
  assign chosen = take_a ? a_token : b_token;
  assign out_token = {chosen[64+WAY_BITS:LAST+1], merged_last, chosen[63:0]};

  // SEGMENT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      a_done <= 1'b0;
      b_done <= 1'b0;
    end else if (out_push) begin
      if (a_done) begin
        a_done <= !b_token[LAST];
      end else if (b_done) begin
        b_done <= !a_token[LAST];
      end else if (right_active) begin
        a_done <= take_a && a_token[LAST];
        b_done <= take_b && b_token[LAST];
      end
    end
  end

endmodule
