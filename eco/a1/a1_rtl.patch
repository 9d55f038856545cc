--- a/rtl/p2l_apb_registers.sv
+++ b/rtl/p2l_apb_registers.sv
@@ -1,4 +1,5 @@
 // APB-domain half of the register slice: bus decode, registers and counter shadow.
+// Revision A1: error response on a bad access, and the revision in ID's low byte.
 module p2l_apb_registers (
   input  logic             clk,
   input  logic             rst,
@@ -27,7 +28,7 @@
 );
 
   localparam int COUNTERS = 10;
-  localparam logic [31:0] IDENTIFIER = 32'h5032_4C01;
+  localparam logic [31:0] IDENTIFIER = 32'h5032_4C02;
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CTRL = 10'h001;
   localparam logic [9:0] WORD_ERR = 10'h002;
@@ -40,6 +41,8 @@
   logic [9:0]                word;
   logic                      read_load;
   logic                      write;
+  logic                      mapped;
+  logic                      writable;
   logic [31:0]               read_value;
   logic [2:0]                ctrl_value;
   logic [3:0]                error;
@@ -89,7 +92,14 @@
     end
   end
 
-  assign pslverr = 1'b0;
+  // ERROR RESPONSE
+  // Decoded from the live address in the access cycle, since the slice has no
+  // cycle to register it: a word with no register, or a write to ID or a
+  // counter. Such a transfer changes no register; a read returns 0.
+  assign mapped = (word <= WORD_ERR) ||
+                  (word >= WORD_FIRST_COUNTER && word < WORD_FIRST_COUNTER + 10'(COUNTERS));
+  assign writable = (word == WORD_CTRL) || (word == WORD_ERR);
+  assign pslverr = psel && penable && pready && (pwrite ? !writable : !mapped);
 
   // CTRL
   always_ff @(posedge clk) begin
