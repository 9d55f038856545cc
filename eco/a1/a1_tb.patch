--- a/tb/p2l_tb.sv
+++ b/tb/p2l_tb.sv
@@ -9,7 +9,7 @@
   localparam int NEVER = 32'h7fffffff;
   localparam int RESET_DELAY = 4;           // edges from a sampled reset level to the outputs
   localparam real APB_PERIOD = 5.0;
-  localparam logic [31:0] ID_VALUE = 32'h50324C01;
+  localparam logic [31:0] ID_VALUE = 32'h50324C02;
   localparam int MAX_REPORTED = 30;
 
   // LAST RECORDS OF A SHAPED VICTIM
@@ -1590,7 +1590,9 @@
       if (apb_quiet && apb_pready !== 1'b0) fail("apb_pready not low in reset");
       if (apb_quiet && apb_prdata !== 32'h0) fail("apb_prdata not 0 in reset");
       if (!apb_quiet && apb_pready !== 1'b1) fail("apb_pready not high out of reset");
-      if (apb_pslverr !== 1'b0) fail("apb_pslverr not low");
+      if (apb_pslverr !== (apb_psel && apb_penable && apb_pready === 1'b1 && apb_refused(apb_pwrite, apb_paddr)))
+        fail($sformatf("apb_pslverr %b with psel %b, penable %b, pready %b, pwrite %b, paddr 0x%03h", apb_pslverr,
+                       apb_psel, apb_penable, apb_pready, apb_pwrite, apb_paddr));
     end
     // shadow counters restart from 0, so the first snapshot sets the bit of every nonzero counter
     if (!apb_samples[RESET_DELAY] && apb_samples[RESET_DELAY + 1]) begin
@@ -2605,6 +2607,127 @@
     inject_response(tag);
   endtask
 
+  // APB ERROR RESPONSE
+  int apb_waits;
+
+  // A word with no register, or a write to ID or a counter
+  function automatic bit apb_refused(input bit write, input logic [11:0] address);
+    logic [9:0] word;
+    word = address[11:2];
+    if (write) return word != 10'h001 && word != 10'h002;
+    return word == 10'h003 || word >= 10'h004 + 10'(COUNTERS);
+  endfunction
+
+  function automatic logic [31:0] apb_register(input logic [11:0] address);
+    logic [9:0] word;
+    word = address[11:2];
+    if (word == 10'h000) return ID_VALUE;
+    if (word == 10'h001) return {29'h0, apb_control};
+    if (word == 10'h002) return {28'h0, expected_error_bits()};
+    if (word >= 10'h004 && word < 10'h004 + 10'(COUNTERS)) return expected_count[word - 10'h004];
+    return 32'h0;
+  endfunction
+
+  // Starts at the falling edge where the previous access ended, so chained transfers leave no
+  // idle cycle. The response is judged at the rising edge that completes the transfer.
+  task automatic apb_chained(input bit write, input logic [11:0] address, input logic [31:0] value);
+    bit refused;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = value;
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    @(posedge apb_clk);
+    while (apb_pready !== 1'b1) begin
+      apb_waits++;
+      @(posedge apb_clk);
+    end
+    refused = apb_refused(write, address);
+    if (apb_pslverr !== refused)
+      fail($sformatf("APB %s 0x%03h: pslverr %b, expected %b", string'(write ? "write to" : "read of"), address,
+                     apb_pslverr, refused));
+    if (!write && apb_prdata !== (refused ? 32'h0 : apb_register(address)))
+      fail($sformatf("APB read 0x%03h returned %h, expected %h", address, apb_prdata,
+                     refused ? 32'h0 : apb_register(address)));
+    if (write && address[11:2] == 10'h001) apb_control = value[2:0];
+    @(negedge apb_clk);
+  endtask
+
+  task automatic apb_release();
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = 12'(random_word());
+    apb_pwdata = random_word();
+  endtask
+
+  // Reads all 13 registers, the likeliest victim first: the swept word's own register, or the
+  // counter in rotation for a word with none. The next snapshot reloads a counter's shadow within
+  // a few APB cycles, so only the first read is sure to see a stray write to a counter.
+  task automatic apb_readback(input int word);
+    int first;
+    first = (word < 4 + COUNTERS && word != 3) ? word : 4 + word % COUNTERS;
+    apb_chained(1'b0, 12'(4 * first), random_word());
+    for (int register_word = 0; register_word < 4 + COUNTERS; register_word++)
+      if (register_word != 3 && register_word != first) apb_chained(1'b0, 12'(4 * register_word), random_word());
+  endtask
+
+  // CTRL is held at 0 and every ERR bit is set, so a stray write of ones to either shows
+  task automatic apb_sweep();
+    logic [11:0] address;
+    logic [31:0] value;
+    apb_write(12'h004, 32'h0);
+    if (expected_error_bits() != 4'hf) fail("bench error: ERR bits not all set before the address sweep");
+    @(negedge apb_clk);
+    for (int word = 0; word < 1024; word++) begin
+      address = {10'(word), 2'(random_word())};
+      value = (word == 1 || word == 2) ? random_word() & ~32'hf : random_word() | 32'hf;
+      apb_chained(1'b0, address, random_word());
+      if (apb_refused(1'b0, address)) apb_readback(word);
+      apb_chained(1'b1, address, value);
+      apb_readback(word);
+
+      // idle with PENABLE high
+      apb_psel = 1'b0;
+      apb_pwrite = random_word() % 2 == 1;
+      apb_paddr = {10'(word), 2'b00};
+      @(negedge apb_clk);
+    end
+    apb_release();
+  endtask
+
+  // Refused transfers run back to back through an APB reset, so one waits in its access phase
+  // with PREADY low and completes after the reset.
+  task automatic apb_through_reset();
+    logic [9:0] word;
+    apb_waits = 0;
+    fork
+      begin
+        repeat (3) @(posedge apb_clk);
+        pulse_apb_reset(minimum_reset());
+      end
+      begin
+        @(negedge apb_clk);
+        for (int transfer = 0; transfer < 16; transfer++) begin
+          case (transfer % 4)
+            0: word = 10'h003;
+            1: word = 10'h000;
+            2: word = 10'(random_range(4 + COUNTERS, 1023));
+            default: word = 10'h004 + 10'(random_range(0, COUNTERS - 1));
+          endcase
+          apb_chained(transfer % 2 == 1, {word, 2'b00}, random_word());
+        end
+        apb_release();
+      end
+    join
+    if (apb_waits == 0) fail("bench error: no transfer waited through the APB reset");
+    wait_out_of_reset();
+    apb_expect(12'h004, 32'h7, "CTRL after the APB reset");
+    check_registers();
+  endtask
+
   task automatic run_errors();
     logic [31:0] value;
     logic [127:0] data;
@@ -2680,6 +2803,10 @@
     ack_latency = 16;
     wait_idle(20000);
     check_registers();
+
+    // every word address, then through an APB reset
+    apb_sweep();
+    apb_through_reset();
     clear_errors(4'h5);
     check_registers();
     clear_errors(4'h0);
@@ -2922,7 +3049,9 @@
 
     if (crc8_self_test() != 0) fail("reference CRC-8 disagrees with its known answers");
 
-    limit = 200000;
+    // The errors run reads back every register after each refused transfer of its address sweep,
+    // which takes it to about 280,000 cycles
+    limit = test_name == "errors" ? 400000 : 200000;
     fork
       begin
         #(real'(limit) * core_period);
