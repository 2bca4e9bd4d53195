// Line sequence

module line_sequence (
    input  logic [10:0] line,
    output logic [10:0] first_line,
    output logic [10:0] next_line,
    output logic        last_line
);

    localparam logic [10:0] LAST = 11'd1535;

    assign first_line = 11'd0;
    assign last_line = line == LAST;
    assign next_line = last_line ? first_line : line + 11'd1;

endmodule
