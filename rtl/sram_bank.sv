// SRAM bank

module sram_bank #(
    parameter int ROWS = 512,
    localparam int ROW_BITS = $clog2(ROWS)
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        memory_enable,
    input  logic        write_enable,
    input  logic        read_enable,
    input  logic [ROW_BITS-1:0] row,
    input  logic [63:0] write_data,
    input  logic [63:0] read_chain_in,
    output logic [63:0] read_chain_out
);

    logic [63:0] macro_data;
    logic        read_pending;
    logic        read_loaded;
    logic        read_clk;
    logic [63:0] read_data;

    // The macro of the bank's depth, in a block of one name for both, so its instance is memory.macro
    if (ROWS == 1024) begin : memory
        RM_IHPSG13_1P_1024x64_c2_bm_bist macro (
            .A_CLK      (clk),
            .A_MEN      (memory_enable),
            .A_WEN      (write_enable),
            .A_REN      (read_enable),
            .A_ADDR     (row),
            .A_DIN      (write_data),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_data),
            .A_BM       ({64{1'b1}}),
            .A_BIST_CLK (1'b0),
            .A_BIST_EN  (1'b0),
            .A_BIST_MEN (1'b0),
            .A_BIST_WEN (1'b0),
            .A_BIST_REN (1'b0),
            .A_BIST_ADDR('0),
            .A_BIST_DIN (64'd0),
            .A_BIST_BM  (64'd0)
        );
    end else begin : memory
        RM_IHPSG13_1P_512x64_c2_bm_bist macro (
            .A_CLK      (clk),
            .A_MEN      (memory_enable),
            .A_WEN      (write_enable),
            .A_REN      (read_enable),
            .A_ADDR     (row),
            .A_DIN      (write_data),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_data),
            .A_BM       ({64{1'b1}}),
            .A_BIST_CLK (1'b0),
            .A_BIST_EN  (1'b0),
            .A_BIST_MEN (1'b0),
            .A_BIST_WEN (1'b0),
            .A_BIST_REN (1'b0),
            .A_BIST_ADDR('0),
            .A_BIST_DIN (64'd0),
            .A_BIST_BM  (64'd0)
        );
    end

    // Track a read issued at this edge, and the word it loaded
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_loaded <= 1'b0;
        end else begin
            read_pending <= memory_enable & read_enable & ~write_enable;
            read_loaded <= read_pending;
        end
    end

    // Clock the read register only to load a word and to clear it the cycle after
    // The gate stays open in reset, where the register keeps loading zero, so it is clear when the
    // reset ends. Outside those cycles it already holds zero, which is what it would load.
    clock_gate read_gate (
        .clk      (clk),
        .enable   (~rst_n | read_pending | read_loaded),
        .scan_en  (scan_en),
        .gated_clk(read_clk)
    );

    // Keep the read register at zero except after its own read, so the chain can be ORed
    // The register has no reset: it loads zero at every edge without a read, which clears it
    // while read_pending is held in reset, and keeps 768 far endpoints off the reset tree.
    always_ff @(posedge read_clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end else begin
            read_data <= '0;
        end
    end

    assign read_chain_out = read_chain_in | read_data;

endmodule
