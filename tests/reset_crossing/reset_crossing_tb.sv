// Reset crossing testbench

`timescale 1ns/1ps

module reset_crossing_tb;

    // The two periods repeat together every 70 ns, so a command offered on that grid meets the
    // same clock phase in every trial. Capture edges stay 0.312 ns or more from every host edge.
    localparam longint CAPTURE_PERIOD_PS = 8750;
    localparam longint CAPTURE_OFFSET_PS = 312;
    localparam longint HOST_PERIOD_PS = 10000;
    localparam longint PHASE_PS = 70000;
    localparam longint WINDOW_PS = 300;
    localparam int RESET_CYCLES = 6;
    localparam int SETTLE_CYCLES = 4;
    localparam int COMMAND_WAIT = 200;
    localparam int REPLY_WAIT = 3000;
    localparam int FIRST_EDGE = 1;
    localparam int LAST_EDGE = 24;
    localparam int SAMPLE_COUNT = 24;

    localparam logic [3:0] WRITE = 4'd1;
    localparam logic [3:0] READ = 4'd2;
    localparam logic [3:0] ARM = 4'd3;
    localparam logic [3:0] STOP = 4'd4;
    localparam logic [3:0] READOUT = 4'd5;

    localparam logic [3:0] KIND_ACK = 4'd1;
    localparam logic [3:0] KIND_READ_DATA = 4'd2;
    localparam logic [3:0] KIND_LINE = 4'd4;
    localparam logic [3:0] KIND_END = 4'd5;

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

    capture_engine dut (.*);

    sequential_cells cells ();

    // Clocks
    initial forever #(HOST_PERIOD_PS * 1ps / 2) host_clk = ~host_clk;

    initial begin
        #(CAPTURE_OFFSET_PS * 1ps);
        forever begin
            capture_clk = 1'b1;
            #(CAPTURE_PERIOD_PS * 1ps / 2);
            capture_clk = 1'b0;
            #(CAPTURE_PERIOD_PS * 1ps / 2);
        end
    end

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // Rising edge index of the capture clock after a time, counted from 1
    function automatic longint capture_edge_after(longint time_ps, int index);
        longint count = (time_ps - CAPTURE_OFFSET_PS) / CAPTURE_PERIOD_PS + 1;
        return CAPTURE_OFFSET_PS + (count + index - 1) * CAPTURE_PERIOD_PS;
    endfunction

    // Case and its words
    string       test_case;
    bit          host_crossing;
    bit          capture_first;
    bit          stop_first;
    logic [31:0] case_word;
    logic [31:0] calibration_word;
    logic [11:0] setup_address[$];
    logic [15:0] setup_data[$];

    function automatic logic [31:0] command(logic [3:0] opcode, logic [11:0] address = '0, logic [15:0] data = '0);
        return {opcode, address, data};
    endfunction

    task automatic choose_case();
        if (!$value$plusargs("case=%s", test_case)) test_case = "pattern_write";
        host_crossing = 1'b1;
        capture_first = 1'b1;
        stop_first = 1'b1;
        setup_address = {};
        setup_data = {};

        // Give pattern 0 and its neighbours levels that differ from each other and from the write
        if (test_case != "polarity") begin
            for (int word = 0; word < 12; word++) begin
                setup_address.push_back(12'h100 + 12'(word));
                setup_data.push_back(16'h0101 * 16'(word + 1));
            end
            setup_address = {setup_address, 12'h115, 12'h201, 12'h280, 12'h300, 12'h002};
            setup_data = {setup_data, 16'h5a5a, 16'h1234, 16'h4321, 16'h0020, 16'h0155};
        end

        case (test_case)
            "pattern_write": case_word = command(WRITE, 12'h105, 16'hffff);
            "stripe_write": case_word = command(WRITE, 12'h002, 16'h12aa);
            "stop": begin
                case_word = command(STOP);
                stop_first = 1'b0;
            end
            "arm": case_word = command(ARM);
            "polarity": begin
                host_crossing = 1'b0;
                capture_first = 1'b0;
                stop_first = 1'b0;
                setup_address.push_back(12'h002);
                setup_data.push_back(16'h4155);
                case_word = command(WRITE, 12'h002, 16'h42aa);
            end
            default: $fatal(1, "reset-crossing: no case %s", test_case);
        endcase

        // Find the boundary with bit 14 clear, because a write that keeps the bit leaves no trace
        calibration_word = test_case == "polarity" ? command(WRITE, 12'h002, 16'h02aa) : case_word;
    endtask

    // Collect every word of the readout stream
    logic [63:0] replies[$];

    always @(posedge host_clk)
        if (readout_valid === 1'b1 && readout_ready === 1'b1) replies.push_back(readout_data);

    // Faults of the trial in progress
    int trial_faults;

    task automatic fault(string message);
        trial_faults++;
        if (trial_faults <= 8) $display("reset-crossing: FAULT at %0t: %s", $realtime, message);
    endtask

    // Check the outputs between clock edges from 1 ns after the reset is solidly low
    bit watching_ports = 1'b0;

    task automatic check_ports();
        if (!watching_ports) return;
        if ($isunknown(command_ready)) fault("command_ready is unknown");
        if ($isunknown(readout_valid)) fault("readout_valid is unknown");
        if ($isunknown(trigger_out)) fault("trigger_out is unknown");
        if (readout_valid === 1'b1 && $isunknown(readout_data)) fault("readout_data is unknown while valid");
    endtask

    always @(negedge capture_clk) check_ports();
    always @(negedge host_clk) check_ports();

    // Watch that trigger_out never leaves the high level, at every change
    bit watching_trigger = 1'b0;

    always @(trigger_out, watching_trigger)
        if (watching_trigger && trigger_out !== 1'b1) fault($sformatf("trigger_out is %b where bit 14 holds it high", trigger_out));

    // Offer a command word and wait until it is taken
    task automatic send(logic [31:0] word);
        automatic int waited = 0;
        @(negedge host_clk);
        command_data = word;
        command_valid = 1'b1;
        do begin
            @(posedge host_clk);
            waited++;
        end while (command_ready !== 1'b1 && waited < COMMAND_WAIT);
        if (command_ready !== 1'b1) fault($sformatf("command %h not taken in %0d host cycles", word, COMMAND_WAIT));
        @(negedge host_clk);
        command_valid = 1'b0;
        command_data = '0;
    endtask

    // Walk the packets from a reply index, and tell whether a readout end has arrived
    function automatic bit readout_ended(int first);
        int index = first;
        while (index < replies.size()) begin
            if ($isunknown(replies[index][63:60])) return 1'b1;
            if (replies[index][63:60] == KIND_END) return 1'b1;
            index += replies[index][63:60] == KIND_LINE ? 5 : 1;
        end
        return 1'b0;
    endfunction

    task automatic wait_replies(int count);
        automatic int waited = 0;
        while (replies.size() < count && waited < REPLY_WAIT) begin
            @(posedge host_clk);
            waited++;
        end
        if (replies.size() < count) fault($sformatf("%0d replies of %0d after %0d host cycles", replies.size(), count, REPLY_WAIT));
    endtask

    task automatic wait_readout(int first);
        automatic int waited = 0;
        while (!readout_ended(first) && waited < REPLY_WAIT) begin
            @(posedge host_clk);
            waited++;
        end
        if (!readout_ended(first)) fault($sformatf("no readout end after %0d host cycles", REPLY_WAIT));
    endtask

    // Reset both domains and wait for the command stream
    task automatic reset_all();
        automatic int waited = 0;
        watching_ports = 1'b0;
        watching_trigger = 1'b0;
        @(negedge host_clk);
        capture_rst_n = 1'b0;
        host_rst_n = 1'b0;
        repeat (2 * RESET_CYCLES) @(posedge host_clk);
        #1ns host_rst_n = 1'b1;
        @(posedge capture_clk);
        #1ns capture_rst_n = 1'b1;
        while (command_ready !== 1'b1 && waited < COMMAND_WAIT) begin
            @(posedge host_clk);
            waited++;
        end
        if (command_ready !== 1'b1) fault("command_ready stays low after the reset of both domains");
    endtask

    // Write the setup, and for a capture case arm, record a few lines and stop
    task automatic set_up();
        automatic int first = replies.size();
        foreach (setup_address[index]) send(command(WRITE, setup_address[index], setup_data[index]));
        wait_replies(first + setup_address.size());
        for (int index = first; index < replies.size(); index++)
            if (replies[index][63:60] !== KIND_ACK) fault($sformatf("setup write answered with %h", replies[index]));
        if (!capture_first) return;

        first = replies.size();
        send(command(ARM));
        wait_replies(first + 1);
        if (replies[first][63:56] !== {KIND_ACK, ARM}) fault($sformatf("ARM answered with %h", replies[first]));

        // Change group 0 in every sample, so that each line holds four records
        for (int index = 0; index < SAMPLE_COUNT; index++) begin
            @(negedge capture_clk);
            sample_valid = 1'b1;
            sample_data = {16'hc3c3, 16'h8181, 16'h4242, 16'h0111 * 16'(index + 1)};
        end
        @(negedge capture_clk);
        sample_valid = 1'b0;
        repeat (20) @(negedge capture_clk);
        if (!stop_first) return;

        first = replies.size();
        send(command(STOP));
        wait_replies(first + 1);
        if (replies[first][63:56] !== {KIND_ACK, STOP}) fault($sformatf("STOP answered with %h", replies[first]));
    endtask

    // Read back everything that the cut command could have touched
    task automatic read_back(int first);
        if (test_case == "polarity") begin
            send(command(READ, 12'h002));
            send(command(READ, 12'h001));
            wait_replies(first + 2);
            return;
        end
        send(command(READ, 12'h001));
        send(command(STOP));
        send(command(READ, 12'h001));
        foreach (setup_address[index]) send(command(READ, setup_address[index]));
        send(command(READOUT));
        wait_readout(first);
    endtask

    // Drive the reset port of the crossing
    task automatic drive_reset(logic level);
        if (host_crossing) host_rst_n = level;
        else capture_rst_n = level;
    endtask

    // Resolve unknown cells after every rising edge until a time
    int resolved_latches;
    int resolved_flops;

    task automatic settle(longint until_ps);
        int latch_count;
        int flop_count;
        while (now_ps() < until_ps) begin
            @(posedge capture_clk or posedge host_clk);
            #10ps;
            cells.resolve_unknown(latch_count, flop_count);
            resolved_latches += latch_count;
            resolved_flops += flop_count;
        end
    endtask

    // Run one trial: the command at the phase grid, then the reset at a capture edge after it
    task automatic run_trial(logic [31:0] word, int edge_index, bit unknown, int seed, output logic [63:0] signature[$]);
        longint taken_ps;
        longint edge_ps;
        longint settle_ps;
        int first;
        int known_count;
        int lost;

        trial_faults = 0;
        resolved_latches = 0;
        resolved_flops = 0;
        signature = {};
        reset_all();
        set_up();
        if (test_case == "polarity") begin
            repeat (2) @(negedge capture_clk);
            if (trigger_out !== 1'b1) fault($sformatf("trigger_out is %b after the setup with bit 14 set", trigger_out));
            watching_trigger = unknown;
        end

        // Offer the command so that it is taken on the phase grid
        do @(posedge host_clk); while ((now_ps() + HOST_PERIOD_PS / 2) % PHASE_PS != 0);
        @(negedge host_clk);
        command_data = word;
        command_valid = 1'b1;
        @(posedge host_clk);
        taken_ps = now_ps();
        if (command_ready !== 1'b1) fault($sformatf("command %h not taken at the first edge", word));
        fork
            begin
                @(negedge host_clk);
                command_valid = 1'b0;
                command_data = '0;
            end
        join_none

        // Drive the reset low at the capture edge, unknown across the edge first when asked
        edge_ps = capture_edge_after(taken_ps, edge_index);
        if (edge_ps - WINDOW_PS <= now_ps()) begin
            fault($sformatf("capture edge %0d after the command has passed", edge_index));
        end else begin
            #((edge_ps - WINDOW_PS - now_ps()) * 1ps);
        end
        known_count = cells.mark_known();
        settle_ps = edge_ps + WINDOW_PS + SETTLE_CYCLES * CAPTURE_PERIOD_PS;
        cells.set_seed(seed);
        fork
            begin
                if (unknown) begin
                    drive_reset(1'bx);
                    #(2 * WINDOW_PS * 1ps);
                end
                drive_reset(1'b0);
                #1ns watching_ports = 1'b1;
                if (host_crossing) repeat (RESET_CYCLES) @(posedge host_clk);
                else repeat (RESET_CYCLES) @(posedge capture_clk);
                #1ns drive_reset(1'b1);
            end
            if (unknown) settle(settle_ps);
        join

        // Read back once the command stream is open again
        first = replies.size();
        begin
            automatic int waited = 0;
            while (command_ready !== 1'b1 && waited < COMMAND_WAIT) begin
                @(posedge host_clk);
                waited++;
            end
        end
        if (command_ready !== 1'b1) fault($sformatf("command_ready stays low %0d host cycles after the release", COMMAND_WAIT));
        else read_back(first);
        for (int index = first; index < replies.size(); index++) signature.push_back(replies[index]);
        foreach (signature[index])
            if ($isunknown(signature[index])) fault($sformatf("reply word %0d is %h", index, signature[index]));

        lost = cells.count_lost(5);
        if (lost > 0) fault($sformatf("%0d of %0d cells known before the reset are unknown after it", lost, known_count));
        watching_trigger = 1'b0;
        watching_ports = 1'b0;
    endtask

    // Describe an outcome in a few words
    function automatic string outcome(logic [63:0] signature[$]);
        int lines = 0;
        int index = 0;
        string words = "";
        if (test_case == "polarity")
            return signature.size() > 0 ? $sformatf("0x002 reads %h", signature[0][15:0]) : "no reply";
        if (signature.size() < 3 + setup_address.size()) return $sformatf("%0d reply words", signature.size());
        if (case_word[31:28] == WRITE)
            foreach (setup_address[position])
                if (setup_address[position] == case_word[27:16])
                    words = $sformatf(", %h reads %h", case_word[27:16], signature[3 + position][15:0]);
        while (index < signature.size()) begin
            if (signature[index][63:60] == KIND_END) break;
            if (signature[index][63:60] == KIND_LINE) begin
                lines++;
                index += 5;
            end else begin
                index++;
            end
        end
        return $sformatf("status %h%s, %0d lines", signature[0][15:0], words, lines);
    endfunction

    // Name the reply words that match neither outcome of a clean reset
    task automatic show_difference(logic [63:0] trial[$], logic [63:0] discarded[$], logic [63:0] carried[$]);
        int shown = 0;
        if (trial.size() != discarded.size() && trial.size() != carried.size())
            $display("reset-crossing: %0d reply words, where a clean reset gives %0d or %0d", trial.size(), discarded.size(), carried.size());
        foreach (trial[index]) begin
            if (shown == 6) break;
            if (index < discarded.size() && trial[index] === discarded[index]) continue;
            if (index < carried.size() && trial[index] === carried[index]) continue;
            $display("reset-crossing: reply word %0d is %h, where a clean reset gives %h or %h", index, trial[index],
                     index < discarded.size() ? discarded[index] : 64'hx, index < carried.size() ? carried[index] : 64'hx);
            shown++;
        end
    endtask

    function automatic bit same(logic [63:0] first[$], logic [63:0] second[$]);
        if (first.size() != second.size()) return 1'b0;
        foreach (first[index])
            if (first[index] !== second[index]) return 1'b0;
        return 1'b1;
    endfunction

    // Check an outcome of a clean reset against the registers that it must show
    task automatic check_clean(logic [63:0] signature[$], bit carried_out);
        logic [15:0] expected;
        int index;
        if (test_case == "polarity") begin
            expected = carried_out ? 16'h0000 : 16'h4000;
            if (signature.size() < 1 || signature[0] !== {KIND_READ_DATA, READ, 12'h002, 12'h000, 16'h0000, expected})
                fault($sformatf("a clean capture reset left 0x002 at %h, not %h", signature.size() ? signature[0][15:0] : 16'hxxxx, expected));
            return;
        end
        if (signature.size() < 3 + setup_address.size()) begin
            fault($sformatf("%0d reply words after a clean reset", signature.size()));
            return;
        end

        // Armed after the reset only when an ARM went through or a STOP did not
        expected = test_case == "arm" ? 16'(carried_out) : test_case == "stop" ? 16'(!carried_out) : 16'h0000;
        if (signature[0][0] !== expected[0]) fault($sformatf("status %h after a clean reset", signature[0][15:0]));
        if (signature[2][0] !== 1'b0) fault($sformatf("status %h after the STOP of the read-back", signature[2][15:0]));

        foreach (setup_address[position]) begin
            index = 3 + position;
            expected = setup_data[position];
            if (carried_out && case_word[31:28] == WRITE && case_word[27:16] == setup_address[position]) expected = case_word[15:0];
            if (signature[index] !== {KIND_READ_DATA, READ, setup_address[position], 12'h000, 16'h0000, expected})
                fault($sformatf("READ %h gave %h after a clean reset, not %h", setup_address[position], signature[index][15:0], expected));
        end
    endtask

    // Cut the case's command with an unknown reset across one capture edge, and judge the outcome
    task automatic cut_command(int edge_index, int seed, logic [63:0] discarded[$], logic [63:0] carried[$]);
        logic [63:0] trial[$];
        run_trial(case_word, edge_index, 1'b1, seed, trial);
        if (!same(trial, discarded) && !same(trial, carried)) begin
            fault($sformatf("the outcome matches neither outcome of a clean reset: %s", outcome(trial)));
            show_difference(trial, discarded, carried);
        end
        $display("reset-crossing: seed %0d, reset unknown across capture edge %0d: %s, %0d flops and %0d latches resolved, %s",
                 seed, edge_index, outcome(trial), resolved_flops, resolved_latches,
                 trial_faults > 0 ? $sformatf("%0d faults", trial_faults) : test_case == "polarity" ? "bit 14 kept" :
                 same(trial, discarded) ? "discarded" : "carried out");
    endtask

    // Trials
    int seeds;
    int first_seed;
    int failed_seeds;
    int failed_edges;

    initial begin
        logic [63:0] discarded[$];
        logic [63:0] carried[$];
        logic [63:0] trial[$];
        int low_edge;
        int high_edge;
        int middle;
        int calibration_faults;

        $timeformat(-9, 3, " ns", 0);
        choose_case();
        if (!$value$plusargs("seeds=%d", seeds)) seeds = 16;
        if (!$value$plusargs("first_seed=%d", first_seed)) first_seed = 1;
        $display("reset-crossing: case %s, %s crossing, %0d seeds from %0d, %0d flops and %0d clock gate latches",
                 test_case, host_crossing ? "host reset" : "capture reset", seeds, first_seed,
                 cells.CELL_COUNT - cells.LATCH_COUNT, cells.LATCH_COUNT);

        // Find the first capture edge before which a clean reset no longer stops the command
        low_edge = FIRST_EDGE;
        high_edge = LAST_EDGE;
        run_trial(calibration_word, low_edge, 1'b0, 0, discarded);
        check_clean(discarded, 1'b0);
        $display("reset-crossing: clean reset before capture edge %0d: %s", low_edge, outcome(discarded));
        calibration_faults = trial_faults;
        run_trial(calibration_word, high_edge, 1'b0, 0, carried);
        check_clean(carried, 1'b1);
        $display("reset-crossing: clean reset before capture edge %0d: %s", high_edge, outcome(carried));
        if (same(discarded, carried)) fault("the command is carried out whichever edge the reset precedes");
        calibration_faults += trial_faults;
        while (calibration_faults == 0 && high_edge - low_edge > 1) begin
            middle = (low_edge + high_edge) / 2;
            run_trial(calibration_word, middle, 1'b0, 0, trial);
            $display("reset-crossing: clean reset before capture edge %0d: %s", middle, outcome(trial));
            if (same(trial, discarded)) low_edge = middle;
            else if (same(trial, carried)) high_edge = middle;
            else fault("a clean reset carried the command out in part");
            calibration_faults += trial_faults;
        end
        if (calibration_faults > 0) begin
            $display("reset-crossing: FAIL, the clean resets give no boundary to test at");
            $error("reset-crossing: FAIL");
            $finish;
        end
        $display("reset-crossing: a clean reset before capture edge %0d discards the command, before edge %0d it does not",
                 low_edge, high_edge);

        // Cross the reset at the last edge that a clean reset discards, once for each seed
        if (test_case == "polarity") begin
            discarded = {};
            discarded.push_back({KIND_READ_DATA, READ, 12'h002, 12'h000, 32'h0000_4000});
            discarded.push_back({KIND_READ_DATA, READ, 12'h001, 12'h000, 32'h0000_0000});
            carried = discarded;
        end
        failed_seeds = 0;
        for (int seed = first_seed; seed < first_seed + seeds; seed++) begin
            cut_command(low_edge, seed, discarded, carried);
            if (trial_faults > 0) failed_seeds++;
        end

        // Cross it once at every other edge up to two past the boundary, where the outcome is settled
        // but other crossings may be hit
        failed_edges = 0;
        for (int edge_index = FIRST_EDGE; edge_index <= high_edge + 2; edge_index++) begin
            if (edge_index == low_edge) continue;
            cut_command(edge_index, first_seed + seeds + edge_index, discarded, carried);
            if (trial_faults > 0) failed_edges++;
        end

        $display("reset-crossing: %s, %0d of %0d seeds failed at capture edge %0d, %0d of %0d other edges failed",
                 test_case, failed_seeds, seeds, low_edge, failed_edges, high_edge + 2 - FIRST_EDGE);
        if (failed_seeds == 0 && failed_edges == 0) $display("reset-crossing: PASS");
        else $error("reset-crossing: FAIL");
        $finish;
    end

endmodule
