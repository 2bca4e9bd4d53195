// Polarity reset testbench

`timescale 1ns/1ps

module polarity_reset_tb;

  import capture_model_pkg::*;

  real capture_period = 8.695;
  real host_period = 10.0;
  string test_name = "capture_then_host_1";

  // Bit 14 set, with a post-trigger depth of 600 lines
  localparam logic [15:0] RING_CONFIG = 16'h4258;
  localparam logic [15:0] RING_AFTER_CAPTURE_RESET = 16'h4000;

  logic capture_clk = 1'b0;
  logic capture_rst_n = 1'b1;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b1;
  logic command_valid = 1'b0;
  logic [31:0] command_data = '0;
  logic command_ready;
  logic readout_valid;
  logic [63:0] readout_data;
  logic trigger_out;
  logic [7:0] scan_out;

  capture_engine dut (
    .capture_clk   (capture_clk),
    .capture_rst_n (capture_rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .sample_valid  (1'b0),
    .sample_data   (64'd0),
    .command_valid (command_valid),
    .command_data  (command_data),
    .command_ready (command_ready),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_ready (1'b1),
    .trigger_out   (trigger_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Run control

  int errors = 0;

  function void note(string message);
    $display("[%s] %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // Print the verdict line ahead of $error, because Verilator stops at the first $error
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  // Level of trigger_out

  // The pin is not judged while a write of bit 14 is on its way, from the command word until its ack
  bit judged = 1'b0;
  bit expected_level = 1'b0;
  bit wrong = 1'b0;
  realtime wrong_since = 0.0;
  realtime capture_released_at = 0.0;
  realtime host_asserted_at = 0.0;
  realtime capture_asserted_at = 0.0;
  realtime host_released_at = 0.0;

  function string port_history();
    return $sformatf("capture_rst_n %b (last fall %0.3f ns, last rise %0.3f ns), host_rst_n %b (last fall %0.3f ns, last rise %0.3f ns)",
                     capture_rst_n, capture_asserted_at, capture_released_at, host_rst_n, host_asserted_at, host_released_at);
  endfunction

  function void judge();
    bit mismatch;
    mismatch = judged && trigger_out !== expected_level;
    if (mismatch && !wrong) begin
      wrong = 1'b1;
      wrong_since = $realtime;
      fail($sformatf("trigger_out %b where %b is expected, with %s", trigger_out, expected_level, port_history()));
    end else if (!mismatch && wrong) begin
      wrong = 1'b0;
      if (!judged)
        note($sformatf("trigger_out wrong for %0.3f ns, until bit 14 was written again", $realtime - wrong_since));
      else
        note($sformatf("trigger_out back at %b after %0.3f ns", trigger_out, $realtime - wrong_since));
    end
  endfunction

  // Clear the bit in the expectation the moment both ports are low together
  always @(capture_rst_n or host_rst_n) begin
    if (capture_rst_n === 1'b0 && host_rst_n === 1'b0) begin
      expected_level = 1'b0;
      judged = 1'b1;
    end
  end

  // Judge each move of trigger_out 10 ps later, after a reset port that fell in the same time step
  always @(trigger_out) begin
    #0.01;
    judge();
  end

  always @(negedge capture_clk) judge();

  always @(negedge capture_rst_n) capture_asserted_at = $realtime;
  always @(posedge capture_rst_n) capture_released_at = $realtime;
  always @(negedge host_rst_n) host_asserted_at = $realtime;
  always @(posedge host_rst_n) host_released_at = $realtime;

  // Host side

  logic [31:0] command_queue[$];
  logic [63:0] expected_replies[$];
  bit ready_before = 1'b0;
  bit valid_before = 1'b0;
  logic [63:0] data_before = '0;

  function void receive(logic [63:0] word);
    logic [63:0] expected;
    if (expected_replies.size() == 0) begin
      fail($sformatf("readout word %h where none was expected", word));
      return;
    end
    expected = expected_replies.pop_front();
    if (word !== expected)
      fail($sformatf("readout word %h, expected %h", word, expected));
  endfunction

  // Account for the handshakes of the last rising edge, then drive the command for the next one
  always @(negedge host_clk) begin
    if (host_rst_n && capture_rst_n) begin
      if (command_valid && ready_before) void'(command_queue.pop_front());
      if (valid_before) receive(data_before);
    end
    ready_before = command_ready === 1'b1;
    valid_before = readout_valid === 1'b1;
    data_before = readout_data;
    command_valid = host_rst_n && command_queue.size() != 0;
    command_data = command_valid ? command_queue[0] : 32'd0;
  end

  task automatic next_capture();
    @(negedge capture_clk);
    #0.1;
  endtask

  task automatic next_host();
    @(negedge host_clk);
    #0.1;
  endtask

  task automatic wait_replies();
    int waited;
    waited = 0;
    while (command_queue.size() != 0 || expected_replies.size() != 0) begin
      next_host();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d commands unsent and %0d readout words missing", command_queue.size(),
                       expected_replies.size()));
        finish_run();
      end
    end
  endtask

  task automatic write_register(int address, logic [15:0] data);
    command_queue.push_back({OP_WRITE, 12'(address), data});
    expected_replies.push_back({KIND_ACK, OP_WRITE, 12'(address), 44'd0});
    wait_replies();
  endtask

  task automatic read_register(int address, logic [15:0] data);
    command_queue.push_back({OP_READ, 12'(address), 16'd0});
    expected_replies.push_back({KIND_READ, OP_READ, 12'(address), 28'd0, data});
    wait_replies();
  endtask

  // Polarity bit

  task automatic set_polarity();
    judged = 1'b0;
    write_register('h002, RING_CONFIG);
    expected_level = 1'b1;
    judged = 1'b1;
    if (trigger_out !== 1'b1) fail($sformatf("trigger_out %b once the write of bit 14 is acked", trigger_out));
    read_register('h002, RING_CONFIG);
    note($sformatf("0x002 written with %04h, trigger_out idles at %b", RING_CONFIG, trigger_out));
  endtask

  task automatic expect_kept();
    read_register('h002, RING_AFTER_CAPTURE_RESET);
    if (trigger_out !== 1'b1) fail($sformatf("trigger_out %b after the resets, bit 14 lost", trigger_out));
    else note("bit 14 kept, trigger_out high");
  endtask

  // Resets

  // Release a reset 0.1 ns after a rising edge of its own clock, as a reset flop would
  task automatic release_capture_reset();
    @(posedge capture_clk);
    #0.1;
    capture_rst_n = 1'b1;
  endtask

  task automatic release_host_reset();
    @(posedge host_clk);
    #0.1;
    host_rst_n = 1'b1;
  endtask

  task automatic capture_reset_pulse();
    next_capture();
    capture_rst_n = 1'b0;
    repeat (6) next_capture();
    release_capture_reset();
  endtask

  task automatic host_reset_pulse();
    next_host();
    host_rst_n = 1'b0;
    repeat (6) next_host();
    release_host_reset();
  endtask

  // Capture reset released at t = 0, host reset asserted a given number of capture cycles later
  task automatic capture_then_host(real cycles);
    capture_reset_pulse();
    #(cycles * capture_period);
    host_rst_n = 1'b0;
    note($sformatf("host_rst_n asserted %0.2f capture cycles after the release of capture_rst_n at %0.3f ns",
                   cycles, capture_released_at));
    repeat (6) next_host();
    release_host_reset();
    expect_kept();
  endtask

  task automatic host_then_capture(real cycles);
    host_reset_pulse();
    #(cycles * capture_period);
    capture_rst_n = 1'b0;
    note($sformatf("capture_rst_n asserted %0.2f capture cycles after the release of host_rst_n at %0.3f ns",
                   cycles, host_released_at));
    repeat (6) next_capture();
    release_capture_reset();
    expect_kept();
  endtask

  task automatic test_host_alone();
    capture_reset_pulse();
    repeat (50) next_capture();
    note("host_rst_n asserted alone, 50 capture cycles after the capture reset");
    host_reset_pulse();
    expect_kept();
  endtask

  task automatic test_both_together();
    next_capture();
    capture_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #1.0;
    if (trigger_out !== 1'b0) fail($sformatf("trigger_out %b 1 ns into both resets", trigger_out));
    else note("both resets asserted together, trigger_out low");
    repeat (6) next_host();
    fork
      release_capture_reset();
      release_host_reset();
    join
    read_register('h002, 16'h0000);
    if (trigger_out !== 1'b0) fail($sformatf("trigger_out %b after both resets, bit 14 still set", trigger_out));
    else note("bit 14 cleared, trigger_out low until the next write");
    set_polarity();
  endtask

  // Step the host reset through the window after the release of the capture reset, a quarter cycle
  // at a time, and set the bit again after any step that lost it
  task automatic test_capture_then_host_window();
    for (int quarter = 1; quarter <= 10; quarter++) begin
      capture_then_host(quarter / 4.0);
      if (trigger_out !== 1'b1) set_polarity();
    end
  endtask

  // Clocks at unrelated phases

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

  // Watchdog and run

  initial begin
    #(1.0e5);
    fail("watchdog after 100 us");
    finish_run();
  end

  initial begin
    void'($value$plusargs("period_ns=%f", capture_period));
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("capture period %0.3f ns, host period %0.3f ns", capture_period, host_period));

    // Reset both domains and set the bit
    #0.5;
    capture_rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (8) next_host();
    release_capture_reset();
    release_host_reset();
    repeat (12) next_capture();
    if (trigger_out !== 1'b0) fail($sformatf("trigger_out %b after reset, expected the active-high idle level", trigger_out));
    set_polarity();

    case (test_name)
      "capture_then_host_1": capture_then_host(1.0);
      "capture_then_host_2": capture_then_host(2.0);
      "host_then_capture_1": host_then_capture(1.0);
      "host_then_capture_2": host_then_capture(2.0);
      "host_alone": test_host_alone();
      "both_together": test_both_together();
      "capture_then_host_window": test_capture_then_host_window();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) next_capture();
    finish_run();
  end

endmodule
