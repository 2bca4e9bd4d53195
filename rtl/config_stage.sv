// Configuration stage

module config_stage (
    input  logic        clk,
    // Synchronous reset
    input  logic        rst_n,

    input  logic        cfg_write,
    input  logic        cfg_read,
    input  logic [11:0] cfg_address,
    input  logic [15:0] cfg_write_data,
    output logic [15:0] cfg_read_data,
    input  logic        arm_request,
    input  logic        stop_request,
    input  logic        memory_test_start,

    output logic        staged_write,
    output logic        staged_read,
    output logic [11:0] staged_address,
    output logic [15:0] staged_write_data,
    input  logic [15:0] unit_read_data,
    output logic        staged_arm_request,
    output logic        staged_stop_request,
    output logic        staged_memory_test_start
);

    // Register the bus word from the decoder
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_write <= 1'b0;
            staged_read <= 1'b0;
            staged_address <= '0;
            staged_write_data <= '0;
            staged_arm_request <= 1'b0;
            staged_stop_request <= 1'b0;
            staged_memory_test_start <= 1'b0;
        end else begin
            staged_write <= cfg_write;
            staged_read <= cfg_read;
            staged_address <= cfg_address;
            staged_write_data <= cfg_write_data;
            staged_arm_request <= arm_request;
            staged_stop_request <= stop_request;
            staged_memory_test_start <= memory_test_start;
        end
    end

    // Register the read data on its way back
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_read_data <= '0;
        end else begin
            cfg_read_data <= unit_read_data;
        end
    end

endmodule
