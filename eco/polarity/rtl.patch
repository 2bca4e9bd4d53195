Trigger-polarity revision of the capture engine RTL

--- a/rtl/capture_engine.sv
+++ b/rtl/capture_engine.sv
@@ -33,6 +33,8 @@
     logic stream_reset_raw_n;
     logic capture_stream_reset_n;
     logic host_stream_reset_n;
+    logic capture_host_reset_n;
+    logic polarity_reset_n;
 
     assign stream_reset_raw_n = capture_rst_n & host_rst_n;
 
@@ -57,6 +59,23 @@
         .synchronized_rst_n(host_stream_reset_n)
     );
 
+    // Clear the trigger polarity only while both resets are asserted
+    // The host reset gets two stages of its own in the capture domain. They are scan flops that the
+    // chains control, so unlike the reset synchronizers they need no test-mode bypass.
+    logic capture_host_reset_first;
+
+    always_ff @(posedge capture_clk or negedge host_rst_n) begin
+        if (!host_rst_n) begin
+            capture_host_reset_first <= 1'b0;
+            capture_host_reset_n <= 1'b0;
+        end else begin
+            capture_host_reset_first <= 1'b1;
+            capture_host_reset_n <= capture_host_reset_first;
+        end
+    end
+
+    assign polarity_reset_n = capture_reset_n | capture_host_reset_n;
+
     // Configuration bus
     logic                cfg_write;
     logic                cfg_read;
@@ -249,13 +268,21 @@
         .triggered         (triggered)
     );
 
+    // Trigger output
+    // The polarity is applied after the output register, so the pin keeps its idle level while the
+    // register is held in reset.
+    logic trigger_pulse;
+    logic trigger_polarity;
+
     trigger_output trigger_output (
         .clk        (capture_clk),
         .rst_n      (capture_reset_n),
         .trigger    (trigger),
-        .trigger_out(trigger_out)
+        .trigger_out(trigger_pulse)
     );
 
+    assign trigger_out = trigger_pulse ^ trigger_polarity;
+
     // Records and lines
     record_builder record_builder (
         .clk               (capture_clk),
@@ -309,11 +336,13 @@
         .clk                (capture_clk),
         .rst_n              (capture_reset_n),
         .scan_en            (scan_en),
+        .polarity_rst_n     (polarity_reset_n),
         .cfg_write          (cfg_write),
         .cfg_read           (cfg_read),
         .cfg_address        (cfg_address),
         .cfg_write_data     (cfg_write_data),
         .cfg_read_data      (ring_read_data),
+        .trigger_polarity   (trigger_polarity),
         .arm_request        (arm_request),
         .stop_request       (stop_request),
         .armed              (armed),
--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -61,7 +61,7 @@
     localparam logic [15:0] NO_REGISTER = 16'd2;
     localparam logic [15:0] ENGINE_ARMED = 16'd3;
 
-    localparam logic [15:0] REVISION = 16'h0001;
+    localparam logic [15:0] REVISION = 16'h0002;
 
     decoder_state_t state;
     logic [31:0]    command;
--- a/rtl/ring_controller.sv
+++ b/rtl/ring_controller.sv
@@ -4,12 +4,14 @@
     input  logic         clk,
     input  logic         rst_n,
     input  logic         scan_en,
+    input  logic         polarity_rst_n,
 
     input  logic         cfg_write,
     input  logic         cfg_read,
     input  logic [11:0]  cfg_address,
     input  logic [15:0]  cfg_write_data,
     output logic [15:0]  cfg_read_data,
+    output logic         trigger_polarity,
 
     input  logic         arm_request,
     input  logic         stop_request,
@@ -93,9 +95,13 @@
 
     // Ring configuration register
     // Open the gate during reset as well, because a simulator that starts with the reset already low gives the gated flops no edge to reset on.
+    logic           config_enable;
+
+    assign config_enable = ~rst_n | (cfg_write & (cfg_address == CONFIG_ADDRESS));
+
     clock_gate config_gate (
         .clk      (clk),
-        .enable   (~rst_n | (cfg_write & (cfg_address == CONFIG_ADDRESS))),
+        .enable   (config_enable),
         .scan_en  (scan_en),
         .gated_clk(config_clk)
     );
@@ -110,6 +116,17 @@
         end
     end
 
+    // Trigger polarity
+    // The bit has a reset of its own and a plain enable on the free-running clock, so that a capture
+    // reset alone keeps it. The enable is the configuration register's, without its reset term.
+    always_ff @(posedge clk or negedge polarity_rst_n) begin
+        if (!polarity_rst_n) begin
+            trigger_polarity <= 1'b0;
+        end else if (config_enable && rst_n) begin
+            trigger_polarity <= cfg_write_data[14];
+        end
+    end
+
     // Register reads
     assign status = {5'd0, sequencer_level, 5'd0, wrapped, triggered, armed};
 
@@ -119,7 +136,7 @@
         end else if (cfg_read && cfg_address == STATUS_ADDRESS) begin
             cfg_read_data <= status;
         end else if (cfg_read && cfg_address == CONFIG_ADDRESS) begin
-            cfg_read_data <= {5'd0, post_depth};
+            cfg_read_data <= {1'b0, trigger_polarity, 3'd0, post_depth};
         end else begin
             cfg_read_data <= '0;
         end
