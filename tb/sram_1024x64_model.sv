// SRAM model of the deep-memory derivative

`timescale 1ns/1ps

// Stuck bit that the testbench of the derivative sets, at one row of one bank
package sram_fault_pkg;
  bit enabled = 1'b0;
  int stripe = 0;
  int bank = 0;
  int row = 0;
  int bit_index = 0;
  logic stuck = 1'b1;
  int models = 0;
  int hits = 0;
endpackage

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic [63:0] memory [1024];
    logic [63:0] data_out;

    // Port in use
    logic        clock;
    logic        enable;
    logic        write;
    logic        read;
    logic [9:0]  address;
    logic [63:0] data_in;
    logic [63:0] mask;

    assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
    assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

    // Take the place of this instance from its name (stripes[s].bankB), for the stuck bit
    int stripe = -1;
    int bank = -1;

    function automatic int digit_after(string path, string key);
        for (int i = 0; i + key.len() <= path.len(); i++) begin
            if (path.substr(i, i + key.len() - 1) != key) continue;
            for (int j = i + key.len(); j < path.len(); j++)
                if (path[j] >= "0" && path[j] <= "9") return int'(path[j] - "0");
            return -1;
        end
        return -1;
    endfunction

    initial begin
        stripe = digit_after($sformatf("%m"), "stripes");
        bank = digit_after($sformatf("%m"), "bank");
        sram_fault_pkg::models++;
    end

    // Read the word with the stuck bit applied
    function automatic logic [63:0] stored(logic [9:0] row, logic [63:0] word);
        if (sram_fault_pkg::enabled && stripe == sram_fault_pkg::stripe && bank == sram_fault_pkg::bank
                && int'(row) == sram_fault_pkg::row) begin
            word[sram_fault_pkg::bit_index] = sram_fault_pkg::stuck;
            sram_fault_pkg::hits++;
        end
        return word;
    endfunction

    // One access per rising edge: write, read, or write-through that also shows the new word
    logic [63:0] merged;

    assign merged = (memory[address] & ~mask) | (data_in & mask);

    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read) data_out <= stored(address, merged);
        end else if (enable && read) begin
            data_out <= stored(address, memory[address]);
        end
    end

    assign A_DOUT = data_out;

endmodule
