Stripe-disable revision of the capture engine RTL

--- a/rtl/capture_engine.sv
+++ b/rtl/capture_engine.sv
@@ -133,6 +133,7 @@
     logic [255:0]        line_data;
     logic                line_has_trigger;
     logic                armed;
+    logic [2:0]          stripe_disable;
     logic                arm_request;
     logic                stop_request;
 
@@ -160,6 +161,7 @@
     logic [LINE_BITS-1:0] readout_line;
     logic                readout_end;
     logic                memory_test_start;
+    logic                memory_test_busy;
     logic                memory_test_done;
     logic [11:0]         failing_banks;
     logic                memory_test_request;
@@ -371,6 +373,7 @@
         .arm_request        (staged_arm_request),
         .stop_request       (staged_stop_request),
         .armed              (armed),
+        .stripe_disable     (stripe_disable),
         .arm                (arm),
         .capture_open       (capture_open),
         .pack_enable        (pack_enable),
@@ -431,15 +434,17 @@
             .STRIPE(s),
             .ROWS  (ROWS)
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
 
         sram_bank #(
@@ -538,6 +543,7 @@
         .cfg_write_data   (cfg_write_data),
         .cfg_read_data    (cfg_read_data),
         .armed            (armed),
+        .stripe_disable   (stripe_disable),
         .arm_request      (arm_request),
         .stop_request     (stop_request),
         .reply_valid      (reply_valid),
@@ -549,6 +555,7 @@
         .readout_start    (readout_start),
         .readout_done     (readout_done),
         .memory_test_start(memory_test_start),
+        .memory_test_busy (memory_test_busy),
         .memory_test_done (memory_test_done),
         .failing_banks    (failing_banks)
     );
--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -19,6 +19,7 @@
     input  logic [15:0] cfg_read_data,
 
     input  logic        armed,
+    input  logic [2:0]  stripe_disable,
     output logic        arm_request,
     output logic        stop_request,
 
@@ -32,6 +33,7 @@
     input  logic        readout_done,
 
     output logic        memory_test_start,
+    output logic        memory_test_busy,
     input  logic        memory_test_done,
     input  logic [11:0] failing_banks
 );
@@ -62,6 +64,7 @@
     localparam logic [15:0] UNKNOWN_OPCODE = 16'd1;
     localparam logic [15:0] NO_REGISTER = 16'd2;
     localparam logic [15:0] ENGINE_ARMED = 16'd3;
+    localparam logic [15:0] NO_STRIPE = 16'd4;
 
     // Revision register: 0x0001 for the capture engine, 0x0003 for the deep-memory derivative
     localparam logic [15:0] REVISION = ROWS == 1024 ? 16'h0003 : 16'h0001;
@@ -97,6 +100,10 @@
     assign reply_opcode = opcode;
     assign reply_address = address;
 
+    // Flag the memory test from its start to its result, which covers all its requests, so that
+    // the stripe selects let it reach disabled stripes.
+    assign memory_test_busy = state == MEMORY_TEST_WAIT;
+
     // Classify the address
     assign pattern_register = address[11:8] == 4'h1 && 32'(address[7:4]) < PATTERNS && address[3:0] < 4'd12;
     assign range_register = address[11:4] == 8'h20 && address[1:0] != 2'd3;
@@ -166,6 +173,9 @@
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
@@ -5,16 +5,29 @@
     localparam int LINE_BITS = $clog2(ROWS) + 2
 ) (
     input  logic [LINE_BITS-1:0] line,
+    input  logic [2:0]           stripe_disable,
     output logic [LINE_BITS-1:0] first_line,
     output logic [LINE_BITS-1:0] next_line,
     output logic                 last_line
 );
 
-    // The ring runs over three stripes of ROWS lines
-    localparam logic [LINE_BITS-1:0] LAST = LINE_BITS'(3 * ROWS - 1);
+    localparam int ROW_BITS = LINE_BITS - 2;
 
-    assign first_line = '0;
-    assign last_line = line == LAST;
-    assign next_line = last_line ? first_line : line + LINE_BITS'(1);
+    logic [1:0] first_stripe;
+    logic [1:0] last_stripe;
+    logic       last_row;
+    logic       skip_stripe;
+
+    // Find the lowest and highest enabled stripes
+    assign first_stripe = !stripe_disable[0] ? 2'd0 : !stripe_disable[1] ? 2'd1 : 2'd2;
+    assign last_stripe = !stripe_disable[2] ? 2'd2 : !stripe_disable[1] ? 2'd1 : 2'd0;
+
+    assign first_line = {first_stripe, ROW_BITS'(0)};
+    assign last_row = &line[ROW_BITS-1:0];
+    assign last_line = last_row & (line[LINE_BITS-1:ROW_BITS] == last_stripe);
+
+    // Jump from stripe 0 to stripe 2 when stripe 1 is disabled
+    assign skip_stripe = last_row & (line[LINE_BITS-1:ROW_BITS] == 2'd0) & stripe_disable[1];
+    assign next_line = last_line ? first_line : skip_stripe ? {2'd2, ROW_BITS'(0)} : line + LINE_BITS'(1);
 
 endmodule
--- a/rtl/ring_controller.sv
+++ b/rtl/ring_controller.sv
@@ -17,6 +17,7 @@
     input  logic         arm_request,
     input  logic         stop_request,
     output logic         armed,
+    output logic [2:0]   stripe_disable,
 
     output logic         arm,
     output logic         capture_open,
@@ -69,9 +70,11 @@
     capture_state_t state;
 
     logic           config_write;
-    logic [LINE_BITS-1:0] config_data;
+    logic [13:0]    config_data;
     logic [LINE_BITS-1:0] post_depth;
     logic           config_clk;
+    logic           field_change;
+    logic [2:0]     write_stripe_disable;
 
     logic [LINE_BITS-1:0] write_pointer;
     logic [LINE_BITS-1:0] write_first;
@@ -111,12 +114,14 @@
         end else begin
             config_write <= cfg_write && cfg_address == CONFIG_ADDRESS;
             if (cfg_write && cfg_address == CONFIG_ADDRESS) begin
-                config_data <= depth_write;
+                config_data <= {cfg_write_data[13:11], depth_write};
             end
         end
     end
 
     // Ring configuration register
+    assign field_change = config_write & (config_data[13:11] != stripe_disable);
+
     // Open the gate during reset as well, because a simulator that starts with the reset already low gives the gated flops no edge to reset on.
     clock_gate config_gate (
         .clk      (clk),
@@ -129,9 +134,11 @@
         if (!rst_n) begin
             post_depth <= '0;
             close_trigger_line <= 1'b1;
+            stripe_disable <= '0;
         end else begin
-            post_depth <= config_data;
-            close_trigger_line <= config_data == '0;
+            post_depth <= config_data[LINE_BITS-1:0];
+            close_trigger_line <= config_data[LINE_BITS-1:0] == '0;
+            stripe_disable <= config_data[13:11];
         end
     end
 
@@ -144,29 +151,35 @@
         end else if (cfg_read && cfg_address == STATUS_ADDRESS) begin
             cfg_read_data <= status;
         end else if (cfg_read && cfg_address == CONFIG_ADDRESS) begin
-            cfg_read_data <= {depth_read[11], 4'd0, depth_read[10:0]};
+            cfg_read_data <= {depth_read[11], 1'd0, stripe_disable, depth_read[10:0]};
         end else begin
             cfg_read_data <= '0;
         end
     end
 
     // Line pointers
+    // Give the write sequence the field being written, so that a write that changes the field moves
+    // the write pointer to the new first line at the same edge.
+    assign write_stripe_disable = config_write ? config_data[13:11] : stripe_disable;
+
     line_sequence #(
         .ROWS(ROWS)
     ) write_sequence (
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
 
     line_sequence #(
         .ROWS(ROWS)
     ) read_sequence (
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
@@ -231,7 +244,7 @@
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
@@ -11,6 +11,8 @@
     input  logic        request_all,
     input  logic [LINE_BITS-1:0] request_line,
     input  logic [1:0]  request_bank,
+    input  logic [2:0]  stripe_disable,
+    input  logic        memory_test_busy,
     output logic [3:0]  memory_enable,
     output logic [3:0]  write_enable,
     output logic [3:0]  read_enable,
@@ -18,9 +20,13 @@
 );
 
     logic selected;
+    logic enabled;
+
+    // Keep a disabled stripe off, except for the memory test, which covers all twelve SRAMs
+    assign enabled = memory_test_busy | ~stripe_disable[STRIPE];
 
     // Decode the stripe from the line address
-    assign selected = request_valid & (request_all | (request_line[LINE_BITS-1:ROW_BITS] == 2'(STRIPE)));
+    assign selected = request_valid & enabled & (request_all | (request_line[LINE_BITS-1:ROW_BITS] == 2'(STRIPE)));
 
     // Write all four banks or read one
     always_comb begin
