// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

    localparam realtime CAPTURE_PERIOD = 8.696ns;
    localparam realtime HOST_PERIOD = 10ns;
    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 400;
    localparam int COMMAND_WAIT = 100;

    logic        capture_clk = 1'b0;
    logic        host_clk = 1'b0;
    logic        capture_rst_n = 1'b1;
    logic        host_rst_n = 1'b1;
    logic        sample_valid = 1'b0;
    logic [63:0] sample_data = '0;
    logic        command_valid = 1'b0;
    logic [31:0] command_data = '0;
    wire         command_ready;
    wire         readout_valid;
    wire  [63:0] readout_data;
    logic        readout_ready = 1'b1;
    wire         trigger_out;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

`ifdef CAPTURE_ENGINE_DEEP
    capture_engine_deep dut (.*);
`else
    capture_engine dut (.*);
`endif

    always #(CAPTURE_PERIOD / 2) capture_clk = ~capture_clk;
    always #(HOST_PERIOD / 2) host_clk = ~host_clk;

    // Check the outputs in the middle of every cycle
    bit checking = 1'b0;
    int faults = 0;
    int checks = 0;
    int unknown_count[string];
    realtime first_unknown[string];

    task automatic note_unknown(string name, string domain);
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
            first_unknown[name] = $realtime;
        end
        unknown_count[name]++;
        faults++;
        if (faults <= 10)
            $display("xcheck: FAULT at %0t (%s): %s is unknown", $realtime, domain, name);
    endtask

    task automatic check_outputs(string domain);
        if (!checking) return;
        checks++;
        if ($isunknown(command_ready)) note_unknown("command_ready", domain);
        if ($isunknown(readout_valid)) note_unknown("readout_valid", domain);
        if ($isunknown(trigger_out)) note_unknown("trigger_out", domain);
        foreach (scan_out[bit_index])
            if ($isunknown(scan_out[bit_index])) note_unknown($sformatf("scan_out[%0d]", bit_index), domain);
        if (readout_valid === 1'b1 && $isunknown(readout_data))
            note_unknown("readout_data with readout_valid high", domain);
    endtask

    always @(negedge capture_clk) check_outputs("capture_clk");
    always @(negedge host_clk) check_outputs("host_clk");

    // Collect the replies
    logic [63:0] replies[$];

    always @(posedge host_clk)
        if (readout_valid === 1'b1 && readout_ready) replies.push_back(readout_data);

    task automatic send_command(logic [31:0] word);
        automatic int waited = 0;
        @(negedge host_clk);
        command_data = word;
        command_valid = 1'b1;
        do begin
            @(posedge host_clk);
            waited++;
        end while (command_ready !== 1'b1 && waited < COMMAND_WAIT);
        if (command_ready !== 1'b1) begin
            faults++;
            $display("xcheck: FAULT: command %h not taken in %0d cycles", word, COMMAND_WAIT);
        end
        @(negedge host_clk);
        command_valid = 1'b0;
        command_data = '0;
    endtask

    task automatic expect_reply(int index, logic [63:0] expected, string name);
        if (index >= replies.size()) begin
            faults++;
            $display("xcheck: FAULT: no reply to %s", name);
        end else if (replies[index] !== expected) begin
            faults++;
            $display("xcheck: FAULT: reply to %s is %h, expected %h", name, replies[index], expected);
        end else begin
            $display("xcheck: reply to %s is %h", name, replies[index]);
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("xcheck: all registers start at X, scan_en and test_mode low");

        // Run both clocks from X before the reset
        repeat (3) @(posedge host_clk);

        // Assert both resets between clock edges
        #(HOST_PERIOD / 4);
        capture_rst_n = 1'b0;
        host_rst_n = 1'b0;
        $display("xcheck: resets asserted at %0t", $realtime);

        // Start checking once the asynchronous clears have settled
        #1ns;
        checking = 1'b1;
        repeat (RESET_CYCLES) @(posedge host_clk);
        #(HOST_PERIOD / 4);
        capture_rst_n = 1'b1;
        host_rst_n = 1'b1;
        $display("xcheck: resets released at %0t", $realtime);

        // Wait for the streams to come out of reset
        repeat (20) @(posedge host_clk);
        $display("xcheck: command_ready=%b readout_valid=%b trigger_out=%b scan_out=%b",
                 command_ready, readout_valid, trigger_out, scan_out);

        // Read the revision and ask for a readout of the empty ring
        send_command({4'd2, 12'h000, 16'h0000});
        send_command({4'd5, 12'h000, 16'h0000});
        repeat (RUN_CYCLES) @(posedge host_clk);

`ifdef CAPTURE_ENGINE_DEEP
        expect_reply(0, {4'd2, 4'd2, 12'h000, 12'h000, 32'h0000_0003}, "READ of the revision");
`else
        expect_reply(0, {4'd2, 4'd2, 12'h000, 12'h000, 32'h0000_0001}, "READ of the revision");
`endif
        expect_reply(1, {4'd5, 4'd5, 12'h000, 12'h000, 32'h0000_0000}, "READOUT of the empty ring");
        if (replies.size() > 2) begin
            faults++;
            $display("xcheck: FAULT: %0d replies, expected 2", replies.size());
        end

        foreach (unknown_count[name])
            $display("xcheck: %s unknown in %0d samples, first at %0t", name, unknown_count[name], first_unknown[name]);
        $display("xcheck: %0d samples up to %0t, %0d faults", checks, $realtime, faults);
        if (faults == 0) $display("xcheck: PASS");
        else $error("xcheck: FAIL");
        $finish;
    end

endmodule
