// APB register slice with counters in the core domain and toggle-handshake crossings.
module p2l_apb (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CONTROL
  output logic [2:0]  ctrl,

  // EVENTS
  input  logic [1:0]  count_appended,
  input  logic        count_drained,
  input  logic [1:0]  count_victim,
  input  logic        count_relocated,
  input  logic        count_map_miss,
  input  logic        count_hazard_hit,
  input  logic        count_crc_error,
  input  logic        count_unmatched_ack,
  input  logic        count_unexpected_tag,
  input  logic        count_bad_frame
);

  logic             apb_rst_core;             // APB reset seen in the core domain
  logic             core_rst_apb;             // core reset seen in the APB domain
  logic             core_clear;
  logic             apb_clear;
  logic             snapshot_request;
  logic             snapshot_request_core;
  logic             snapshot_acknowledge;
  logic             snapshot_acknowledge_apb;
  logic [9:0][31:0] snapshot;
  logic             control_request;
  logic             control_request_core;
  logic [2:0]       control_data;
  logic             control_acknowledge;
  logic             control_acknowledge_apb;

  // RESET CROSSINGS
  // A reset of either domain clears both ends of every handshake, so no
  // crossing depends on the number of earlier transfers.
  p2l_sync u_apb_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (apb_rst),
    .q   (apb_rst_core)
  );

  p2l_sync u_core_reset_sync (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_apb)
  );

  assign core_clear = core_rst || apb_rst_core;
  assign apb_clear = apb_rst || core_rst_apb;

  // HANDSHAKE SYNCHRONIZERS
  p2l_sync u_snapshot_request_sync (
    .clk (core_clk),
    .rst (core_clear),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  p2l_sync u_snapshot_acknowledge_sync (
    .clk (apb_clk),
    .rst (apb_clear),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_apb)
  );

  p2l_sync u_control_request_sync (
    .clk (core_clk),
    .rst (core_clear),
    .d   (control_request),
    .q   (control_request_core)
  );

  p2l_sync u_control_acknowledge_sync (
    .clk (apb_clk),
    .rst (apb_clear),
    .d   (control_acknowledge),
    .q   (control_acknowledge_apb)
  );

  // CORE DOMAIN
  p2l_apb_counters u_counters (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .clear                (core_clear),
    .scan_en              (scan_en),
    .count_appended       (count_appended),
    .count_drained        (count_drained),
    .count_victim         (count_victim),
    .count_relocated      (count_relocated),
    .count_map_miss       (count_map_miss),
    .count_hazard_hit     (count_hazard_hit),
    .count_crc_error      (count_crc_error),
    .count_unmatched_ack  (count_unmatched_ack),
    .count_unexpected_tag (count_unexpected_tag),
    .count_bad_frame      (count_bad_frame),
    .snapshot_request     (snapshot_request_core),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .control_request      (control_request_core),
    .control_data         (control_data),
    .control_acknowledge  (control_acknowledge),
    .ctrl                 (ctrl)
  );

  // APB DOMAIN
  p2l_apb_registers u_registers (
    .clk                  (apb_clk),
    .rst                  (apb_rst),
    .clear                (apb_clear),
    .scan_en              (scan_en),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .paddr                (apb_paddr),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge_apb),
    .snapshot             (snapshot),
    .control_request      (control_request),
    .control_data         (control_data),
    .control_acknowledge  (control_acknowledge_apb)
  );

endmodule
