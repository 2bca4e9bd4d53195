// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

    localparam int CHAINS = 8;
    localparam realtime PERIOD = 40ns;
    localparam int MAX_REPORTS = 5;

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
    logic        readout_ready = 1'b0;
    wire         trigger_out;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

`ifdef CAPTURE_ENGINE_DEEP
    capture_engine_deep dut (.*);
`else
    capture_engine dut (.*);
`endif

    // Run both clocks in phase
    always #(PERIOD / 2) begin
        capture_clk = ~capture_clk;
        host_clk = ~host_clk;
    end

    int length[CHAINS];
    int half[CHAINS];
    int mismatches[CHAINS];

    // Return bit n of 0011 repeated over one half, then of its inverse
    function automatic logic pattern_bit(int chain, int n);
        logic bit_value = (n % 4) >= 2;
        return n < half[chain] ? bit_value : ~bit_value;
    endfunction

    initial begin
        automatic int cycles = 0;
        automatic int failed = 0;

        $timeformat(-9, 0, " ns", 0);

        // Read the chain lengths
        foreach (length[chain]) begin
            if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "scan: no length for chain %0d (+scan_length%0d)", chain, chain);
            half[chain] = (length[chain] + 3) / 4 * 4;
            if (length[chain] + 2 * half[chain] > cycles) cycles = length[chain] + 2 * half[chain];
            $display("scan: chain %0d is %0d flops long, %0d pattern bits", chain, length[chain], 2 * half[chain]);
        end
        $display("scan: shift mode, %0d cycles of %0t", cycles, PERIOD);

        // Shift, comparing scan_out before each new bit goes in
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge capture_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int n = cycle - length[chain];
                if (n >= 0 && n < 2 * half[chain]) begin
                    automatic logic expected = pattern_bit(chain, n);
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < MAX_REPORTS)
                            $display("scan: chain %0d bit %0d at cycle %0d: scan_out is %b, expected %b",
                                     chain, n, cycle, scan_out[chain], expected);
                        mismatches[chain]++;
                    end
                end
                if (n == 2 * half[chain] - 1) begin
                    $display("scan: chain %0d %s, %0d of %0d bits wrong at %0t", chain,
                             mismatches[chain] == 0 ? "passed" : "FAILED", mismatches[chain], 2 * half[chain], $realtime);
                    if (mismatches[chain] != 0) failed++;
                end
                scan_in[chain] = cycle < 2 * half[chain] ? pattern_bit(chain, cycle) : 1'b0;
            end
        end

        if (failed == 0) $display("scan: PASS, %0d chains", CHAINS);
        else $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
