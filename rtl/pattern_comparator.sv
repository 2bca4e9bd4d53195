// Pattern comparator

module pattern_comparator #(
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
    input  logic [63:0] e0_previous_sample,
    output logic        e1_match
);

    localparam logic [11:0] BASE = 12'h100 + 12'(16 * INDEX);

    logic        address_hit;
    logic [15:0] word_value [16];

    assign address_hit = cfg_address[11:4] == BASE[11:4] && cfg_address[3:0] < 4'd12;

    // Register the write strobes with their data
    logic [11:0] word_write;
    logic [15:0] write_data;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word_write <= '0;
            write_data <= '0;
        end else begin
            for (int word = 0; word < 12; word++)
                word_write[word] <= cfg_write && address_hit && cfg_address[3:0] == 4'(word);
            if (cfg_write && address_hit)
                write_data <= cfg_write_data;
        end

    // Hold value, care and edge words on gated clocks
    for (genvar word = 0; word < 12; word++) begin : g_word
        logic        gated_clk;
        logic [15:0] stored;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (!rst_n || word_write[word]),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n)
            if (!rst_n)
                stored <= '0;
            else
                stored <= write_data;

        assign word_value[word] = stored;
    end

    for (genvar word = 12; word < 16; word++) begin : g_absent
        assign word_value[word] = '0;
    end

    logic [63:0] value;
    logic [63:0] care;
    logic [63:0] edge_mask;

    assign value = {word_value[3], word_value[2], word_value[1], word_value[0]};
    assign care = {word_value[7], word_value[6], word_value[5], word_value[4]};
    assign edge_mask = {word_value[11], word_value[10], word_value[9], word_value[8]};

    // Match levels and edges, flag at E1
    logic level_match;
    logic edge_match;

    assign level_match = &(~care | ~(e0_sample ^ value));
    assign edge_match = edge_mask == '0 || |(edge_mask & (e0_sample ^ e0_previous_sample));

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            e1_match <= 1'b0;
        else
            e1_match <= level_match && edge_match;

    // Return read data one cycle after the strobe
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            cfg_read_data <= '0;
        else if (cfg_read && address_hit)
            cfg_read_data <= word_value[cfg_address[3:0]];
        else
            cfg_read_data <= '0;

endmodule
