// Queues relocation entries and end-of-segment markers for the rl port.
module p2l_output #(
  parameter int DEPTH = 7  // 2 to 7 entries
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // VALIDITY CHECK
  input  logic         emit_valid,
  input  logic         emit_stale,
  input  logic [113:0]  emit_word,
  output logic         emit_credit,
  output logic         queue_waiting,   // a word will wait in the queue next cycle

  // RELOCATION PORT
  output logic         rl_valid,
  input  logic         rl_ready,
  output logic [127:0] rl_data
);

  localparam int POINTER_BITS = 3;
  localparam int COUNT_BITS = 3;

  logic [113:0]            store [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    push;
  logic                    advance;
  logic                    queue_empty;
  logic                    bypass;
  logic                    pop;
  logic                    queue_write;
  logic                    port_load;
  logic [113:0]            port_word;

  // QUEUE CONTROL

  assign push = emit_valid & !emit_stale;
  assign advance = !rl_valid | rl_ready;
  assign queue_empty = count == '0;
  assign bypass = push & queue_empty & advance;
  assign pop = advance & !queue_empty;
  assign queue_write = push & !bypass;
  assign port_load = pop | bypass;

  // A word that waits in the queue delays every later entry by a cycle while
  // entries keep coming, so the validity check takes no response while one
  // waits (the 5-cycle bound from response to entry).
  assign queue_waiting = (count + COUNT_BITS'(queue_write) - COUNT_BITS'(pop)) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(queue_write) - COUNT_BITS'(pop);
    end
  end

  // QUEUE STORAGE

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic        write_enable;
    logic        gated_clk;
    logic [113:0] word;

    assign write_enable = queue_write & (write_pointer == POINTER_BITS'(i));

    p2l_clock_gate u_cg (
      .clk(clk),
      .enable(write_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= emit_word;
    end

    assign store[i] = word;
  end

  // PORT REGISTER

  logic port_clk;

  p2l_clock_gate u_cg_port (
    .clk(clk),
    .enable(port_load),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    // The pointer wraps at DEPTH - 1; the guard keeps the unused codes defined
    port_word <= queue_empty ? emit_word : (read_pointer < POINTER_BITS'(DEPTH)) ? store[read_pointer] : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rl_valid <= 1'b0;
      emit_credit <= 1'b0;
    end else begin
      if (advance) begin
        rl_valid <= port_load;
      end
      emit_credit <= rl_valid & rl_ready;
    end
  end

  assign rl_data = {port_word[113], 7'd0, port_word[112:89], 7'd0, port_word[88], port_word[87:0]};

  // ASSERTIONS

  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(queue_write & (count == COUNT_BITS'(DEPTH)) & !pop));

endmodule
