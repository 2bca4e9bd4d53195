Trigger-polarity revision of the capture engine testbench

--- a/tb/capture_model.sv
+++ b/tb/capture_model.sv
@@ -91,6 +91,9 @@
     int trigger_address;
     int post_index;
 
+    // polarity that trigger_out shows, which follows bit 14 once a write reaches the pin
+    bit pin_polarity;
+
     // SRAMs that the memory test finds failing, as bit 4*stripe+bank
     logic [11:0] failing_srams = '0;
 
@@ -112,6 +115,7 @@
       post_index = 0;
       trigger_address = 0;
       capture_reset();
+      clear_polarity();
     endfunction
 
     // Register map
@@ -131,7 +135,7 @@
     endfunction
 
     function logic [15:0] write_mask(logic [11:0] address);
-      if (address == 12'h002) return DEPTH_MASK;
+      if (address == 12'h002) return 16'h47ff;
       if (address >= 12'h200 && address < 12'h210 && address[1:0] == 2'd0) return 16'h0003;
       if (address >= 12'h300 && address < 12'h380) begin
         case (address[3:0])
@@ -150,7 +154,7 @@
 
     function logic [15:0] read_value(logic [11:0] address);
       int c;
-      if (address == 12'h000) return REVISION;
+      if (address == 12'h000) return 16'h0002;
       if (address == 12'h001) return status();
       if (address >= 12'h280 && address < 12'h290 && address[1]) begin
         c = int'(address[3:2]);
@@ -190,6 +194,14 @@
       return DEPTH_BITS'({registers[12'h002][15], registers[12'h002][10:0]});
     endfunction
 
+    function bit trigger_polarity();
+      return registers[12'h002][14];
+    endfunction
+
+    function logic trigger_level(bit pulse);
+      return pulse ^ pin_polarity;
+    endfunction
+
     // Flags of one sample
 
     function logic [7:0] pattern_flags(logic [63:0] sample);
@@ -405,8 +417,11 @@
       return wrapped ? LINES : write_position;
     endfunction
 
+    // Keep the trigger polarity, which only both resets together clear
     function void capture_reset();
+      bit polarity = trigger_polarity();
       for (int a = 0; a < 4096; a++) registers[a] = '0;
+      registers[12'h002][14] = polarity;
       for (int L = 0; L < 8; L++) registers['h308 + 16 * L] = 16'h0001;
       decode();
       level = 0;
@@ -422,6 +437,11 @@
       empty_ring();
     endfunction
 
+    function void clear_polarity();
+      registers[12'h002][14] = 1'b0;
+      pin_polarity = 1'b0;
+    endfunction
+
     // Resets of the streams
 
     // Rising edge of host_clk, counted from the later reset release, at which command_ready rises
--- a/tb/capture_engine_tb.sv
+++ b/tb/capture_engine_tb.sv
@@ -213,11 +213,15 @@
       bit expected = 1'b0;
       bit late = 1'b0;
       capture_cycle++;
-      trigger_at_edge = pins.trigger_out === 1'b1;
+      trigger_at_edge = pins.trigger_out === model.trigger_level(1'b1);
 
       // Step the model with the sample of the last rising edge
       if (!pins.capture_rst_n) begin
         model.capture_reset();
+        if (polarity_writes.size() != 0) begin
+          fail("capture reset with a polarity write in flight, whose outcome the bench cannot judge");
+          polarity_writes.delete();
+        end
         trigger_history = '0;
         trigger_sample_cycles.delete();
         quiet_after_end = 0;
@@ -272,19 +276,24 @@
       end
       trigger_history = {trigger_history[3:0], expected};
 
+      // Let the oldest polarity write in flight reach the pin, never while a capture can pulse
+      if (polarity_writes.size() != 0 && pins.trigger_out === (trigger_history[4] ^ polarity_writes[0].value))
+        polarity_reached();
+
       // Check trigger_out in every cycle
       if (capture_cycle > 2) begin
         if (late_history[4])
-          check_late(pins.trigger_out === 1'b1);
-        else if (pins.trigger_out !== trigger_history[4])
-          fail($sformatf("trigger_out expected %b seen %b", trigger_history[4], pins.trigger_out));
-        if (idle_seen && pins.trigger_out === 1'b1 && !idle_moved) begin
+          check_late(pins.trigger_out === model.trigger_level(1'b1));
+        else if (pins.trigger_out !== model.trigger_level(trigger_history[4]))
+          fail($sformatf("trigger_out expected %b seen %b", model.trigger_level(trigger_history[4]), pins.trigger_out));
+        if (idle_seen && pins.trigger_out === model.trigger_level(1'b1) && !idle_moved) begin
           fail("trigger_out after a READ showed the engine idle");
           idle_moved = 1'b1;
         end
-        if (pins.trigger_out === 1'b1 && trigger_history[4] && trigger_sample_cycles.size() != 0) begin
+        if (pins.trigger_out === model.trigger_level(1'b1) && trigger_history[4] && trigger_sample_cycles.size() != 0) begin
           int latency = int'(capture_cycle - trigger_sample_cycles.pop_front());
           trigger_pulses++;
+          last_pulse_cycle = capture_cycle;
           if (latency < latency_min) latency_min = latency;
           if (latency > latency_max) latency_max = latency;
         end
@@ -306,6 +315,29 @@
       end
     endfunction
 
+    function void polarity_reached();
+      polarity_write_t write = polarity_writes.pop_front();
+      real cycles = (last_capture_rise - write.taken_at) / capture_period;
+      model.pin_polarity = write.value;
+      if (unstopped != null) unstopped.pin_polarity = write.value;
+      polarity_moves++;
+      if (write.either) begin
+        if (capture_cycle - last_pulse_cycle < pulse_gap_min) pulse_gap_min = capture_cycle - last_pulse_cycle;
+        if (capture_cycle - last_pulse_cycle > pulse_gap_max) pulse_gap_max = capture_cycle - last_pulse_cycle;
+      end
+      note($sformatf("trigger_out takes polarity %b %0.2f capture cycles after the write was taken", write.value, cycles));
+      if (model.armed || trigger_history != '0)
+        fail($sformatf("trigger_out took polarity %b while a capture could pulse it (armed %b, pulses in flight %b)",
+                       write.value, model.armed, trigger_history));
+      if (write.timed) begin
+        if (cycles < polarity_cycles_min) polarity_cycles_min = cycles;
+        if (cycles > polarity_cycles_max) polarity_cycles_max = cycles;
+        if (cycles < real'(EFFECT_MIN_CYCLES) || cycles > real'(EFFECT_MAX_CYCLES))
+          fail($sformatf("trigger_out took polarity %b %0.2f capture cycles after the write was taken, outside %0d to %0d",
+                         write.value, cycles, EFFECT_MIN_CYCLES, EFFECT_MAX_CYCLES));
+      end
+    endfunction
+
     // Host side: take commands, check every readout word, choose the stream inputs
 
     logic [31:0] command_queue[$];
@@ -330,6 +362,32 @@
     int arms_acked = 0;
     int arms_refused = 0;
 
+    // Writes of 0x002 sent while a capture may be ending, answered by an ack or by error 3, with the data in bits 15:0
+    localparam logic [19:0] EITHER_WRITE_TAG = {4'hf, OP_WRITE, 12'h002};
+    int either_writes = 0;
+    int writes_acked = 0;
+    int writes_refused = 0;
+
+    // Polarity writes taken whose new level trigger_out has not shown yet. A write taken with no earlier
+    // command waiting or being answered is timed, and the pin must have moved before its ack appears.
+    typedef struct {
+      bit value;
+      realtime taken_at;
+      bit timed;
+      bit either;
+      int ack_word;
+    } polarity_write_t;
+
+    polarity_write_t polarity_writes[$];
+    real polarity_cycles_min = 1000.0;
+    real polarity_cycles_max = -1.0;
+    int polarity_moves = 0;
+
+    // Capture cycles from the last pulse to each move of the level by a write offered as a capture ends
+    longint last_pulse_cycle = 0;
+    longint pulse_gap_min = 1000;
+    longint pulse_gap_max = -1;
+
     // Status read after a host reset that may have discarded a STOP
     localparam logic [63:0] EITHER_STATUS_REPLY = {4'hf, OP_READ, 56'd0};
     localparam logic [31:0] READ_STATUS = {OP_READ, 12'h001, 16'd0};
@@ -508,6 +566,19 @@
           end else begin
             fail($sformatf("readout word %0d expected an ack or error 3 of ARM, seen %h", words_received, word));
           end
+        end else if (expected[63:44] === EITHER_WRITE_TAG) begin
+          // Carry out the write in the model only when the ack arrives, as for ARM
+          if (word === {KIND_ACK, OP_WRITE, 12'h002, 44'd0}) begin
+            logic [63:0] ignored[$];
+            if (model.armed) fail("write of 0x002 acknowledged while the model is still armed");
+            model.command({OP_WRITE, 12'h002, expected[15:0]}, ignored);
+            writes_acked++;
+          end else if (word === {KIND_ERROR, OP_WRITE, 12'h002, 12'd0, 32'd3}) begin
+            if (writes_acked != 0) fail("write of 0x002 refused with error 3 after an earlier one was carried out");
+            writes_refused++;
+          end else begin
+            fail($sformatf("readout word %0d expected an ack or error 3 of a write of 0x002, seen %h", words_received, word));
+          end
         end else if (expected === EITHER_STATUS_REPLY) begin
           // Go on with the model whose status the design gives
           if (word === model.header(KIND_READ, READ_STATUS, {16'd0, model.status()})) begin
@@ -552,10 +623,16 @@
       handshakes_due = 1'b0;
       if (pins.command_valid && ready_before) begin
         logic [31:0] word = command_queue.pop_front();
+        bit polarity_before = polarity_writes.size() != 0 ? polarity_writes[$].value : model.pin_polarity;
+        bit idle_before = expected_replies.size() == 0;
         if (trace) note($sformatf("command %h taken", word));
         if (either_arms > 0 && word[31:28] == OP_ARM) begin
           either_arms--;
           expected_replies.push_back(EITHER_ARM_REPLY);
+        end else if (either_writes > 0 && word[31:16] == {OP_WRITE, 12'h002}) begin
+          either_writes--;
+          expected_replies.push_back({EITHER_WRITE_TAG, 28'd0, word[15:0]});
+          if (word[14] != polarity_before) polarity_writes.push_back('{word[14], last_host_rise, 1'b0, 1'b1, 0});
         end else if (unstopped != null && word == READ_STATUS) begin
           expected_replies.push_back(EITHER_STATUS_REPLY);
         end else if (surveying && word[31:28] == OP_READOUT) begin
@@ -576,6 +653,9 @@
             stop_taken_cycle = capture_cycle_at_host_rise;
           end
           model.command(word, expected_replies);
+          if (model.trigger_polarity() != polarity_before)
+            polarity_writes.push_back('{model.trigger_polarity(), last_host_rise, idle_before, 1'b0,
+                                        words_received + expected_replies.size()});
         end
         commands_taken++;
       end
@@ -594,6 +674,10 @@
         if (host_cycle > 3 && (pins.command_ready !== 1'b0 || pins.readout_valid !== 1'b0))
           fail($sformatf("command_ready %b readout_valid %b during a reset", pins.command_ready, pins.readout_valid));
         expected_replies.delete();
+        if (polarity_writes.size() != 0) begin
+          fail("reset with a polarity write in flight, whose outcome the bench cannot judge");
+          polarity_writes.delete();
+        end
         line_words_left = 0;
         ready_before = 1'b0;
         valid_before = 1'b0;
@@ -603,6 +687,17 @@
           fail("command_ready or readout_valid unknown");
         if (handshakes_due) take_handshakes();
 
+        // Check that the ack of a polarity write appears only once trigger_out has its new level
+        if (valid_now === 1'b1 && polarity_writes.size() != 0) begin
+          if (polarity_writes[0].either ? expected_replies.size() != 0 && expected_replies[0][63:44] === EITHER_WRITE_TAG &&
+                                          data_now === {KIND_ACK, OP_WRITE, 12'h002, 44'd0}
+                                        : polarity_writes[0].ack_word == words_received + 1) begin
+            fail($sformatf("ack of the polarity write on readout_data while trigger_out still shows polarity %b",
+                           model.pin_polarity));
+            void'(polarity_writes.pop_front());
+          end
+        end
+
         // Check that an offered word waits unchanged
         if (valid_before && !pins.readout_ready && (valid_now !== 1'b1 || data_now !== data_before))
           fail($sformatf("readout word %h withdrawn or changed to %h before it was taken", data_before, data_now));
@@ -847,11 +942,23 @@
     int resets_during_trigger = 0;
 
     function void check_capture_reset();
-      if (capture_cycle > 2 && pins.trigger_out !== 1'b0)
-        fail($sformatf("trigger_out %b under a capture reset", pins.trigger_out));
+      if (capture_cycle > 2 && pins.trigger_out !== model.trigger_level(1'b0))
+        fail($sformatf("trigger_out %b under a capture reset, idle level %b", pins.trigger_out, model.trigger_level(1'b0)));
       if (trigger_at_edge) resets_during_trigger++;
     endfunction
 
+    function void both_resets();
+      model.clear_polarity();
+      if (unstopped != null) unstopped.clear_polarity();
+    endfunction
+
+    // Let trigger_out move only at a rising edge of capture_clk, or under a capture reset
+    function void check_trigger_change(realtime changed_at);
+      if (capture_cycle > 2 && pins.capture_rst_n === 1'b1 && changed_at != last_capture_rise)
+        fail($sformatf("trigger_out changed to %b at %0.3f ns, between rising edges of capture_clk",
+                       pins.trigger_out, changed_at));
+    endfunction
+
     task host_reset(int cycles = 6);
       host_reset_active = 1'b1;
       host_cycles(cycles + 1);
@@ -977,7 +1084,7 @@
 
     // Workload: a change in every cycle, several triggers, a wrapped ring
 
-    task test_workload();
+    task test_workload(bit active_low = 1'b0);
       longint first_trigger;
       int planted;
       int span;
@@ -987,8 +1094,9 @@
       note("configure a trigger on channels 63:56 = a5");
       set_pattern(0, 64'ha5 << 56, 64'hff << 56);
       set_branch(0, 0, 8'h01, 8'h00, control(0, 0, 1));
-      set_depth(600);
+      set_ring(600, active_low);
       arm();
+      intend(model.trigger_level(1'b0) == active_low, "trigger_out idles at the level of bit 14");
 
       note("drive a change in every cycle, with triggers once the ring has wrapped");
       current_sample = 64'h0123_4567_89ab_cdef;
@@ -1028,10 +1136,15 @@
       span = 0;
       for (int i = 1; i < decoded.size(); i++) span += decoded[i].delta;
       rate = span > 0 ? real'(decoded.size() - 1) / real'(span) : 0.0;
-      $display("FIGURE records_per_cycle %0.4f", rate);
-      $display("FIGURE trigger_latency_min %0d", latency_min);
-      $display("FIGURE trigger_latency_max %0d", latency_max);
-      $display("FIGURE cycles %0d", capture_cycle);
+      if (active_low) begin
+        $display("FIGURE trigger_latency_min_active_low %0d", latency_min);
+        $display("FIGURE trigger_latency_max_active_low %0d", latency_max);
+      end else begin
+        $display("FIGURE records_per_cycle %0.4f", rate);
+        $display("FIGURE trigger_latency_min %0d", latency_min);
+        $display("FIGURE trigger_latency_max %0d", latency_max);
+        $display("FIGURE cycles %0d", capture_cycle);
+      end
       intend(trigger_pulses == 5, "five trigger pulses measured");
     endtask
 
@@ -2165,6 +2278,241 @@
       end
     endtask
 
+    // Trigger polarity: resets, read-back, writes as a capture ends
+
+    function void set_ring(int depth, bit active_low);
+      write_register('h002, {1'b0, active_low, 3'b000, 11'(depth)});
+    endfunction
+
+    function void configure_polarity_trigger();
+      set_pattern(0, 64'h5a5a, 64'hffff);
+      set_branch(0, 0, 8'h01, 8'h00, control(0, 0, 1));
+    endfunction
+
+    function logic [63:0] trigger_sample();
+      return (plain_change() & ~64'hffff) | 64'h5a5a;
+    endfunction
+
+    // Capture one trigger sample and see its pulse at the level that bit 14 selects
+    int pulses_before = 0;
+
+    task pulse_once(bit active_low);
+      pulses_before = trigger_pulses;
+      arm();
+      repeat (10) drive(1'b1, plain_change());
+      drive(1'b1, trigger_sample());
+      repeat (10) drive(1'b1, plain_change());
+      if (model.armed) stop();
+      else wait_capture_end();
+      intend(model.pin_polarity == active_low && trigger_pulses == pulses_before + 1,
+             active_low ? "one low pulse from an idle high level" : "one high pulse from an idle low level");
+      read_status();
+    endtask
+
+    task test_polarity_resets();
+      int resets_before;
+
+      note("bit 14 set, so trigger_out idles high and pulses low");
+      configure_polarity_trigger();
+      set_ring(2047, 1'b1);
+      read_register('h002);
+      pulse_once(1'b1);
+
+      note("capture reset alone two cycles after a trigger sample, then a read of 0x002 at once");
+      arm();
+      current_sample = 64'h0;
+      repeat (50) drive(1'b1, plain_change());
+      drive(1'b1, trigger_sample());
+      drive(1'b1, plain_change());
+      capture_reset();
+      read_register('h002);
+      wait_replies();
+      intend(model.registers['h002] == 16'h4000 && model.pin_polarity, "bit 14 kept and the depth cleared");
+      configure_polarity_trigger();
+      pulse_once(1'b1);
+
+      note("capture reset alone while trigger_out is low in a pulse");
+      set_ring(2047, 1'b1);
+      arm();
+      repeat (20) drive(1'b1, plain_change());
+      drive(1'b1, trigger_sample());
+      resets_before = resets_during_trigger;
+      capture_cycles(4);
+      capture_reset();
+      intend(resets_during_trigger == resets_before + 1, "capture reset asserted while trigger_out is low");
+      read_register('h002);
+      wait_replies();
+      configure_polarity_trigger();
+      pulse_once(1'b1);
+
+      note("host reset alone in mid-capture, with pulses before, during and after it, then a read of 0x002 at once");
+      set_ring(2047, 1'b1);
+      arm();
+      pulses_before = trigger_pulses;
+      fork
+        begin
+          repeat (50) drive(1'b1, plain_change());
+          repeat (10) begin
+            drive(1'b1, trigger_sample());
+            repeat (2) drive(1'b1, plain_change());
+          end
+          repeat (50) drive(1'b1, plain_change());
+        end
+        begin
+          capture_cycles(56);
+          host_reset();
+          read_register('h002);
+        end
+      join
+      wait_replies();
+      intend(model.armed && model.registers['h002] == 16'h47ff && trigger_pulses == pulses_before + 10,
+             "capture, bit 14 and ten pulses kept across the host reset");
+      stop();
+      read_status();
+      readout();
+      intend(received_lines.size() > 20, "capture kept across the host reset");
+
+      note("both resets together two cycles after a trigger sample, then a read of 0x002 at once");
+      arm();
+      repeat (30) drive(1'b1, plain_change());
+      drive(1'b1, trigger_sample());
+      drive(1'b1, plain_change());
+      fork
+        capture_reset();
+        host_reset();
+      join
+      read_register('h002);
+      wait_replies();
+      intend(model.registers['h002] == 16'h0000 && !model.pin_polarity, "bit 14 cleared by both resets");
+      configure_polarity_trigger();
+      pulse_once(1'b0);
+
+      note("host reset, then a capture reset while it is still asserted");
+      set_ring(2047, 1'b1);
+      wait_replies();
+      fork
+        host_reset(14);
+        begin
+          host_cycles(4);
+          capture_reset();
+        end
+      join
+      read_register('h002);
+      wait_replies();
+      intend(model.registers['h002] == 16'h0000 && !model.pin_polarity, "bit 14 cleared by overlapping resets");
+
+      note("capture reset, then a host reset while it is still asserted");
+      set_ring(2047, 1'b1);
+      wait_replies();
+      fork
+        capture_reset(16);
+        begin
+          capture_cycles(4);
+          host_reset();
+        end
+      join
+      read_register('h002);
+      wait_replies();
+      intend(model.registers['h002] == 16'h0000 && !model.pin_polarity, "bit 14 cleared by overlapping resets");
+
+      // Leave at least four capture cycles between the release of one reset and the assertion of the other
+      note("capture reset, then a host reset four capture cycles after its release");
+      set_ring(2047, 1'b1);
+      wait_replies();
+      capture_reset();
+      capture_cycles(4);
+      host_reset();
+      read_register('h002);
+      wait_replies();
+      intend(model.registers['h002] == 16'h4000 && model.pin_polarity, "bit 14 kept through resets in turn");
+
+      note("host reset, then a capture reset four capture cycles after its release");
+      host_reset();
+      while (pins.host_rst_n !== 1'b1) next_host();
+      capture_cycles(4);
+      capture_reset();
+      read_register('h002);
+      wait_replies();
+      intend(model.registers['h002] == 16'h4000 && model.pin_polarity, "bit 14 kept through resets in turn");
+      configure_polarity_trigger();
+      pulse_once(1'b1);
+    endtask
+
+    int moves_before = 0;
+    int refusals = 0;
+
+    task test_polarity_write();
+      logic [15:0] values[$] = '{16'h4000, 16'hffff, 16'h0000, 16'h47ff, 16'hb800, 16'h4001, 16'h7c00, 16'h8000,
+                                 16'h4555, 16'h02aa, 16'hc7ff, 16'h3fff};
+
+      note("revision register");
+      read_register('h000);
+      wait_replies();
+
+      note("read back bit 14 beside the depth and the bits that read as zero, one write at a time");
+      moves_before = polarity_moves;
+      foreach (values[i]) begin
+        write_register('h002, values[i]);
+        read_register('h002);
+        wait_replies();
+      end
+      intend(polarity_moves == moves_before + 10, "ten timed changes of the level");
+      note($sformatf("timed polarity writes reach trigger_out %0.2f to %0.2f capture cycles after the word",
+                     polarity_cycles_min, polarity_cycles_max));
+
+      note("writes of 0x002 back to back, each changing bit 14");
+      moves_before = polarity_moves;
+      for (int i = 0; i < 8; i++) set_ring(i * 100, i[0] ? 1'b0 : 1'b1);
+      read_register('h002);
+      wait_replies();
+      intend(polarity_moves == moves_before + 8, "eight changes of the level");
+
+      // Offer the writes from before the trigger sample, at a phase that moves by a cycle in each attempt,
+      // so that the first write carried out is decoded as soon as the engine is idle
+      note("write of bit 14 as soon as one is accepted after a capture of depth 0, with its pulse in flight");
+      configure_polarity_trigger();
+      for (int attempt = 0; attempt < 16; attempt++) begin
+        bit target = !model.pin_polarity;
+        set_ring(0, !target);
+        arm();
+        repeat (6) drive(1'b1, plain_change());
+        writes_acked = 0;
+        writes_refused = 0;
+        pulses_before = trigger_pulses;
+        either_writes = 24;
+        repeat (24) set_ring(0, target);
+        capture_cycles(attempt);
+        drive(1'b1, trigger_sample());
+        idle_valid = 1'b0;
+        while (command_queue.size() != 0 || expected_replies.size() != 0) next_capture();
+        either_writes = 0;
+        capture_cycles(8);
+        note($sformatf("polarity %b written after %0d refused", target, writes_refused));
+        intend(writes_refused != 0 && writes_acked != 0 && model.pin_polarity == target, "write refused, then carried out");
+        intend(trigger_pulses == pulses_before + 1, "pulse of the last trigger whole");
+        refusals += writes_refused;
+        read_register('h002);
+        readout();
+      end
+      note($sformatf("%0d writes refused in all; trigger_out moved %0d to %0d capture cycles after the last pulse",
+                     refusals, pulse_gap_min, pulse_gap_max));
+
+      note("writes while armed are refused with error 3 and leave trigger_out alone");
+      set_ring(2047, 1'b0);
+      pulses_before = trigger_pulses;
+      arm();
+      write_register('h002, 16'h4000);
+      write_register('h002, 16'h47ff);
+      read_register('h002);
+      repeat (10) drive(1'b1, plain_change());
+      drive(1'b1, trigger_sample());
+      repeat (10) drive(1'b1, plain_change());
+      wait_replies();
+      intend(model.armed && !model.pin_polarity, "writes refused while armed");
+      stop();
+      intend(trigger_pulses == pulses_before + 1, "one high pulse");
+    endtask
+
     // Random programs and stimulus against the model
 
     function void random_configuration();
@@ -2425,6 +2773,9 @@
 `ifdef CAPTURE_ENGINE_DEEP
         "deep": test_deep();
 `endif
+        "polarity_resets": test_polarity_resets();
+        "polarity_write": test_polarity_write();
+        "polarity_workload": test_workload(1'b1);
         default: fail({"unknown test ", test_name});
       endcase
       wait_replies();
@@ -2562,6 +2913,19 @@
     end
   end
 
+  // Clear the trigger polarity in the model as soon as both resets are low
+  always @(negedge pins.capture_rst_n or negedge pins.host_rst_n) begin
+    if (bench != null && !pins.capture_rst_n && !pins.host_rst_n) bench.both_resets();
+  end
+
+  // Judge each move of trigger_out 10 ps later, once the bench has noted the rising edge of that time step
+  always @(pins.trigger_out) begin
+    realtime changed_at;
+    changed_at = $realtime;
+    #0.01;
+    if (bench != null) bench.check_trigger_change(changed_at);
+  end
+
   // Assert both resets with an edge, so that the design resets before the first clock
   initial begin
     #0.5;
--- a/tb/command_order_tb.sv
+++ b/tb/command_order_tb.sv
@@ -264,6 +264,9 @@
   endfunction
 
   function void write_register(int address, logic [15:0] data);
+    // Polarity revision: bit 14 of 0x002 stays zero, so trigger_out keeps the base level in these
+    // runs; the polarity runs of the sign-off bench change it
+    if (address == 'h002) data[14] = 1'b0;
     send({OP_WRITE, 12'(address), data});
   endfunction
 
