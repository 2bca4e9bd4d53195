// Clock gate checks

`timescale 1ns/1ps

// A gate counts as shut when its enable is not 1 while scan_en is 0. A flat netlist has none of the
// bound units, so the binds find no target there and the checks do nothing.

// Stream FIFO storage words and head register
module stream_fifo_gate_checks #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 8
) (
    input logic                       scan_en,
    input logic                       write_clk,
    input logic                       write_rst_n,
    input logic                       write_accept,
    input logic [$clog2(DEPTH):0]     write_binary,
    input logic [WIDTH-1:0]           write_data,
    input logic [WIDTH-1:0]           storage [DEPTH],
    input logic                       read_clk,
    input logic                       read_rst_n,
    input logic                       read_load,
    input logic [$clog2(DEPTH):0]     read_binary,
    input logic [WIDTH-1:0]           read_data
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);

    // Skip a value that is still unknown only until the domain's reset has acted, because the
    // simulator starts every register at X and a register without reset can stay there until it loads.
    logic write_reset_seen = 1'b0;
    logic read_reset_seen = 1'b0;

    always @(posedge write_clk or negedge write_rst_n)
        if (write_rst_n === 1'b0) write_reset_seen <= 1'b1;

    always @(posedge read_clk or negedge read_rst_n)
        if (read_rst_n === 1'b0) read_reset_seen <= 1'b1;

    for (genvar word = 0; word < DEPTH; word++) begin : g_word
        logic [WIDTH-1:0] next_word;

        // Load the word only on an accepted write to its address
        assign next_word = write_accept && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word)
                         ? write_data : storage[word];

        // Hold the word while its gate is shut
        always @(posedge write_clk)
            if (scan_en === 1'b0 && stream_fifo.g_word[word].word_gate.enable !== 1'b1
                    && (write_reset_seen || !$isunknown(storage[word])))
                assert (next_word === storage[word])
                else $error("clock gate check failed in %m: word_gate of storage word %0d is shut while the word would load %h over %h",
                            word, next_word, storage[word]);

        // Shut the gate without a write to the word
        always @(posedge write_clk)
            if (scan_en === 1'b0 && write_rst_n === 1'b1 && !(write_accept && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word)))
                assert (stream_fifo.g_word[word].word_gate.enable === 1'b0)
                else $error("clock gate check failed in %m: word_gate of storage word %0d is open without a write to the word", word);
    end

    // Load the head word on a read, and clear it in reset
    logic [WIDTH-1:0] next_read_data;

    assign next_read_data = read_rst_n !== 1'b1 ? '0
                          : read_load ? storage[read_binary[ADDRESS_BITS-1:0]] : read_data;

    always @(posedge read_clk)
        if (scan_en === 1'b0 && stream_fifo.read_data_gate.enable !== 1'b1
                && (read_reset_seen || !$isunknown(read_data)))
            assert (next_read_data === read_data)
            else $error("clock gate check failed in %m: read_data_gate is shut while read_data would load %h over %h",
                        next_read_data, read_data);

    always @(posedge read_clk)
        if (scan_en === 1'b0 && read_rst_n === 1'b1 && !read_load)
            assert (stream_fifo.read_data_gate.enable === 1'b0)
            else $error("clock gate check failed in %m: read_data_gate is open without a read");

endmodule

// SRAM bank read register
module sram_bank_gate_checks (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        read_pending,
    input logic        read_loaded,
    input logic [63:0] macro_data,
    input logic [63:0] read_data
);

    // Skip an unknown value until the reset has acted, as above
    logic reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (rst_n === 1'b0) reset_seen <= 1'b1;

    // Load the macro's word after a read and zero after any other edge
    logic [63:0] next_read_data;

    assign next_read_data = read_pending ? macro_data : '0;

    always @(posedge clk)
        if (scan_en === 1'b0 && sram_bank.read_gate.enable !== 1'b1
                && (reset_seen || !$isunknown(read_data)))
            assert (next_read_data === read_data)
            else $error("clock gate check failed in %m: read_gate is shut while read_data would load %h over %h",
                        next_read_data, read_data);

    // Keep the gate shut while no read is pending and none was loaded at the edge before
    always @(posedge clk)
        if (scan_en === 1'b0 && rst_n === 1'b1 && !read_pending && !read_loaded)
            assert (sram_bank.read_gate.enable === 1'b0)
            else $error("clock gate check failed in %m: read_gate is open while the bank is idle");

endmodule

// Record packer open line words and line data
module record_packer_gate_checks (
    input logic         clk,
    input logic         rst_n,
    input logic         scan_en,
    input logic         arm,
    input logic         opening,
    input logic         appending,
    input logic         exact_fit,
    input logic         closing,
    input logic         write_open_line,
    input logic [95:0]  staged_opening,
    input logic [255:0] appended_line,
    input logic [255:0] open_line,
    input logic [255:0] line_data
);

    // Skip an unknown value until the reset has acted, as above
    logic reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (rst_n === 1'b0) reset_seen <= 1'b1;

    // Update the whole open line as the ungated register did
    logic [255:0] next_open_line;

    always_comb
        if (rst_n !== 1'b1 || arm)
            next_open_line = '0;
        else if (opening)
            next_open_line = {160'b0, staged_opening};
        else if (exact_fit || closing)
            next_open_line = '0;
        else if (appending)
            next_open_line = appended_line;
        else
            next_open_line = open_line;

    for (genvar word = 0; word < 4; word++) begin : g_line_word
        // Hold the word while its gate is shut
        always @(posedge clk)
            if (scan_en === 1'b0 && record_packer.g_line_word[word].word_gate.enable !== 1'b1
                    && (reset_seen || !$isunknown(open_line[64 * word +: 64])))
                assert (next_open_line[64 * word +: 64] === open_line[64 * word +: 64])
                else $error("clock gate check failed in %m: word_gate of open line word %0d is shut while the word would load %h over %h",
                            word, next_open_line[64 * word +: 64], open_line[64 * word +: 64]);

        // Shut the gate while the line does not change
        always @(posedge clk)
            if (scan_en === 1'b0 && rst_n === 1'b1 && !(arm || opening || exact_fit || closing || appending))
                assert (record_packer.g_line_word[word].word_gate.enable === 1'b0)
                else $error("clock gate check failed in %m: word_gate of open line word %0d is open while the line does not change", word);
    end

    // Load the line data from the open line or from the line that the record fills
    logic [255:0] next_line_data;

    assign next_line_data = rst_n !== 1'b1 ? '0
                          : write_open_line ? open_line
                          : exact_fit ? appended_line : line_data;

    always @(posedge clk)
        if (scan_en === 1'b0 && record_packer.line_data_gate.enable !== 1'b1
                && (reset_seen || !$isunknown(line_data)))
            assert (next_line_data === line_data)
            else $error("clock gate check failed in %m: line_data_gate is shut while line_data would load %h over %h",
                        next_line_data, line_data);

    always @(posedge clk)
        if (scan_en === 1'b0 && rst_n === 1'b1 && !write_open_line && !exact_fit)
            assert (record_packer.line_data_gate.enable === 1'b0)
            else $error("clock gate check failed in %m: line_data_gate is open without a line write");

endmodule

// Ring controller write data and configuration register
// The depth takes the width of the bound controller: 11 bits, or 12 in the deep-memory derivative.
module ring_controller_gate_checks #(
    parameter int DEPTH_BITS = 11
) (
    input logic         clk,
    input logic         rst_n,
    input logic         scan_en,
    input logic         capture_write,
    input logic         memory_test_request,
    input logic         memory_test_write,
    input logic         memory_test_ones,
    input logic [255:0] line_data,
    input logic [255:0] request_data,
    input logic         config_write,
    input logic [DEPTH_BITS-1:0] config_data,
    input logic [DEPTH_BITS-1:0] post_depth,
    input logic         close_trigger_line
);

    // Skip an unknown value until the reset has acted, as above
    logic reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (rst_n === 1'b0) reset_seen <= 1'b1;

    // Load the write data of a capture line or of a memory test write
    logic [255:0] next_request_data;

    assign next_request_data = rst_n !== 1'b1 ? '0
                             : capture_write ? line_data
                             : memory_test_request && memory_test_write ? {256{memory_test_ones}}
                             : request_data;

    always @(posedge clk)
        if (scan_en === 1'b0 && ring_controller.request_data_gate.enable !== 1'b1
                && (reset_seen || !$isunknown(request_data)))
            assert (next_request_data === request_data)
            else $error("clock gate check failed in %m: request_data_gate is shut while request_data would load %h over %h",
                        next_request_data, request_data);

    always @(posedge clk)
        if (scan_en === 1'b0 && rst_n === 1'b1 && !capture_write && !(memory_test_request && memory_test_write))
            assert (ring_controller.request_data_gate.enable === 1'b0)
            else $error("clock gate check failed in %m: request_data_gate is open with nothing to load");

    // Load the configuration on its registered write strobe
    logic [DEPTH_BITS:0] configuration;
    logic [DEPTH_BITS:0] next_configuration;

    assign configuration = {post_depth, close_trigger_line};
    assign next_configuration = rst_n !== 1'b1 ? (DEPTH_BITS + 1)'(1)
                              : config_write ? {config_data, config_data == '0} : configuration;

    always @(posedge clk)
        if (scan_en === 1'b0 && ring_controller.config_gate.enable !== 1'b1
                && (reset_seen || !$isunknown(configuration)))
            assert (next_configuration === configuration)
            else $error("clock gate check failed in %m: config_gate is shut while post_depth and close_trigger_line would load %h over %h",
                        next_configuration, configuration);

    always @(posedge clk)
        if (scan_en === 1'b0 && rst_n === 1'b1 && !config_write)
            assert (ring_controller.config_gate.enable === 1'b0)
            else $error("clock gate check failed in %m: config_gate is open without a configuration write");

endmodule

bind stream_fifo stream_fifo_gate_checks #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
) clock_gate_checks (
    .scan_en     (scan_en),
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_accept(write_accept),
    .write_binary(write_binary),
    .write_data  (write_data),
    .storage     (storage),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_load   (read_load),
    .read_binary (read_binary),
    .read_data   (read_data)
);

bind sram_bank sram_bank_gate_checks clock_gate_checks (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_pending(read_pending),
    .read_loaded (read_loaded),
    .macro_data  (macro_data),
    .read_data   (read_data)
);

bind record_packer record_packer_gate_checks clock_gate_checks (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .arm            (arm),
    .opening        (opening),
    .appending      (appending),
    .exact_fit      (exact_fit),
    .closing        (closing),
    .write_open_line(write_open_line),
    .staged_opening (staged_opening),
    .appended_line  (appended_line),
    .open_line      (open_line),
    .line_data      (line_data)
);

bind ring_controller ring_controller_gate_checks #(
    .DEPTH_BITS($bits(post_depth))
) clock_gate_checks (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .capture_write      (capture_write),
    .memory_test_request(memory_test_request),
    .memory_test_write  (memory_test_write),
    .memory_test_ones   (memory_test_ones),
    .line_data          (line_data),
    .request_data       (request_data),
    .config_write       (config_write),
    .config_data        (config_data),
    .post_depth         (post_depth),
    .close_trigger_line (close_trigger_line)
);
