// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic synchronized_rst_n,
    output logic synchronous_rst_n
);

    logic first_stage;
    logic second_stage;
    logic assertion_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Assert the synchronous reset at a clock edge as well
    // This stage has no clear, so its output falls only at an edge, at the first one after the first
    // stage clears, and rises with the second stage. It has a whole cycle less the reset's own path to
    // settle where the clear lands close to the edge.
    always_ff @(posedge clk) begin
        assertion_stage <= first_stage;
    end

    // Bypass the stages in test mode
    assign synchronized_rst_n = test_mode ? rst_n : second_stage;
    assign synchronous_rst_n = test_mode ? rst_n : assertion_stage;

endmodule
