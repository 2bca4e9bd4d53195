Stripe-disable revision of the capture engine RTL

--- a/rtl/capture_engine.sv
+++ b/rtl/capture_engine.sv
@@ -113,6 +113,7 @@
     logic [255:0]        line_data;
     logic                line_has_trigger;
     logic                armed;
+    logic [2:0]          stripe_disable;
     logic                arm_request;
     logic                stop_request;
 
@@ -140,6 +141,7 @@
     logic [10:0]         readout_line;
     logic                readout_end;
     logic                memory_test_start;
+    logic                memory_test_busy;
     logic                memory_test_done;
     logic [11:0]         failing_banks;
     logic                memory_test_request;
@@ -348,6 +350,7 @@
         .arm_request        (staged_arm_request),
         .stop_request       (staged_stop_request),
         .armed              (armed),
+        .stripe_disable     (stripe_disable),
         .arm                (arm),
         .capture_open       (capture_open),
         .pack_enable        (pack_enable),
@@ -407,15 +410,17 @@
         stripe_select #(
             .STRIPE(s)
         ) select (
-            .request_valid(request_valid),
-            .request_write(request_write),
-            .request_all  (request_all),
-            .request_line (request_line),
-            .request_bank (request_bank),
-            .memory_enable(memory_enable),
-            .write_enable (write_enable),
-            .read_enable  (read_enable),
-            .row          (row)
+            .request_valid   (request_valid),
+            .request_write   (request_write),
+            .request_all     (request_all),
+            .request_line    (request_line),
+            .request_bank    (request_bank),
+            .stripe_disable  (stripe_disable),
+            .memory_test_busy(memory_test_busy),
+            .memory_enable   (memory_enable),
+            .write_enable    (write_enable),
+            .read_enable     (read_enable),
+            .row             (row)
         );
 
         sram_bank bank0 (
@@ -504,6 +509,7 @@
         .cfg_write_data   (cfg_write_data),
         .cfg_read_data    (cfg_read_data),
         .armed            (armed),
+        .stripe_disable   (stripe_disable),
         .arm_request      (arm_request),
         .stop_request     (stop_request),
         .reply_valid      (reply_valid),
@@ -515,6 +521,7 @@
         .readout_start    (readout_start),
         .readout_done     (readout_done),
         .memory_test_start(memory_test_start),
+        .memory_test_busy (memory_test_busy),
         .memory_test_done (memory_test_done),
         .failing_banks    (failing_banks)
     );
--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -17,6 +17,7 @@
     input  logic [15:0] cfg_read_data,
 
     input  logic        armed,
+    input  logic [2:0]  stripe_disable,
     output logic        arm_request,
     output logic        stop_request,
 
@@ -30,6 +31,7 @@
     input  logic        readout_done,
 
     output logic        memory_test_start,
+    output logic        memory_test_busy,
     input  logic        memory_test_done,
     input  logic [11:0] failing_banks
 );
@@ -60,6 +62,7 @@
     localparam logic [15:0] UNKNOWN_OPCODE = 16'd1;
     localparam logic [15:0] NO_REGISTER = 16'd2;
     localparam logic [15:0] ENGINE_ARMED = 16'd3;
+    localparam logic [15:0] NO_STRIPE = 16'd4;
 
     localparam logic [15:0] REVISION = 16'h0001;
 
@@ -94,6 +97,10 @@
     assign reply_opcode = opcode;
     assign reply_address = address;
 
+    // Flag the memory test from its start to its result, which covers all its requests, so that
+    // the stripe selects let it reach disabled stripes.
+    assign memory_test_busy = state == MEMORY_TEST_WAIT;
+
     // Classify the address
     assign pattern_register = address[11:8] == 4'h1 && 32'(address[7:4]) < PATTERNS && address[3:0] < 4'd12;
     assign range_register = address[11:4] == 8'h20 && address[1:0] != 2'd3;
@@ -163,6 +170,9 @@
                             if (armed) begin
                                 reply_kind <= KIND_ERROR;
                                 reply_payload <= ENGINE_ARMED;
+                            end else if (&stripe_disable) begin
+                                reply_kind <= KIND_ERROR;
+                                reply_payload <= NO_STRIPE;
                             end else begin
                                 arm_request <= 1'b1;
                                 wait_count <= 2'(ARM_LANDED);
--- a/rtl/line_sequence.sv
+++ b/rtl/line_sequence.sv
@@ -2,15 +2,27 @@
 
 module line_sequence (
     input  logic [10:0] line,
+    input  logic [2:0]  stripe_disable,
     output logic [10:0] first_line,
     output logic [10:0] next_line,
     output logic        last_line
 );
 
-    localparam logic [10:0] LAST = 11'd1535;
+    logic [1:0] first_stripe;
+    logic [1:0] last_stripe;
+    logic       last_row;
+    logic       skip_stripe;
 
-    assign first_line = 11'd0;
-    assign last_line = line == LAST;
-    assign next_line = last_line ? first_line : line + 11'd1;
+    // Find the lowest and highest enabled stripes
+    assign first_stripe = !stripe_disable[0] ? 2'd0 : !stripe_disable[1] ? 2'd1 : 2'd2;
+    assign last_stripe = !stripe_disable[2] ? 2'd2 : !stripe_disable[1] ? 2'd1 : 2'd0;
+
+    assign first_line = {first_stripe, 9'd0};
+    assign last_row = &line[8:0];
+    assign last_line = last_row & (line[10:9] == last_stripe);
+
+    // Jump from stripe 0 to stripe 2 when stripe 1 is disabled
+    assign skip_stripe = last_row & (line[10:9] == 2'd0) & stripe_disable[1];
+    assign next_line = last_line ? first_line : skip_stripe ? {2'd2, 9'd0} : line + 11'd1;
 
 endmodule
--- a/rtl/ring_controller.sv
+++ b/rtl/ring_controller.sv
@@ -14,6 +14,7 @@
     input  logic         arm_request,
     input  logic         stop_request,
     output logic         armed,
+    output logic [2:0]   stripe_disable,
 
     output logic         arm,
     output logic         capture_open,
@@ -66,9 +67,11 @@
     capture_state_t state;
 
     logic           config_write;
-    logic [10:0]    config_data;
+    logic [13:0]    config_data;
     logic [10:0]    post_depth;
     logic           config_clk;
+    logic           field_change;
+    logic [2:0]     write_stripe_disable;
 
     logic [10:0]    write_pointer;
     logic [10:0]    write_first;
@@ -101,12 +104,14 @@
         end else begin
             config_write <= cfg_write && cfg_address == CONFIG_ADDRESS;
             if (cfg_write && cfg_address == CONFIG_ADDRESS) begin
-                config_data <= cfg_write_data[10:0];
+                config_data <= cfg_write_data[13:0];
             end
         end
     end
 
     // Ring configuration register
+    assign field_change = config_write & (config_data[13:11] != stripe_disable);
+
     // Open the gate during reset as well, because a simulator that starts with the reset already low gives the gated flops no edge to reset on.
     clock_gate config_gate (
         .clk      (clk),
@@ -119,9 +124,11 @@
         if (!rst_n) begin
             post_depth <= '0;
             close_trigger_line <= 1'b1;
+            stripe_disable <= '0;
         end else begin
-            post_depth <= config_data;
-            close_trigger_line <= config_data == 11'd0;
+            post_depth <= config_data[10:0];
+            close_trigger_line <= config_data[10:0] == 11'd0;
+            stripe_disable <= config_data[13:11];
         end
     end
 
@@ -134,25 +141,31 @@
         end else if (cfg_read && cfg_address == STATUS_ADDRESS) begin
             cfg_read_data <= status;
         end else if (cfg_read && cfg_address == CONFIG_ADDRESS) begin
-            cfg_read_data <= {5'd0, post_depth};
+            cfg_read_data <= {2'd0, stripe_disable, post_depth};
         end else begin
             cfg_read_data <= '0;
         end
     end
 
     // Line pointers
+    // Give the write sequence the field being written, so that a write that changes the field moves
+    // the write pointer to the new first line at the same edge.
+    assign write_stripe_disable = config_write ? config_data[13:11] : stripe_disable;
+
     line_sequence write_sequence (
-        .line      (write_pointer),
-        .first_line(write_first),
-        .next_line (write_next),
-        .last_line (write_last)
+        .line          (write_pointer),
+        .stripe_disable(write_stripe_disable),
+        .first_line    (write_first),
+        .next_line     (write_next),
+        .last_line     (write_last)
     );
 
     line_sequence read_sequence (
-        .line      (read_pointer),
-        .first_line(read_first_line),
-        .next_line (read_next),
-        .last_line ()
+        .line          (read_pointer),
+        .stripe_disable(stripe_disable),
+        .first_line    (read_first_line),
+        .next_line     (read_next),
+        .last_line     ()
     );
 
     // End conditions of a capture
@@ -217,7 +230,7 @@
             trigger_seen <= 1'b0;
             trigger_line <= '0;
             lines_remaining <= '0;
-        end else if ((state == IDLE && arm_request) || memory_test_start) begin
+        end else if ((state == IDLE && arm_request) || memory_test_start || field_change) begin
             write_pointer <= write_first;
             wrapped <= 1'b0;
             trigger_seen <= 1'b0;
--- a/rtl/stripe_select.sv
+++ b/rtl/stripe_select.sv
@@ -8,6 +8,8 @@
     input  logic        request_all,
     input  logic [10:0] request_line,
     input  logic [1:0]  request_bank,
+    input  logic [2:0]  stripe_disable,
+    input  logic        memory_test_busy,
     output logic [3:0]  memory_enable,
     output logic [3:0]  write_enable,
     output logic [3:0]  read_enable,
@@ -15,9 +17,13 @@
 );
 
     logic selected;
+    logic enabled;
+
+    // Keep a disabled stripe off, except for the memory test, which covers all twelve SRAMs
+    assign enabled = memory_test_busy | ~stripe_disable[STRIPE];
 
     // Decode the stripe from the line address
-    assign selected = request_valid & (request_all | (request_line[10:9] == 2'(STRIPE)));
+    assign selected = request_valid & enabled & (request_all | (request_line[10:9] == 2'(STRIPE)));
 
     // Write all four banks or read one
     always_comb begin
