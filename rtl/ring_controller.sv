// Ring controller

module ring_controller #(
    parameter int ROWS = 512,
    localparam int LINE_BITS = $clog2(ROWS) + 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         cfg_write,
    input  logic         cfg_read,
    input  logic [11:0]  cfg_address,
    input  logic [15:0]  cfg_write_data,
    output logic [15:0]  cfg_read_data,

    input  logic         arm_request,
    input  logic         stop_request,
    output logic         armed,

    output logic         arm,
    output logic         capture_open,
    output logic         pack_enable,
    output logic         flush,
    output logic         close_trigger_line,
    input  logic         pipeline_busy,
    input  logic         flush_done,
    input  logic         line_write,
    input  logic [255:0] line_data,
    input  logic         line_has_trigger,
    input  logic [2:0]   sequencer_level,
    input  logic         triggered,

    input  logic         readout_load,
    input  logic         readout_advance,
    input  logic         readout_request,
    input  logic [1:0]   readout_bank,
    output logic [LINE_BITS-1:0] readout_line,
    output logic         readout_end,

    input  logic         memory_test_start,
    input  logic         memory_test_request,
    input  logic         memory_test_write,
    input  logic         memory_test_all,
    input  logic [LINE_BITS-1:0] memory_test_line,
    input  logic [1:0]   memory_test_bank,
    input  logic         memory_test_ones,

    output logic         request_valid,
    output logic         request_write,
    output logic         request_all,
    output logic [LINE_BITS-1:0] request_line,
    output logic [1:0]   request_bank,
    output logic [255:0] request_data,
    input  logic [63:0]  read_chain,
    output logic [63:0]  read_data
);

    typedef enum logic [1:0] {
        IDLE,
        ARMED,
        DRAINING,
        FLUSHING
    } capture_state_t;

    localparam logic [11:0] STATUS_ADDRESS = 12'h001;
    localparam logic [11:0] CONFIG_ADDRESS = 12'h002;

    capture_state_t state;

    logic           config_write;
    logic [LINE_BITS-1:0] config_data;
    logic [LINE_BITS-1:0] post_depth;
    logic           config_clk;

    logic [LINE_BITS-1:0] write_pointer;
    logic [LINE_BITS-1:0] write_first;
    logic [LINE_BITS-1:0] write_next;
    logic           write_last;
    logic           wrapped;
    logic           trigger_seen;
    logic [LINE_BITS-1:0] trigger_line;
    logic [LINE_BITS-1:0] lines_remaining;

    logic [LINE_BITS-1:0] read_pointer;
    logic [LINE_BITS-1:0] read_first_line;
    logic [LINE_BITS-1:0] read_next;
    logic           read_first;

    logic           capture_write;
    logic           trigger_line_write;
    logic           post_count_end;
    logic           full_ring_end;
    logic           capture_end;
    logic [15:0]    status;
    logic [LINE_BITS-1:0] depth_write;
    logic [11:0]    depth_read;

    // The post-trigger depth is bits 10:0 of the register, and in a ring of 3,072 lines its bit 11
    // is bit 15, so that bits 13:11 and 14 mean the same in every part
    assign depth_write = LINE_BITS'({cfg_write_data[15], cfg_write_data[10:0]});
    assign depth_read = 12'(post_depth);

    assign armed = state != IDLE;

    // Register the write strobe with its data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_write <= 1'b0;
            config_data <= '0;
        end else begin
            config_write <= cfg_write && cfg_address == CONFIG_ADDRESS;
            if (cfg_write && cfg_address == CONFIG_ADDRESS) begin
                config_data <= depth_write;
            end
        end
    end

    // Ring configuration register
    // Open the gate during reset as well, because a simulator that starts with the reset already low gives the gated flops no edge to reset on.
    clock_gate config_gate (
        .clk      (clk),
        .enable   (~rst_n | config_write),
        .scan_en  (scan_en),
        .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            post_depth <= '0;
            close_trigger_line <= 1'b1;
        end else begin
            post_depth <= config_data;
            close_trigger_line <= config_data == '0;
        end
    end

    // Register reads
    assign status = {5'd0, sequencer_level, 5'd0, wrapped, triggered, armed};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_read_data <= '0;
        end else if (cfg_read && cfg_address == STATUS_ADDRESS) begin
            cfg_read_data <= status;
        end else if (cfg_read && cfg_address == CONFIG_ADDRESS) begin
            cfg_read_data <= {depth_read[11], 4'd0, depth_read[10:0]};
        end else begin
            cfg_read_data <= '0;
        end
    end

    // Line pointers
    line_sequence #(
        .ROWS(ROWS)
    ) write_sequence (
        .line      (write_pointer),
        .first_line(write_first),
        .next_line (write_next),
        .last_line (write_last)
    );

    line_sequence #(
        .ROWS(ROWS)
    ) read_sequence (
        .line      (read_pointer),
        .first_line(read_first_line),
        .next_line (read_next),
        .last_line ()
    );

    // End conditions of a capture
    assign capture_write = line_write & armed;
    assign trigger_line_write = capture_write & line_has_trigger & ~trigger_seen;
    assign post_count_end = trigger_line_write ? close_trigger_line : capture_write & trigger_seen & (lines_remaining == LINE_BITS'(1));
    assign full_ring_end = capture_write & trigger_seen & (write_next == trigger_line);
    assign capture_end = post_count_end | full_ring_end;

    // Capture state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            arm <= 1'b0;
            capture_open <= 1'b0;
            pack_enable <= 1'b0;
            flush <= 1'b0;
        end else begin
            arm <= 1'b0;
            flush <= 1'b0;
            case (state)
                IDLE: begin
                    if (arm_request) begin
                        arm <= 1'b1;
                        capture_open <= 1'b1;
                        pack_enable <= 1'b1;
                        state <= ARMED;
                    end
                end
                ARMED: begin
                    if (stop_request) begin
                        capture_open <= 1'b0;
                        state <= DRAINING;
                    end
                end
                DRAINING: begin
                    if (!pipeline_busy) begin
                        flush <= 1'b1;
                        state <= FLUSHING;
                    end
                end
                FLUSHING: begin
                    if (flush_done) begin
                        pack_enable <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
            if (capture_end) begin
                capture_open <= 1'b0;
                pack_enable <= 1'b0;
                state <= IDLE;
            end
        end
    end

    // Write pointer, wrap and trigger line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            wrapped <= 1'b0;
            trigger_seen <= 1'b0;
            trigger_line <= '0;
            lines_remaining <= '0;
        end else if ((state == IDLE && arm_request) || memory_test_start) begin
            write_pointer <= write_first;
            wrapped <= 1'b0;
            trigger_seen <= 1'b0;
        end else if (capture_write) begin
            write_pointer <= write_next;
            if (write_last) begin
                wrapped <= 1'b1;
            end
            if (trigger_line_write) begin
                trigger_seen <= 1'b1;
                trigger_line <= write_pointer;
                lines_remaining <= post_depth;
            end else if (trigger_seen) begin
                lines_remaining <= lines_remaining - LINE_BITS'(1);
            end
        end
    end

    // Readout pointer
    assign readout_line = read_pointer;
    assign readout_end = ~read_first & (read_pointer == write_pointer);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_first <= 1'b0;
        end else if (readout_load) begin
            read_pointer <= wrapped ? write_pointer : read_first_line;
            read_first <= wrapped;
        end else if (readout_advance) begin
            read_pointer <= read_next;
            read_first <= 1'b0;
        end
    end

    // Memory request, capture first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_all <= 1'b0;
            request_line <= '0;
            request_bank <= '0;
        end else if (capture_write) begin
            request_valid <= 1'b1;
            request_write <= 1'b1;
            request_all <= 1'b0;
            request_line <= write_pointer;
            request_bank <= '0;
        end else if (memory_test_request) begin
            request_valid <= 1'b1;
            request_write <= memory_test_write;
            request_all <= memory_test_all;
            request_line <= memory_test_line;
            request_bank <= memory_test_bank;
        end else if (readout_request) begin
            request_valid <= 1'b1;
            request_write <= 1'b0;
            request_all <= 1'b0;
            request_line <= read_pointer;
            request_bank <= readout_bank;
        end else begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_all <= 1'b0;
        end
    end

    // Write data on a gated clock, open in reset as for the configuration register
    logic request_data_load;
    logic request_data_clk;

    assign request_data_load = capture_write | (memory_test_request & memory_test_write);

    clock_gate request_data_gate (
        .clk      (clk),
        .enable   (~rst_n | request_data_load),
        .scan_en  (scan_en),
        .gated_clk(request_data_clk)
    );

    always_ff @(posedge request_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_data <= '0;
        end else if (capture_write) begin
            request_data <= line_data;
        end else if (memory_test_request && memory_test_write) begin
            request_data <= {256{memory_test_ones}};
        end
    end

    // Register the read chains at the east end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= read_chain;
        end
    end

endmodule
