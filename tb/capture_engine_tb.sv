// Capture engine testbench

`timescale 1ns/1ps

interface capture_pins;
  logic capture_clk = 1'b0;
  logic capture_rst_n = 1'b1;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic [63:0] sample_data = '0;
  logic command_valid = 1'b0;
  logic [31:0] command_data = '0;
  logic command_ready;
  logic readout_valid;
  logic [63:0] readout_data;
  logic readout_ready = 1'b0;
  logic trigger_out;
  logic [7:0] scan_out;
endinterface

package capture_bench_pkg;

  import capture_model_pkg::*;

  localparam logic [15:0] NEVER = 16'h0000;
  localparam logic [15:0] ALWAYS = 16'h0001;

  class capture_bench;

    capture_model model;
    virtual capture_pins pins;

    string test_name;
    bit trace;
    int unsigned seed;
    real capture_period;
    int errors = 0;

    // Run control

    function string now();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    task finish_run();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
      $finish;
    endtask

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s at %s: %s", test_name, now(), message);
      if (errors >= 20) begin
        $display("BENCH FAIL stopping after %0d mismatches", errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%s] %s: %s", test_name, now(), message);
    endfunction

    // Check the model against what a test intends, to catch a test that misses its case
    function void intend(bit condition, string message);
      if (!condition) fail({"test did not reach its case: ", message});
    endfunction

    // Pseudo-random numbers, the same in every simulator
    logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

    function logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int unsigned random_below(int unsigned limit);
      return int'(random64() % 64'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return random_below(100) < percent;
    endfunction

    // Capture side: step the model, check trigger_out, choose the next sample

    typedef struct packed {
      logic valid;
      logic [63:0] data;
    } sample_t;

    sample_t sample_queue[$];
    bit idle_valid = 1'b0;
    int idle_mode = 0;        // 0 hold the bus, 1 zero it, 2 fill it with noise
    int quiet_after_end = 0;
    bit quiet_at_end = 1'b1;
    logic [4:0] trigger_history = '0;
    longint capture_cycle = 0;
    longint trigger_sample_cycles[$];
    int latency_min = 1000;
    int latency_max = -1;
    int trigger_pulses = 0;
    bit trigger_at_edge = 1'b0;

    // Values for the design's inputs, which the testbench module applies on the falling edges
    bit capture_reset_active = 1'b1;
    bit host_reset_active = 1'b1;
    bit drive_valid = 1'b0;
    logic [63:0] drive_data = '0;
    bit drive_command_valid = 1'b0;
    logic [31:0] drive_command_data = '0;
    bit drive_readout_ready = 1'b0;

    function void capture_edge();
      bit expected = 1'b0;
      capture_cycle++;
      trigger_at_edge = pins.trigger_out === 1'b1;

      // Step the model with the sample of the last rising edge
      if (!pins.capture_rst_n) begin
        model.capture_reset();
        trigger_history = '0;
        trigger_sample_cycles.delete();
        quiet_after_end = 0;
      end else begin
        bit was_armed = model.armed;
        expected = model.step(pins.sample_valid, pins.sample_data);
        if (trace && pins.sample_valid && model.armed)
          note($sformatf("sample %h level %0d counts %0d %0d %0d %0d trigger %b", pins.sample_data, model.level,
                         model.count[0], model.count[1], model.count[2], model.count[3], expected));
        if (expected) trigger_sample_cycles.push_back(capture_cycle);

        // Keep the bus invalid while the design drains after the post-trigger count, because the
        // specification fixes the end of capture by lines written and not by the cycle
        if (was_armed && !model.armed && quiet_at_end) quiet_after_end = 8;
      end
      trigger_history = {trigger_history[3:0], expected};

      // Check trigger_out in every cycle
      if (capture_cycle > 2) begin
        if (pins.trigger_out !== trigger_history[4])
          fail($sformatf("trigger_out expected %b seen %b", trigger_history[4], pins.trigger_out));
        if (pins.trigger_out === 1'b1 && trigger_sample_cycles.size() != 0) begin
          int latency = int'(capture_cycle - trigger_sample_cycles.pop_front());
          trigger_pulses++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end

      // Drive the sample for the next rising edge
      if (quiet_after_end > 0) begin
        quiet_after_end--;
        drive_valid = 1'b0;
      end else if (sample_queue.size() != 0) begin
        sample_t next = sample_queue.pop_front();
        drive_valid = next.valid;
        drive_data = next.data;
      end else begin
        drive_valid = idle_valid;
        if (idle_mode == 1) drive_data = '0;
        else if (idle_mode == 2) drive_data = random64();
      end
    endfunction

    // Host side: take commands, check every readout word, choose the stream inputs

    logic [31:0] command_queue[$];
    logic [63:0] expected_replies[$];
    int readout_policy = 0;   // 0 always ready, 1 ready at random, 2 never ready
    bit ready_before = 1'b0;
    bit valid_before = 1'b0;
    logic [63:0] data_before = '0;
    longint host_cycle = 0;
    int commands_taken = 0;
    int words_received = 0;
    longint first_word_cycle = 0;
    longint last_word_cycle = 0;
    int offers_refused = 0;
    int line_words_left = 0;
    logic [255:0] line_buffer = '0;
    logic [255:0] received_lines[$];

    // ARM words sent while a capture may be ending, answered by an ack or by error 3
    localparam logic [63:0] EITHER_ARM_REPLY = {4'hf, OP_ARM, 56'd0};
    int either_arms = 0;
    int arms_acked = 0;
    int arms_refused = 0;

    function void receive(logic [63:0] word);
      words_received++;
      if (words_received == 1) first_word_cycle = host_cycle;
      last_word_cycle = host_cycle;
      if (expected_replies.size() == 0) begin
        fail($sformatf("readout word %h seen where none was expected", word));
      end else begin
        logic [63:0] expected = expected_replies.pop_front();
        if (expected === EITHER_ARM_REPLY) begin
          // Arm the model only when the ack arrives, which is late, so the test must record nothing in the new capture
          if (word === {KIND_ACK, OP_ARM, 56'd0}) begin
            if (model.armed) fail("ARM acknowledged while the model is still armed");
            model.arm();
            arms_acked++;
          end else if (word === {KIND_ERROR, OP_ARM, 24'd0, 32'd3}) begin
            if (arms_acked == 0) arms_refused++;
          end else begin
            fail($sformatf("readout word %0d expected an ack or error 3 of ARM, seen %h", words_received, word));
          end
        end else if (word !== expected) begin
          fail($sformatf("readout word %0d expected %h seen %h", words_received, expected, word));
        end
      end

      // Collect line packets for decoding
      if (line_words_left > 0) begin
        line_buffer[64 * (4 - line_words_left) +: 64] = word;
        line_words_left--;
        if (line_words_left == 0) received_lines.push_back(line_buffer);
      end else if (word[63:60] == KIND_LINE) begin
        line_words_left = 4;
      end
    endfunction

    function void host_edge();
      bit ready_now = pins.command_ready;
      bit valid_now = pins.readout_valid;
      logic [63:0] data_now = pins.readout_data;
      host_cycle++;

      if (!pins.host_rst_n || !pins.capture_rst_n) begin
        // Check the streams during a reset, and drop what was under way
        if (host_cycle > 3 && (pins.command_ready !== 1'b0 || pins.readout_valid !== 1'b0))
          fail($sformatf("command_ready %b readout_valid %b during a reset", pins.command_ready, pins.readout_valid));
        expected_replies.delete();
        line_words_left = 0;
        ready_before = 1'b0;
        valid_before = 1'b0;
      end else begin
        if (pins.command_ready === 1'bx || pins.readout_valid === 1'bx)
          fail("command_ready or readout_valid unknown");

        // Account for the handshakes of the last rising edge
        if (pins.command_valid && ready_before) begin
          logic [31:0] word = command_queue.pop_front();
          if (trace) note($sformatf("command %h taken", word));
          if (either_arms > 0 && word[31:28] == OP_ARM) begin
            either_arms--;
            expected_replies.push_back(EITHER_ARM_REPLY);
          end else begin
            model.command(word, expected_replies);
          end
          commands_taken++;
        end
        if (pins.command_valid && !ready_before) offers_refused++;
        if (valid_before && pins.readout_ready) receive(data_before);

        // Check that an offered word waits unchanged
        if (valid_before && !pins.readout_ready && (valid_now !== 1'b1 || data_now !== data_before))
          fail($sformatf("readout word %h withdrawn or changed to %h before it was taken", data_before, data_now));
        ready_before = ready_now;
        valid_before = valid_now;
        data_before = data_now;
      end
      if (host_cycle > 3 && pins.scan_out !== 8'd0) fail($sformatf("scan_out %h in functional mode", pins.scan_out));

      // Drive the streams for the next rising edge
      drive_command_valid = command_queue.size() != 0;
      drive_command_data = drive_command_valid ? command_queue[0] : 32'd0;
      case (readout_policy)
        0: drive_readout_ready = 1'b1;
        1: drive_readout_ready = chance(70);
        default: drive_readout_ready = 1'b0;
      endcase
    endfunction

    // Resume just after the bench has stepped on a falling edge. An event from the edge would be
    // simpler, but Verilator lets a wait on an event that fired in an earlier time step pass at once.
    task next_capture();
      @(negedge pins.capture_clk);
      #0.1;
    endtask

    task next_host();
      @(negedge pins.host_clk);
      #0.1;
    endtask

    task capture_cycles(int count);
      repeat (count) next_capture();
    endtask

    task host_cycles(int count);
      repeat (count) next_host();
    endtask

    task wait_samples();
      while (sample_queue.size() != 0 || quiet_after_end != 0) next_capture();
    endtask

    task wait_replies(int limit = 100000);
      int waited = 0;
      while (command_queue.size() != 0 || expected_replies.size() != 0) begin
        next_host();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d commands unsent and %0d readout words missing after %0d host cycles",
                         command_queue.size(), expected_replies.size(), limit));
          finish_run();
        end
      end
    endtask

    task wait_taken();
      int waited = 0;
      while (command_queue.size() != 0) begin
        next_host();
        waited++;
        if (waited > 20000) begin
          fail("command not taken");
          finish_run();
        end
      end
    endtask

    task wait_capture_end(int limit = 200000);
      int waited = 0;
      while (model.armed) begin
        next_capture();
        waited++;
        if (waited > limit) begin
          fail("capture did not end in the model");
          finish_run();
        end
      end
      capture_cycles(40);
    endtask

    // Commands

    function void send(logic [31:0] word);
      command_queue.push_back(word);
    endfunction

    function void send_command(logic [3:0] opcode);
      send({opcode, 28'd0});
    endfunction

    function void write_register(int address, int data);
      send({OP_WRITE, 12'(address), 16'(data)});
    endfunction

    function void read_register(int address);
      send({OP_READ, 12'(address), 16'd0});
    endfunction

    // Hold the bus invalid around ARM, which takes effect 4 to 12 cycles after it is taken
    task arm();
      wait_replies();
      idle_valid = 1'b0;
      wait_samples();
      capture_cycles(2);
      send_command(OP_ARM);
      wait_taken();
      capture_cycles(16);
      wait_replies();
      intend(model.armed, "armed");
    endtask

    // Hold the bus invalid around STOP, whose capture cycle is not fixed
    task stop();
      idle_valid = 1'b0;
      wait_samples();
      capture_cycles(2);
      send_command(OP_STOP);
      wait_replies();
    endtask

    task readout();
      wait_replies();
      received_lines.delete();
      words_received = 0;
      send_command(OP_READOUT);
      wait_replies();
      note($sformatf("readout of %0d lines, %0d words in %0d host cycles", received_lines.size(), words_received,
                     last_word_cycle - first_word_cycle + 1));
      // Hold readouts of 100 lines or more to one word per host cycle. The rate is specified but the
      // spacing of a short packet is not, so a short readout is not timed.
      if (readout_policy == 0 && received_lines.size() >= 100 && last_word_cycle - first_word_cycle + 1 != words_received)
        fail("readout did not send one word in every host cycle while ready");
    endtask

    task read_status();
      read_register('h001);
      wait_replies();
    endtask

    // Let the counters run on valid samples, then hold them still for the reads
    task count_samples(int cycles);
      idle_valid = 1'b1;
      capture_cycles(cycles);
      idle_valid = 1'b0;
      capture_cycles(4);
    endtask

    task read_counts();
      for (int c = 0; c < 4; c++) begin
        read_register('h282 + 4 * c);
        read_register('h283 + 4 * c);
      end
      wait_replies();
    endtask

    // Configuration

    function logic [15:0] control(bit all, int next = 0, bit trigger = 0, logic [7:0] actions = 8'd0);
      return {actions, 3'd0, trigger, 3'(next), all};
    endfunction

    function void set_pattern(int k, logic [63:0] value, logic [63:0] care, logic [63:0] edges = '0);
      for (int i = 0; i < 4; i++) begin
        write_register('h100 + 16 * k + i, value[16*i +: 16]);
        write_register('h104 + 16 * k + i, care[16*i +: 16]);
        write_register('h108 + 16 * k + i, edges[16*i +: 16]);
      end
    endfunction

    function void set_range(int r, int group, int low, int high);
      write_register('h200 + 4 * r, group);
      write_register('h201 + 4 * r, low);
      write_register('h202 + 4 * r, high);
    endfunction

    function void set_limit(int c, logic [31:0] limit);
      write_register('h280 + 4 * c, limit[15:0]);
      write_register('h281 + 4 * c, limit[31:16]);
    endfunction

    function void set_branch(int level, int branch, logic [7:0] patterns, logic [7:0] others, logic [15:0] branch_control);
      write_register('h300 + 16 * level + 3 * branch, patterns);
      write_register('h301 + 16 * level + 3 * branch, others);
      write_register('h302 + 16 * level + 3 * branch, branch_control);
    endfunction

    function void set_store(int level, logic [7:0] patterns, logic [7:0] others, logic [15:0] store_control);
      write_register('h306 + 16 * level, patterns);
      write_register('h307 + 16 * level, others);
      write_register('h308 + 16 * level, store_control);
    endfunction

    function void set_depth(int depth);
      write_register('h002, depth);
    endfunction

    // Samples

    logic [63:0] current_sample = '0;

    function void push_sample(bit valid, logic [63:0] data);
      sample_queue.push_back({valid, data});
      if (valid) current_sample = data;
    endfunction

    function logic [63:0] changed(logic [63:0] sample);
      logic [63:0] result = sample;
      logic [3:0] groups = 4'(1 + random_below(15));
      for (int g = 0; g < 4; g++)
        if (groups[g]) result[16*g +: 16] = sample[16*g +: 16] ^ 16'(1 + random_below(65535));
      return result;
    endfunction

    // Push one sample and wait for the falling edge that puts it on the bus
    task drive(bit valid, logic [63:0] data);
      push_sample(valid, data);
      next_capture();
    endtask

    task drive_changes(int count);
      repeat (count) drive(1'b1, changed(current_sample));
    endtask

    // Resets

    task capture_reset(int cycles = 6);
      idle_valid = 1'b0;
      capture_reset_active = 1'b1;
      capture_cycles(cycles + 1);
      capture_reset_active = 1'b0;
      next_capture();
    endtask

    // Check trigger_out just after a capture reset is asserted, before a clock edge could clear it
    int resets_during_trigger = 0;

    function void check_capture_reset();
      if (capture_cycle > 2 && pins.trigger_out !== 1'b0)
        fail($sformatf("trigger_out %b under a capture reset", pins.trigger_out));
      if (trigger_at_edge) resets_during_trigger++;
    endfunction

    task host_reset(int cycles = 6);
      host_reset_active = 1'b1;
      host_cycles(cycles + 1);
      host_reset_active = 1'b0;
    endtask

    // Give the reset synchronizers time before the bus carries samples again
    task reset_engine();
      wait_replies();
      capture_reset();
      capture_cycles(10);
      current_sample = '0;
    endtask

    // Readout decoding

    typedef struct {
      logic [3:0] kind;
      logic [3:0] groups;
      int delta;
      logic [63:0] sample;
    } record_t;

    record_t decoded[$];

    function void decode_readout();
      logic [63:0] sample = '0;
      decoded.delete();
      foreach (received_lines[i]) begin
        int h = 0;
        while (h < 16) begin
          logic [15:0] low = received_lines[i][16*h +: 16];
          logic [31:0] header;
          record_t record;
          if (low == 16'd0) break;
          if (h == 15) begin
            fail($sformatf("line %0d of the readout: header cut at the end of the line", i));
            break;
          end
          header = {received_lines[i][16*(h+1) +: 16], low};
          h += 2;
          if (h + $countones(header[7:4]) > 16) begin
            fail($sformatf("line %0d of the readout: record runs past the end of the line", i));
            break;
          end
          if (h == 2 && header[7:4] != 4'hf)
            fail($sformatf("line %0d of the readout opens with groups %h", i, header[7:4]));
          for (int g = 0; g < 4; g++) begin
            if (header[4 + g]) begin
              sample[16*g +: 16] = received_lines[i][16*h +: 16];
              h++;
            end
          end
          record.kind = header[3:0];
          record.groups = header[7:4];
          record.delta = int'(header[31:8]);
          record.sample = sample;
          decoded.push_back(record);
        end
      end
    endfunction

    // Workload: a change in every cycle, several triggers, a wrapped ring

    task test_workload();
      longint first_trigger;
      int planted;
      int span;
      real rate;
      int plants[$] = '{0, 37, 38, 150, 400};

      note("configure a trigger on channels 63:56 = a5");
      set_pattern(0, 64'ha5 << 56, 64'hff << 56);
      set_branch(0, 0, 8'h01, 8'h00, control(0, 0, 1));
      set_depth(600);
      arm();

      note("drive a change in every cycle, with triggers once the ring has wrapped");
      current_sample = 64'h0123_4567_89ab_cdef;
      first_trigger = -1;
      planted = 0;
      while (model.armed) begin
        logic [63:0] next;
        bit plant = 0;
        if (first_trigger < 0 && model.wrapped && model.write_position > 100) first_trigger = capture_cycle;
        if (first_trigger >= 0 && planted < plants.size() && capture_cycle == first_trigger + plants[planted]) begin
          plant = 1;
          planted++;
        end
        do next = changed(current_sample);
        while (next[63:56] == 8'ha5);
        if (plant) begin
          next[63:56] = 8'ha5;
          if (next == current_sample) next[0] = ~next[0];
        end
        drive(1'b1, next);
      end
      note("post-trigger count reached");
      drive_changes(60);
      wait_capture_end();
      intend(model.captures_ended_by_count == 1, "capture ended by its post-trigger count");
      intend(model.trigger_samples == 5, "five trigger samples");
      read_status();

      note("read the ring back with backpressure");
      readout_policy = 1;
      readout();
      readout_policy = 0;
      intend(received_lines.size() == LINES, "full ring read back");

      // Measure the record rate from the decoded readout
      decode_readout();
      span = 0;
      for (int i = 1; i < decoded.size(); i++) span += decoded[i].delta;
      rate = span > 0 ? real'(decoded.size() - 1) / real'(span) : 0.0;
      $display("FIGURE records_per_cycle %0.4f", rate);
      $display("FIGURE trigger_latency_min %0d", latency_min);
      $display("FIGURE trigger_latency_max %0d", latency_max);
      $display("FIGURE cycles %0d", capture_cycle);
      intend(trigger_pulses == 5, "five trigger pulses measured");
    endtask

    // Sequencer programs

    task test_sequencer();
      logic [63:0] a_sample;
      logic [63:0] b_sample;
      logic [63:0] expected[$];
      longint expected_cycles[$];
      longint previous_cycle;

      note("counters spaced and back to back: count, clear, branch on reached");
      set_depth(2047);
      set_pattern(0, 64'h1, 64'h1, 64'h1);
      set_pattern(1, 64'h2, 64'h2);
      set_limit(0, 3);
      set_limit(1, 2);
      set_limit(2, 32'hffff_ffff);
      set_branch(0, 0, 8'h00, 8'h10, control(1, 1, 0, 8'h06));
      set_branch(0, 1, 8'h03, 8'h00, control(0, 0, 0, 8'h01));
      set_branch(1, 0, 8'h00, 8'h20, control(1, 2, 1));
      set_branch(1, 1, 8'h02, 8'h00, control(0, 0, 0, 8'h01));
      set_branch(2, 0, 8'h01, 8'h00, control(0, 2, 0, 8'h10));
      arm();
      current_sample = 64'h5500_0000_0000_0000;
      for (int i = 0; i < 3; i++) begin
        drive(1'b1, current_sample | 64'h1);
        repeat (5) drive(1'b1, current_sample & ~64'h1);
      end
      drive(1'b1, current_sample | 64'h1_0000);
      drive(1'b1, current_sample | 64'h2);
      repeat (3) drive(1'b1, current_sample | 64'h2);
      drive(1'b1, current_sample & ~64'h2);
      drive(1'b0, current_sample);
      drive(1'b1, current_sample | 64'h4_0000);
      for (int i = 0; i < 6; i++) drive(1'b1, current_sample ^ 64'h1);
      drive_changes(5);
      stop();
      intend(model.triggered && model.level == 2 && model.count[2] != 0, "trigger on counter 1 and counting in level 2");
      read_status();
      read_counts();
      readout();

      note("branch 0 over branch 1, branches within and across levels, ranges");
      reset_engine();
      set_depth(2047);
      set_range(0, 1, 16'h1000, 16'h1fff);
      set_range(1, 2, 16'h0100, 16'h0100);
      set_pattern(2, 64'h00aa, 64'h00ff);
      set_branch(0, 0, 8'h04, 8'h01, control(1, 3, 0, 8'h01));
      set_branch(0, 1, 8'h00, 8'h01, control(0, 0, 0, 8'h04));
      set_branch(3, 0, 8'h00, 8'h02, control(0, 5, 1));
      set_branch(3, 1, 8'h00, 8'h00, control(1, 3, 0, 8'h40));
      set_limit(1, 32'hffff_ffff);
      set_limit(3, 32'hffff_ffff);
      arm();
      current_sample = 64'h0;
      drive(1'b1, 64'h0000_0000_0fff_0000);
      drive(1'b1, 64'h0000_0000_1000_0000);
      drive(1'b1, 64'h0000_0000_1fff_0000);
      drive(1'b1, 64'h0000_0000_2000_0000);
      drive(1'b1, 64'h0000_0000_1800_00ab);
      drive(1'b1, 64'h0000_0000_1800_00aa);
      drive(1'b1, 64'h0000_00ff_0000_0000);
      drive(1'b1, 64'h0000_0101_0000_0000);
      drive(1'b1, 64'h0000_0100_0000_0000);
      drive_changes(4);
      stop();
      intend(model.triggered && model.level == 5 && model.count[1] == 3 && model.count[3] == 2,
             "branch 0 preferred, range trigger in level 3");
      read_status();
      read_counts();
      readout();

      note("store qualifier drops every other change");
      reset_engine();
      set_depth(2047);
      set_pattern(3, 64'h1 << 63, 64'h1 << 63);
      set_store(0, 8'h08, 8'h00, NEVER);
      arm();
      current_sample = 64'h0;
      expected.delete();
      expected_cycles.delete();
      for (int i = 0; i < 60; i++) begin
        logic [63:0] next = changed(current_sample);
        next[63] = i[0];
        if (i % 7 == 3) drive(1'b0, next);
        drive(1'b1, next);
        if (next[63]) begin
          expected.push_back(next);
          expected_cycles.push_back(capture_cycle);
        end
      end
      stop();
      readout();
      decode_readout();
      if (decoded.size() != expected.size()) begin
        fail($sformatf("qualified waveform has %0d records, expected %0d", decoded.size(), expected.size()));
      end else begin
        previous_cycle = expected_cycles[0];
        foreach (decoded[i]) begin
          int delta = i == 0 ? 0 : int'(expected_cycles[i] - previous_cycle);
          if (decoded[i].sample !== expected[i] || decoded[i].delta != delta)
            fail($sformatf("qualified record %0d expected %h after %0d seen %h after %0d",
                           i, expected[i], delta, decoded[i].sample, decoded[i].delta));
          previous_cycle = expected_cycles[i];
        end
      end

      note("trigger on a steady sample");
      reset_engine();
      set_depth(2047);
      set_limit(0, 5);
      set_branch(0, 0, 8'h00, 8'h10, control(1, 1, 1));
      set_branch(0, 1, 8'h00, 8'h00, control(1, 0, 0, 8'h01));
      arm();
      current_sample = 64'h0f0f_0f0f_0f0f_0f0f;
      repeat (9) drive(1'b1, current_sample);
      drive_changes(3);
      stop();
      intend(model.triggered && model.records == 5, "trigger record of an unchanged sample");
      readout();

      note("counter at its limit holds: A A B must not fire, A A A A B must");
      reset_engine();
      set_depth(2047);
      a_sample = 64'h3333_0000_0000_000a;
      b_sample = 64'h3333_0000_0000_000b;
      set_pattern(4, a_sample, 64'hffff);
      set_pattern(5, b_sample, 64'hffff);
      set_limit(0, 3);
      set_branch(0, 0, 8'h20, 8'h10, control(1, 1, 1));
      set_branch(0, 1, 8'h10, 8'h00, control(0, 0, 0, 8'h01));
      arm();
      drive(1'b1, a_sample);
      drive(1'b0, 64'h0);
      drive(1'b1, a_sample);
      drive(1'b1, b_sample);
      stop();
      intend(!model.triggered && model.count[0] == 2, "no trigger below the limit");
      read_counts();
      arm();
      drive(1'b1, a_sample);
      drive(1'b1, a_sample);
      drive(1'b0, b_sample);
      drive(1'b1, a_sample);
      drive(1'b1, a_sample);
      drive(1'b1, b_sample);
      drive(1'b1, a_sample);
      stop();
      intend(model.triggered && model.count[0] == 3, "trigger after the count held at its limit");
      read_counts();
      readout();

      note("walk all eight levels on rising edges of channel 2");
      reset_engine();
      set_depth(2047);
      set_pattern(PATTERNS - 1, 64'h4, 64'h4, 64'h4);
      for (int level = 0; level < 7; level++) begin
        set_branch(level, 0, 8'(1 << (PATTERNS - 1)), 8'h00, control(0, level + 1));
        set_store(level, 8'h00, 8'h00, level[0] ? NEVER : ALWAYS);
      end
      set_branch(7, 0, 8'(1 << (PATTERNS - 1)), 8'h00, control(0, 7, 1));
      arm();
      current_sample = 64'h0;
      for (int i = 0; i < 9; i++) begin
        drive(1'b1, current_sample | 64'h4);
        drive(1'b1, changed(current_sample) & ~64'h4);
      end
      stop();
      intend(model.triggered && model.level == 7 && model.trigger_samples == 2, "every level passed");
      read_status();
      readout();
    endtask

    // Valid gaps with the bus held, zeroed and noisy

    task test_gaps();
      set_pattern(0, 64'h20, 64'h20, 64'h20);
      set_pattern(1, 64'h0, 64'h40, 64'h40);
      set_limit(0, 4);
      set_branch(0, 0, 8'h01, 8'h10, control(1, 1, 1, 8'h02));
      set_branch(0, 1, 8'h01, 8'h00, control(0, 0, 0, 8'h01));
      set_branch(1, 0, 8'h02, 8'h00, control(0, 0, 1));
      set_depth(2047);

      for (int mode = 0; mode < 3; mode++) begin
        note($sformatf("gaps with the bus %s", mode == 0 ? "held" : mode == 1 ? "zeroed" : "noisy"));
        arm();
        current_sample = 64'h0;
        for (int i = 0; i < 1500; i++) begin
          if (chance(35)) begin
            logic [63:0] filler = mode == 0 ? current_sample : mode == 1 ? 64'h0 : random64();
            repeat (1 + random_below(4)) drive(1'b0, filler);
          end
          begin
            logic [63:0] next = current_sample;
            if (chance(50)) next[5] = ~next[5];
            if (chance(30)) next[6] = ~next[6];
            if (chance(20)) next[63:48] = 16'(random_below(65536));
            drive(1'b1, next);
          end
        end
        stop();
        intend(model.trigger_samples > 10, "triggers between gaps");
        read_status();
        read_counts();
        readout();
      end
    endtask

    // Ring: wraps, post-trigger depths, STOP timing, re-arm

    task test_ring();
      int refusals = 0;
      set_pattern(0, 64'h5a << 56, 64'hff << 56);
      set_branch(0, 0, 8'h01, 8'h00, control(0, 1, 1));

      note("wrap after the trigger until the full ring stops the capture");
      set_depth(2047);
      arm();
      current_sample = 64'h0;
      while (model.armed) begin
        logic [63:0] next;
        do next = changed(current_sample);
        while (next[63:56] == 8'h5a);
        if (model.write_position == 100 && !model.triggered) next[63:56] = 8'h5a;
        drive(1'b1, next);
      end
      drive_changes(30);
      wait_capture_end();
      intend(model.captures_ended_by_full_ring == 1 && model.wrapped, "full-ring stop");
      read_status();
      readout_policy = 1;
      readout();
      readout_policy = 0;
      note("repeat the readout");
      readout();

      note("wrap before the trigger with post-trigger depth zero");
      set_depth(0);
      arm();
      while (!model.wrapped || model.write_position < 200) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
      drive(1'b1, (changed(current_sample) & ~(64'hff << 56)) | (64'h5a << 56));
      drive_changes(20);
      wait_capture_end();
      intend(model.captures_ended_by_count == 1, "capture ended right after the trigger record");
      read_status();
      readout();

      note("stop without a trigger on a wrapped ring");
      set_depth(10);
      arm();
      while (!model.wrapped || model.write_position < 300) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
      stop();
      intend(!model.triggered, "no trigger");
      read_status();
      readout();

      for (int gap = 1; gap <= 3; gap++) begin
        note($sformatf("stop %0d cycles after the last change", gap));
        arm();
        repeat (25) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
        idle_valid = 1'b0;
        capture_cycles(gap - 1);
        send_command(OP_STOP);
        wait_replies();
        readout();
      end

      note("re-arm while the channels hold the last stored sample");
      arm();
      drive(1'b1, current_sample);
      drive(1'b1, current_sample);
      drive_changes(3);
      stop();
      readout();
      intend(received_lines.size() != 0 && received_lines[0][7:0] == 8'hf5 && received_lines[0][31:8] == 24'd0,
             "start record with every group and delta zero");

      note("post-trigger depth 1");
      set_depth(1);
      arm();
      repeat (40) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
      drive(1'b1, current_sample | (64'h5a << 56));
      drive_changes(40);
      wait_capture_end();
      readout();

      note("ARM repeated across the end of a capture, with records of discarded samples in flight");
      set_store(0, 8'h00, 8'h00, NEVER);
      set_depth(1);

      // Keep the bus changing past the end of the capture. This is safe here only because level 1
      // has no branch, so the samples that the design still evaluates change no count and fire nothing.
      quiet_at_end = 1'b0;
      for (int attempt = 0; attempt < 12; attempt++) begin
        arm();
        repeat (4 + random_below(8)) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
        drive(1'b1, (changed(current_sample) & ~(64'hff << 56)) | (64'h5a << 56));
        capture_cycles(random_below(6));

        // Offer ARM until one is taken, while every sample keeps changing every group
        arms_acked = 0;
        arms_refused = 0;
        either_arms = 16;
        repeat (16) send_command(OP_ARM);
        while (command_queue.size() != 0 || expected_replies.size() != 0)
          drive(1'b1, ~current_sample & ~(64'hff << 56));
        either_arms = 0;
        intend(arms_acked == 1, "one ARM taken after the capture ended");
        note($sformatf("ARM taken after %0d refused", arms_refused));
        refusals += arms_refused;

        // The new capture stores nothing and never triggers, so its ring must stay empty
        repeat (20) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
        stop();
        readout();
        if (received_lines.size() != 0)
          fail($sformatf("%0d lines of the previous capture after ARM", received_lines.size()));
      end
      quiet_at_end = 1'b1;
      intend(refusals != 0, "ARM refused while the capture was ending");
    endtask

    // Post-trigger counts of 1,535 and 1,534 lines with a change in every cycle

    task test_depth();
      set_pattern(0, 64'h5a << 56, 64'hff << 56);
      set_branch(0, 0, 8'h01, 8'h00, control(0, 1, 1));
      current_sample = 64'h0;
      for (int depth = 1535; depth >= 1534; depth--) begin
        note($sformatf("post-trigger depth %0d", depth));
        set_depth(depth);
        arm();
        repeat (300) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
        drive(1'b1, (changed(current_sample) & ~(64'hff << 56)) | (64'h5a << 56));
        for (int i = 0; i < 20000 && model.armed; i++) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
        drive_changes(50);
        wait_capture_end();
        intend(model.post_index == depth, "post-trigger count reached");
        intend(depth != 1535 || model.write_position == model.trigger_address, "trigger line kept as the oldest line");
        read_status();
        readout();
      end
    endtask

    // Registers, errors, armed refusals, holding register, memory test

    int register_addresses[$];

    task test_registers();
      int absent[$] = '{'h003, 'h0ff, 'h10c, 'h10f, 'h17c, 'h180, 'h1ff, 'h203, 'h20f,
                        'h210, 'h27f, 'h290, 'h309, 'h30f, 'h379, 'h380, 'h400, 'hfff};
      int read_only[$] = '{'h000, 'h001, 'h282, 'h283, 'h28e, 'h28f};

      register_addresses.delete();
      for (int a = 0; a < 4096; a++)
        if (model.access(12'(a)) != ABSENT) register_addresses.push_back(a);
      note($sformatf("read the reset value of %0d registers", register_addresses.size()));
      foreach (register_addresses[i]) read_register(register_addresses[i]);
      wait_replies();

      note("absent addresses and read-only registers");
      foreach (absent[i]) begin
        read_register(absent[i]);
        write_register(absent[i], 16'hffff);
      end
      foreach (read_only[i]) write_register(read_only[i], 16'h5555);
      wait_replies();

      note("write ones everywhere, then an address pattern, and read back");
      foreach (register_addresses[i]) write_register(register_addresses[i], 16'hffff);
      foreach (register_addresses[i]) read_register(register_addresses[i]);
      wait_replies();
      foreach (register_addresses[i]) write_register(register_addresses[i], 16'(register_addresses[i] * 16'h9e37 + 16'h1234));
      foreach (register_addresses[i]) read_register(register_addresses[i]);
      wait_replies();

      note("unknown opcodes");
      send({4'd0, 28'd0});
      for (int opcode = 7; opcode < 16; opcode++) send_command(4'(opcode));
      wait_replies();

      note("commands while armed, and error 2 ahead of error 3");
      reset_engine();
      arm();
      write_register('h002, 16'h0005);
      write_register('h000, 16'h0005);
      write_register('h003, 16'h0005);
      send_command(OP_ARM);
      send_command(OP_READOUT);
      send_command(OP_MEMTEST);
      read_register('h002);
      read_status();
      stop();
      send_command(OP_STOP);
      read_status();
      readout();
      intend(received_lines.size() == 0, "empty ring after an empty capture");

      note("count holding registers across the carry into bit 16");
      set_limit(0, 32'hffff_ffff);
      set_limit(1, 32'h0000_8000);
      set_limit(2, 32'hffff_ffff);
      set_limit(3, 32'hffff_ffff);
      set_branch(0, 0, 8'h00, 8'h00, control(1, 0, 0, 8'h55));
      set_store(0, 8'h00, 8'h00, NEVER);
      arm();

      // Stop just below the carry and latch every high half at zero
      count_samples(32'hfff0);
      intend(model.count[0] > 32'hff00 && model.count[0] < 32'h10000, "count just below 65,536");
      for (int c = 0; c < 4; c++) read_register('h282 + 4 * c);
      wait_replies();

      // Carry into bit 16, then read each limit around the high half, which must still return zero
      count_samples(32'h18);
      intend(model.count[0] > 32'hffff && model.count[2] > 32'hffff, "counts past 16 bits");
      for (int c = 0; c < 4; c++) begin
        read_register('h280 + 4 * c);
        read_register('h283 + 4 * c);
        read_register('h281 + 4 * c);
        read_register('h283 + 4 * c);
      end
      wait_replies();
      read_counts();
      stop();
      intend(model.count[0][31:16] == 16'd1 && model.count[1] == 32'h0000_8000,
             "counts of two halves, one held at its limit");

      note("memory test after a capture");
      set_branch(0, 0, 8'h00, 8'h00, NEVER);
      set_store(0, 8'h00, 8'h00, ALWAYS);
      arm();
      drive_changes(200);
      stop();
      send_command(OP_MEMTEST);
      wait_replies();
      read_status();
      readout();
      intend(received_lines.size() == 0, "empty ring after the memory test");

      note("command FIFO fills while the readout is held");
      readout_policy = 2;
      offers_refused = 0;
      repeat (40) read_register('h000);
      host_cycles(400);
      if (offers_refused == 0) fail("command_ready never fell with the readout held");
      if (command_queue.size() == 0) fail("all 40 commands taken with the readout held");
      note($sformatf("%0d commands waiting with the readout held", 40 - command_queue.size()));
      readout_policy = 0;
      wait_replies();
    endtask

    // Resets in mid-traffic

    task configure_for_resets();
      set_pattern(0, 64'h5a5a, 64'hffff);
      set_pattern(1, 64'h1, 64'h1, 64'h1);
      set_branch(0, 0, 8'h01, 8'h00, control(0, 0, 1));
      set_depth(2047);
    endtask

    function logic [63:0] plain_change();
      logic [63:0] next;
      do next = changed(current_sample);
      while (next[15:0] == 16'h5a5a);
      return next;
    endfunction

    task test_resets();
      int resets_before;
      configure_for_resets();

      note("host reset in mid-capture, then a command in the first host cycle after it");
      arm();
      current_sample = 64'h0;
      fork
        begin
          repeat (150) drive(1'b1, plain_change());
          drive(1'b1, {plain_change() & ~64'hffff} | 64'h5a5a);
          repeat (100) drive(1'b1, plain_change());
        end
        begin
          capture_cycles(60);
          host_reset();
          read_register('h100);
        end
      join
      wait_replies();
      intend(model.triggered && model.armed, "capture and trigger across the host reset");
      stop();
      read_status();
      readout();
      intend(received_lines.size() > 20, "capture kept across the host reset");

      note("host reset in mid-readout");
      begin
        int lines_before = received_lines.size();
        received_lines.delete();
        words_received = 0;
        send_command(OP_READOUT);
        while (words_received < 60) next_host();
        host_reset();
        read_status();
        wait_replies();
        readout();
        intend(received_lines.size() == lines_before, "same lines after the interrupted readout");
      end

      note("host reset in mid-command");
      readout_policy = 2;
      for (int i = 0; i < 4; i++) read_register('h100 + i);
      write_register('h002, 16'd2047);
      host_cycles(200);
      fork
        host_reset();
        begin
          @(negedge pins.host_rst_n);
          command_queue.delete();
        end
      join
      readout_policy = 0;
      read_register('h000);
      wait_replies();
      for (int i = 0; i < 12; i++) read_register('h100 + i);
      read_register('h302);
      wait_replies();

      note("capture reset in mid-capture, two cycles after a trigger sample");
      arm();
      repeat (50) drive(1'b1, plain_change());
      drive(1'b1, {plain_change() & ~64'hffff} | 64'h5a5a);
      drive(1'b1, plain_change());
      capture_reset();
      read_register('h100);
      wait_replies();
      capture_cycles(10);
      read_status();
      read_register('h302);
      readout();
      intend(received_lines.size() == 0 && model.registers['h100] == 16'd0, "capture and configuration lost");

      note("capture reset in the cycle in which trigger_out is high");
      configure_for_resets();
      arm();
      repeat (20) drive(1'b1, plain_change());
      drive(1'b1, {plain_change() & ~64'hffff} | 64'h5a5a);

      // Raise the reset at the falling edge inside the pulse, four edges after the sample is taken
      resets_before = resets_during_trigger;
      capture_cycles(4);
      capture_reset();
      intend(resets_during_trigger == resets_before + 1, "capture reset asserted while trigger_out is high");
      read_status();
      readout();
      intend(received_lines.size() == 0, "ring empty after the capture reset");

      note("capture reset in mid-readout");
      configure_for_resets();
      arm();
      current_sample = 64'h0;
      repeat (400) drive(1'b1, plain_change());
      stop();
      received_lines.delete();
      words_received = 0;
      send_command(OP_READOUT);
      while (words_received < 100) next_host();
      capture_reset();
      read_status();
      wait_replies();
      capture_cycles(10);
      readout();
      intend(received_lines.size() == 0, "ring empty after the capture reset");

      note("capture reset in mid-command, during the memory test");
      configure_for_resets();
      wait_replies();
      send_command(OP_MEMTEST);
      wait_taken();
      capture_cycles(3000);
      capture_reset();
      read_register('h002);
      wait_replies();
      capture_cycles(10);
      readout();
      send_command(OP_MEMTEST);
      wait_replies();

      note("host reset during the memory test");
      arm();
      repeat (100) drive(1'b1, plain_change());
      stop();
      send_command(OP_MEMTEST);
      wait_taken();
      capture_cycles(3000);
      host_reset();
      read_register('h002);
      wait_replies();
      readout();
      intend(received_lines.size() == 0, "ring empty after the interrupted memory test");
      send_command(OP_MEMTEST);
      wait_replies();

      note("first sample after a capture reset is compared with zero");
      configure_for_resets();
      set_branch(0, 0, 8'h02, 8'h00, control(0, 0, 1));
      arm();
      drive(1'b1, 64'h0);
      drive(1'b1, 64'h1);
      stop();
      reset_engine();
      configure_for_resets();
      set_branch(0, 0, 8'h02, 8'h00, control(0, 0, 1));
      arm();
      drive(1'b1, 64'h1);
      drive(1'b1, 64'h3);
      stop();
      intend(model.trigger_samples == 1, "rising edge against the zero after reset");
      readout();
    endtask

    // Delta overflow while the store qualifier hides a change

    task test_overflow();
      logic [63:0] a_sample = 64'h0000_0000_0000_00a0;
      logic [63:0] b_sample = 64'h0000_0000_1234_00b0;
      logic [63:0] c_sample = b_sample | (64'h1 << 63);
      longint started;

      set_pattern(0, a_sample, 64'hffff);
      set_pattern(1, 64'h1 << 63, 64'h1 << 63);
      set_branch(0, 0, 8'h01, 8'h00, control(0, 1, 1));
      set_store(0, 8'h00, 8'h00, NEVER);
      set_branch(1, 0, 8'h02, 8'h00, control(0, 2));
      set_store(1, 8'h00, 8'h00, NEVER);
      set_depth(2047);
      arm();

      note("trigger, then a change hidden by the store qualifier");
      drive(1'b1, a_sample);
      started = capture_cycle;
      drive(1'b1, b_sample);

      note("hold the bus quiet for 16,777,215 cycles");
      idle_valid = 1'b0;
      idle_mode = 0;
      for (int million = 1; million <= 16; million++) begin
        #(1.0e6 * capture_period);
        note($sformatf("%0d cycles quiet", capture_cycle - started));
      end
      while (model.overflow_records == 0) next_capture();
      note($sformatf("overflow record after %0d cycles", capture_cycle - started));

      note("the hidden change must still be recorded once qualified");
      capture_cycles(3);
      drive(1'b1, c_sample);
      drive(1'b1, b_sample);
      drive(1'b1, b_sample);
      drive_changes(4);
      stop();
      intend(model.overflow_records == 1 && model.records == 7, "overflow and later change record");
      readout();
      decode_readout();
      intend(decoded.size() == 7 && decoded[1].kind == 4'b0011 && decoded[1].delta == int'(DELTA_LIMIT),
             "overflow record decoded");
    endtask

    // Random programs and stimulus against the model

    function void random_configuration();
      for (int k = 0; k < PATTERNS; k++) begin
        logic [63:0] care = {44'd0, 4'(random64()), 12'd0, 4'(random64())};
        logic [63:0] edges = chance(30) ? {60'd0, 4'(random64())} : 64'd0;
        set_pattern(k, random64() & care, care, edges);
      end
      for (int r = 0; r < 4; r++) begin
        int low = random_below(16);
        set_range(r, random_below(2), low, low + random_below(8));
      end
      for (int c = 0; c < 4; c++) set_limit(c, random_below(7));
      for (int level = 0; level < 8; level++) begin
        for (int branch = 0; branch < 2; branch++) begin
          logic [7:0] patterns = 8'(1 << random_below(8)) | (chance(30) ? 8'(1 << random_below(8)) : 8'd0);
          logic [7:0] others = chance(40) ? 8'(1 << random_below(8)) : 8'd0;
          int next = chance(50) ? level : random_below(8);
          set_branch(level, branch, patterns, others, control(chance(40), next, chance(20), 8'(random64())));
        end
        if (chance(50))
          set_store(level, 8'(1 << random_below(8)), chance(30) ? 8'(1 << random_below(8)) : 8'd0, 16'(chance(50)));
        else
          set_store(level, 8'h00, 8'h00, ALWAYS);
      end
      case (random_below(6))
        0: set_depth(0);
        1: set_depth(1);
        2: set_depth(3);
        3: set_depth(40);
        default: set_depth(2047);
      endcase
    endfunction

    task test_random();
      for (int capture = 0; capture < 5; capture++) begin
        note($sformatf("random capture %0d", capture));
        if (chance(30)) reset_engine();
        random_configuration();
        readout_policy = random_below(2);
        arm();
        idle_mode = random_below(3);
        for (int i = 0; i < 2500 && (model.armed || i < 100); i++) begin
          logic [63:0] next = current_sample;
          if (chance(25)) begin
            logic [63:0] filler = idle_mode == 0 ? current_sample : idle_mode == 1 ? 64'h0 : random64();
            drive(1'b0, filler);
            continue;
          end
          if (chance(60)) next[15:0] = 16'(random_below(16));
          if (chance(30)) next[19:16] = 4'(random64());
          if (chance(10)) next = changed(next);
          drive(1'b1, next);
        end
        if (model.armed) begin
          stop();
        end else begin
          wait_capture_end();
        end
        note($sformatf("%0d records, %0d trigger samples, level %0d", model.records, model.trigger_samples, model.level));
        read_status();
        read_counts();
        readout();
      end
    endtask


    function new(virtual capture_pins pins, real capture_period);
      this.pins = pins;
      this.capture_period = capture_period;
      model = new();
      test_name = "workload";
      trace = $test$plusargs("trace");
      seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random_state ^= 64'(seed) * 64'hd1b5_4a32_d192_ed03;
      void'(random64());
    endfunction

    task watchdog();
      real limit_ns = test_name == "overflow" ? 160.0e6 : test_name == "registers" ? 3.0e6 : 2.0e6;
      #(limit_ns);
      fail($sformatf("watchdog after %0.0f ns", limit_ns));
      finish_run();
    endtask

    task run();
      note($sformatf("seed %0d, capture period %0.3f ns", seed, capture_period));
      fork
        watchdog();
      join_none

      host_cycles(8);
      capture_reset_active = 1'b0;
      host_reset_active = 1'b0;
      capture_cycles(12);

      case (test_name)
        "workload": test_workload();
        "sequencer": test_sequencer();
        "gaps": test_gaps();
        "ring": test_ring();
        "depth": test_depth();
        "registers": test_registers();
        "resets": test_resets();
        "overflow": test_overflow();
        "random": test_random();
        default: fail({"unknown test ", test_name});
      endcase
      wait_replies();
      capture_cycles(10);
      note($sformatf("%0d capture cycles, %0d commands, %0d trigger pulses", capture_cycle, commands_taken, trigger_pulses));
      finish_run();
    endtask

  endclass

endpackage

module capture_engine_tb;

  import capture_bench_pkg::*;

  capture_pins pins ();
  capture_bench bench;
  real capture_period = 8.695;
  real host_period = 10.0;

  capture_engine dut (
    .capture_clk   (pins.capture_clk),
    .capture_rst_n (pins.capture_rst_n),
    .host_clk      (pins.host_clk),
    .host_rst_n    (pins.host_rst_n),
    .sample_valid  (pins.sample_valid),
    .sample_data   (pins.sample_data),
    .command_valid (pins.command_valid),
    .command_data  (pins.command_data),
    .command_ready (pins.command_ready),
    .readout_valid (pins.readout_valid),
    .readout_data  (pins.readout_data),
    .readout_ready (pins.readout_ready),
    .trigger_out   (pins.trigger_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (pins.scan_out)
  );

  // Clocks at unrelated phases

  initial begin
    real high;
    #1.3;
    high = $floor(capture_period * 500.0) / 1000.0;
    forever begin
      pins.capture_clk = 1'b1;
      #(high);
      pins.capture_clk = 1'b0;
      #(capture_period - high);
    end
  end

  initial begin
    #3.7;
    forever begin
      pins.host_clk = 1'b1;
      #(host_period / 2.0);
      pins.host_clk = 1'b0;
      #(host_period / 2.0);
    end
  end

  // Step the bench between rising edges, where every design output is settled. The inputs are
  // written here and not from the class, because Verilator does not wake logic that depends on a
  // signal written through a virtual interface.
  always @(negedge pins.capture_clk) begin
    if (bench != null) begin
      bench.capture_edge();
      pins.capture_rst_n = !bench.capture_reset_active;
      pins.sample_valid = bench.drive_valid;
      pins.sample_data = bench.drive_data;
    end
  end

  always @(negedge pins.host_clk) begin
    if (bench != null) begin
      bench.host_edge();
      pins.host_rst_n = !bench.host_reset_active;
      pins.command_valid = bench.drive_command_valid;
      pins.command_data = bench.drive_command_data;
      pins.readout_ready = bench.drive_readout_ready;
    end
  end

  // Sample trigger_out 1 ns after a capture reset falls, which is well before the next rising edge
  always @(negedge pins.capture_rst_n) begin
    if (bench != null) begin
      #1.0;
      bench.check_capture_reset();
    end
  end

  // Assert both resets with an edge, so that the design resets before the first clock
  initial begin
    #0.5;
    pins.capture_rst_n = 1'b0;
    pins.host_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", capture_period));
    bench = new(pins, capture_period);
    bench.run();
  end

endmodule
