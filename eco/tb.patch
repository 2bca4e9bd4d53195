--- a/tb/capture_model.sv
+++ b/tb/capture_model.sv
@@ -15,6 +15,7 @@
   localparam logic [15:0] REVISION = 16'h0001;
 `endif
   localparam int LINES = 3 * ROWS;
+  localparam int STRIPE_LINES = 512;
 
   // The post-trigger depth takes 11 bits, or 12 in the derivative, whose bit 11 is register bit 15
   localparam int DEPTH_BITS = $clog2(LINES);
@@ -131,7 +132,7 @@
     endfunction
 
     function logic [15:0] write_mask(logic [11:0] address);
-      if (address == 12'h002) return DEPTH_MASK;
+      if (address == 12'h002) return 16'h3fff;
       if (address >= 12'h200 && address < 12'h210 && address[1:0] == 2'd0) return 16'h0003;
       if (address >= 12'h300 && address < 12'h380) begin
         case (address[3:0])
@@ -190,6 +191,28 @@
       return DEPTH_BITS'({registers[12'h002][15], registers[12'h002][10:0]});
     endfunction
 
+    // Ring of the enabled stripes
+
+    function logic [2:0] stripes_disabled();
+      return registers[12'h002][13:11];
+    endfunction
+
+    function int ring_lines();
+      return STRIPE_LINES * (3 - $countones(stripes_disabled()));
+    endfunction
+
+    // Map a position in the ring to its line address, passing over disabled stripes
+    function int line_address(int position);
+      logic [2:0] disabled = stripes_disabled();
+      int skip = position / STRIPE_LINES;
+      for (int stripe = 0; stripe < 3; stripe++) begin
+        if (disabled[stripe]) continue;
+        if (skip == 0) return STRIPE_LINES * stripe + position % STRIPE_LINES;
+        skip--;
+      end
+      return -1;
+    endfunction
+
     // Flags of one sample
 
     function logic [7:0] pattern_flags(logic [63:0] sample);
@@ -226,7 +249,7 @@
     function void write_line();
       logic [255:0] line = '0;
       for (int h = 0; h < fill; h++) line[16*h +: 16] = open_line[h];
-      ring[write_position] = line;
+      ring[line_address(write_position)] = line;
 
       // Track the post-trigger count
       if (open_has_trigger) begin
@@ -238,7 +261,7 @@
       end
 
       // Advance the write position
-      write_position = (write_position + 1) % LINES;
+      write_position = (write_position + 1) % ring_lines();
       if (write_position == 0) wrapped = 1;
       fill = 0;
       open_has_trigger = 0;
@@ -402,7 +425,7 @@
     endfunction
 
     function int lines_held();
-      return wrapped ? LINES : write_position;
+      return wrapped ? ring_lines() : write_position;
     endfunction
 
     function void capture_reset();
@@ -450,7 +473,11 @@
           if (access(address) != READ_WRITE) replies.push_back(header(KIND_ERROR, word, 32'd2));
           else if (armed) replies.push_back(header(KIND_ERROR, word, 32'd3));
           else begin
-            registers[address] = word[15:0] & write_mask(address);
+            logic [15:0] value = word[15:0] & write_mask(address);
+
+            // Empty the ring when the stripe-disable field changes
+            if (address == 12'h002 && value[13:11] != stripes_disabled()) empty_ring();
+            registers[address] = value;
             decode();
             replies.push_back(header(KIND_ACK, word, 32'd0));
           end
@@ -461,6 +488,7 @@
         end
         OP_ARM: begin
           if (armed) replies.push_back(header(KIND_ERROR, word, 32'd3));
+          else if (stripes_disabled() == 3'b111) replies.push_back(header(KIND_ERROR, word, 32'd4));
           else begin
             arm();
             replies.push_back(header(KIND_ACK, word, 32'd0));
@@ -476,9 +504,9 @@
             int first = wrapped ? write_position : 0;
             int total = lines_held();
             for (int i = 0; i < total; i++) begin
-              int line_address = (first + i) % LINES;
-              replies.push_back({KIND_LINE, 60'(line_address)});
-              for (int b = 0; b < 4; b++) replies.push_back(ring[line_address][64*b +: 64]);
+              int address = line_address((first + i) % ring_lines());
+              replies.push_back({KIND_LINE, 49'd0, 11'(address)});
+              for (int b = 0; b < 4; b++) replies.push_back(ring[address][64*b +: 64]);
             end
             replies.push_back(header(KIND_END, word, 32'(total)));
           end
--- a/tb/capture_engine_tb.sv
+++ b/tb/capture_engine_tb.sv
@@ -323,6 +323,7 @@
     int line_words_left = 0;
     logic [255:0] line_buffer = '0;
     logic [255:0] received_lines[$];
+    int line_addresses[$];
 
     // ARM words sent while a capture may be ending, answered by an ack or by error 3
     localparam logic [63:0] EITHER_ARM_REPLY = {4'hf, OP_ARM, 56'd0};
@@ -541,6 +542,7 @@
         if (line_words_left == 0) received_lines.push_back(line_buffer);
       end else if (word[63:60] == KIND_LINE) begin
         line_words_left = 4;
+        line_addresses.push_back(int'(word[10:0]));
       end
     endfunction
 
@@ -730,11 +732,22 @@
     endtask
 
     task readout();
+      logic [2:0] disabled;
       wait_replies();
       received_lines.delete();
+      line_addresses.delete();
       words_received = 0;
       send_command(OP_READOUT);
       wait_replies();
+
+      // Check that no line comes from a disabled stripe
+      disabled = model.stripes_disabled();
+      foreach (line_addresses[i]) begin
+        int stripe = line_addresses[i] / STRIPE_LINES;
+        if (stripe > 2 || disabled[stripe])
+          fail($sformatf("line address %0d of the readout lies outside the enabled stripes %b",
+                         line_addresses[i], ~disabled));
+      end
       note($sformatf("readout of %0d lines, %0d words in %0d host cycles", received_lines.size(), words_received,
                      last_word_cycle - first_word_cycle + 1));
       // Hold readouts of 100 lines or more to one word per host cycle. The rate is specified but the
@@ -801,9 +814,18 @@
       write_register('h308 + 16 * level, store_control);
     endfunction
 
-    // Give bit 11 of the depth in bit 15, where the derivative takes it
+    // Write the depth and the stripe-disable field together, keeping the one not named
+    logic [2:0] stripes_off = '0;
+    int depth_setting = 0;
+
     function void set_depth(int depth);
-      write_register('h002, {depth[11], 4'd0, depth[10:0]});
+      depth_setting = depth;
+      write_register('h002, {2'b00, stripes_off, 11'(depth)});
+    endfunction
+
+    function void set_stripes(logic [2:0] disabled);
+      stripes_off = disabled;
+      set_depth(depth_setting);
     endfunction
 
     // Samples
@@ -837,6 +859,8 @@
 
     task capture_reset(int cycles = 6);
       idle_valid = 1'b0;
+      stripes_off = '0;
+      depth_setting = 0;
       capture_reset_active = 1'b1;
       capture_cycles(cycles + 1);
       capture_reset_active = 1'b0;
@@ -2165,6 +2189,254 @@
       end
     endtask
 
+    // Derated revision: stripe-disable field, refusals and ends of capture
+
+    // Change all four groups, which packs two records into each line, and avoid the trigger pattern
+    function logic [63:0] full_change(logic [63:0] sample);
+      logic [63:0] result;
+      do begin
+        for (int g = 0; g < 4; g++) result[16*g +: 16] = sample[16*g +: 16] ^ 16'(1 + random_below(65535));
+      end while (result[63:56] == 8'h5a);
+      return result;
+    endfunction
+
+    task drive_full_changes(int count);
+      repeat (count) drive(1'b1, full_change(current_sample));
+    endtask
+
+    task trigger_and_drain(int pretrigger_lines);
+      drive_full_changes(2 * pretrigger_lines);
+      drive(1'b1, (full_change(current_sample) & ~(64'hff << 56)) | (64'h5a << 56));
+      while (model.armed) drive(1'b1, full_change(current_sample));
+      drive_changes(30);
+      wait_capture_end();
+    endtask
+
+    task test_derated();
+      int lines_before;
+
+      note("read back the stripe-disable field beside the depth");
+      for (int field = 0; field < 8; field++) begin
+        write_register('h002, {2'b11, 3'(field), 11'(293 * field + 5)});
+        read_register('h002);
+      end
+      write_register('h002, 16'h0000);
+      read_register('h002);
+      wait_replies();
+
+      set_pattern(0, 64'h5a << 56, 64'hff << 56);
+      set_branch(0, 0, 8'h01, 8'h00, control(0, 1, 1));
+      set_depth(2047);
+
+      note("ARM with every stripe disabled, then STOP while idle");
+      set_stripes(3'b111);
+      send_command(OP_ARM);
+      send_command(OP_STOP);
+      read_status();
+      readout();
+      intend(!model.armed && received_lines.size() == 0, "ARM refused with error 4");
+
+      note("field writes while armed, with a new value and with the same one");
+      set_stripes(3'b010);
+      arm();
+      drive_full_changes(300);
+      write_register('h002, {2'b00, 3'b001, 11'd2047});
+      write_register('h002, {2'b00, 3'b010, 11'd2047});
+      read_register('h002);
+      wait_replies();
+      intend(model.armed, "writes arrived while armed");
+      stop();
+      readout();
+      lines_before = received_lines.size();
+      intend(lines_before > 140, "capture kept after the refused writes");
+
+      note("same field with a new depth keeps the ring");
+      set_depth(700);
+      read_register('h002);
+      readout();
+      intend(received_lines.size() == lines_before, "ring kept");
+
+      note("field change between a capture and its readout");
+      set_stripes(3'b001);
+      read_status();
+      readout();
+      intend(received_lines.size() == 0, "ring emptied by the field change");
+
+      note("field change after a wrapped capture that ends in stripe 1, which the new field disables");
+      set_stripes(3'b000);
+      arm();
+      while (!model.wrapped || model.write_position < STRIPE_LINES + 100) drive(1'b1, full_change(current_sample));
+      stop();
+      read_status();
+      set_stripes(3'b010);
+      read_status();
+      readout();
+      intend(received_lines.size() == 0 && !model.wrapped, "wrapped ring emptied by the field change");
+
+      note("changing the field back leaves the ring empty");
+      set_stripes(3'b000);
+      readout();
+      intend(received_lines.size() == 0, "ring still empty");
+
+      note("READOUT, field change and READOUT queued together");
+      set_stripes(3'b100);
+      arm();
+      drive_full_changes(1400);
+      stop();
+      lines_before = model.lines_held();
+      wait_replies();
+      received_lines.delete();
+      send_command(OP_READOUT);
+      set_stripes(3'b000);
+      send_command(OP_READOUT);
+      wait_replies();
+      intend(lines_before > STRIPE_LINES && received_lines.size() == lines_before, "first readout whole, second empty");
+
+      note("full ring after the trigger, post-trigger depth 1000 in a 512-line ring");
+      set_stripes(3'b101);
+      set_depth(1000);
+      arm();
+      trigger_and_drain(100);
+      intend(model.captures_ended_by_full_ring == 1 && model.post_index == STRIPE_LINES - 1, "full-ring stop");
+      read_status();
+      readout();
+      intend(received_lines.size() == STRIPE_LINES, "whole ring read back");
+
+      note("post-trigger depth 1022 in a 1,024-line ring");
+      set_stripes(3'b001);
+      set_depth(1022);
+      arm();
+      trigger_and_drain(100);
+      intend(model.captures_ended_by_count == 1 && model.wrapped, "post-trigger count after the wrap");
+      read_status();
+      readout();
+      intend(received_lines.size() == 2 * STRIPE_LINES, "whole ring read back");
+
+      note("memory test with stripes 0 and 1 disabled");
+      set_stripes(3'b011);
+      set_depth(2047);
+      arm();
+      drive_full_changes(200);
+      stop();
+      send_command(OP_MEMTEST);
+      wait_replies();
+      read_status();
+      readout();
+      intend(received_lines.size() == 0, "ring empty after the memory test");
+
+      note("wrap stripe 2 after the memory test");
+      arm();
+      drive_full_changes(1100);
+      stop();
+      readout();
+      intend(received_lines.size() == STRIPE_LINES, "512-line ring wrapped");
+
+      note("capture reset clears the field");
+      set_stripes(3'b110);
+      reset_engine();
+      read_register('h002);
+      readout();
+      intend(model.registers['h002] == 16'd0, "field zero after the capture reset");
+    endtask
+
+    // Every stripe-disable value, stopped before the first wrap and after it
+
+    task test_derated_wrap();
+      for (int field = 0; field < 8; field++) begin
+        int lines;
+        set_stripes(3'(field));
+        read_register('h002);
+        wait_replies();
+        lines = model.ring_lines();
+
+        if (field == 7) begin
+          note("every stripe disabled, ARM refused with error 4");
+          send_command(OP_ARM);
+          read_status();
+          readout();
+          intend(!model.armed && received_lines.size() == 0, "ARM refused and ring empty");
+          continue;
+        end
+
+        note($sformatf("stripes disabled %b, %0d lines, stop before the first wrap", 3'(field), lines));
+        arm();
+        while (model.write_position < lines - 4) drive(1'b1, full_change(current_sample));
+        stop();
+        intend(!model.wrapped && model.write_position > lines - 4, "stop short of the wrap");
+        read_status();
+        readout();
+
+        // Stop inside the second enabled stripe where there is one, so that the oldest line lies there
+        note("run past the first wrap");
+        arm();
+        while (!model.wrapped || model.write_position < (lines > STRIPE_LINES ? STRIPE_LINES + 40 : 40))
+          drive(1'b1, full_change(current_sample));
+        stop();
+        intend(model.wrapped, "ring wrapped");
+        read_status();
+        readout();
+        intend(received_lines.size() == lines, "whole ring read back");
+      end
+    endtask
+
+    // Random rings: field, depth, trigger point and capture length
+
+    task choose_stripes();
+      logic [2:0] disabled = 3'(random_below(8));
+      if (disabled == 3'b111) begin
+        note("every stripe disabled, ARM refused");
+        set_stripes(disabled);
+        send_command(OP_ARM);
+        readout();
+        disabled = 3'(random_below(7));
+      end
+      set_stripes(disabled);
+    endtask
+
+    task test_derated_random();
+      int depths[$] = '{0, 1, 40, 300, 510, 511, 512, 700, 1022, 1023, 1024, 2047};
+      set_pattern(0, 64'h5a << 56, 64'hff << 56);
+      set_branch(0, 0, 8'h01, 8'h00, control(0, 1, 1));
+
+      for (int capture = 0; capture < 6; capture++) begin
+        int trigger_at = random_below(3000);
+        int length = 500 + random_below(3000);
+        choose_stripes();
+        set_depth(depths[random_below(depths.size())]);
+        wait_replies();
+        note($sformatf("random capture %0d: stripes disabled %b, depth %0d, trigger at sample %0d, stop after %0d",
+                       capture, stripes_off, depth_setting, trigger_at, length));
+        readout_policy = random_below(2);
+        arm();
+
+        // Mix full and partial changes with a few invalid samples
+        for (int i = 0; model.armed && i < 12000; i++) begin
+          logic [63:0] next;
+          if (i >= length && !model.triggered) break;
+          if (chance(50)) next = full_change(current_sample);
+          else do next = changed(current_sample); while (next[63:56] == 8'h5a);
+          if (i == trigger_at) next = (next & ~(64'hff << 56)) | (64'h5a << 56);
+          drive(!chance(10), next);
+        end
+        if (model.armed) begin
+          stop();
+        end else begin
+          drive_changes(20);
+          wait_capture_end();
+        end
+        note($sformatf("%0d lines held, wrapped %b, triggered %b", model.lines_held(), model.wrapped, model.triggered));
+        read_status();
+
+        // Rewrite the field before some readouts, with the same value or another
+        if (chance(30)) begin
+          logic [2:0] disabled = chance(50) ? stripes_off : 3'(random_below(7));
+          note($sformatf("stripes disabled %b before the readout", disabled));
+          set_stripes(disabled);
+        end
+        readout();
+      end
+    endtask
+
     // Random programs and stimulus against the model
 
     function void random_configuration();
@@ -2390,7 +2662,8 @@
     endfunction
 
     task watchdog();
-      real limit_ns = test_name == "overflow" ? 160.0e6 : test_name == "registers" ? 3.0e6 : 2.0e6;
+      real limit_ns = test_name == "overflow" ? 160.0e6 :
+                      test_name == "registers" || test_name == "derated_wrap" || test_name == "derated_random" ? 3.0e6 : 2.0e6;
 
       // Allow the derivative's twice as deep ring twice the time
       limit_ns *= real'(ROWS) / 512.0;
@@ -2425,6 +2698,9 @@
 `ifdef CAPTURE_ENGINE_DEEP
         "deep": test_deep();
 `endif
+        "derated": test_derated();
+        "derated_wrap": test_derated_wrap();
+        "derated_random": test_derated_random();
         default: fail({"unknown test ", test_name});
       endcase
       wait_replies();
