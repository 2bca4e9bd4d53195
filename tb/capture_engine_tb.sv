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

    // Host reset placed by a test: asserted at a falling edge of capture_clk, or released just after a
    // rising edge of host_clk
    bit host_reset_at_capture = 1'b0;
    bit host_release_at_rise = 1'b0;
    realtime last_capture_rise = 0.0;
    realtime last_host_rise = 0.0;
    longint capture_cycle_at_host_rise = 0;

    // The model as it would be without the last STOP, kept while a host reset may discard that STOP
    capture_model unstopped;
    bit keep_unstopped = 1'b0;
    realtime stop_taken_at = 0.0;
    longint stop_taken_cycle = 0;
    stop_fate_t stop_outcome = STOP_EITHER;

    // Copies of the model without the STOP, each stopped at one rising edge of capture_clk at which the STOP
    // can take effect, with the sample taken at that edge. Edges are counted from the falling edge of
    // capture_clk at which host_rst_n falls, so edge 1 is the first rising edge after the fall.
    capture_model stop_candidates[$];
    longint stop_candidate_cycles[$];
    sample_t stop_candidate_samples[$];
    longint stop_fall_cycle = -1;

    // Whether the STOP can take effect at the last rising edge: from EFFECT_MIN_CYCLES to EFFECT_MAX_CYCLES
    // after its word, and no later than edge 2. The bench has no delays, so the setup window that allows
    // edge 3 never arises. A tolerance of 1 ps keeps an edge that lands on the bound in the window.
    function bit stop_effect_possible();
      realtime after_word = last_capture_rise - stop_taken_at;
      if (stop_fall_cycle >= 0 && capture_cycle > stop_fall_cycle + 2) return 1'b0;
      return after_word > EFFECT_MIN_CYCLES * capture_period - 0.001
             && after_word < EFFECT_MAX_CYCLES * capture_period + 0.001;
    endfunction

    function void open_stop_window();
      stop_candidates.delete();
      stop_candidate_cycles.delete();
      stop_candidate_samples.delete();
      stop_fall_cycle = -1;
    endfunction

    function void mark_stop_fall();
      stop_fall_cycle = capture_cycle;
    endfunction

    // Keep these counts free of any assignment in the test task, because Verilator 5.046 carried a zero
    // assigned at the top of that task past the waits of its loop to the check at its end
    int stops_discarded = 0;
    int stops_carried_out = 0;
    int stops_after_fall = 0;

    // Samples taken after the sample that closes the last line, which the design may still evaluate
    // until it writes that line. Each one is evaluated on a copy of the model that has taken the late
    // samples before it, and trigger_out tells how many the design took, so use this only where every
    // late sample is a trigger sample.
    localparam int LATE_CYCLES = 8;
    bit follow_late = 1'b0;
    bit late_open = 1'b0;
    int late_left = 0;
    capture_model late_models[$];
    logic [4:0] late_history = '0;
    int late_taken = 0;
    bit late_closed = 1'b0;
    int late_taken_min = 1000;
    int late_taken_max = -1;
    int late_settled = 0;

    // Judge a late sample by its pulse: the design takes a first run of late samples and no more
    function void check_late(bit pulse);
      if (pulse && late_closed) fail("trigger_out for a late sample after one that the design left out");
      else if (pulse) late_taken++;
      else late_closed = 1'b1;
    endfunction

    // Go on with the copy that took as many late samples as the design did
    function void settle_late();
      if (late_taken != 0) model = late_models[late_taken - 1];
      if (late_taken < late_taken_min) late_taken_min = late_taken;
      if (late_taken > late_taken_max) late_taken_max = late_taken;
      late_settled = late_taken;
      if (trace) note($sformatf("%0d of %0d late samples evaluated", late_taken, late_models.size()));
      late_models.delete();
      late_taken = 0;
      late_closed = 1'b0;
      late_open = 1'b0;
    endfunction

    // From the first READ that shows the engine idle until the next ARM, no count, level or trigger moves
    bit idle_seen = 1'b0;
    bit idle_moved = 1'b0;
    logic [15:0] idle_status = '0;
    bit idle_count_read = 1'b0;
    logic [15:0] idle_count = '0;

    // Declare late here and not in the block that sets it, because Verilator 5.046 lost the value of a
    // variable declared in that inner block before the shift below read it
    function void capture_edge();
      bit expected = 1'b0;
      bit late = 1'b0;
      capture_cycle++;
      trigger_at_edge = pins.trigger_out === 1'b1;

      // Step the model with the sample of the last rising edge
      if (!pins.capture_rst_n) begin
        model.capture_reset();
        trigger_history = '0;
        trigger_sample_cycles.delete();
        quiet_after_end = 0;
        late_history = '0;
        late_left = 0;
        if (late_open) settle_late();
      end else begin
        bit was_armed = model.armed;

        // Evaluate a late sample on a copy of the model
        if (late_left > 0) begin
          late_left--;
          if (pins.sample_valid) begin
            capture_model last;
            capture_model next;
            bit qualified;
            bit capture_trigger;
            last = late_models.size() != 0 ? late_models[late_models.size() - 1] : model;
            next = new last;
            late = next.take_branch(pins.sample_data, qualified, capture_trigger);
            intend(late, "late sample is a trigger sample");
            late_models.push_back(next);
          end
        end
        late_history = {late_history[3:0], late};

        expected = model.step(pins.sample_valid, pins.sample_data);
        if (unstopped != null) void'(unstopped.step(pins.sample_valid, pins.sample_data));
        if (cut_without != null) void'(cut_without.step(pins.sample_valid, pins.sample_data));
        foreach (late_models[i]) void'(late_models[i].step(pins.sample_valid, pins.sample_data));
        foreach (stop_candidates[i]) void'(stop_candidates[i].step(pins.sample_valid, pins.sample_data));
        if (unstopped != null && stop_effect_possible()) begin
          capture_model stopped;
          stopped = new unstopped;
          stopped.stop();
          stop_candidates.push_back(stopped);
          stop_candidate_cycles.push_back(capture_cycle);
          stop_candidate_samples.push_back({pins.sample_valid, pins.sample_data});
        end
        if (was_armed && !model.armed && follow_late) begin
          late_open = 1'b1;
          late_left = LATE_CYCLES;
        end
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
        if (late_history[4])
          check_late(pins.trigger_out === 1'b1);
        else if (pins.trigger_out !== trigger_history[4])
          fail($sformatf("trigger_out expected %b seen %b", trigger_history[4], pins.trigger_out));
        if (idle_seen && pins.trigger_out === 1'b1 && !idle_moved) begin
          fail("trigger_out after a READ showed the engine idle");
          idle_moved = 1'b1;
        end
        if (pins.trigger_out === 1'b1 && trigger_history[4] && trigger_sample_cycles.size() != 0) begin
          int latency = int'(capture_cycle - trigger_sample_cycles.pop_front());
          trigger_pulses++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
      if (late_open && late_left == 0 && late_history == '0) settle_late();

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

    // Status read after a host reset that may have discarded a STOP
    localparam logic [63:0] EITHER_STATUS_REPLY = {4'hf, OP_READ, 56'd0};
    localparam logic [31:0] READ_STATUS = {OP_READ, 12'h001, 16'd0};

    // READOUT taken unchecked up to its end packet, to find the edge at which a cut-off STOP took effect
    localparam logic [63:0] SURVEYED_REPLY = {4'hc, OP_READOUT, 56'd0};
    bit surveying = 1'b0;

    // READs sent while a capture ends, whose values the model cannot time, checked by watch()
    localparam logic [63:0] WATCHED_REPLY = {4'he, OP_READ, 56'd0};
    bit watching = 1'b0;
    logic [31:0] watched_reads[$];

    function void watch(logic [31:0] command, logic [63:0] word);
      logic [15:0] value = word[15:0];
      if (word !== model.header(KIND_READ, command, {16'd0, value})) begin
        fail($sformatf("reply %h to READ %h", word, command));
        return;
      end
      if (command[27:16] == 12'h001) begin
        if (!idle_seen && !value[0]) begin
          idle_seen = 1'b1;
          idle_moved = 1'b0;
          idle_status = value;
          idle_count_read = 1'b0;
          if (model.armed) fail($sformatf("status %h shows the engine idle while the capture runs", value));
        end else if (idle_seen && value !== idle_status && !idle_moved) begin
          fail($sformatf("status %h after the engine showed idle with status %h", value, idle_status));
          idle_moved = 1'b1;
        end
      end else if (idle_seen) begin
        if (!idle_count_read) begin
          idle_count = value;
          idle_count_read = 1'b1;
        end else if (value !== idle_count && !idle_moved) begin
          fail($sformatf("count %0d after the engine showed idle with count %0d", value, idle_count));
          idle_moved = 1'b1;
        end
      end
    endfunction

    // Commands cut off by a host reset. The model carries a command out when its word is taken, and keeps a
    // copy without it until the first reply after the reset that tells the two apart, the decisive reply.
    // Commands taken until then go to both, and the reply picks the answers of one.
    localparam logic [63:0] DECISIVE_REPLY = {4'hd, 60'd0};
    real host_period = 10.0;
    capture_model cut_without;
    logic [63:0] with_replies[$];
    logic [63:0] without_replies[$];
    logic [31:0] cut_word = '0;
    bit cut_waiting = 1'b0;
    bit cut_offered = 1'b0;
    bit cut_at_rise = 1'b0;
    bit cut_fallen = 1'b0;
    real cut_target = 0.0;
    real cut_window = 0.0;
    real cut_offset = 0.0;
    real cut_delay = 0.0;
    real cut_phase = 0.0;
    int cut_edges_waited = 0;
    int cut_words_before = 0;
    int cut_words_expected = 0;
    int cut_words_seen = 0;
    int cut_outcome = -1;
    bit deciding = 1'b0;
    bit undecided = 1'b0;
    logic [31:0] decisive_word = '0;

    // Time from a rising edge of host_clk to the first rising edge of capture_clk after it
    function real phase_after(realtime rise);
      realtime capture_rise = last_capture_rise;
      while (capture_rise < rise + 0.0005) capture_rise += capture_period;
      return capture_rise - rise;
    endfunction

    // Whether a time lies within 2 ps of an edge that repeats with the given period from time zero
    function bit near_edge(real time_ns, real period);
      real rest = time_ns - period * $floor(time_ns / period);
      return rest < 0.002 || period - rest < 0.002;
    endfunction

    // Queue the word at the first falling edge of host_clk whose next rising edge has the phase asked for,
    // and move the fall off every clock edge by 3 ps so that the fall and an edge never share a time step
    function void offer_cut();
      real phase = phase_after($realtime + host_period / 2.0);
      real distance = phase > cut_target ? phase - cut_target : cut_target - phase;
      real high = $floor(capture_period * 500.0) / 1000.0;
      if (capture_period - distance < distance) distance = capture_period - distance;
      cut_edges_waited++;
      if (distance > cut_window / 2.0) begin
        if (cut_edges_waited > 40) begin
          fail($sformatf("no rising edge of host_clk with a capture edge %0.2f ns after it", cut_target));
          cut_waiting = 1'b0;
        end
        return;
      end
      cut_phase = phase;
      cut_delay = cut_offset;
      if (near_edge(cut_delay - phase, capture_period) || near_edge(cut_delay - phase - high, capture_period)
          || near_edge(cut_delay, host_period / 2.0))
        cut_delay += 0.003;
      cut_waiting = 1'b0;
      cut_offered = 1'b1;
      cut_at_rise = 1'b1;
      command_queue.push_back(cut_word);
    endfunction

    function void cut_taken(logic [31:0] word);
      cut_offered = 1'b0;
      if (word[31:28] != OP_READOUT) cut_without = new model;
      cut_words_before = words_received;
      model.command(word, expected_replies);
      cut_words_expected = expected_replies.size();
    endfunction

    // Called by the module as host_rst_n falls
    function void cut_fall();
      if (handshakes_due) take_handshakes();
      host_reset_active = 1'b1;
      cut_fallen = 1'b1;
      cut_words_seen = words_received - cut_words_before;
    endfunction

    function void decisive_taken(logic [31:0] word);
      deciding = 1'b0;
      undecided = 1'b1;
      with_replies.delete();
      without_replies.delete();
      expected_replies.push_back(DECISIVE_REPLY);
      undecided_taken(word);
    endfunction

    function void undecided_taken(logic [31:0] word);
      model.command(word, with_replies);
      if (cut_without != null) cut_without.command(word, without_replies);
    endfunction

    // Go on with the model that the decisive reply fits, and expect the rest of its answer
    function void decide(logic [63:0] word);
      bit with_fits = with_replies.size() != 0 && word === with_replies[0];
      bit without_fits = without_replies.size() != 0 && word === without_replies[0];
      logic [63:0] rest[$];
      undecided = 1'b0;
      intend(!(with_fits && without_fits), "decisive reply that tells the outcomes apart");
      if (without_fits && !with_fits) begin
        cut_outcome = 0;
        model = cut_without;
        for (int i = 1; i < without_replies.size(); i++) rest.push_back(without_replies[i]);
      end else begin
        if (!with_fits)
          fail($sformatf("reply %h is neither %h of the command carried out nor %h of the command discarded", word,
                         with_replies[0], without_replies.size() != 0 ? without_replies[0] : 64'd0));
        cut_outcome = with_fits ? 1 : -1;
        for (int i = 1; i < with_replies.size(); i++) rest.push_back(with_replies[i]);
      end
      for (int i = rest.size() - 1; i >= 0; i--) expected_replies.push_front(rest[i]);
      cut_without = null;
    endfunction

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
        end else if (expected === EITHER_STATUS_REPLY) begin
          // Go on with the model whose status the design gives
          if (word === model.header(KIND_READ, READ_STATUS, {16'd0, model.status()})) begin
            stop_outcome = STOP_CARRIED_OUT;
          end else if (word === model.header(KIND_READ, READ_STATUS, {16'd0, unstopped.status()})) begin
            model = unstopped;
            stop_outcome = STOP_DISCARDED;
          end else begin
            fail($sformatf("readout word %0d expected the status with or without the STOP, seen %h", words_received, word));
          end
          unstopped = null;
        end else if (expected === SURVEYED_REPLY) begin
          // Wait for the end packet, and check its count of the lines received
          if (line_words_left != 0 || word[63:60] == KIND_LINE) expected_replies.push_front(SURVEYED_REPLY);
          else if (word !== model.header(KIND_END, {OP_READOUT, 28'd0}, 32'(received_lines.size())))
            fail($sformatf("readout word %0d expected a line or the end packet of %0d lines, seen %h", words_received,
                           received_lines.size(), word));
        end else if (expected === WATCHED_REPLY) begin
          watch(watched_reads.pop_front(), word);
        end else if (expected === DECISIVE_REPLY) begin
          decide(word);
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

    // Account for the handshakes of the last rising edge, at the falling edge after it, or earlier when a
    // test lets host_rst_n fall between the two
    bit handshakes_due = 1'b0;

    function void take_handshakes();
      handshakes_due = 1'b0;
      if (pins.command_valid && ready_before) begin
        logic [31:0] word = command_queue.pop_front();
        if (trace) note($sformatf("command %h taken", word));
        if (either_arms > 0 && word[31:28] == OP_ARM) begin
          either_arms--;
          expected_replies.push_back(EITHER_ARM_REPLY);
        end else if (unstopped != null && word == READ_STATUS) begin
          expected_replies.push_back(EITHER_STATUS_REPLY);
        end else if (surveying && word[31:28] == OP_READOUT) begin
          expected_replies.push_back(SURVEYED_REPLY);
        end else if (watching && word[31:28] == OP_READ) begin
          expected_replies.push_back(WATCHED_REPLY);
          watched_reads.push_back(word);
        end else if (cut_offered && word == cut_word) begin
          cut_taken(word);
        end else if (deciding && word == decisive_word) begin
          decisive_taken(word);
        end else if (undecided) begin
          undecided_taken(word);
        end else begin
          if (keep_unstopped && word[31:28] == OP_STOP && model.armed) begin
            unstopped = new model;
            stop_taken_at = last_host_rise;
            stop_taken_cycle = capture_cycle_at_host_rise;
          end
          model.command(word, expected_replies);
        end
        commands_taken++;
      end
      if (pins.command_valid && !ready_before) offers_refused++;
      if (valid_before && pins.readout_ready) receive(data_before);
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
        handshakes_due = 1'b0;
      end else begin
        if (pins.command_ready === 1'bx || pins.readout_valid === 1'bx)
          fail("command_ready or readout_valid unknown");
        if (handshakes_due) take_handshakes();

        // Check that an offered word waits unchanged
        if (valid_before && !pins.readout_ready && (valid_now !== 1'b1 || data_now !== data_before))
          fail($sformatf("readout word %h withdrawn or changed to %h before it was taken", data_before, data_now));
        ready_before = ready_now;
        valid_before = valid_now;
        data_before = data_now;
      end
      if (host_cycle > 3 && pins.scan_out !== 8'd0) fail($sformatf("scan_out %h in functional mode", pins.scan_out));

      // Offer a word that a host reset will cut off at the rising edge that has the phase asked for
      if (cut_waiting && command_queue.size() == 0 && expected_replies.size() == 0 && ready_now === 1'b1
          && pins.host_rst_n && pins.capture_rst_n)
        offer_cut();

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

    // Give bit 11 of the depth in bit 15, where the derivative takes it
    function void set_depth(int depth);
      write_register('h002, {depth[11], 4'd0, depth[10:0]});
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

    // Release at the first rising edge of host_clk that a capture edge follows within 0.2 to 2 ns, so that
    // the capture side leaves its reset well ahead of the host side
    task host_reset_released_at_rise(int cycles = 6);
      host_reset_active = 1'b1;
      host_cycles(cycles + 1);
      host_release_at_rise = 1'b1;
      while (host_reset_active) next_host();
    endtask

    function bit release_host_now();
      realtime gap = last_capture_rise + capture_period - $realtime;
      if (!host_release_at_rise || gap < 0.2 || gap > 2.0) return 1'b0;
      host_release_at_rise = 1'b0;
      host_reset_active = 1'b0;
      return 1'b1;
    endfunction

    // Count rising edges from the later reset release to the rise of command_ready, and check the count
    // against the model, which compares the third capture edge with the third host edge
    realtime third_capture_rise = 0.0;

    task check_ready_rise(string order, bit capture_ahead = 1'b0);
      realtime second_host_rise = 0.0;
      realtime third_host_rise = 0.0;
      int edges = 0;
      int expected;
      bit close;

      // Wait for a reset, then for the release of the later one
      while (pins.host_rst_n === 1'b1 && pins.capture_rst_n === 1'b1) @(pins.host_rst_n or pins.capture_rst_n);
      while (pins.host_rst_n !== 1'b1 || pins.capture_rst_n !== 1'b1) @(pins.host_rst_n or pins.capture_rst_n);
      third_capture_rise = 0.0;
      fork
        begin
          repeat (3) @(posedge pins.capture_clk);
          third_capture_rise = $realtime;
        end
      join_none

      while (edges < 12) begin
        @(posedge pins.host_clk);
        edges++;
        if (edges == 2) second_host_rise = $realtime;
        if (edges == 3) third_host_rise = $realtime;
        #0.05;
        if (pins.command_ready === 1'b1) break;
      end

      // Accept either count where the two edges meet within 50 ps
      while (third_capture_rise == 0.0) @(posedge pins.capture_clk);
      expected = model.ready_edge(third_capture_rise < third_host_rise);
      close = third_capture_rise > third_host_rise - 0.05 && third_capture_rise < third_host_rise + 0.05;
      note($sformatf("%s: command_ready at host edge %0d, third capture edge %0.3f ns after the third host edge",
                     order, edges, third_capture_rise - third_host_rise));
      if (pins.command_ready !== 1'b1)
        fail($sformatf("%s: command_ready still low %0d host edges after the release", order, edges));
      else if (edges != expected && !(close && (edges == 5 || edges == 6)))
        fail($sformatf("%s: command_ready rose at host edge %0d after the release, expected %0d", order, edges, expected));
      if (capture_ahead) intend(third_capture_rise < second_host_rise, "third capture edge ahead of the second host edge");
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
      set_depth(DEPTH_MAX);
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

    // Post-trigger counts of one and two lines less than the ring with a change in every cycle

    task test_depth();
      set_pattern(0, 64'h5a << 56, 64'hff << 56);
      set_branch(0, 0, 8'h01, 8'h00, control(0, 1, 1));
      current_sample = 64'h0;
      for (int depth = LINES - 1; depth >= LINES - 2; depth--) begin
        note($sformatf("post-trigger depth %0d", depth));
        set_depth(depth);
        arm();
        repeat (300) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
        drive(1'b1, (changed(current_sample) & ~(64'hff << 56)) | (64'h5a << 56));
        for (int i = 0; i < 20000 && model.armed; i++) drive(1'b1, changed(current_sample) & ~(64'hff << 56));
        drive_changes(50);
        wait_capture_end();
        intend(model.post_index == depth, "post-trigger count reached");
        intend(depth != LINES - 1 || model.write_position == model.trigger_address, "trigger line kept as the oldest line");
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

    // command_ready after each order of reset releases
    task test_reset_releases();
      wait_replies();

      note("host reset released just after a rising edge of host_clk, with a capture edge close behind");
      fork
        host_reset_released_at_rise();
        check_ready_rise("host_rst_n released at a rising edge", 1'b1);
      join

      for (int i = 0; i < 3; i++) begin
        note("host reset alone, released at a falling edge of host_clk");
        fork
          host_reset();
          check_ready_rise("host_rst_n alone");
        join
        note("capture reset alone");
        fork
          capture_reset();
          check_ready_rise("capture_rst_n alone");
        join
        host_cycles(1 + i);
      end

      note("both resets, host_rst_n released last");
      fork
        capture_reset(6);
        host_reset(12);
        check_ready_rise("host_rst_n released last");
      join

      // Offer a command while command_ready is low, which must wait and then be taken
      note("both resets, capture_rst_n released last, with a command offered during the reset");
      fork
        capture_reset(20);
        host_reset(6);
        begin
          host_cycles(2);
          read_register('h000);
        end
        check_ready_rise("capture_rst_n released last");
      join
      wait_replies();
    endtask

    function string stop_verdict();
      if (stop_outcome == STOP_DISCARDED) return "discarded";
      return "carried out";
    endfunction

    function bit recorded(logic [63:0] sample);
      foreach (decoded[i])
        if (!decoded[i].kind[1] && decoded[i].sample === sample) return 1'b1;
      return 1'b0;
    endfunction

    // Go on with the copy stopped at the last edge of the window whose sample the readout holds, or at the
    // first edge of the window where it holds none. The readout that follows checks that the design left
    // out exactly the samples after that edge.
    task settle_stop();
      int chosen = 0;
      int last = 0;
      wait_replies();
      received_lines.delete();
      words_received = 0;
      surveying = 1'b1;
      send_command(OP_READOUT);
      wait_replies();
      surveying = 1'b0;
      decode_readout();
      if (stop_candidates.size() == 0) begin
        fail("STOP carried out with no capture edge in which it could take effect");
        return;
      end
      for (int i = stop_candidates.size() - 1; i > 0; i--) begin
        if (stop_candidate_samples[i].valid && recorded(stop_candidate_samples[i].data)) begin
          chosen = i;
          break;
        end
      end
      model = stop_candidates[chosen];
      if (stop_candidate_cycles[chosen] > stop_fall_cycle) stops_after_fall++;

      // Name every edge that the readout cannot tell from the chosen one, because no valid sample lies between
      last = chosen;
      while (last + 1 < stop_candidates.size() && !stop_candidate_samples[last + 1].valid) last++;
      note($sformatf("STOP took effect at edge %0d%s from the fall, in a window of edges %0d to %0d",
                     stop_candidate_cycles[chosen] - stop_fall_cycle,
                     last == chosen ? "" : $sformatf(" to %0d", stop_candidate_cycles[last] - stop_fall_cycle),
                     stop_candidate_cycles[0] - stop_fall_cycle,
                     stop_candidate_cycles[stop_candidates.size() - 1] - stop_fall_cycle));
    endtask

    // STOP in flight when host_rst_n falls, at each capture cycle after its word
    task test_stop_in_flight();
      real cycles;
      stop_fate_t fate;

      for (int offset = 0; offset < 13; offset++) begin
        arm();
        repeat (20) drive(1'b1, plain_change());
        idle_valid = 1'b0;
        capture_cycles(2);

        // Keep a model without the STOP for the case in which the reset discards it
        open_stop_window();
        keep_unstopped = 1'b1;
        send_command(OP_STOP);
        wait_taken();
        keep_unstopped = 1'b0;
        while (capture_cycle < stop_taken_cycle + offset) next_capture();

        // Fall at the next falling edge of capture_clk, with a sample taken at the rising edge after it
        push_sample(1'b1, plain_change());
        host_reset_at_capture = 1'b1;
        next_capture();
        mark_stop_fall();
        cycles = ($realtime - 0.1 - stop_taken_at) / capture_period;
        repeat (3) drive(1'b1, plain_change());
        idle_valid = 1'b0;
        host_cycles(7);
        host_reset_active = 1'b0;

        // Read the status to learn whether the STOP was carried out, then check the ring. A STOP carried out
        // can take effect after the fall, so find its edge first.
        read_register('h001);
        wait_replies();
        fate = model.stop_fate(cycles);
        note($sformatf("host reset %0.2f capture cycles after the STOP word: STOP %s", cycles, stop_verdict()));
        if (fate != STOP_EITHER && stop_outcome != fate)
          fail($sformatf("STOP %s by a host reset %0.2f capture cycles after its word", stop_verdict(), cycles));
        if (stop_outcome == STOP_DISCARDED) begin
          stops_discarded++;
          stop();
        end else begin
          stops_carried_out++;
          settle_stop();
        end
        open_stop_window();
        readout();
      end
      intend(stops_discarded != 0 && stops_carried_out != 0, "host reset before and after the STOP took effect");
      note($sformatf("%0d STOPs discarded, %0d carried out, %0d of them in effect after the fall", stops_discarded,
                     stops_carried_out, stops_after_fall));
    endtask

    task test_resets();
      int resets_before;
      test_reset_releases();
      configure_for_resets();

      note("host reset at each capture cycle after a STOP word, with a sample taken just after it falls");
      test_stop_in_flight();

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

    // End of a capture by its post-trigger count while READs and samples go on

    task test_ending();
      int depths[$] = '{3, 6, 9, 12, 15, 18, 21, 24, 27, 30, 33, 36, 39, 40};

      note("every valid sample triggers, counts and toggles between levels 0 and 1");
      set_limit(0, 32'hffff_ffff);
      set_branch(0, 0, 8'h00, 8'h00, control(1, 1, 1, 8'h01));
      set_branch(1, 0, 8'h00, 8'h00, control(1, 0, 1, 8'h01));
      quiet_at_end = 1'b0;
      follow_late = 1'b1;
      current_sample = 64'h0;

      for (int spacing = 1; spacing <= 2; spacing++) begin
        foreach (depths[i]) begin
          int pairs_after_idle = 0;
          int cycles = 0;
          int ends_before = model.captures_ended_by_count;

          set_depth(depths[i]);
          idle_seen = 1'b0;
          arm();

          // Start the READs at a different cycle in each capture, to meet the end at every phase
          capture_cycles(i % 8);
          watching = 1'b1;
          while (!idle_seen || pairs_after_idle < 2 || command_queue.size() != 0 || expected_replies.size() != 0) begin
            if (command_queue.size() < 2 && pairs_after_idle < 2) begin
              read_register('h001);
              read_register('h282);
              if (idle_seen) pairs_after_idle++;
            end
            if (cycles % spacing == 0) drive(1'b1, changed(current_sample));
            else drive(1'b0, current_sample);
            cycles++;
            if (cycles > 4000) begin
              fail("capture did not end");
              finish_run();
            end
          end
          watching = 1'b0;
          idle_valid = 1'b0;
          capture_cycles(LATE_CYCLES + 8);

          intend(model.captures_ended_by_count == ends_before + 1 && !late_open, "capture ended by its count");
          note($sformatf("depth %0d, valid every %0d cycles: idle with level %0d and count %0d after %0d late samples",
                         depths[i], spacing, idle_status[10:8], idle_count, late_settled));
          if (idle_status !== model.status())
            fail($sformatf("status %h at the first idle READ, %h at the end", idle_status, model.status()));
          if (!idle_count_read || idle_count !== model.count[0][15:0])
            fail($sformatf("count %0d after the first idle READ, %0d at the end", idle_count, model.count[0]));
          intend(model.trigger_samples == int'(model.count[0]), "one count for each trigger sample");
          read_status();
          read_register('h282);
          read_register('h283);
          wait_replies();
        end
      end
      note($sformatf("%0d to %0d late samples evaluated", late_taken_min, late_taken_max));
      follow_late = 1'b0;
      quiet_at_end = 1'b1;
    endtask

    // Commands cut off by a host reset at each time after their word is taken

    // Bounds in capture cycles from the rising edge of host_clk that takes the word to the fall of host_rst_n.
    // Below the first the command is discarded, and from the second on it is carried out. In between the
    // outcome turns at a capture edge, and so depends on the phase of the two clocks. A READOUT counts as
    // carried out only once the last word of its answer (one line here) is taken, which waits for host
    // cycles, so its bounds cover the capture periods of both grades.
    localparam real WRITE_DISCARDED_BELOW = CUT_DISCARDED_BELOW;
    localparam real WRITE_CARRIED_FROM = CUT_CARRIED_FROM;
    localparam real ARM_DISCARDED_BELOW = CUT_DISCARDED_BELOW;
    localparam real ARM_CARRIED_FROM = CUT_CARRIED_FROM;
    localparam real STOP_DISCARDED_BELOW = CUT_DISCARDED_BELOW;
    localparam real STOP_CARRIED_FROM = CUT_CARRIED_FROM;
    localparam real READOUT_DISCARDED_BELOW = 20.0;
    localparam real READOUT_CARRIED_FROM = 24.0;
    localparam real MEMTEST_DISCARDED_BELOW = CUT_DISCARDED_BELOW;
    localparam real MEMTEST_CARRIED_FROM = CUT_CARRIED_FROM;

    localparam int CUT_WRITE_PATTERN = 0;
    localparam int CUT_WRITE_DEPTH = 1;
    localparam int CUT_ARM = 2;
    localparam int CUT_STOP = 3;
    localparam int CUT_READOUT = 4;
    localparam int CUT_MEMTEST = 5;
    localparam int CUT_COMMANDS = 6;
    localparam int CUT_PHASES = 2;
    localparam real CUT_STEP_NS = 1.0;
    localparam real CUT_SPAN_CYCLES = 20.0;
    localparam real READOUT_SPAN_CYCLES = 32.0;
    localparam int NOT_RUN = -2;
    localparam logic [15:0] OLD_PATTERN_WORD = 16'h5a5a;
    localparam logic [15:0] OLD_DEPTH = 16'h0123;
    localparam logic [15:0] NEW_DEPTH = 16'h0456;

    string cut_names[CUT_COMMANDS] = '{"WRITE 0x105", "WRITE 0x002", "ARM", "STOP", "READOUT", "MEMTEST"};
    int cut_table[CUT_COMMANDS][CUT_PHASES][320];
    real cut_phases_seen[CUT_COMMANDS][CUT_PHASES][320];

    function logic [31:0] cut_command_word(int command);
      case (command)
        CUT_WRITE_PATTERN: return {OP_WRITE, 12'h105, 16'hffff};
        CUT_WRITE_DEPTH: return {OP_WRITE, 12'h002, NEW_DEPTH};
        CUT_ARM: return {OP_ARM, 28'd0};
        CUT_STOP: return {OP_STOP, 28'd0};
        CUT_READOUT: return {OP_READOUT, 28'd0};
        default: return {OP_MEMTEST, 28'd0};
      endcase
    endfunction

    function real discarded_below(int command);
      case (command)
        CUT_WRITE_PATTERN, CUT_WRITE_DEPTH: return WRITE_DISCARDED_BELOW;
        CUT_ARM: return ARM_DISCARDED_BELOW;
        CUT_STOP: return STOP_DISCARDED_BELOW;
        CUT_READOUT: return READOUT_DISCARDED_BELOW;
        default: return MEMTEST_DISCARDED_BELOW;
      endcase
    endfunction

    function real carried_from(int command);
      case (command)
        CUT_WRITE_PATTERN, CUT_WRITE_DEPTH: return WRITE_CARRIED_FROM;
        CUT_ARM: return ARM_CARRIED_FROM;
        CUT_STOP: return STOP_CARRIED_FROM;
        CUT_READOUT: return READOUT_CARRIED_FROM;
        default: return MEMTEST_CARRIED_FROM;
      endcase
    endfunction

    function logic [63:0] untriggered_change();
      return changed(current_sample) & ~(64'h1 << 63);
    endfunction

    // Leave a ring of one line from a capture that triggered, in level 2 with count 0 at one
    task one_line_capture();
      arm();
      drive(1'b1, untriggered_change());
      drive(1'b1, untriggered_change() | (64'h1 << 63));
      stop();
      intend(model.lines_held() == 1 && model.triggered, "one line with the trigger");
    endtask

    // Bring the engine to the state in which the command shows its effect
    task cut_prepare(int command);
      if (command == CUT_STOP) begin
        if (!model.armed) begin
          arm();
          repeat (2) drive(1'b1, untriggered_change());
        end
      end else begin
        if (model.armed) stop();
        if (command == CUT_WRITE_PATTERN && model.registers['h105] != OLD_PATTERN_WORD)
          write_register('h105, OLD_PATTERN_WORD);
        if (command == CUT_WRITE_DEPTH && model.registers['h002] != OLD_DEPTH) write_register('h002, OLD_DEPTH);
        if (command >= CUT_ARM && (model.lines_held() == 0 || !model.triggered)) one_line_capture();
      end
      wait_replies();
      idle_valid = 1'b0;
      wait_samples();
      capture_cycles(4);
    endtask

    // Send a command whose first reply tells whether the cut command was carried out
    function void send_decisive(logic [31:0] word);
      deciding = 1'b1;
      decisive_word = word;
      send(word);
    endfunction

    task cut_trial(int command, int phase_index, int step);
      real offset = step * CUT_STEP_NS;
      real cycles = offset / capture_period;
      int outcome;

      cut_prepare(command);
      cut_word = cut_command_word(command);
      cut_target = capture_period * (phase_index + 0.5) / CUT_PHASES;
      cut_window = host_period - capture_period * $floor(host_period / capture_period);
      if (capture_period - cut_window < cut_window) cut_window = capture_period - cut_window;
      cut_window += 0.05;
      cut_offset = offset;
      cut_edges_waited = 0;
      cut_outcome = -1;
      cut_fallen = 1'b0;
      cut_waiting = 1'b1;
      for (int waited = 0; !cut_fallen; waited++) begin
        next_host();
        if (waited > 200) begin
          fail("host reset never fell");
          finish_run();
        end
      end

      // Hold the reset for four host cycles, then read back what the command could change and what it must not.
      // A STOP ends the capture that a cut ARM may have started, or that a cut STOP left running.
      host_cycles(3);
      host_reset_active = 1'b0;
      case (command)
        CUT_WRITE_PATTERN: begin
          send_decisive({OP_READ, 12'h105, 16'd0});
          read_register('h104);
          read_register('h106);
          read_register('h001);
        end
        CUT_WRITE_DEPTH: begin
          send_decisive({OP_READ, 12'h002, 16'd0});
          read_register('h001);
        end
        CUT_ARM, CUT_STOP: begin
          send_decisive(READ_STATUS);
          read_register('h282);
          read_register('h302);
          send_command(OP_STOP);
        end
        CUT_READOUT: read_register('h001);
        default: begin
          send_decisive({OP_READOUT, 28'd0});
          read_register('h001);
          read_register('h002);
        end
      endcase
      if (command != CUT_WRITE_PATTERN && command != CUT_MEMTEST) send_command(OP_READOUT);
      wait_replies(3000);

      // Judge the outcome. A READOUT is carried out only when its whole answer was taken before the fall.
      if (command == CUT_READOUT) outcome = cut_words_seen == cut_words_expected;
      else outcome = cut_outcome;
      if (outcome < 0) fail($sformatf("%s cut off with no outcome", cut_names[command]));
      if (outcome == 0 && cut_words_seen != 0 && command != CUT_READOUT)
        fail($sformatf("%s answered before the reset, then found discarded", cut_names[command]));
      if (outcome == 1 && cycles < discarded_below(command))
        fail($sformatf("%s carried out by a host reset %0.2f capture cycles after its word", cut_names[command], cycles));
      if (outcome == 0 && cycles >= carried_from(command))
        fail($sformatf("%s discarded by a host reset %0.2f capture cycles after its word", cut_names[command], cycles));
      cut_table[command][phase_index][step] = outcome;
      cut_phases_seen[command][phase_index][step] = cut_phase;
    endtask

    // Print one row of outcomes for each phase, one column for each step of the offset
    function void report_cut(int command, int steps);
      string ruler = "";
      note($sformatf("%s cut off by a host reset: one column for each %0.1f ns from the rising edge that takes the word to the fall, . discarded, # carried out",
                     cut_names[command], CUT_STEP_NS));
      for (int step = 0; step < steps; step++) ruler = {ruler, " "};
      for (int cycle = 0; cycle <= int'(READOUT_SPAN_CYCLES); cycle += 2) begin
        int column = int'($ceil(cycle * capture_period / CUT_STEP_NS));
        string label = $sformatf("%0d", cycle);
        for (int i = 0; i < label.len() && column + i < steps; i++) ruler.putc(column + i, label.getc(i));
      end
      note($sformatf("  capture cycles       %s", ruler));
      for (int phase = 0; phase < CUT_PHASES; phase++) begin
        string row = "";
        real low = 1000.0;
        real high = -1.0;
        real last_discarded = -1.0;
        real first_carried = 1000.0;
        for (int step = 0; step < steps; step++) begin
          int outcome = cut_table[command][phase][step];
          real cycles = step * CUT_STEP_NS / capture_period;
          row = {row, outcome == 1 ? "#" : outcome == 0 ? "." : outcome == NOT_RUN ? " " : "x"};
          if (outcome == NOT_RUN) continue;
          if (cut_phases_seen[command][phase][step] < low) low = cut_phases_seen[command][phase][step];
          if (cut_phases_seen[command][phase][step] > high) high = cut_phases_seen[command][phase][step];
          if (outcome == 0 && cycles > last_discarded) last_discarded = cycles;
          if (outcome == 1 && cycles < first_carried) first_carried = cycles;
        end
        note($sformatf("  phase %0.2f-%0.2f ns  %s", low, high, row));
        note($sformatf("  phase %0d: first carried out at %0.2f, last discarded at %0.2f capture cycles",
                       phase, first_carried, last_discarded));
      end
    endfunction

    // Sweep a READOUT further, because the end of its answer waits for host cycles
    function int cut_steps(int command);
      real span = command == CUT_READOUT ? READOUT_SPAN_CYCLES : CUT_SPAN_CYCLES;
      return int'($floor(span * capture_period / CUT_STEP_NS)) + 1;
    endfunction

    task test_cutoff();
      int stride = int'($floor(capture_period / 2.0 / CUT_STEP_NS));

      note("configure a trigger on channel 63, level 2 and a count after it");
      write_register('h104, 16'h0f0f);
      write_register('h105, OLD_PATTERN_WORD);
      write_register('h106, 16'ha5a5);
      set_pattern(1, 64'h1 << 63, 64'h1 << 63);
      set_limit(0, 1000);
      set_branch(0, 0, 8'h02, 8'h00, control(0, 2, 1, 8'h01));
      write_register('h002, OLD_DEPTH);
      current_sample = 64'h0;

      // Step by about half a capture cycle, and by single steps between two outcomes that differ
      for (int command = 0; command < CUT_COMMANDS; command++) begin
        int steps = cut_steps(command);
        note($sformatf("%s cut off at up to %0d offsets and %0d phases", cut_names[command], steps, CUT_PHASES));
        for (int phase = 0; phase < CUT_PHASES; phase++) begin
          int coarse[$];
          for (int step = 0; step < steps; step++) cut_table[command][phase][step] = NOT_RUN;
          for (int step = 0; step < steps; step += stride) coarse.push_back(step);
          if (coarse[coarse.size() - 1] != steps - 1) coarse.push_back(steps - 1);
          foreach (coarse[i]) cut_trial(command, phase, coarse[i]);
          for (int i = 1; i < coarse.size(); i++)
            if (cut_table[command][phase][coarse[i - 1]] != cut_table[command][phase][coarse[i]]
                || cut_table[command][phase][coarse[i]] < 0)
              for (int step = coarse[i - 1] + 1; step < coarse[i]; step++) cut_trial(command, phase, step);
        end
        report_cut(command, steps);
      end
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

`ifdef CAPTURE_ENGINE_DEEP
    // Deep-memory derivative: the 12-bit depth, the full ring of 3,072 lines, rows above 511

    // Change every group, so that two records fill a line
    function logic [63:0] full_change();
      logic [63:0] next;
      do begin
        next = current_sample;
        for (int g = 0; g < 4; g++) next[16*g +: 16] ^= 16'(1 + random_below(65535));
      end while (next[63:56] == 8'h5a);
      return next;
    endfunction

    // Ends of the last deep capture, by its count and by the full ring
    int ends_by_count = 0;
    int ends_by_full_ring = 0;

    // Capture with the trigger in the given line, and let the capture end
    task deep_capture(int depth, int trigger_line);
      note($sformatf("post-trigger depth %0d with the trigger at line %0d", depth, trigger_line));
      ends_by_count = model.captures_ended_by_count;
      ends_by_full_ring = model.captures_ended_by_full_ring;
      set_depth(depth);
      read_register('h002);
      arm();
      while (model.write_position != trigger_line) drive(1'b1, full_change());
      drive(1'b1, (full_change() & ~(64'hff << 56)) | (64'h5a << 56));
      for (int i = 0; i < 4 * LINES && model.armed; i++) drive(1'b1, full_change());
      drive_changes(20);
      wait_capture_end();
      ends_by_count = model.captures_ended_by_count - ends_by_count;
      ends_by_full_ring = model.captures_ended_by_full_ring - ends_by_full_ring;
      note($sformatf("trigger line %0d, %0d post-trigger lines, next line %0d", model.trigger_address, model.post_index,
                     model.write_position));
      read_status();
    endtask

    task test_deep();
      set_pattern(0, 64'h5a << 56, 64'hff << 56);
      set_branch(0, 0, 8'h01, 8'h00, control(0, 1, 1));

      note("bit 15 of the ring configuration is bit 11 of the depth");
      write_register('h002, 16'h8000);
      read_register('h002);
      write_register('h002, 16'hffff);
      read_register('h002);
      write_register('h002, 16'h7800);
      read_register('h002);
      write_register('h002, 16'h0fff);
      read_register('h002);
      wait_replies();

      note("depth 2,047 across the wrap from line 3071 to line 0");
      current_sample = 64'h0;
      deep_capture(2047, 1500);
      intend(ends_by_count == 1 && model.post_index == 2047 && model.wrapped && model.write_position < model.trigger_address,
             "count of 2,047 lines ended after the wrap");
      readout();
      intend(received_lines.size() == LINES, "wrapped ring read back");

      note("depth 2,048, which only bit 15 gives");
      deep_capture(2048, 200);
      intend(ends_by_count == 1 && model.post_index == 2048 && !model.wrapped, "count of 2,048 lines");
      readout();
      intend(received_lines.size() == model.trigger_address + 2049, "lines up to post-trigger line 2,048");

      note("depth 4,095, bounded by the full ring after the trigger");
      deep_capture(DEPTH_MAX, 100);
      intend(ends_by_full_ring == 1 && model.post_index == LINES - 1
             && model.write_position == model.trigger_address, "full ring after the trigger");
      readout_policy = 1;
      readout();
      readout_policy = 0;
      intend(received_lines.size() == LINES, "3,072 lines and their end count");

      note("host reset in mid-readout of the full ring, then a command in the first host cycle after it");
      received_lines.delete();
      words_received = 0;
      send_command(OP_READOUT);
      while (words_received < 5 * 2000) next_host();
      host_reset();
      read_register('h002);
      wait_replies();
      readout();
      intend(received_lines.size() == LINES, "full ring kept across the host reset");

      note("capture reset in mid-readout of the full ring, then a command in the first host cycle after it");
      received_lines.delete();
      words_received = 0;
      send_command(OP_READOUT);
      while (words_received < 5 * 2500) next_host();
      capture_reset();
      read_register('h002);
      wait_replies();
      capture_cycles(10);
      readout();
      intend(received_lines.size() == 0, "ring empty after the capture reset");

      // Interrupt the march in its first read pass, at row 700 of stripe 1
      note("host reset in mid-memory test, then a command in the first host cycle after it");
      set_depth(3071);
      wait_replies();
      send_command(OP_MEMTEST);
      wait_taken();
      capture_cycles(LINES + 5 * (ROWS + 700));
      host_reset();
      read_register('h002);
      wait_replies();
      readout();
      intend(received_lines.size() == 0 && model.post_depth() == 3071, "ring empty and depth kept");

      note("capture reset in mid-memory test, then a command in the first host cycle after it");
      send_command(OP_MEMTEST);
      wait_taken();
      capture_cycles(LINES + 5 * (ROWS + 700));
      capture_reset();
      read_register('h002);
      wait_replies();
      capture_cycles(10);
      readout();
      intend(received_lines.size() == 0 && model.post_depth() == 0, "ring empty and depth cleared");

      // The SRAM model of the bench holds the bit at one while the fault is enabled
      note("memory test with bit 37 of row 700 stuck at one in bank 2 of stripe 1");
      intend(sram_fault_pkg::models == 12, "twelve SRAM models that take a stuck bit");
      sram_fault_pkg::stripe = 1;
      sram_fault_pkg::bank = 2;
      sram_fault_pkg::row = 700;
      sram_fault_pkg::bit_index = 37;
      sram_fault_pkg::stuck = 1'b1;
      sram_fault_pkg::hits = 0;
      sram_fault_pkg::enabled = 1'b1;
      model.failing_srams = 12'(1 << (4 * 1 + 2));
      send_command(OP_MEMTEST);
      wait_replies();
      sram_fault_pkg::enabled = 1'b0;
      model.failing_srams = '0;
      intend(sram_fault_pkg::hits != 0, "stuck bit read by the memory test");
      note($sformatf("stuck bit read %0d times", sram_fault_pkg::hits));
      readout();
      intend(received_lines.size() == 0, "ring empty after the memory test");
    endtask
`endif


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

      // Allow the derivative's twice as deep ring twice the time
      limit_ns *= real'(ROWS) / 512.0;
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
        "ending": test_ending();
        "cutoff": test_cutoff();
`ifdef CAPTURE_ENGINE_DEEP
        "deep": test_deep();
`endif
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

`ifdef CAPTURE_ENGINE_DEEP
  capture_engine_deep dut (
`else
  capture_engine dut (
`endif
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

      // Assert host_rst_n between two capture edges when a test asks for it, as the asynchronous assertion allows
      if (bench.host_reset_at_capture) begin
        bench.host_reset_at_capture = 1'b0;
        bench.host_reset_active = 1'b1;
        pins.host_rst_n = 1'b0;
      end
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

  // Note the rising edges, and release host_rst_n 0.1 ns after one when a test asks for it, as a reset flop
  // clocked by host_clk would
  always @(posedge pins.capture_clk) begin
    if (bench != null) bench.last_capture_rise = $realtime;
  end

  always @(posedge pins.host_clk) begin
    if (bench != null) begin
      bench.last_host_rise = $realtime;
      bench.handshakes_due = 1'b1;
      bench.capture_cycle_at_host_rise = bench.capture_cycle;
      if (bench.release_host_now()) begin
        #0.1;
        pins.host_rst_n = 1'b1;
      end
    end
  end

  // Let host_rst_n fall a set time after the rising edge of host_clk at which a test's command word is taken
  initial begin
    forever begin
      @(posedge pins.host_clk);
      if (bench != null && bench.cut_at_rise) begin
        bench.cut_at_rise = 1'b0;
        #(bench.cut_delay);
        bench.cut_fall();
        pins.host_rst_n = 1'b0;
      end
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
