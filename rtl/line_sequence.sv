// Line sequence

module line_sequence #(
    parameter int ROWS = 512,
    localparam int LINE_BITS = $clog2(ROWS) + 2
) (
    input  logic [LINE_BITS-1:0] line,
    output logic [LINE_BITS-1:0] first_line,
    output logic [LINE_BITS-1:0] next_line,
    output logic                 last_line
);

    // The ring runs over three stripes of ROWS lines
    localparam logic [LINE_BITS-1:0] LAST = LINE_BITS'(3 * ROWS - 1);

    assign first_line = '0;
    assign last_line = line == LAST;
    assign next_line = last_line ? first_line : line + LINE_BITS'(1);

endmodule
