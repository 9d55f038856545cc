// Segment output of the staging store: bank read data select, output FIFO and fb_seg port flops.
module p2l_staging_output
  import p2l_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        issue,        // beat started in the drain pipeline
  output logic                        room,         // a place is reserved for the next beat

  input  logic                        beat_valid,
  input  logic                        beat_head,
  input  logic                        beat_last,
  input  logic                        beat_high,
  input  logic [2:0]                  beat_bank,
  input  logic [11:0]                 beat_header,
  input  logic [BANKS-1:0][63:0]      bank_read_data,

  output logic                        fb_seg_valid,
  input  logic                        fb_seg_ready,
  output logic                        fb_seg_head,
  output logic [127:0]                fb_seg_data,

  output logic                        count_drained
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;

  // READ DATA SELECT
  logic [63:0]  low_half;
  logic [63:0]  high_half;
  logic [129:0] beat_word;

  assign low_half = bank_read_data[beat_bank];
  assign high_half = beat_high ? bank_read_data[beat_bank + 3'd1] : 64'd0;
  assign beat_word = beat_head ? {1'b1, 1'b0, 116'd0, beat_header} : {1'b0, beat_last, high_half, low_half};

  // OUTPUT FIFO
  // The macro outputs are registered once, straight into the FIFO entry being written.
  logic [DEPTH-1:0][129:0]     entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       used;
  logic [DEPTH-1:0]            entry_clock;
  logic                        advance;
  logic                        load;

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    p2l_clock_gate u_cg (
      .clk        (clk),
      .enable     (beat_valid && (write_pointer == POINTER_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[index])
    );

    logic [129:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= beat_word;
    end

    assign entry[index] = stored;
  end

  assign advance = !fb_seg_valid || fb_seg_ready;
  assign load = advance && (used != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(beat_valid);
      read_pointer <= read_pointer + POINTER_BITS'(load);
      used <= used + (POINTER_BITS + 1)'(beat_valid) - (POINTER_BITS + 1)'(load);
    end
  end

  // PORT FLOPS
  logic out_last;
  logic out_clock;

  p2l_clock_gate u_out_cg (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  logic [129:0] out_entry;

  assign out_entry = entry[read_pointer];

  always_ff @(posedge out_clock) begin
    {out_last, fb_seg_data} <= out_entry[128:0];
  end

  // The head flag is a control output, so it is reset like the valid
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_seg_head <= 1'b0;
    end else if (load) begin
      fb_seg_head <= out_entry[129];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_seg_valid <= 1'b0;
      count_drained <= 1'b0;
    end else begin
      fb_seg_valid <= load || !advance;
      count_drained <= fb_seg_valid && fb_seg_ready && out_last && !fb_seg_head;
    end
  end

  // PLACE RESERVATION
  // Every beat in the drain pipeline, the FIFO or the port flops holds one place, so a read is
  // only issued when its data has somewhere to go.
  logic [POINTER_BITS:0] reserved;

  assign room = reserved < (POINTER_BITS + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (POINTER_BITS + 1)'(issue) - (POINTER_BITS + 1)'(fb_seg_valid && fb_seg_ready);
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) used <= (POINTER_BITS + 1)'(DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(beat_valid && used == (POINTER_BITS + 1)'(DEPTH) && !load));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) fb_seg_valid && !fb_seg_ready |=> fb_seg_valid && $stable(fb_seg_data));

endmodule
