diff -u a/rtl/rob_apb_regs.sv b/rtl/rob_apb_regs.sv
--- a/rtl/rob_apb_regs.sv
+++ b/rtl/rob_apb_regs.sv
@@ -1,7 +1,8 @@
 // APB3 register file. We decode each transfer at the edge that ends its setup phase and load the
 // response registers then, so ID, STATUS and CMD_OPEN answer without a wait state. A counter read
-// holds pready low through the whole request and acknowledge handshake, so the crossing is idle
-// again when the read ends, and it ends with an error when the core drops out of ready meanwhile.
+// or clear holds pready low through the whole request and acknowledge handshake, so the crossing
+// is idle again when the access ends, and it ends with an error when the core drops out of ready
+// meanwhile. A clear is a write to a counter's address and uses the same handshake as a read.
 module rob_apb_regs
   import rob_pkg::*;
 (
@@ -21,6 +22,7 @@
   // Counter crossing
   output logic        request,
   output logic [2:0]  select,
+  output logic        clear,
   input  logic        acknowledge,
   input  logic        core_ready,
   input  logic [31:0] counter_data,
@@ -46,6 +48,7 @@
   logic        ready_bit;
   logic [31:0] status_word;
   logic        counter_address;
+  logic        counter_start;
   logic        open_valid;
   logic [7:0]  open_tag;
   logic [7:0]  open_length;
@@ -59,6 +62,7 @@
   assign ready_bit = core_ready && open_ready && !acknowledge;
   assign status_word = {16'd0, 8'(COMMANDS), 6'd0, open_full, ready_bit};
   assign counter_address = apb_paddr >= ADDR_DROP_COUNT && apb_paddr <= ADDR_COMPLETION_COUNT && apb_paddr[1:0] == 2'd0;
+  assign counter_start = decode && !request && !draining && counter_address && ready_bit;
 
   assign open_tag = apb_pwdata[7:0];
   assign open_length = apb_pwdata[15:8];
@@ -75,7 +79,6 @@
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
       request <= 1'b0;
-      select <= '0;
       busy <= 1'b0;
       draining <= 1'b0;
     end else begin
@@ -101,10 +104,13 @@
         if (!acknowledge) begin
           draining <= 1'b0;
           apb_pready <= 1'b1;
+          apb_pslverr <= !core_ready;
         end
       end else if (decode) begin
         apb_prdata <= '0;
-        if (apb_pwrite) begin
+        if (counter_start) begin
+          request <= 1'b1;
+        end else if (apb_pwrite) begin
           apb_pready <= 1'b1;
           apb_pslverr <= apb_paddr != ADDR_CMD_OPEN || open_error;
         end else if (apb_paddr == ADDR_ID) begin
@@ -115,9 +121,6 @@
           apb_prdata <= status_word;
         end else if (apb_paddr == ADDR_CMD_OPEN) begin
           apb_pready <= 1'b1;
-        end else if (counter_address && ready_bit) begin
-          request <= 1'b1;
-          select <= 3'(apb_paddr[11:2] - ADDR_DROP_COUNT[11:2]);
         end else begin
           apb_pready <= 1'b1;
           apb_pslverr <= 1'b1;
@@ -126,4 +129,14 @@
     end
   end
 
+  // Counter select and clear flag
+  // These have no reset, so that a presetn in the middle of a request never changes
+  // what the core takes. The core samples them only behind the synchronized request.
+  always_ff @(posedge pclk) begin
+    if (counter_start) begin
+      select <= 3'(apb_paddr[11:2] - ADDR_DROP_COUNT[11:2]);
+      clear <= apb_pwrite;
+    end
+  end
+
 endmodule
diff -u a/rtl/rob_counter_cdc.sv b/rtl/rob_counter_cdc.sv
--- a/rtl/rob_counter_cdc.sv
+++ b/rtl/rob_counter_cdc.sv
@@ -1,7 +1,8 @@
-// Event counters in the core domain and their read path to pclk. A read raises request, which we
-// synchronize into clk. In the first cycle it is seen we copy the chosen counter into a holding
-// register and raise acknowledge. The holding register changes only on that copy, so pclk can
-// take it as soon as acknowledge arrives. The core's ready state crosses through its own synchronizer.
+// Event counters in the core domain and their read and clear path from pclk. A read or clear raises
+// request, which we synchronize into clk. In the first cycle it is seen we copy the chosen counter
+// into a holding register, clear the counter when the request is a clear, and raise acknowledge.
+// The holding register changes only on that copy, so pclk can take it as soon as acknowledge
+// arrives. The core's ready state crosses through its own synchronizer.
 module rob_counter_cdc
   import rob_pkg::*;
 (
@@ -22,6 +23,7 @@
   input  logic              apb_rst_n,
   input  logic              request,
   input  logic [2:0]        select,
+  input  logic              clear,
   output logic              acknowledge,
   output logic              ready,
   output logic [31:0]       read_data
@@ -38,6 +40,8 @@
   logic                      request_sync;
   logic                      acknowledge_q;
   logic                      capture;
+  logic [COUNTERS-1:0]       chosen;
+  logic [COUNTERS-1:0]       clear_now;
   logic                      holding_clk;
   logic [31:0]               holding;
   logic [31:0]               selected;
@@ -66,12 +70,27 @@
     increment[4] = 3'(completion_pushed);
   end
 
+  // Clear of the chosen counter
+  // The clear replaces the count, and the events of the clear's own cycle are the new count,
+  // so no event is lost or counted before the clear.
+  always_comb begin
+    case (select)
+      3'd0: chosen = 5'b00001;
+      3'd1: chosen = 5'b00010;
+      3'd2: chosen = 5'b00100;
+      3'd3: chosen = 5'b01000;
+      default: chosen = 5'b10000;
+    endcase
+  end
+
+  assign clear_now = (capture && clear) ? chosen : '0;
+
   // The gates also open during reset. A simulation that starts with the reset already low has no
   // reset edge, and a closed gate would then leave the counters at their random start values.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     rob_clock_gate u_gate (
       .clk(clk),
-      .enable(increment[i] != '0 || !rst_n),
+      .enable(increment[i] != '0 || clear_now[i] || !rst_n),
       .test_enable(scan_en),
       .gated_clk(counter_clk[i])
     );
@@ -79,6 +98,8 @@
     always_ff @(posedge counter_clk[i] or negedge rst_n) begin
       if (!rst_n) begin
         counter[i] <= '0;
+      end else if (clear_now[i]) begin
+        counter[i] <= 32'(increment[i]);
       end else begin
         counter[i] <= counter[i] + 32'(increment[i]);
       end
diff -u a/rtl/rob_top.sv b/rtl/rob_top.sv
--- a/rtl/rob_top.sv
+++ b/rtl/rob_top.sv
@@ -363,6 +363,7 @@
   // Counters and status crossing
   logic        counter_request;
   logic [2:0]  counter_select;
+  logic        counter_clear;
   logic        counter_acknowledge;
   logic        core_ready_sync;
   logic [31:0] counter_data;
@@ -382,6 +383,7 @@
     .apb_rst_n(apb_rst_n),
     .request(counter_request),
     .select(counter_select),
+    .clear(counter_clear),
     .acknowledge(counter_acknowledge),
     .ready(core_ready_sync),
     .read_data(counter_data)
@@ -409,6 +411,7 @@
     .apb_pslverr(apb_pslverr),
     .request(counter_request),
     .select(counter_select),
+    .clear(counter_clear),
     .acknowledge(counter_acknowledge),
     .core_ready(core_ready_sync),
     .counter_data(counter_data),
