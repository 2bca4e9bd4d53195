Trigger-polarity revision of the capture engine RTL

--- a/rtl/capture_engine.sv
+++ b/rtl/capture_engine.sv
@@ -77,6 +77,30 @@
         .synchronous_rst_n ()
     );
 
+    // Trigger polarity reset
+    // The bit is cleared only while both reset ports are low. Their overlap is released through two
+    // stages of its own, which stay in their scan chains. The OR with the synchronized capture reset
+    // changes nothing in function, because the overlap lies within the capture reset. In test mode it
+    // keeps the bit's reset inactive while capture_rst_n is high, so a shift cannot clear the bit.
+    logic polarity_reset_raw_n;
+    logic polarity_reset_first;
+    logic polarity_reset_second;
+    logic polarity_reset_n;
+
+    assign polarity_reset_raw_n = capture_rst_n | host_rst_n;
+
+    always_ff @(posedge capture_clk or negedge polarity_reset_raw_n) begin
+        if (!polarity_reset_raw_n) begin
+            polarity_reset_first <= 1'b0;
+            polarity_reset_second <= 1'b0;
+        end else begin
+            polarity_reset_first <= 1'b1;
+            polarity_reset_second <= polarity_reset_first;
+        end
+    end
+
+    assign polarity_reset_n = capture_reset_n | polarity_reset_second;
+
     // Configuration bus
     logic                cfg_write;
     logic                cfg_read;
@@ -278,13 +302,21 @@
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
@@ -363,11 +395,13 @@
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
@@ -63,8 +63,8 @@
     localparam logic [15:0] NO_REGISTER = 16'd2;
     localparam logic [15:0] ENGINE_ARMED = 16'd3;
 
-    // Revision register: 0x0001 for the capture engine, 0x0003 for the deep-memory derivative
-    localparam logic [15:0] REVISION = ROWS == 1024 ? 16'h0003 : 16'h0001;
+    // Revision register of the polarity revision
+    localparam logic [15:0] REVISION = 16'h0002;
 
     localparam int STAGE_DEPTH = 1;
     localparam int UNIT_DEPTH = 1;
--- a/rtl/ring_controller.sv
+++ b/rtl/ring_controller.sv
@@ -7,12 +7,14 @@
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
@@ -135,6 +137,34 @@
         end
     end
 
+    // Trigger polarity
+    // Bit 14 of a write of 0x002 is registered with a strobe of its own, and the bit takes it at the edge
+    // at which post_depth loads. Both registers are on the bit's reset and take the staged bus, which a
+    // capture reset clears only at a clock edge, so a capture reset alone cannot load the bit part way.
+    // The bit runs on the free-running clock, because the configuration gate is open during a reset.
+    logic           polarity_write;
+    logic           polarity_data;
+
+    always_ff @(posedge clk or negedge polarity_rst_n) begin
+        if (!polarity_rst_n) begin
+            polarity_write <= 1'b0;
+            polarity_data <= 1'b0;
+        end else begin
+            polarity_write <= cfg_write && cfg_address == CONFIG_ADDRESS;
+            if (cfg_write && cfg_address == CONFIG_ADDRESS) begin
+                polarity_data <= cfg_write_data[14];
+            end
+        end
+    end
+
+    always_ff @(posedge clk or negedge polarity_rst_n) begin
+        if (!polarity_rst_n) begin
+            trigger_polarity <= 1'b0;
+        end else if (polarity_write) begin
+            trigger_polarity <= polarity_data;
+        end
+    end
+
     // Register reads
     assign status = {5'd0, sequencer_level, 5'd0, wrapped, triggered, armed};
 
@@ -144,7 +174,7 @@
         end else if (cfg_read && cfg_address == STATUS_ADDRESS) begin
             cfg_read_data <= status;
         end else if (cfg_read && cfg_address == CONFIG_ADDRESS) begin
-            cfg_read_data <= {depth_read[11], 4'd0, depth_read[10:0]};
+            cfg_read_data <= {depth_read[11], trigger_polarity, 3'd0, depth_read[10:0]};
         end else begin
             cfg_read_data <= '0;
         end
