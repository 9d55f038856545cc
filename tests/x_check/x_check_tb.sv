`timescale 1ns/1ps
module x_check_tb;
  import p2l_ref_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 5.0;
  localparam int ACK_DELAY = 12;
  localparam int MAP_DELAY = 20;

  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic fb_cmp_valid;
  logic fb_cmp_ready;
  logic [127:0] fb_cmp_data;
  logic fb_seg_valid;
  logic fb_seg_ready;
  logic fb_seg_head;
  logic [127:0] fb_seg_data;
  logic fb_vic_valid;
  logic fb_vic_ready;
  logic fb_vic_head;
  logic [127:0] fb_vic_data;
  logic mc_req_valid;
  logic mc_req_ready;
  logic [63:0] mc_req_data;
  logic mc_rsp_valid;
  logic mc_rsp_ready;
  logic [63:0] mc_rsp_data;
  logic mc_ack_valid;
  logic mc_ack_ready;
  logic [63:0] mc_ack_data;
  logic rl_valid;
  logic rl_ready;
  logic [127:0] rl_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  p2l_engine dut (.*);

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
      if (core_clk) p2l_macro_clock::core_rise = $realtime;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1.2;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // CHECKS
  // The reset synchronizer and the output flops take four edges, so a domain is judged from its fifth edge
  // with the reset pin low on, and from then on in every cycle, through later resets too.
  int core_low_edges;
  int apb_low_edges;
  bit core_judged;
  bit apb_judged;
  int core_checked;
  int apb_checked;
  int unknown_core;
  int unknown_apb;

  always @(posedge core_clk) begin
    core_low_edges = (core_rst_n === 1'b0) ? core_low_edges + 1 : 0;
    if (core_low_edges >= 5) core_judged = 1;
    if (core_judged) begin
      core_checked++;
      if ($isunknown({fb_cmp_ready, fb_seg_valid, fb_seg_head, fb_vic_ready, mc_req_valid, mc_rsp_ready,
                      mc_ack_ready, rl_valid})) begin
        unknown_core++;
        if (unknown_core <= 20)
          $error("%0t: unknown core output: fb_cmp_ready %b fb_seg_valid %b fb_seg_head %b fb_vic_ready %b mc_req_valid %b mc_rsp_ready %b mc_ack_ready %b rl_valid %b",
                 $time, fb_cmp_ready, fb_seg_valid, fb_seg_head, fb_vic_ready, mc_req_valid, mc_rsp_ready,
                 mc_ack_ready, rl_valid);
      end
    end
  end

  always @(posedge apb_clk) begin
    apb_low_edges = (apb_rst_n === 1'b0) ? apb_low_edges + 1 : 0;
    if (apb_low_edges >= 5) apb_judged = 1;
    if (apb_judged) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown_apb++;
        if (unknown_apb <= 20)
          $error("%0t: unknown APB output: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // TRAFFIC
  // Data inputs are X whenever their valid is low, and a sender holds valid and data until the transfer.
  bit traffic;
  int cycle;
  int transfers [5];                        // fb_cmp, fb_seg, fb_vic, mc_rsp, rl
  logic [39:0] next_lba;
  logic [24:0] next_segment;
  int zone_fill [ZONE_COUNT];
  logic [55:0] ack_queue[$];
  int ack_due[$];
  logic [63:0] response_queue[$];
  int response_due[$];
  logic [31:0] map_ppa [logic [39:0]];
  logic [127:0] victim_beats[$];
  bit victim_heads[$];

  function automatic logic [63:0] completion_lane(input int zone, input bit close);
    logic [63:0] lane;
    lane = make_lane(next_lba, 16'(next_lba * 7), zone, close);
    next_lba++;
    return lane;
  endfunction

  // A victim whose records are mapped to their own pages, except every fifth one
  task automatic queue_victim(input int count);
    logic [127:0] beat;
    logic [63:0] record;
    beat = '0;
    beat[24:0] = next_segment;
    beat[39:32] = 8'(count);
    victim_beats.push_back(beat);
    victim_heads.push_back(1'b1);
    for (int slot = 0; slot < count; slot++) begin
      record = make_record({8'h5a, 32'($urandom)}, 16'($urandom));
      if (slot % 5 != 4) map_ppa[record[39:0]] = make_ppa(next_segment, slot);
      if (slot % 2 == 0) beat = {64'hx, record};
      else beat[127:64] = record;
      if (slot % 2 == 1 || slot == count - 1) begin
        victim_beats.push_back(beat);
        victim_heads.push_back(1'b0);
      end
    end
    next_segment++;
  endtask

  always @(posedge core_clk) begin
    cycle++;
    transfers[0] += int'(fb_cmp_valid === 1'b1 && fb_cmp_ready === 1'b1);
    transfers[1] += int'(fb_seg_valid === 1'b1 && fb_seg_ready === 1'b1);
    transfers[2] += int'(fb_vic_valid === 1'b1 && fb_vic_ready === 1'b1);
    transfers[3] += int'(mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1);
    transfers[4] += int'(rl_valid === 1'b1 && rl_ready === 1'b1);
    if (traffic) begin
      // completions, two lanes of rotating zones, closed now and then
      if (fb_cmp_valid !== 1'b1 || fb_cmp_ready === 1'b1) begin
        if (fb_cmp_valid === 1'b1) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (fb_cmp_data[64 * lane + 60]) begin
              ack_queue.push_back(fb_cmp_data[64 * lane +: 56]);
              ack_due.push_back(cycle + ACK_DELAY);
            end
          end
        end
        if ($urandom_range(0, 2) != 0) begin
          int zone;
          zone = $urandom_range(0, 3);
          zone_fill[zone] += 2;
          fb_cmp_valid <= 1'b1;
          fb_cmp_data <= {completion_lane(zone, 1'b0), completion_lane(zone, zone_fill[zone] > 24)};
          if (zone_fill[zone] > 24) zone_fill[zone] = 0;
        end else begin
          fb_cmp_valid <= 1'b0;
          fb_cmp_data <= 'x;
        end
      end

      // victims
      if (fb_vic_valid !== 1'b1 || fb_vic_ready === 1'b1) begin
        if (victim_beats.size() > 0 && $urandom_range(0, 3) != 0) begin
          fb_vic_valid <= 1'b1;
          fb_vic_data <= victim_beats.pop_front();
          fb_vic_head <= victim_heads.pop_front();
        end else begin
          fb_vic_valid <= 1'b0;
          fb_vic_data <= 'x;
          fb_vic_head <= 1'bx;
        end
      end

      // map cache: one response for each request, and the acknowledgments
      if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) begin
        logic [63:0] response;
        response = 'x;
        response[45:40] = mc_req_data[45:40];
        response[32] = map_ppa.exists(mc_req_data[39:0]);
        response[31:0] = map_ppa.exists(mc_req_data[39:0]) ? map_ppa[mc_req_data[39:0]] : 32'($urandom);
        response_queue.push_back(response);
        response_due.push_back(cycle + MAP_DELAY);
      end
      if (mc_rsp_valid !== 1'b1 || mc_rsp_ready === 1'b1) begin
        if (response_queue.size() > 0 && response_due[0] <= cycle) begin
          mc_rsp_valid <= 1'b1;
          mc_rsp_data <= response_queue.pop_front();
          void'(response_due.pop_front());
        end else begin
          mc_rsp_valid <= 1'b0;
          mc_rsp_data <= 'x;
        end
      end
      if (mc_ack_valid !== 1'b1 || mc_ack_ready === 1'b1) begin
        if (ack_queue.size() > 0 && ack_due[0] <= cycle) begin
          mc_ack_valid <= 1'b1;
          mc_ack_data <= {8'hxx, ack_queue.pop_front()};
          void'(ack_due.pop_front());
        end else begin
          mc_ack_valid <= 1'b0;
          mc_ack_data <= 'x;
        end
      end

      fb_seg_ready <= 1'($urandom);
      mc_req_ready <= $urandom_range(0, 3) != 0;
      rl_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // The system drops what it had in flight at a core reset and starts again.
  task automatic core_reset_pulse(input real length);
    traffic = 0;
    @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b0;
    fb_cmp_valid = 1'b0;
    fb_vic_valid = 1'b0;
    mc_rsp_valid = 1'b0;
    mc_ack_valid = 1'b0;
    fb_cmp_data = 'x;
    fb_vic_data = 'x;
    fb_vic_head = 1'bx;
    mc_rsp_data = 'x;
    mc_ack_data = 'x;
    ack_queue.delete();
    ack_due.delete();
    response_queue.delete();
    response_due.delete();
    victim_beats.delete();
    victim_heads.delete();
    #(length);
    core_rst_n = 1'b1;
    traffic = 1;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'hx;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge apb_clk);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_traffic(input int accesses);
    logic [11:0] addresses [6] = '{12'h004, 12'h008, 12'h010, 12'h020, 12'h034, 12'h0fc};
    for (int access = 0; access < accesses; access++) begin
      if (access % 4 == 3) apb_access(1'b1, 12'h008, 32'hf);
      else apb_access(1'b0, addresses[access % 6], 32'h0);
    end
  endtask

  // START FROM X
  // Every register, memory word and input is unknown until the resets, except scan_en, which is 0 in
  // functional mode.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_low_edges = 0;
    apb_low_edges = 0;
    core_judged = 0;
    apb_judged = 0;
    core_checked = 0;
    apb_checked = 0;
    unknown_core = 0;
    unknown_apb = 0;
    traffic = 0;
    cycle = 0;
    next_lba = 40'h10_0000_0000;
    next_segment = 25'h40;
    foreach (zone_fill[zone]) zone_fill[zone] = 0;
    foreach (transfers[port]) transfers[port] = 0;
    scan_en = 1'b0;
    scan_in = 'x;
    core_rst_n = 1'bx;
    apb_rst_n = 1'bx;
    {fb_cmp_valid, fb_seg_ready, fb_vic_valid, fb_vic_head, mc_req_ready, mc_rsp_valid, mc_ack_valid, rl_ready} = 'x;
    {fb_cmp_data, fb_vic_data, mc_rsp_data, mc_ack_data} = 'x;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = 'x;

    #13.3;
    core_rst_n = 1'b0;
    #2.1;
    apb_rst_n = 1'b0;
    #12.0;
    {fb_cmp_valid, fb_vic_valid, mc_rsp_valid, mc_ack_valid} = '0;
    {fb_seg_ready, mc_req_ready, rl_ready} = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #14.0;
    core_rst_n = 1'b1;
    #3.0;
    apb_rst_n = 1'b1;
    traffic = 1;

    for (int victim = 0; victim < 3; victim++) queue_victim(victim == 1 ? 37 : 128);
    apb_traffic(24);
    repeat (600) @(posedge core_clk);

    // core reset alone, with segments and lookups in flight
    for (int victim = 0; victim < 2; victim++) queue_victim(128);
    repeat (150) @(posedge core_clk);
    core_reset_pulse(4.0 * APB_PERIOD);
    queue_victim(90);
    apb_traffic(12);
    repeat (400) @(posedge core_clk);

    // APB reset alone, with an access waiting through it
    fork
      begin
        @(posedge core_clk);
        #0.25;
        apb_rst_n = 1'b0;
        #(4.0 * APB_PERIOD);
        apb_rst_n = 1'b1;
      end
      apb_traffic(4);
    join
    apb_traffic(8);
    repeat (800) @(posedge core_clk);

    $display("x-check: %0d core cycles and %0d APB cycles judged, %0d and %0d with an unknown control output",
             core_checked, apb_checked, unknown_core, unknown_apb);
    $display("x-check: transfers fb_cmp %0d, fb_seg %0d, fb_vic %0d, mc_rsp %0d, rl %0d", transfers[0], transfers[1],
             transfers[2], transfers[3], transfers[4]);
    if (unknown_core == 0 && unknown_apb == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
