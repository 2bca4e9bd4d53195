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
@@ -257,13 +276,21 @@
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
@@ -339,11 +366,13 @@
         .clk                (capture_clk),
         .rst_n              (capture_reset_n),
         .scan_en            (scan_en),
+        .polarity_rst_n     (polarity_reset_n),
         .cfg_write          (staged_write),
         .cfg_read           (staged_read),
         .cfg_address        (staged_address),
         .cfg_write_data     (staged_write_data),
         .cfg_read_data      (ring_read_data),
+        .trigger_polarity   (trigger_polarity),
         .arm_request        (staged_arm_request),
         .stop_request       (staged_stop_request),
         .armed              (armed),
--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -61,7 +61,7 @@
     localparam logic [15:0] NO_REGISTER = 16'd2;
     localparam logic [15:0] ENGINE_ARMED = 16'd3;
 
-    localparam logic [15:0] REVISION = 16'h0001;
+    localparam logic [15:0] REVISION = 16'h0002;
 
     localparam int STAGE_DEPTH = 1;
     localparam int UNIT_DEPTH = 1;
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
@@ -125,6 +127,28 @@
         end
     end
 
+    // Trigger polarity
+    // Bit 14 of a write of 0x002 is registered together with its strobe, as config_data is, and the
+    // bit takes it with config_write, at the edge at which post_depth loads. The bit has a reset of
+    // its own and a plain enable on the free-running clock, so that a capture reset alone keeps it.
+    logic           polarity_data;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            polarity_data <= 1'b0;
+        end else if (cfg_write && cfg_address == CONFIG_ADDRESS) begin
+            polarity_data <= cfg_write_data[14];
+        end
+    end
+
+    always_ff @(posedge clk or negedge polarity_rst_n) begin
+        if (!polarity_rst_n) begin
+            trigger_polarity <= 1'b0;
+        end else if (config_write) begin
+            trigger_polarity <= polarity_data;
+        end
+    end
+
     // Register reads
     assign status = {5'd0, sequencer_level, 5'd0, wrapped, triggered, armed};
 
@@ -134,7 +158,7 @@
         end else if (cfg_read && cfg_address == STATUS_ADDRESS) begin
             cfg_read_data <= status;
         end else if (cfg_read && cfg_address == CONFIG_ADDRESS) begin
-            cfg_read_data <= {5'd0, post_depth};
+            cfg_read_data <= {1'b0, trigger_polarity, 3'd0, post_depth};
         end else begin
             cfg_read_data <= '0;
         end
