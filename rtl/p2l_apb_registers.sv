// APB-domain half of the register slice: bus decode, registers and counter shadow.
module p2l_apb_registers (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             scan_en,

  // APB
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // SNAPSHOT CROSSING
  output logic             snapshot_request,
  input  logic             snapshot_acknowledge,
  input  logic [9:0][31:0] snapshot,

  // CONTROL CROSSING
  output logic             control_request,
  output logic [2:0]       control_data,
  input  logic             control_acknowledge
);

  localparam int COUNTERS = 10;
  localparam logic [31:0] IDENTIFIER = 32'h5032_4C04;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_ERR = 10'h002;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h004;
  localparam int CRC_ERRORS = 6;
  localparam int UNMATCHED_ACKS = 7;
  localparam int UNEXPECTED_TAGS = 8;
  localparam int BAD_FRAMES = 9;

  logic [9:0]                word;
  logic                      read_load;
  logic                      write;
  logic                      mapped;
  logic                      writable;
  logic [31:0]               read_value;
  logic [2:0]                ctrl_value;
  logic [3:0]                error;
  logic [3:0]                error_set;
  logic [3:0]                error_clear;
  logic                      capture;
  logic                      requested;
  logic                      copy;
  logic                      core_restarted;           // core reset seen, no copy since
  logic                      shadow_enable;
  logic [COUNTERS-1:0]       shadow_clk;
  logic [COUNTERS-1:0][31:0] shadow;
  logic                      control_idle;

  // BUS DECODE
  // Zero wait states leave no cycle to register the address first, so read
  // data is selected from the live address. It is reloaded while an access
  // phase waits, because a transfer set up during reset completes after it.
  assign word = paddr[11:2];
  assign read_load = psel && !(penable && pready);
  assign write = psel && penable && pwrite && pready;

  always_comb begin
    read_value = '0;
    if (word == WORD_ID) begin
      read_value = IDENTIFIER;
    end
    if (word == WORD_CTRL) begin
      read_value[2:0] = ctrl_value;
    end
    if (word == WORD_ERR) begin
      read_value[3:0] = error;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (word == WORD_FIRST_COUNTER + 10'(i)) begin
        read_value = shadow[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pready <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b1;
      if (read_load) begin
        prdata <= read_value;
      end
    end
  end

  // ERROR RESPONSE
  // Decoded from the live address in the access cycle, since the slice has no
  // cycle to register it: a word with no register, or a write to ID or a
  // counter. Such a transfer changes no register; a read returns 0.
  assign mapped = (word <= WORD_ERR) ||
                  (word >= WORD_FIRST_COUNTER && word < WORD_FIRST_COUNTER + 10'(COUNTERS));
  assign writable = (word == WORD_CTRL) || (word == WORD_ERR);
  assign pslverr = psel && penable && pready && (pwrite ? !writable : !mapped);

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_value <= 3'b111;
    end else if (write && word == WORD_CTRL) begin
      ctrl_value <= pwdata[2:0];
    end
  end

  // SNAPSHOT REQUEST
  // When the acknowledge toggle catches up, the snapshot is copied and the
  // next one is requested at once. The first round after a clear of the
  // handshake only requests, because the core's snapshot may be older than
  // the clear; every copy is of a snapshot loaded after its own request.
  assign capture = !clear && (snapshot_acknowledge == snapshot_request);
  assign copy = capture && requested;
  assign shadow_enable = copy || rst;

  always_ff @(posedge clk) begin
    if (clear) begin
      snapshot_request <= 1'b0;
      requested <= 1'b0;
    end else if (capture) begin
      snapshot_request <= !snapshot_request;
      requested <= 1'b1;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_shadow
    p2l_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[i])
    );

    logic [31:0] held;

    always_ff @(posedge shadow_clk[i]) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= snapshot[i];
      end
    end

    assign shadow[i] = held;
  end

  // ERR
  // The first copy after a core reset already holds the counts since the
  // reset, which may equal the old shadow. A core reset clears every counter,
  // so that copy changes any counter whose shadow is not zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_restarted <= 1'b0;
    end else if (clear) begin
      core_restarted <= 1'b1;
    end else if (copy) begin
      core_restarted <= 1'b0;
    end
  end

  assign error_set[0] = copy && (snapshot[CRC_ERRORS] != shadow[CRC_ERRORS] ||
                                 core_restarted && shadow[CRC_ERRORS] != '0);
  assign error_set[1] = copy && (snapshot[UNEXPECTED_TAGS] != shadow[UNEXPECTED_TAGS] ||
                                 core_restarted && shadow[UNEXPECTED_TAGS] != '0);
  assign error_set[2] = copy && (snapshot[UNMATCHED_ACKS] != shadow[UNMATCHED_ACKS] ||
                                 core_restarted && shadow[UNMATCHED_ACKS] != '0);
  assign error_set[3] = copy && (snapshot[BAD_FRAMES] != shadow[BAD_FRAMES] ||
                                 core_restarted && shadow[BAD_FRAMES] != '0);
  assign error_clear = (write && word == WORD_ERR) ? pwdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // CONTROL SEND
  // The register is resent whenever the crossing is idle, so the core ends
  // with this value after a reset of either domain. control_data changes only
  // with the request toggle, never by a reset, so it is stable while the
  // core may copy it.
  assign control_idle = !clear && (control_acknowledge == control_request);

  always_ff @(posedge clk) begin
    if (clear) begin
      control_request <= 1'b0;
    end else if (control_idle) begin
      control_request <= !control_request;
    end
  end

  always_ff @(posedge clk) begin
    if (control_idle) begin
      control_data <= ctrl_value;
    end
  end

  // ASSERTIONS
  // The core's snapshot holds still from the acknowledge toggle that a copy answers until the
  // copy, which covers the two apb_clk edges that carry the toggle through the synchronizer
  a_snapshot_stable : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    copy |-> (snapshot == $past(snapshot)) && ($past(snapshot) == $past(snapshot, 2)));

endmodule
