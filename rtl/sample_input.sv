// Sample input register

module sample_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_valid,
    input  logic [63:0] sample_data,
    input  logic        capture_open,
    output logic [63:0] e0_sample,
    output logic        e0_valid,
    output logic        e0_live,
    output logic [63:0] e0_previous_sample,
    output logic [63:0] e1_sample,
    output logic        e1_valid,
    output logic        e1_live
);

    // Take the sample bus at E0
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            e0_sample <= '0;
            e0_valid <= 1'b0;
            e0_live <= 1'b0;
        end else begin
            e0_sample <= sample_data;
            e0_valid <= sample_valid;
            e0_live <= sample_valid && capture_open;
        end

    // Keep the previous valid sample as the edge reference, armed or not
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            e0_previous_sample <= '0;
        else if (e0_valid)
            e0_previous_sample <= e0_sample;

    // Carry the sample to E1 beside the comparator flags
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            e1_sample <= '0;
            e1_valid <= 1'b0;
            e1_live <= 1'b0;
        end else begin
            e1_sample <= e0_sample;
            e1_valid <= e0_valid;
            e1_live <= e0_live;
        end

endmodule
