// Command decoder

module command_decoder #(
    parameter int PATTERNS = 8,
    parameter int ROWS = 512
) (
    input  logic        clk,
    // Synchronous reset
    input  logic        rst_n,

    input  logic        command_valid,
    output logic        command_ready,
    input  logic [31:0] command_data,

    output logic        cfg_write,
    output logic        cfg_read,
    output logic [11:0] cfg_address,
    output logic [15:0] cfg_write_data,
    input  logic [15:0] cfg_read_data,

    input  logic        armed,
    output logic        arm_request,
    output logic        stop_request,

    output logic        reply_valid,
    output logic [3:0]  reply_kind,
    output logic [3:0]  reply_opcode,
    output logic [11:0] reply_address,
    output logic [15:0] reply_payload,
    input  logic        reply_taken,
    output logic        readout_start,
    input  logic        readout_done,

    output logic        memory_test_start,
    input  logic        memory_test_done,
    input  logic [11:0] failing_banks
);

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        BUS_WAIT,
        READ_CAPTURE,
        STOP_WAIT,
        READOUT_WAIT,
        MEMORY_TEST_WAIT,
        REPLY
    } decoder_state_t;

    localparam logic [3:0] WRITE = 4'd1;
    localparam logic [3:0] READ = 4'd2;
    localparam logic [3:0] ARM = 4'd3;
    localparam logic [3:0] STOP = 4'd4;
    localparam logic [3:0] READOUT = 4'd5;
    localparam logic [3:0] MEMTEST = 4'd6;

    localparam logic [3:0] KIND_ACK = 4'd1;
    localparam logic [3:0] KIND_READ_DATA = 4'd2;
    localparam logic [3:0] KIND_ERROR = 4'd3;
    localparam logic [3:0] KIND_MEMORY_TEST = 4'd6;

    localparam logic [15:0] UNKNOWN_OPCODE = 16'd1;
    localparam logic [15:0] NO_REGISTER = 16'd2;
    localparam logic [15:0] ENGINE_ARMED = 16'd3;

    // Revision register: 0x0001 for the capture engine, 0x0003 for the deep-memory derivative
    localparam logic [15:0] REVISION = ROWS == 1024 ? 16'h0003 : 16'h0001;

    localparam int STAGE_DEPTH = 1;
    localparam int UNIT_DEPTH = 1;
    localparam int TARGET_DEPTH = 1;
    localparam int RETURN_DEPTH = 1;
    localparam int WRITE_LANDED = STAGE_DEPTH + UNIT_DEPTH + TARGET_DEPTH;
    localparam int ARM_LANDED = STAGE_DEPTH + TARGET_DEPTH;
    localparam int READ_RETURNED = STAGE_DEPTH + UNIT_DEPTH + RETURN_DEPTH;

    decoder_state_t state;
    logic [1:0]     wait_count;
    logic [31:0]    command;
    logic [3:0]     opcode;
    logic [11:0]    address;
    logic           pattern_register;
    logic           range_register;
    logic           counter_register;
    logic           counter_read_only;
    logic           level_register;
    logic           writable;
    logic           readable;

    assign opcode = command[31:28];
    assign address = command[27:16];

    assign command_ready = state == IDLE;
    assign cfg_address = address;
    assign cfg_write_data = command[15:0];
    assign reply_valid = state == REPLY;
    assign reply_opcode = opcode;
    assign reply_address = address;

    // Classify the address
    assign pattern_register = address[11:8] == 4'h1 && 32'(address[7:4]) < PATTERNS && address[3:0] < 4'd12;
    assign range_register = address[11:4] == 8'h20 && address[1:0] != 2'd3;
    assign counter_register = address[11:4] == 8'h28;
    assign counter_read_only = counter_register && address[1];
    assign level_register = address[11:7] == 5'b00110 && address[3:0] <= 4'd8;
    assign writable = address == 12'h002 || pattern_register || range_register || (counter_register && !address[1]) || level_register;
    assign readable = address == 12'h000 || address == 12'h001 || writable || counter_read_only;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= '0;
            command <= '0;
            cfg_write <= 1'b0;
            cfg_read <= 1'b0;
            arm_request <= 1'b0;
            stop_request <= 1'b0;
            readout_start <= 1'b0;
            memory_test_start <= 1'b0;
            reply_kind <= '0;
            reply_payload <= '0;
        end else begin
            cfg_write <= 1'b0;
            cfg_read <= 1'b0;
            arm_request <= 1'b0;
            stop_request <= 1'b0;
            readout_start <= 1'b0;
            memory_test_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (command_valid) begin
                        command <= command_data;
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    reply_kind <= KIND_ACK;
                    reply_payload <= '0;
                    state <= REPLY;
                    case (opcode)
                        WRITE: begin
                            if (!writable) begin
                                reply_kind <= KIND_ERROR;
                                reply_payload <= NO_REGISTER;
                            end else if (armed) begin
                                reply_kind <= KIND_ERROR;
                                reply_payload <= ENGINE_ARMED;
                            end else begin
                                cfg_write <= 1'b1;
                                wait_count <= 2'(WRITE_LANDED);
                                state <= BUS_WAIT;
                            end
                        end
                        READ: begin
                            if (!readable) begin
                                reply_kind <= KIND_ERROR;
                                reply_payload <= NO_REGISTER;
                            end else begin
                                cfg_read <= 1'b1;
                                wait_count <= 2'(READ_RETURNED);
                                state <= BUS_WAIT;
                            end
                        end
                        ARM: begin
                            if (armed) begin
                                reply_kind <= KIND_ERROR;
                                reply_payload <= ENGINE_ARMED;
                            end else begin
                                arm_request <= 1'b1;
                                wait_count <= 2'(ARM_LANDED);
                                state <= BUS_WAIT;
                            end
                        end
                        STOP: begin
                            if (armed) begin
                                stop_request <= 1'b1;
                                state <= STOP_WAIT;
                            end
                        end
                        READOUT: begin
                            if (armed) begin
                                reply_kind <= KIND_ERROR;
                                reply_payload <= ENGINE_ARMED;
                            end else begin
                                readout_start <= 1'b1;
                                state <= READOUT_WAIT;
                            end
                        end
                        MEMTEST: begin
                            if (armed) begin
                                reply_kind <= KIND_ERROR;
                                reply_payload <= ENGINE_ARMED;
                            end else begin
                                memory_test_start <= 1'b1;
                                state <= MEMORY_TEST_WAIT;
                            end
                        end
                        default: begin
                            reply_kind <= KIND_ERROR;
                            reply_payload <= UNKNOWN_OPCODE;
                        end
                    endcase
                end

                BUS_WAIT: begin
                    wait_count <= wait_count - 2'd1;
                    if (wait_count == 2'd1) begin
                        state <= opcode == READ ? READ_CAPTURE : REPLY;
                    end
                end

                READ_CAPTURE: begin
                    reply_kind <= KIND_READ_DATA;
                    reply_payload <= address == 12'h000 ? REVISION : cfg_read_data;
                    state <= REPLY;
                end

                STOP_WAIT: begin
                    if (!armed) begin
                        state <= REPLY;
                    end
                end

                READOUT_WAIT: begin
                    if (readout_done) begin
                        state <= IDLE;
                    end
                end

                MEMORY_TEST_WAIT: begin
                    if (memory_test_done) begin
                        reply_kind <= KIND_MEMORY_TEST;
                        reply_payload <= {4'd0, failing_banks};
                        state <= REPLY;
                    end
                end

                REPLY: begin
                    if (reply_taken) begin
                        state <= IDLE;
                    end
                end

            endcase
        end
    end

endmodule
