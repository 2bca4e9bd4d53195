// Readout engine

module readout_engine #(
    parameter int DEPTH = 8,
    parameter int ROWS = 512,
    localparam int LINE_BITS = $clog2(ROWS) + 2
) (
    input  logic                   clk,
    // Synchronous reset
    input  logic                   rst_n,

    input  logic                   reply_valid,
    input  logic [3:0]             reply_kind,
    input  logic [3:0]             reply_opcode,
    input  logic [11:0]            reply_address,
    input  logic [15:0]            reply_payload,
    output logic                   reply_taken,
    input  logic                   readout_start,
    output logic                   readout_done,

    output logic                   readout_load,
    output logic                   readout_advance,
    output logic                   read_request,
    output logic [1:0]             read_bank,
    input  logic [LINE_BITS-1:0]   readout_line,
    input  logic                   readout_end,
    input  logic [63:0]            read_data,

    output logic                   fifo_valid,
    output logic [63:0]            fifo_data,
    input  logic [$clog2(DEPTH):0] fifo_level
);

    typedef enum logic [1:0] {
        IDLE,
        LINE,
        DATA,
        FINISH
    } readout_state_t;

    localparam int READ_LATENCY = 4;
    localparam int COUNT_BITS = $clog2(DEPTH) + 2;

    localparam logic [3:0] KIND_LINE = 4'd4;
    localparam logic [3:0] KIND_READOUT_END = 4'd5;

    readout_state_t          state;
    logic [11:0]             line_count;

    logic [READ_LATENCY-1:0] stage_valid;
    logic [READ_LATENCY-1:0] stage_header;
    logic [2:0]              in_flight;
    logic                    space;
    logic                    header_free;
    logic                    issue_header;
    logic                    issue_read;

    logic [3:0]              header_kind;
    logic [3:0]              header_opcode;
    logic [11:0]             header_address;
    logic [15:0]             header_payload;

    // Count the FIFO words already promised to reads and headers in flight
    assign space = COUNT_BITS'(fifo_level) + COUNT_BITS'(in_flight) < COUNT_BITS'(DEPTH);

    // Keep one header in flight, because the header fields are held in one register
    assign header_free = ~|stage_header[READ_LATENCY-2:0];

    // Choose what to issue this cycle
    always_comb begin
        issue_header = 1'b0;
        issue_read = 1'b0;
        reply_taken = 1'b0;
        readout_load = 1'b0;
        readout_advance = 1'b0;
        case (state)
            IDLE: begin
                readout_load = readout_start;
                if (reply_valid && space && header_free) begin
                    issue_header = 1'b1;
                    reply_taken = 1'b1;
                end
            end
            LINE: begin
                issue_header = ~readout_end & space & header_free;
            end
            DATA: begin
                issue_read = space;
                readout_advance = space & (read_bank == 2'd3);
            end
            FINISH: begin
                issue_header = space & header_free;
            end
        endcase
    end

    assign read_request = issue_read;

    // Step through lines and banks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            read_bank <= '0;
            line_count <= '0;
            readout_done <= 1'b0;
        end else begin
            readout_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (readout_start) begin
                        line_count <= '0;
                        state <= LINE;
                    end
                end
                LINE: begin
                    if (readout_end) begin
                        state <= FINISH;
                    end else if (issue_header) begin
                        read_bank <= '0;
                        state <= DATA;
                    end
                end
                DATA: begin
                    if (issue_read) begin
                        read_bank <= read_bank + 2'd1;
                        if (read_bank == 2'd3) begin
                            line_count <= line_count + 12'd1;
                            state <= LINE;
                        end
                    end
                end
                FINISH: begin
                    if (issue_header) begin
                        readout_done <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the header until it leaves the pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_kind <= '0;
            header_opcode <= '0;
            header_address <= '0;
            header_payload <= '0;
        end else if (issue_header) begin
            if (state == IDLE) begin
                header_kind <= reply_kind;
                header_opcode <= reply_opcode;
                header_address <= reply_address;
                header_payload <= reply_payload;
            end else if (state == FINISH) begin
                header_kind <= KIND_READOUT_END;
                header_opcode <= reply_opcode;
                header_address <= reply_address;
                header_payload <= {4'd0, line_count};
            end else begin
                header_kind <= KIND_LINE;
                header_opcode <= '0;
                header_address <= '0;
                header_payload <= 16'(readout_line);
            end
        end
    end

    // Match the read latency of the ring
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_header <= '0;
            in_flight <= '0;
        end else begin
            stage_valid <= {stage_valid[READ_LATENCY-2:0], issue_header | issue_read};
            stage_header <= {stage_header[READ_LATENCY-2:0], issue_header};
            in_flight <= in_flight + 3'(issue_header | issue_read) - 3'(stage_valid[READ_LATENCY-1]);
        end
    end

    // Push into the readout FIFO
    assign fifo_valid = stage_valid[READ_LATENCY-1];
    assign fifo_data = stage_header[READ_LATENCY-1] ? {header_kind, header_opcode, header_address, 28'd0, header_payload} : read_data;

endmodule
