// Stripe select

module stripe_select #(
    parameter int STRIPE = 0
) (
    input  logic        request_valid,
    input  logic        request_write,
    input  logic        request_all,
    input  logic [10:0] request_line,
    input  logic [1:0]  request_bank,
    output logic [3:0]  memory_enable,
    output logic [3:0]  write_enable,
    output logic [3:0]  read_enable,
    output logic [8:0]  row
);

    logic selected;

    // Decode the stripe from the line address
    assign selected = request_valid & (request_all | (request_line[10:9] == 2'(STRIPE)));

    // Write all four banks or read one
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            write_enable[bank] = selected & request_write;
            read_enable[bank] = selected & ~request_write & (request_bank == 2'(bank));
            memory_enable[bank] = write_enable[bank] | read_enable[bank];
        end
    end

    assign row = request_line[8:0];

endmodule
