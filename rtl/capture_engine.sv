// Capture engine top
// This file gives two levels of one design: capture_engine, whose twelve banks are 512x64 SRAMs, and
// capture_engine_deep, whose module line in rtl/capture_engine_deep.sv takes the rest of this file
// with 1,024 rows per bank.
`ifndef CAPTURE_ENGINE_ROWS
`define CAPTURE_ENGINE_ROWS 512
module capture_engine
`endif
#(
    parameter int PATTERNS = 6,
    // Rows per bank, 512 or 1,024: sets the line address width, the wrap of the ring, the memory
    // test's rows and the SRAM macro of each bank
    parameter int ROWS = `CAPTURE_ENGINE_ROWS
) (
    input  logic        capture_clk,
    input  logic        host_clk,
    input  logic        capture_rst_n,
    input  logic        host_rst_n,
    input  logic        sample_valid,
    input  logic [63:0] sample_data,
    input  logic        command_valid,
    input  logic [31:0] command_data,
    output logic        command_ready,
    output logic        readout_valid,
    output logic [63:0] readout_data,
    input  logic        readout_ready,
    output logic        trigger_out,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // A line address is the stripe (0 to 2) above the row
    localparam int ROW_BITS = $clog2(ROWS);
    localparam int LINE_BITS = ROW_BITS + 2;

    localparam int COMMAND_DEPTH = 8;

    // Deepen the readout FIFO to 16, because with 8 words the four reads in flight and the pointer synchronizers leave the host without a word in about one cycle of twenty.
    localparam int READOUT_DEPTH = 16;
    localparam int LEVEL_BITS = $clog2(READOUT_DEPTH) + 1;

    // Resets
    logic capture_reset_n;
    logic stream_reset_raw_n;
    logic capture_stream_reset_n;
    logic host_stream_reset_n;

    assign stream_reset_raw_n = capture_rst_n & host_rst_n;

    reset_synchronizer capture_reset_synchronizer (
        .clk               (capture_clk),
        .rst_n             (capture_rst_n),
        .test_mode         (test_mode),
        .synchronized_rst_n(capture_reset_n),
        .synchronous_rst_n ()
    );

    // Reset the capture side of the streams at a clock edge
    // The host reset clears this logic but not the units that take the staged bus, the memory test's
    // requests and the readout's pointer moves, so an asynchronous clear could reach those units part
    // way through a write, an ARM or a STOP.
    reset_synchronizer capture_stream_reset_synchronizer (
        .clk               (capture_clk),
        .rst_n             (stream_reset_raw_n),
        .test_mode         (test_mode),
        .synchronized_rst_n(),
        .synchronous_rst_n (capture_stream_reset_n)
    );

    reset_synchronizer host_stream_reset_synchronizer (
        .clk               (host_clk),
        .rst_n             (stream_reset_raw_n),
        .test_mode         (test_mode),
        .synchronized_rst_n(host_stream_reset_n),
        .synchronous_rst_n ()
    );

    // Configuration bus
    logic                cfg_write;
    logic                cfg_read;
    logic [11:0]         cfg_address;
    logic [15:0]         cfg_write_data;
    logic [15:0]         cfg_read_data;
    logic                staged_write;
    logic                staged_read;
    logic [11:0]         staged_address;
    logic [15:0]         staged_write_data;
    logic                staged_arm_request;
    logic                staged_stop_request;
    logic                staged_memory_test_start;
    logic [15:0]         unit_read_data;
    logic [15:0]         ring_read_data;
    logic [15:0]         pattern_read_data [PATTERNS];
    logic [15:0]         range_read_data [4];
    logic [15:0]         counter_read_data [4];
    logic [15:0]         sequencer_read_data;

    // Capture path
    logic [63:0]         e0_sample;
    logic                e0_live;
    logic [63:0]         e0_previous_sample;
    logic [63:0]         e1_sample;
    logic                e1_valid;
    logic                e1_live;
    logic [PATTERNS-1:0] e1_pattern_match;
    logic [3:0]          e1_range_match;
    logic [3:0]          counter_reached;
    logic [7:0]          counter_action;
    logic [63:0]         e2_sample;
    logic                e2_live;
    logic                e2_store;
    logic                e2_capture_trigger;
    logic                trigger;
    logic [2:0]          sequencer_level;
    logic                triggered;
    logic                record_valid;
    logic [31:0]         record_header;
    logic [3:0]          record_group_mask;
    logic [63:0]         record_sample;
    logic                record_trigger;

    // Capture control
    logic                arm;
    logic                capture_open;
    logic                pack_enable;
    logic                flush;
    logic                close_trigger_line;
    logic                pipeline_busy;
    logic                flush_done;
    logic                line_write;
    logic [255:0]        line_data;
    logic                line_has_trigger;
    logic                armed;
    logic                arm_request;
    logic                stop_request;

    // Command and reply
    logic                command_fifo_valid;
    logic                command_fifo_ready;
    logic [31:0]         command_fifo_data;
    logic                reply_valid;
    logic [3:0]          reply_kind;
    logic [3:0]          reply_opcode;
    logic [11:0]         reply_address;
    logic [15:0]         reply_payload;
    logic                reply_taken;
    logic                readout_start;
    logic                readout_done;
    logic                readout_fifo_valid;
    logic [63:0]         readout_fifo_data;
    logic [LEVEL_BITS-1:0] readout_fifo_level;

    // Ring access
    logic                readout_load;
    logic                readout_advance;
    logic                readout_request;
    logic [1:0]          readout_bank;
    logic [LINE_BITS-1:0] readout_line;
    logic                readout_end;
    logic                memory_test_start;
    logic                memory_test_done;
    logic [11:0]         failing_banks;
    logic                memory_test_request;
    logic                memory_test_write;
    logic                memory_test_all;
    logic [LINE_BITS-1:0] memory_test_line;
    logic [1:0]          memory_test_bank;
    logic                memory_test_ones;
    logic                request_valid;
    logic                request_write;
    logic                request_all;
    logic [LINE_BITS-1:0] request_line;
    logic [1:0]          request_bank;
    logic [255:0]        request_data;
    logic [63:0]         read_data;

    assign scan_out = '0;

    // Sample input and comparators
    sample_input sample_input (
        .clk               (capture_clk),
        .rst_n             (capture_reset_n),
        .sample_valid      (sample_valid),
        .sample_data       (sample_data),
        .capture_open      (capture_open),
        .e0_sample         (e0_sample),
        .e0_valid          (),
        .e0_live           (e0_live),
        .e0_previous_sample(e0_previous_sample),
        .e1_sample         (e1_sample),
        .e1_valid          (e1_valid),
        .e1_live           (e1_live)
    );

    for (genvar k = 0; k < PATTERNS; k++) begin : patterns
        pattern_comparator #(
            .INDEX(k)
        ) comparator (
            .clk               (capture_clk),
            .rst_n             (capture_reset_n),
            .scan_en           (scan_en),
            .cfg_write         (staged_write),
            .cfg_read          (staged_read),
            .cfg_address       (staged_address),
            .cfg_write_data    (staged_write_data),
            .cfg_read_data     (pattern_read_data[k]),
            .e0_sample         (e0_sample),
            .e0_previous_sample(e0_previous_sample),
            .e1_match          (e1_pattern_match[k])
        );
    end

    for (genvar r = 0; r < 4; r++) begin : ranges
        range_comparator #(
            .INDEX(r)
        ) comparator (
            .clk           (capture_clk),
            .rst_n         (capture_reset_n),
            .scan_en       (scan_en),
            .cfg_write     (staged_write),
            .cfg_read      (staged_read),
            .cfg_address   (staged_address),
            .cfg_write_data(staged_write_data),
            .cfg_read_data (range_read_data[r]),
            .e0_sample     (e0_sample),
            .e1_match      (e1_range_match[r])
        );
    end

    // Counters and sequencer
    for (genvar c = 0; c < 4; c++) begin : counters
        trigger_counter #(
            .INDEX(c)
        ) counter (
            .clk           (capture_clk),
            .rst_n         (capture_reset_n),
            .scan_en       (scan_en),
            .cfg_write     (staged_write),
            .cfg_read      (staged_read),
            .cfg_address   (staged_address),
            .cfg_write_data(staged_write_data),
            .cfg_read_data (counter_read_data[c]),
            .arm           (arm),
            .action        (counter_action[2*c+1:2*c]),
            .reached       (counter_reached[c])
        );
    end

    trigger_sequencer #(
        .PATTERNS(PATTERNS)
    ) trigger_sequencer (
        .clk               (capture_clk),
        .rst_n             (capture_reset_n),
        .scan_en           (scan_en),
        .cfg_write         (staged_write),
        .cfg_read          (staged_read),
        .cfg_address       (staged_address),
        .cfg_write_data    (staged_write_data),
        .cfg_read_data     (sequencer_read_data),
        .arm               (arm),
        .armed             (armed),
        .e1_pattern_match  (e1_pattern_match),
        .e1_range_match    (e1_range_match),
        .e1_sample         (e1_sample),
        .e1_valid          (e1_valid),
        .e1_live           (e1_live),
        .counter_reached   (counter_reached),
        .counter_action    (counter_action),
        .e2_sample         (e2_sample),
        .e2_valid          (),
        .e2_live           (e2_live),
        .e2_store          (e2_store),
        .e2_capture_trigger(e2_capture_trigger),
        .trigger           (trigger),
        .sequencer_level   (sequencer_level),
        .triggered         (triggered)
    );

    trigger_output trigger_output (
        .clk        (capture_clk),
        .rst_n      (capture_reset_n),
        .trigger    (trigger),
        .trigger_out(trigger_out)
    );

    // Records and lines
    record_builder record_builder (
        .clk               (capture_clk),
        .rst_n             (capture_reset_n),
        .arm               (arm),
        .e2_sample         (e2_sample),
        .e2_store          (e2_store),
        .e2_capture_trigger(e2_capture_trigger),
        .record_valid      (record_valid),
        .record_header     (record_header),
        .record_group_mask (record_group_mask),
        .record_sample     (record_sample),
        .record_trigger    (record_trigger)
    );

    record_packer record_packer (
        .clk               (capture_clk),
        .rst_n             (capture_reset_n),
        .scan_en           (scan_en),
        .arm               (arm),
        .pack_enable       (pack_enable),
        .flush             (flush),
        .close_trigger_line(close_trigger_line),
        .e0_live           (e0_live),
        .e1_live           (e1_live),
        .e2_live           (e2_live),
        .record_valid      (record_valid),
        .record_header     (record_header),
        .record_group_mask (record_group_mask),
        .record_sample     (record_sample),
        .record_trigger    (record_trigger),
        .pipeline_busy     (pipeline_busy),
        .flush_done        (flush_done),
        .line_write        (line_write),
        .line_data         (line_data),
        .line_has_trigger  (line_has_trigger)
    );

    // Collect register reads
    always_comb begin
        unit_read_data = ring_read_data | sequencer_read_data;
        for (int k = 0; k < PATTERNS; k++) begin
            unit_read_data = unit_read_data | pattern_read_data[k];
        end
        for (int i = 0; i < 4; i++) begin
            unit_read_data = unit_read_data | range_read_data[i] | counter_read_data[i];
        end
    end

    // Configuration stage in the west, between the decoder and the units
    config_stage config_stage (
        .clk                     (capture_clk),
        .rst_n                   (capture_stream_reset_n),
        .cfg_write               (cfg_write),
        .cfg_read                (cfg_read),
        .cfg_address             (cfg_address),
        .cfg_write_data          (cfg_write_data),
        .cfg_read_data           (cfg_read_data),
        .arm_request             (arm_request),
        .stop_request            (stop_request),
        .memory_test_start       (memory_test_start),
        .staged_write            (staged_write),
        .staged_read             (staged_read),
        .staged_address          (staged_address),
        .staged_write_data       (staged_write_data),
        .unit_read_data          (unit_read_data),
        .staged_arm_request      (staged_arm_request),
        .staged_stop_request     (staged_stop_request),
        .staged_memory_test_start(staged_memory_test_start)
    );

    // Ring
    ring_controller #(
        .ROWS(ROWS)
    ) ring_controller (
        .clk                (capture_clk),
        .rst_n              (capture_reset_n),
        .scan_en            (scan_en),
        .cfg_write          (staged_write),
        .cfg_read           (staged_read),
        .cfg_address        (staged_address),
        .cfg_write_data     (staged_write_data),
        .cfg_read_data      (ring_read_data),
        .arm_request        (staged_arm_request),
        .stop_request       (staged_stop_request),
        .armed              (armed),
        .arm                (arm),
        .capture_open       (capture_open),
        .pack_enable        (pack_enable),
        .flush              (flush),
        .close_trigger_line (close_trigger_line),
        .pipeline_busy      (pipeline_busy),
        .flush_done         (flush_done),
        .line_write         (line_write),
        .line_data          (line_data),
        .line_has_trigger   (line_has_trigger),
        .sequencer_level    (sequencer_level),
        .triggered          (triggered),
        .readout_load       (readout_load),
        .readout_advance    (readout_advance),
        .readout_request    (readout_request),
        .readout_bank       (readout_bank),
        .readout_line       (readout_line),
        .readout_end        (readout_end),
        .memory_test_start  (staged_memory_test_start),
        .memory_test_request(memory_test_request),
        .memory_test_write  (memory_test_write),
        .memory_test_all    (memory_test_all),
        .memory_test_line   (memory_test_line),
        .memory_test_bank   (memory_test_bank),
        .memory_test_ones   (memory_test_ones),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_all        (request_all),
        .request_line       (request_line),
        .request_bank       (request_bank),
        .request_data       (request_data),
        .read_chain         (stripes[2].chain_a_out | stripes[2].chain_b_out),
        .read_data          (read_data)
    );

    // Stripes and banks, channel A along banks 0 and 1, channel B along banks 2 and 3
    for (genvar s = 0; s < 3; s++) begin : stripes
        logic [3:0]  memory_enable;
        logic [3:0]  write_enable;
        logic [3:0]  read_enable;
        logic [ROW_BITS-1:0] row;
        logic [63:0] chain_a_in;
        logic [63:0] chain_a_middle;
        logic [63:0] chain_a_out;
        logic [63:0] chain_b_in;
        logic [63:0] chain_b_middle;
        logic [63:0] chain_b_out;

        if (s == 0) begin : chain_start
            assign chain_a_in = '0;
            assign chain_b_in = '0;
        end else begin : chain_link
            assign chain_a_in = stripes[s-1].chain_a_out;
            assign chain_b_in = stripes[s-1].chain_b_out;
        end

        stripe_select #(
            .STRIPE(s),
            .ROWS  (ROWS)
        ) select (
            .request_valid(request_valid),
            .request_write(request_write),
            .request_all  (request_all),
            .request_line (request_line),
            .request_bank (request_bank),
            .memory_enable(memory_enable),
            .write_enable (write_enable),
            .read_enable  (read_enable),
            .row          (row)
        );

        sram_bank #(
            .ROWS(ROWS)
        ) bank0 (
            .clk           (capture_clk),
            .rst_n         (capture_reset_n),
            .scan_en       (scan_en),
            .memory_enable (memory_enable[0]),
            .write_enable  (write_enable[0]),
            .read_enable   (read_enable[0]),
            .row           (row),
            .write_data    (request_data[63:0]),
            .read_chain_in (chain_a_in),
            .read_chain_out(chain_a_middle)
        );

        sram_bank #(
            .ROWS(ROWS)
        ) bank1 (
            .clk           (capture_clk),
            .rst_n         (capture_reset_n),
            .scan_en       (scan_en),
            .memory_enable (memory_enable[1]),
            .write_enable  (write_enable[1]),
            .read_enable   (read_enable[1]),
            .row           (row),
            .write_data    (request_data[127:64]),
            .read_chain_in (chain_a_middle),
            .read_chain_out(chain_a_out)
        );

        sram_bank #(
            .ROWS(ROWS)
        ) bank2 (
            .clk           (capture_clk),
            .rst_n         (capture_reset_n),
            .scan_en       (scan_en),
            .memory_enable (memory_enable[2]),
            .write_enable  (write_enable[2]),
            .read_enable   (read_enable[2]),
            .row           (row),
            .write_data    (request_data[191:128]),
            .read_chain_in (chain_b_in),
            .read_chain_out(chain_b_middle)
        );

        sram_bank #(
            .ROWS(ROWS)
        ) bank3 (
            .clk           (capture_clk),
            .rst_n         (capture_reset_n),
            .scan_en       (scan_en),
            .memory_enable (memory_enable[3]),
            .write_enable  (write_enable[3]),
            .read_enable   (read_enable[3]),
            .row           (row),
            .write_data    (request_data[255:192]),
            .read_chain_in (chain_b_middle),
            .read_chain_out(chain_b_out)
        );
    end

    // Command side
    stream_fifo #(
        .WIDTH     (32),
        .DEPTH     (COMMAND_DEPTH),
        .READ_SYNC (1'b1)
    ) command_fifo (
        .scan_en    (scan_en),
        .write_clk  (host_clk),
        .write_rst_n(host_stream_reset_n),
        .write_valid(command_valid),
        .write_ready(command_ready),
        .write_data (command_data),
        .write_level(),
        .read_clk   (capture_clk),
        .read_rst_n (capture_stream_reset_n),
        .read_valid (command_fifo_valid),
        .read_ready (command_fifo_ready),
        .read_data  (command_fifo_data)
    );

    command_decoder #(
        .PATTERNS(PATTERNS),
        .ROWS    (ROWS)
    ) command_decoder (
        .clk              (capture_clk),
        .rst_n            (capture_stream_reset_n),
        .command_valid    (command_fifo_valid),
        .command_ready    (command_fifo_ready),
        .command_data     (command_fifo_data),
        .cfg_write        (cfg_write),
        .cfg_read         (cfg_read),
        .cfg_address      (cfg_address),
        .cfg_write_data   (cfg_write_data),
        .cfg_read_data    (cfg_read_data),
        .armed            (armed),
        .arm_request      (arm_request),
        .stop_request     (stop_request),
        .reply_valid      (reply_valid),
        .reply_kind       (reply_kind),
        .reply_opcode     (reply_opcode),
        .reply_address    (reply_address),
        .reply_payload    (reply_payload),
        .reply_taken      (reply_taken),
        .readout_start    (readout_start),
        .readout_done     (readout_done),
        .memory_test_start(memory_test_start),
        .memory_test_done (memory_test_done),
        .failing_banks    (failing_banks)
    );

    memory_test #(
        .ROWS(ROWS)
    ) memory_test (
        .clk          (capture_clk),
        .rst_n        (capture_stream_reset_n),
        .start        (memory_test_start),
        .done         (memory_test_done),
        .failing_banks(failing_banks),
        .request      (memory_test_request),
        .request_write(memory_test_write),
        .request_all  (memory_test_all),
        .request_line (memory_test_line),
        .request_bank (memory_test_bank),
        .request_ones (memory_test_ones),
        .read_data    (read_data)
    );

    // Readout side
    readout_engine #(
        .DEPTH(READOUT_DEPTH),
        .ROWS (ROWS)
    ) readout_engine (
        .clk            (capture_clk),
        .rst_n          (capture_stream_reset_n),
        .reply_valid    (reply_valid),
        .reply_kind     (reply_kind),
        .reply_opcode   (reply_opcode),
        .reply_address  (reply_address),
        .reply_payload  (reply_payload),
        .reply_taken    (reply_taken),
        .readout_start  (readout_start),
        .readout_done   (readout_done),
        .readout_load   (readout_load),
        .readout_advance(readout_advance),
        .read_request   (readout_request),
        .read_bank      (readout_bank),
        .readout_line   (readout_line),
        .readout_end    (readout_end),
        .read_data      (read_data),
        .fifo_valid     (readout_fifo_valid),
        .fifo_data      (readout_fifo_data),
        .fifo_level     (readout_fifo_level)
    );

    stream_fifo #(
        .WIDTH     (64),
        .DEPTH     (READOUT_DEPTH),
        .WRITE_SYNC(1'b1)
    ) readout_fifo (
        .scan_en    (scan_en),
        .write_clk  (capture_clk),
        .write_rst_n(capture_stream_reset_n),
        .write_valid(readout_fifo_valid),
        .write_ready(),
        .write_data (readout_fifo_data),
        .write_level(readout_fifo_level),
        .read_clk   (host_clk),
        .read_rst_n (host_stream_reset_n),
        .read_valid (readout_valid),
        .read_ready (readout_ready),
        .read_data  (readout_data)
    );

endmodule

`undef CAPTURE_ENGINE_ROWS
