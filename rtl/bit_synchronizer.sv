// Bit synchronizer

module bit_synchronizer #(
    parameter int WIDTH = 1,
    // Leave the stages without reset, for a side that is reset at its clock edge
    parameter bit SYNC  = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] first_stage;

    // Keep the first stage free of gates in front of it
    // A synchronous reset would put a gate between the other clock's register and the first stage. The
    // stages need no reset on such a side, because they take the other side's cleared value while
    // their own side is held in reset, which lasts at least two edges.
    if (SYNC) begin : free_running
        always_ff @(posedge clk) begin
            first_stage <= data_in;
            data_out <= first_stage;
        end
    end else begin : cleared
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                first_stage <= '0;
                data_out <= '0;
            end else begin
                first_stage <= data_in;
                data_out <= first_stage;
            end
        end
    end

endmodule
