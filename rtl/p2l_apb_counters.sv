// Core-domain half of the register slice: event counters, snapshot and control capture.
module p2l_apb_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             scan_en,

  // EVENTS
  input  logic [1:0]       count_appended,
  input  logic             count_drained,
  input  logic [1:0]       count_victim,
  input  logic             count_relocated,
  input  logic             count_map_miss,
  input  logic             count_hazard_hit,
  input  logic             count_crc_error,
  input  logic             count_unmatched_ack,
  input  logic             count_unexpected_tag,
  input  logic             count_bad_frame,

  // SNAPSHOT CROSSING
  input  logic             snapshot_request,
  output logic             snapshot_acknowledge,
  output logic [9:0][31:0] snapshot,

  // CONTROL CROSSING
  input  logic             control_request,
  input  logic [2:0]       control_data,
  output logic             control_acknowledge,
  output logic [2:0]       ctrl
);

  localparam int COUNTERS = 10;

  logic [1:0]                appended_event;
  logic [1:0]                victim_event;
  logic [7:0]                single_event;    // DRAINED, then RELOCATED to BAD_FRAMES
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic                      snapshot_load;
  logic                      snapshot_enable;
  logic [COUNTERS-1:0]       snapshot_clk;
  logic                      control_load;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      appended_event <= '0;
      victim_event <= '0;
      single_event <= '0;
    end else begin
      appended_event <= count_appended;
      victim_event <= count_victim;
      single_event <= {count_bad_frame, count_unexpected_tag, count_unmatched_ack, count_crc_error,
                       count_hazard_hit, count_map_miss, count_relocated, count_drained};
    end
  end

  // Order matches the register map from APPENDED to BAD_FRAMES
  assign increment[0] = appended_event;
  assign increment[1] = {1'b0, single_event[0]};
  assign increment[2] = victim_event;

  for (genvar i = 3; i < COUNTERS; i++) begin : g_single
    assign increment[i] = {1'b0, single_event[i-2]};
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= counter[i] + {30'd0, increment[i]};
      end
    end
  end

  // SNAPSHOT
  // The snapshot changes only with the acknowledge toggle, never by a reset,
  // so it is stable while the APB side may copy it. The APB side requests a
  // new one after every clear of the handshake, so the first copy after a
  // core reset carries the cleared counters.
  assign snapshot_load = !clear && (snapshot_request != snapshot_acknowledge);
  assign snapshot_enable = snapshot_load;

  always_ff @(posedge clk) begin
    if (clear) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_acknowledge <= snapshot_request;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_snapshot
    p2l_clock_gate u_gate (
      .clk         (clk),
      .enable      (snapshot_enable),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk[i])
    );

    logic [31:0] held;

    always_ff @(posedge snapshot_clk[i]) begin
      held <= counter[i];
    end

    assign snapshot[i] = held;
  end

  // CONTROL CAPTURE
  // control_data is held by the APB side from its request toggle until
  // this acknowledge returns, so it is stable when sampled here.
  assign control_load = !clear && (control_request != control_acknowledge);

  always_ff @(posedge clk) begin
    if (clear) begin
      control_acknowledge <= 1'b0;
    end else if (control_load) begin
      control_acknowledge <= control_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= 3'b111;
    end else if (control_load) begin
      ctrl <= control_data;
    end
  end

  // ASSERTIONS
  // control_data holds still from the request toggle that a copy answers until the copy, which
  // covers the two core_clk edges that carry the toggle through the synchronizer
  a_control_stable : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    control_load |-> (control_data == $past(control_data)) && ($past(control_data) == $past(control_data, 2)));

endmodule
