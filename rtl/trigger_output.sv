// Trigger output

module trigger_output (
    input  logic clk,
    input  logic rst_n,
    input  logic trigger,
    output logic trigger_out
);

    logic trigger_retimed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_retimed <= 1'b0;
            trigger_out <= 1'b0;
        end else begin
            trigger_retimed <= trigger;
            trigger_out <= trigger_retimed;
        end
    end

endmodule
