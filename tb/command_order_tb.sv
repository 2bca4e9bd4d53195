// Command order testbench

`timescale 1ns/1ps

module command_order_tb;

  import capture_model_pkg::*;

  real capture_period = 8.695;
  real host_period = 10.0;
  string test_name = "write_after_write";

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

`ifdef CAPTURE_ENGINE_DEEP
  capture_engine_deep dut (
`else
  capture_engine dut (
`endif
    .capture_clk   (capture_clk),
    .capture_rst_n (capture_rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .command_valid (command_valid),
    .command_data  (command_data),
    .command_ready (command_ready),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_ready (readout_ready),
    .trigger_out   (trigger_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Run control

  capture_model model;
  bit running = 1'b0;
  int errors = 0;

  function void note(string message);
    $display("[%s] %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // Print the verdict line ahead of $error, because Verilator stops at the first $error
  function void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
    $finish;
  endtask

  // Capture side

  typedef struct packed {
    logic valid;
    logic [63:0] data;
  } sample_t;

  longint capture_edge = 0;
  sample_t planned[longint];
  sample_t sample_queue[$];
  bit idle_valid = 1'b0;
  logic [63:0] idle_data = '0;
  logic [4:0] trigger_history = '0;
  longint trigger_edges[$];

  always @(posedge capture_clk) capture_edge++;

  // Step the model with the sample of the last rising edge, check trigger_out, drive the next sample
  always @(negedge capture_clk) begin
    if (running) begin
      bit expected;
      if (!capture_rst_n) begin
        model.capture_reset();
        expected = 1'b0;
      end else begin
        expected = model.step(sample_valid, sample_data);
      end
      trigger_history = {trigger_history[3:0], expected};
      if (trigger_out === 1'b1) trigger_edges.push_back(capture_edge);
      if (trigger_out !== trigger_history[4])
        fail($sformatf("trigger_out %b after capture edge %0d, expected %b", trigger_out, capture_edge,
                       trigger_history[4]));

      if (planned.exists(capture_edge + 1)) begin
        sample_valid = planned[capture_edge + 1].valid;
        sample_data = planned[capture_edge + 1].data;
        planned.delete(capture_edge + 1);
      end else if (sample_queue.size() != 0) begin
        sample_t next;
        next = sample_queue.pop_front();
        sample_valid = next.valid;
        sample_data = next.data;
      end else begin
        sample_valid = idle_valid;
        sample_data = idle_data;
      end
    end
  end

  // Host side

  logic [31:0] command_queue[$];
  logic [63:0] expected_replies[$];
  int reply_owner[$];
  int commands_sent = 0;
  int commands_taken = 0;
  longint taken_edge[int];
  longint answered_edge[int];
  int readout_policy = 0;   // 0 ready, 1 ready at random, 2 held low
  bit ready_before = 1'b0;
  bit valid_before = 1'b0;
  logic [63:0] data_before = '0;
  longint capture_edge_at_host_rise = 0;
  int offers_refused = 0;
  int words_received = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge host_clk) capture_edge_at_host_rise = capture_edge;

  function string describe(logic [63:0] word);
    return $sformatf("kind %0d opcode %0d address %03h payload %08h", word[63:60], word[59:56], word[55:44], word[31:0]);
  endfunction

  function void receive(logic [63:0] word);
    logic [63:0] expected;
    int owner;
    words_received++;
    if (expected_replies.size() == 0) begin
      fail($sformatf("readout word %h where none was expected", word));
      return;
    end
    expected = expected_replies.pop_front();
    owner = reply_owner.pop_front();
    if (word !== expected) begin
      if (expected[63:60] == KIND_READ && word[63:44] == expected[63:44])
        fail($sformatf("read of %03h returned %04h, expected %04h", expected[55:44], word[15:0], expected[15:0]));
      else
        fail($sformatf("readout word %0d: %s, expected %s", words_received, describe(word), describe(expected)));
    end
    if (reply_owner.size() == 0 || reply_owner[0] != owner) answered_edge[owner] = capture_edge_at_host_rise;
  endfunction

  // Account for the handshakes of the last rising edge, then drive the streams for the next one
  always @(negedge host_clk) begin
    if (running && host_rst_n && capture_rst_n) begin
      if (command_ready === 1'bx || readout_valid === 1'bx) fail("command_ready or readout_valid unknown");

      if (command_valid && ready_before) begin
        logic [31:0] word;
        int first_reply;
        word = command_queue.pop_front();
        taken_edge[commands_taken] = capture_edge_at_host_rise;
        first_reply = expected_replies.size();
        model.command(word, expected_replies);
        for (int i = first_reply; i < expected_replies.size(); i++) reply_owner.push_back(commands_taken);
        commands_taken++;
      end
      if (command_valid && !ready_before) offers_refused++;
      if (valid_before && readout_ready) receive(data_before);

      if (valid_before && !readout_ready && (readout_valid !== 1'b1 || readout_data !== data_before))
        fail($sformatf("readout word %h withdrawn or changed to %h before it was taken", data_before, readout_data));
      ready_before = command_ready;
      valid_before = readout_valid;
      data_before = readout_data;
    end

    command_valid = command_queue.size() != 0;
    command_data = command_valid ? command_queue[0] : 32'd0;
    case (readout_policy)
      0: readout_ready = 1'b1;
      1: readout_ready = random32() % 2 == 0;
      default: readout_ready = 1'b0;
    endcase
  end

  // Waits

  task automatic next_capture();
    @(negedge capture_clk);
    #0.1;
  endtask

  task automatic next_host();
    @(negedge host_clk);
    #0.1;
  endtask

  task automatic capture_cycles(int count);
    repeat (count) next_capture();
  endtask

  task automatic host_cycles(int count);
    repeat (count) next_host();
  endtask

  task automatic wait_replies();
    int waited;
    waited = 0;
    while (command_queue.size() != 0 || expected_replies.size() != 0) begin
      next_host();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d commands unsent and %0d readout words missing", command_queue.size(),
                       expected_replies.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_answered(int index);
    int waited;
    waited = 0;
    while (!answered_edge.exists(index)) begin
      next_host();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("command %0d never answered", index));
        finish_run();
      end
    end
  endtask

  task automatic wait_samples();
    while (sample_queue.size() != 0) next_capture();
  endtask

  // Commands

  function void send(logic [31:0] word);
    command_queue.push_back(word);
    commands_sent++;
  endfunction

  function void write_register(int address, logic [15:0] data);
    send({OP_WRITE, 12'(address), data});
  endfunction

  function void read_register(int address);
    send({OP_READ, 12'(address), 16'd0});
  endfunction

  function void send_command(logic [3:0] opcode);
    send({opcode, 28'd0});
  endfunction

  // Pick a value whose stored form differs from the given one and, where the mask allows, from zero
  function logic [15:0] value_other_than(int address, logic [15:0] previous);
    logic [15:0] mask;
    logic [15:0] value;
    mask = model.write_mask(12'(address));
    for (int attempt = 0; attempt < 64; attempt++) begin
      value = 16'(random32());
      if ((value & mask) != (previous & mask) && ((value & mask) != 16'd0 || mask == 16'h0001)) return value;
    end
    return ~previous;
  endfunction

  function logic [15:0] fresh_value(int address);
    return value_other_than(address, model.registers[address]);
  endfunction

  function logic [15:0] control(bit all, int next = 0, bit trigger = 0, logic [7:0] actions = 8'd0);
    return {actions, 3'd0, trigger, 3'(next), all};
  endfunction

  // Hold the bus invalid around ARM and STOP, whose capture cycle is not fixed
  task automatic arm_quietly();
    wait_replies();
    idle_valid = 1'b0;
    wait_samples();
    capture_cycles(2);
    send_command(OP_ARM);
    wait_replies();
    capture_cycles(EFFECT_MAX_CYCLES + 4);
  endtask

  task automatic stop_quietly();
    idle_valid = 1'b0;
    wait_samples();
    capture_cycles(2);
    send_command(OP_STOP);
    wait_replies();
  endtask

  task automatic drive(bit valid, logic [63:0] data);
    sample_queue.push_back({valid, data});
    next_capture();
  endtask

  function logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Read a list of registers back to back and leave the comparison to the replies
  task automatic read_back(int addresses[$]);
    foreach (addresses[i]) read_register(addresses[i]);
    wait_replies();
  endtask

  // Write after write

  task automatic test_write_after_write();
    int addresses[$];

    for (int word = 0; word < 12; word++) addresses.push_back('h100 + word);
    for (int word = 0; word < 12; word++) addresses.push_back('h100 + 16 * (PATTERNS - 1) + word);
    for (int word = 0; word < 3; word++) addresses.push_back('h204 + word);
    addresses.push_back('h288);
    addresses.push_back('h289);
    for (int word = 0; word < 9; word++) addresses.push_back('h330 + word);

    for (int round = 0; round < 2; round++) begin
      int order[$];
      order = addresses;
      if (round == 1) order.reverse();
      note($sformatf("round %0d: %0d writes back to back, %s addresses", round, order.size(),
                     round == 0 ? "rising" : "falling"));
      foreach (order[i]) write_register(order[i], fresh_value(order[i]));
      wait_replies();
      note("read every word back");
      read_back(addresses);
    end

    note("pattern 0 bits 15:0 then bits 31:16, each pair alone");
    for (int i = 0; i < 4; i++) begin
      write_register('h100, fresh_value('h100));
      write_register('h101, fresh_value('h101));
      read_register('h100);
      read_register('h101);
      wait_replies();
    end

    note("neighbouring words of a range, a counter limit and a level, each pair alone");
    for (int i = 0; i < 4; i++) begin
      int address;
      address = i == 0 ? 'h205 : i == 1 ? 'h288 : i == 2 ? 'h330 : 'h337;
      write_register(address, fresh_value(address));
      write_register(address + 1, fresh_value(address + 1));
      read_register(address);
      read_register(address + 1);
      wait_replies();
    end
  endtask

  // Read after write

  task automatic test_read_after_write();
    int addresses[$] = '{'h002, 'h100, 'h101, 'h102, 'h103, 'h105, 'h10a, 'h100 + 16 * (PATTERNS - 1) + 11,
                         'h201, 'h202, 'h208, 'h280, 'h281, 'h28d, 'h300, 'h301, 'h302, 'h306, 'h308, 'h375};

    // Send each pair after the last answer too, because a write whose ack leaves at once brings the
    // read closest behind it
    note("each write followed at once by a read of the same register, one pair at a time");
    for (int round = 0; round < 2; round++) begin
      foreach (addresses[i]) begin
        write_register(addresses[i], fresh_value(addresses[i]));
        read_register(addresses[i]);
        wait_replies();
      end
    end

    note("each write followed at once by a read of the same register, all pairs queued");
    for (int round = 0; round < 2; round++) begin
      foreach (addresses[i]) begin
        write_register(addresses[i], fresh_value(addresses[i]));
        read_register(addresses[i]);
      end
      wait_replies();
    end

    note("two writes of one register, then its read");
    foreach (addresses[i]) begin
      logic [15:0] first;
      first = fresh_value(addresses[i]);
      write_register(addresses[i], first);
      write_register(addresses[i], value_other_than(addresses[i], first));
      read_register(addresses[i]);
    end
    wait_replies();
  endtask

  // Arm after write

  // Take the figure of 4 to 12 capture cycles from the later of the ARM word and the answer to the
  // command ahead of it, because the figure holds only while no earlier command waits or is answered
  task automatic arm_effect_edge(int arm_index, output longint effect_edge);
    wait_answered(arm_index - 1);
    while (!taken_edge.exists(arm_index)) next_host();
    effect_edge = answered_edge[arm_index - 1];
    if (taken_edge[arm_index] > effect_edge) effect_edge = taken_edge[arm_index];
    note($sformatf("ARM taken after capture edge %0d, the command ahead answered after edge %0d", taken_edge[arm_index],
                   answered_edge[arm_index - 1]));
    effect_edge += EFFECT_MAX_CYCLES + 1;
    if (capture_edge + 2 > effect_edge) fail("ARM answered too late to place the first sample");
  endtask

  // Check that trigger_out pulsed exactly once, four capture cycles after the sample taken at the given edge
  task automatic expect_single_trigger(longint sample_edge, string what);
    while (capture_edge < sample_edge + 8) next_capture();
    if (trigger_edges.size() != 1 || trigger_edges[0] != sample_edge + 4) begin
      string seen;
      seen = "";
      foreach (trigger_edges[i]) seen = {seen, $sformatf(" %0d", trigger_edges[i])};
      fail($sformatf("%s: trigger_out expected after edge %0d only, seen after edges:%s", what, sample_edge + 4,
                     trigger_edges.size() == 0 ? " none" : seen));
    end else begin
      note($sformatf("%s: trigger_out 4 cycles after the sample of edge %0d", what, sample_edge));
    end
  endtask

  task automatic test_arm_after_write();
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [63:0] old_sample;
    logic [63:0] new_sample;
    longint effect_edge;
    int arm_index;

    note("trigger setup and ARM back to back, quiet bus until ARM takes effect");
    new_value = 16'hbeef;
    idle_valid = 1'b0;
    write_register('h104, 16'hffff);
    write_register('h100, new_value);
    write_register('h300, 16'h0001);
    write_register('h302, control(0, 1, 1));
    write_register('h002, 16'd2047);
    send_command(OP_ARM);
    arm_index = commands_sent - 1;
    trigger_edges.delete();
    arm_effect_edge(arm_index, effect_edge);
    new_sample = {random64() & ~64'hffff} | 64'(new_value);
    planned[effect_edge] = {1'b1, new_sample};
    expect_single_trigger(effect_edge, "first valid sample matches the new pattern");
    stop_quietly();

    for (int round = 0; round < 4; round++) begin
      old_value = model.registers['h100];
      new_value = fresh_value('h100);
      old_sample = {random64() & ~64'hffff} | 64'(old_value);
      new_sample = {random64() & ~64'hffff} | 64'(new_value);
      trigger_edges.delete();

      if (round % 2 == 0) begin
        note($sformatf("value %04h to %04h and ARM back to back, quiet bus", old_value, new_value));
        idle_valid = 1'b0;
        write_register('h100, new_value);
        send_command(OP_ARM);
        arm_effect_edge(commands_sent - 1, effect_edge);
        planned[effect_edge] = {1'b1, new_sample};
        expect_single_trigger(effect_edge, "first valid sample matches the new pattern");
      end else begin
        note($sformatf("value %04h to %04h and ARM back to back, old pattern on the bus in every cycle",
                       old_value, new_value));
        idle_data = old_sample;
        idle_valid = 1'b1;
        write_register('h100, new_value);
        send_command(OP_ARM);
        arm_effect_edge(commands_sent - 1, effect_edge);
        planned[effect_edge + 1] = {1'b1, new_sample};
        planned[effect_edge + 2] = {1'b0, new_sample};
        while (capture_edge < effect_edge + 1) next_capture();
        idle_valid = 1'b0;
        expect_single_trigger(effect_edge + 1, "old pattern ignored, new pattern one cycle later");
      end
      stop_quietly();
    end

    // Alternate samples of the old pattern with samples that miss only the new care bits, so that a
    // care word that lands late shows as an early trigger
    note("value and care words of two halves, then ARM, back to back");
    old_value = model.registers['h100];
    old_sample = {random64() & ~64'hffff} | 64'(old_value);
    new_sample = 64'h0000_0000_0068_1357;
    if (old_value == 16'h1357) fail("the old value equals the new one");
    for (int i = 0; i < 200; i++)
      sample_queue.push_back(i % 2 == 0 ? {1'b1, old_sample} : {1'b1, new_sample ^ 64'h0000_0000_0001_0000});
    write_register('h105, 16'h00ff);
    write_register('h100, 16'h1357);
    write_register('h101, 16'h2468);
    send_command(OP_ARM);
    trigger_edges.delete();
    arm_effect_edge(commands_sent - 1, effect_edge);
    planned[effect_edge + 1] = {1'b1, new_sample};
    planned[effect_edge + 2] = {1'b0, new_sample};
    while (capture_edge < effect_edge + 1) next_capture();
    if (sample_queue.size() == 0) fail("the samples ahead of the new pattern ran out");
    sample_queue.delete();
    expect_single_trigger(effect_edge + 1, "two words of value and care");
    stop_quietly();
  endtask

  // Write while a reply is drained

  task automatic capture_lines(int samples);
    logic [63:0] sample;
    arm_quietly();
    sample = random64();
    repeat (samples) begin
      sample ^= 64'(1) << (random32() % 64);
      drive(1'b1, sample);
    end
    stop_quietly();
  endtask

  task automatic test_write_while_draining();
    int first_write;
    int words_before;

    note("capture a few lines for the readout");
    capture_lines(60);

    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d: READOUT, then writes and reads back to back, host ready at random", round));
      readout_policy = 1;
      send_command(OP_READOUT);
      first_write = commands_sent;
      write_register('h101, fresh_value('h101));
      read_register('h101);
      write_register('h102, fresh_value('h102));
      write_register('h331, fresh_value('h331));
      read_register('h331);
      read_register('h102);
      wait_replies();
      readout_policy = 0;
      if (answered_edge[first_write - 1] <= taken_edge[first_write])
        fail("the write was taken after the readout had been drained, so the case was missed");
    end

    note("write offered while a read reply waits at the port");
    for (int round = 0; round < 4; round++) begin
      int address;
      address = round < 2 ? 'h100 + round : 'h288 + round - 2;
      readout_policy = 2;
      read_register(address);
      while (readout_valid !== 1'b1) next_host();
      words_before = words_received;
      write_register(address, fresh_value(address));
      read_register(address);
      host_cycles(20 + 10 * round);
      if (words_received != words_before) fail("a word was taken while readout_ready was low");
      readout_policy = round % 2 == 0 ? 0 : 1;
      wait_replies();
      readout_policy = 0;
    end
  endtask

  // Commands against a held readout stream

  task automatic test_readout_held();
    int addresses[$] = '{'h100, 'h101, 'h104, 'h109, 'h200, 'h201, 'h202, 'h280, 'h281, 'h300, 'h301,
                         'h302, 'h310, 'h311, 'h002, 'h103};
    int taken_before;

    note("capture a few lines for the readout");
    capture_lines(40);

    for (int round = 0; round < 2; round++) begin
      note($sformatf("round %0d: readout_ready low, writes, reads and a READOUT queued", round));
      readout_policy = 2;
      offers_refused = 0;
      taken_before = commands_taken;
      foreach (addresses[i]) begin
        write_register(addresses[i], fresh_value(addresses[i]));
        read_register(addresses[i]);
        if (i == 5) send_command(OP_READOUT);
      end
      host_cycles(300);
      note($sformatf("%0d of %0d commands taken with the readout held, %0d offers refused",
                     commands_taken - taken_before, 2 * addresses.size() + 1, offers_refused));
      if (offers_refused == 0) fail("command_ready never fell with the readout held");
      if (command_queue.size() == 0) fail("every command was taken with the readout held");
      readout_policy = round == 0 ? 1 : 0;
      wait_replies();
      readout_policy = 0;
      note("read every register back");
      read_back(addresses);
    end
  endtask

  // Matching samples while idle

  task automatic send_matches(logic [63:0] sample, int count);
    repeat (count) sample_queue.push_back({1'b1, sample});
    wait_samples();
    capture_cycles(8);
  endtask

  // The replies compare the status and the count of counter 0 with the model, and the capture side
  // checks trigger_out in every cycle
  task automatic test_idle_samples();
    int state_registers[$] = '{'h001, 'h282, 'h283};
    logic [63:0] match;

    note("pattern 0 triggers and counts in levels 0 and 1, post-trigger depth 0");
    match = random64();
    for (int word = 0; word < 4; word++) begin
      write_register('h100 + word, match[16 * word +: 16]);
      write_register('h104 + word, 16'hffff);
    end
    write_register('h280, 16'd1000);
    write_register('h300, 16'h0001);
    write_register('h302, control(0, 1, 1, 8'h01));
    write_register('h310, 16'h0001);
    write_register('h312, control(0, 0, 1, 8'h01));
    write_register('h002, 16'd0);
    wait_replies();
    read_back(state_registers);

    note("matching samples after reset, never armed");
    send_matches(match, 40);
    read_back(state_registers);

    note("capture ended by its post-trigger count at the first matching sample");
    arm_quietly();
    trigger_edges.delete();
    drive(1'b1, match);
    capture_cycles(30);
    if (model.armed) fail("the model is still armed after the trigger line");
    if (trigger_edges.size() != 1) fail($sformatf("%0d trigger pulses in the capture, expected 1", trigger_edges.size()));
    read_back(state_registers);

    note("matching samples after the capture ended");
    trigger_edges.delete();
    send_matches(match, 40);
    if (trigger_edges.size() != 0) fail($sformatf("%0d trigger pulses while idle", trigger_edges.size()));
    read_back(state_registers);

    note("matching samples after a capture ended by STOP");
    arm_quietly();
    stop_quietly();
    trigger_edges.delete();
    send_matches(match, 40);
    if (trigger_edges.size() != 0) fail($sformatf("%0d trigger pulses while idle", trigger_edges.size()));
    read_back(state_registers);
  endtask

  // Repeated reads

  // Pick another writable register of the same unit, or -1 where there is none
  function int neighbour(int address);
    if (model.access(12'(address ^ 1)) == READ_WRITE) return address ^ 1;
    if (model.access(12'(address - 1)) == READ_WRITE) return address - 1;
    return -1;
  endfunction

  // Leave other write data in the unit ahead of each read pair, so that a read which also loads the
  // register shows on the second read
  task automatic test_reads_repeated();
    int addresses[$];

    for (int address = 0; address < 'h400; address++)
      if (model.access(12'(address)) == READ_WRITE) addresses.push_back(address);
    note($sformatf("%0d registers: write, write a neighbour, read twice", addresses.size()));
    foreach (addresses[i]) begin
      logic [15:0] value;
      int other;
      value = fresh_value(addresses[i]);
      other = neighbour(addresses[i]);
      write_register(addresses[i], value);
      if (other >= 0) write_register(other, value_other_than(addresses[i], value));
      read_register(addresses[i]);
      read_register(addresses[i]);
    end
    wait_replies();
  endtask

  // Watchdog and run

  initial begin
    #(2.0e5);
    fail("watchdog after 200 us");
    finish_run();
  end

  initial begin
    real high;
    #1.3;
    high = $floor(capture_period * 500.0) / 1000.0;
    forever begin
      capture_clk = 1'b1;
      #(high);
      capture_clk = 1'b0;
      #(capture_period - high);
    end
  end

  initial begin
    #3.7;
    forever begin
      host_clk = 1'b1;
      #(host_period / 2.0);
      host_clk = 1'b0;
      #(host_period / 2.0);
    end
  end

  initial begin
    #0.5;
    capture_rst_n = 1'b0;
    host_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", capture_period));
    void'($value$plusargs("test=%s", test_name));
    model = new();
    note($sformatf("capture period %0.3f ns, host period %0.3f ns", capture_period, host_period));
    running = 1'b1;
    host_cycles(8);
    capture_rst_n = 1'b1;
    host_rst_n = 1'b1;
    capture_cycles(12);

    case (test_name)
      "write_after_write": test_write_after_write();
      "read_after_write": test_read_after_write();
      "arm_after_write": test_arm_after_write();
      "write_while_draining": test_write_while_draining();
      "readout_held": test_readout_held();
      "idle_samples": test_idle_samples();
      "reads_repeated": test_reads_repeated();
      default: fail({"unknown test ", test_name});
    endcase
    wait_replies();
    capture_cycles(20);
    note($sformatf("%0d capture cycles, %0d commands, %0d readout words", capture_edge, commands_taken, words_received));
    finish_run();
  end

endmodule
