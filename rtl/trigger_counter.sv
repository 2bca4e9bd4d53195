// Trigger counter

module trigger_counter #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_write,
    input  logic        cfg_read,
    input  logic [11:0] cfg_address,
    input  logic [15:0] cfg_write_data,
    output logic [15:0] cfg_read_data,
    input  logic        arm,
    input  logic [1:0]  action,
    output logic        reached
);

    localparam logic [11:0] BASE = 12'h280 + 12'(4 * INDEX);

    logic        address_hit;
    logic [15:0] limit_low;
    logic [15:0] limit_high;
    logic [31:0] limit;
    logic [31:0] count;
    logic [15:0] count_holding;

    assign address_hit = cfg_address[11:2] == BASE[11:2];
    assign limit = {limit_high, limit_low};

    // Hold the limit words on gated clocks
    logic low_gated_clk;
    logic high_gated_clk;

    clock_gate u_low_gate (
        .clk       (clk),
        .enable    (!rst_n || (cfg_write && address_hit && cfg_address[1:0] == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (low_gated_clk)
    );

    clock_gate u_high_gate (
        .clk       (clk),
        .enable    (!rst_n || (cfg_write && address_hit && cfg_address[1:0] == 2'd1)),
        .scan_en   (scan_en),
        .gated_clk (high_gated_clk)
    );

    always_ff @(posedge low_gated_clk or negedge rst_n)
        if (!rst_n)
            limit_low <= '0;
        else
            limit_low <= cfg_write_data;

    always_ff @(posedge high_gated_clk or negedge rst_n)
        if (!rst_n)
            limit_high <= '0;
        else
            limit_high <= cfg_write_data;

    // Compare ahead of the action, which arrives late in the cycle
    logic [31:0] count_plus_one;
    logic        equal_now;
    logic        equal_next;
    logic        limit_zero;

    assign count_plus_one = count + 32'd1;
    assign equal_now = count == limit;
    assign equal_next = count_plus_one == limit;
    assign limit_zero = limit == '0;

    // Apply the action, holding at the limit
    logic clear;
    logic increment;

    assign clear = arm || action == 2'd2;
    assign increment = action == 2'd1 && !reached;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count <= '0;
            reached <= 1'b1;
        end else if (clear) begin
            count <= '0;
            reached <= limit_zero;
        end else if (increment) begin
            count <= count_plus_one;
            reached <= equal_next;
        end else begin
            reached <= equal_now;
        end

    // Return read data, latching the high half on a low read
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cfg_read_data <= '0;
            count_holding <= '0;
        end else begin
            cfg_read_data <= '0;
            if (cfg_read && address_hit) begin
                case (cfg_address[1:0])
                    2'd0: cfg_read_data <= limit_low;
                    2'd1: cfg_read_data <= limit_high;
                    2'd2: cfg_read_data <= count[15:0];
                    default: cfg_read_data <= count_holding;
                endcase
                if (cfg_address[1:0] == 2'd2)
                    count_holding <= count[31:16];
            end
        end

endmodule
