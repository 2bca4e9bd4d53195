// Range comparator

module range_comparator #(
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
    input  logic [63:0] e0_sample,
    output logic        e1_match
);

    localparam logic [11:0] BASE = 12'h200 + 12'(4 * INDEX);

    logic       address_hit;
    logic       select_gated_clk;
    logic       low_gated_clk;
    logic       high_gated_clk;
    logic [1:0] group_select;
    logic [15:0] low_bound;
    logic [15:0] high_bound;

    assign address_hit = cfg_address[11:2] == BASE[11:2];

    // Register the write strobes with their data
    logic        select_write;
    logic        low_write;
    logic        high_write;
    logic [15:0] write_data;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            select_write <= 1'b0;
            low_write <= 1'b0;
            high_write <= 1'b0;
            write_data <= '0;
        end else begin
            select_write <= cfg_write && address_hit && cfg_address[1:0] == 2'd0;
            low_write <= cfg_write && address_hit && cfg_address[1:0] == 2'd1;
            high_write <= cfg_write && address_hit && cfg_address[1:0] == 2'd2;
            if (cfg_write && address_hit)
                write_data <= cfg_write_data;
        end

    // Hold select and bounds on gated clocks
    clock_gate u_select_gate (
        .clk       (clk),
        .enable    (!rst_n || select_write),
        .scan_en   (scan_en),
        .gated_clk (select_gated_clk)
    );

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

    always_ff @(posedge select_gated_clk or negedge rst_n)
        if (!rst_n)
            group_select <= '0;
        else
            group_select <= write_data[1:0];

    always_ff @(posedge low_gated_clk or negedge rst_n)
        if (!rst_n)
            low_bound <= '0;
        else
            low_bound <= write_data;

    always_ff @(posedge high_gated_clk or negedge rst_n)
        if (!rst_n)
            high_bound <= '0;
        else
            high_bound <= write_data;

    // Compare the selected group with both bounds, flag at E1
    logic [15:0] group_value;

    assign group_value = e0_sample[16 * group_select +: 16];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            e1_match <= 1'b0;
        else
            e1_match <= group_value >= low_bound && group_value <= high_bound;

    // Return read data one cycle after the strobe
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            cfg_read_data <= '0;
        else if (cfg_read && address_hit)
            case (cfg_address[1:0])
                2'd0: cfg_read_data <= {14'b0, group_select};
                2'd1: cfg_read_data <= low_bound;
                2'd2: cfg_read_data <= high_bound;
                default: cfg_read_data <= '0;
            endcase
        else
            cfg_read_data <= '0;

endmodule
