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

    // Register the write strobes with their data
    logic        low_write;
    logic        high_write;
    logic [15:0] write_data;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            low_write <= 1'b0;
            high_write <= 1'b0;
            write_data <= '0;
        end else begin
            low_write <= cfg_write && address_hit && cfg_address[1:0] == 2'd0;
            high_write <= cfg_write && address_hit && cfg_address[1:0] == 2'd1;
            if (cfg_write && address_hit)
                write_data <= cfg_write_data;
        end

    // Hold the limit words on gated clocks
    logic low_gated_clk;
    logic high_gated_clk;

    clock_gate u_low_gate (
        .clk       (clk),
        .enable    (!rst_n || low_write),
        .scan_en   (scan_en),
        .gated_clk (low_gated_clk)
    );

    clock_gate u_high_gate (
        .clk       (clk),
        .enable    (!rst_n || high_write),
        .scan_en   (scan_en),
        .gated_clk (high_gated_clk)
    );

    always_ff @(posedge low_gated_clk or negedge rst_n)
        if (!rst_n)
            limit_low <= '0;
        else
            limit_low <= write_data;

    always_ff @(posedge high_gated_clk or negedge rst_n)
        if (!rst_n)
            limit_high <= '0;
        else
            limit_high <= write_data;

    // Hold limit minus one, loaded in the cycle after either limit word
    // It trails the limit by one cycle, which no increment can see. The decoder answers a write only
    // once the limit has loaded, so the next ARM is decoded three cycles later at the earliest, and
    // its first increment comes five cycles after that.
    logic        limit_loaded;
    logic        limit_minus_one_gated_clk;
    logic [31:0] limit_minus_one;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            limit_loaded <= 1'b0;
        else
            limit_loaded <= low_write || high_write;

    clock_gate u_limit_minus_one_gate (
        .clk       (clk),
        .enable    (!rst_n || limit_loaded),
        .scan_en   (scan_en),
        .gated_clk (limit_minus_one_gated_clk)
    );

    always_ff @(posedge limit_minus_one_gated_clk or negedge rst_n)
        if (!rst_n)
            limit_minus_one <= '1;
        else
            limit_minus_one <= limit - 32'd1;

    // Compare ahead of the action, which arrives late in the cycle
    logic [31:0] count_plus_one;
    logic        equal_now;
    logic        equal_next;
    logic        limit_zero;

    assign count_plus_one = count + 32'd1;
    assign equal_now = count == limit;
    assign equal_next = count == limit_minus_one;
    assign limit_zero = limit == '0;

    // Prepare the count and flag for each action, holding at the limit
    logic [31:0] hold_count;
    logic        hold_reached;
    logic [31:0] increment_count;
    logic        increment_reached;

    assign hold_count = arm ? '0 : count;
    assign hold_reached = arm ? limit_zero : equal_now;
    assign increment_count = arm ? '0 : reached ? count : count_plus_one;
    assign increment_reached = arm ? limit_zero : reached ? equal_now : equal_next;

    // Apply the action last
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count <= '0;
            reached <= 1'b1;
        end else begin
            case (action)
                2'd1: begin
                    count <= increment_count;
                    reached <= increment_reached;
                end
                2'd2: begin
                    count <= '0;
                    reached <= limit_zero;
                end
                default: begin
                    count <= hold_count;
                    reached <= hold_reached;
                end
            endcase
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
