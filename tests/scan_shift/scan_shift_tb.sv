`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN = 512;
  localparam int MAX_STEPS = MAX_LENGTH + PATTERN;

  logic core_clk;
  logic apb_clk;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  p2l_engine dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b1),
    .fb_cmp_valid(1'b0),
    .fb_cmp_ready(),
    .fb_cmp_data(128'h0),
    .fb_seg_valid(),
    .fb_seg_ready(1'b0),
    .fb_seg_head(),
    .fb_seg_data(),
    .fb_vic_valid(1'b0),
    .fb_vic_ready(),
    .fb_vic_head(1'b0),
    .fb_vic_data(128'h0),
    .mc_req_valid(),
    .mc_req_ready(1'b0),
    .mc_req_data(),
    .mc_rsp_valid(1'b0),
    .mc_rsp_ready(),
    .mc_rsp_data(64'h0),
    .mc_ack_valid(1'b0),
    .mc_ack_ready(),
    .mc_ack_data(64'h0),
    .rl_valid(),
    .rl_ready(1'b0),
    .rl_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int chains;
  int length [CHAINS];
  int inversions [CHAINS];
  int lockups [CHAINS];
  bit pattern [CHAINS][MAX_STEPS];
  bit seen [CHAINS][MAX_STEPS];
  int passed;
  int failed;

  // One shift cycle of 10 ns on both clocks. The clock named first rises 2 ns ahead of the other, or both
  // rise together, so the lockup latches are crossed with either clock late.
  task automatic shift_cycle(input int order);
    #2;
    case (order)
      0: begin
        core_clk = 1'b1;
        apb_clk = 1'b1;
        #2;
      end
      1: begin
        core_clk = 1'b1;
        #2;
        apb_clk = 1'b1;
      end
      default: begin
        apb_clk = 1'b1;
        #2;
        core_clk = 1'b1;
      end
    endcase
    #3;
    core_clk = 1'b0;
    apb_clk = 1'b0;
    #3;
  endtask

  task automatic shift_pass(input int order, input string name);
    int steps;
    int longest;
    int mismatches;
    int first_bad;
    bit expected;
    longest = 0;
    for (int chain = 0; chain < chains; chain++) if (length[chain] > longest) longest = length[chain];
    steps = longest + PATTERN;
    for (int chain = 0; chain < chains; chain++)
      for (int step = 0; step < steps; step++) pattern[chain][step] = 1'($urandom);

    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain][step] = scan_out[chain];
        scan_in[chain] = pattern[chain][step];
      end
      shift_cycle(order);
    end

    // scan_out before cycle s shows the bit shifted in at cycle s - length
    for (int chain = 0; chain < chains; chain++) begin
      mismatches = 0;
      first_bad = -1;
      for (int step = length[chain]; step < steps; step++) begin
        expected = pattern[chain][step - length[chain]] ^ 1'(inversions[chain] % 2);
        if (seen[chain][step] !== expected) begin
          mismatches++;
          if (first_bad < 0) first_bad = step;
        end
      end
      if (mismatches == 0) begin
        passed++;
        $display("pass  %s chain %0d: %0d flops, %0d lockup, %0d bits, %s", name, chain, length[chain], lockups[chain],
                 steps - length[chain], inversions[chain] % 2 ? "inverted" : "not inverted");
      end else begin
        failed++;
        $display("FAIL  %s chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d", name, chain,
                 length[chain], mismatches, steps - length[chain], first_bad);
      end
    end
  endtask

  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("chains=%d", chains) || chains > CHAINS) $fatal(1, "chain count missing or above %0d", CHAINS);
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) inversions[chain] = length[chain];
      if (!$value$plusargs($sformatf("lockups%0d=%%d", chain), lockups[chain])) lockups[chain] = 0;
      if (length[chain] > MAX_LENGTH) $fatal(1, "chain %0d longer than %0d", chain, MAX_LENGTH);
    end

    shift_pass(0, "clocks together");
    shift_pass(1, "apb_clk late");
    shift_pass(2, "apb_clk early");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
