// Stripe select

module stripe_select #(
    parameter int STRIPE = 0,
    parameter int ROWS = 512,
    localparam int ROW_BITS = $clog2(ROWS),
    localparam int LINE_BITS = ROW_BITS + 2
) (
    input  logic        request_valid,
    input  logic        request_write,
    input  logic        request_all,
    input  logic [LINE_BITS-1:0] request_line,
    input  logic [1:0]  request_bank,
    output logic [3:0]  memory_enable,
    output logic [3:0]  write_enable,
    output logic [3:0]  read_enable,
    output logic [ROW_BITS-1:0]  row
);

    logic selected;

    // Decode the stripe from the line address
    assign selected = request_valid & (request_all | (request_line[LINE_BITS-1:ROW_BITS] == 2'(STRIPE)));

    // Write all four banks or read one
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            write_enable[bank] = selected & request_write;
            read_enable[bank] = selected & ~request_write & (request_bank == 2'(bank));
            memory_enable[bank] = write_enable[bank] | read_enable[bank];
        end
    end

    assign row = request_line[ROW_BITS-1:0];

endmodule
