// SRAM model against the kit's model

`timescale 1ns/1ps

module sram_model_compare_tb;

  logic        clk = 1'b0;
  logic        memory_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic        read_enable = 1'b0;
  logic [9:0]  address = '0;
  logic [63:0] data_in = '0;
  logic [63:0] bit_mask = '0;
  logic        bist_enable = 1'b0;
  logic        bist_memory_enable = 1'b0;
  logic        bist_write_enable = 1'b0;
  logic        bist_read_enable = 1'b0;
  logic [9:0]  bist_address = '0;
  logic [63:0] bist_data_in = '0;
  logic [63:0] bist_bit_mask = '0;
  logic [63:0] own_out;
  logic [63:0] kit_out;

  int cycles = 20000;
  int mismatches = 0;
  int operations[4] = '{0, 0, 0, 0};

  RM_IHPSG13_1P_1024x64_c2_bm_bist own (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write_enable),
    .A_REN      (read_enable),
    .A_ADDR     (address),
    .A_DIN      (data_in),
    .A_DLY      (1'b1),
    .A_DOUT     (own_out),
    .A_BM       (bit_mask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_memory_enable),
    .A_BIST_WEN (bist_write_enable),
    .A_BIST_REN (bist_read_enable),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_data_in),
    .A_BIST_BM  (bist_bit_mask)
  );

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(10)
  ) kit (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write_enable),
    .A_REN      (read_enable),
    .A_ADDR     (address),
    .A_DIN      (data_in),
    .A_DLY      (1'b1),
    .A_DOUT     (kit_out),
    .A_BM       (bit_mask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_memory_enable),
    .A_BIST_WEN (bist_write_enable),
    .A_BIST_REN (bist_read_enable),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_data_in),
    .A_BIST_BM  (bist_bit_mask)
  );

  // Pick a row from a few near each end and the middle, so that most reads find a written word
  function automatic logic [9:0] pick_row();
    case ($urandom_range(3))
      0: return 10'($urandom_range(7));
      1: return 10'(1016 + $urandom_range(7));
      2: return 10'(508 + $urandom_range(7));
      default: return 10'($urandom);
    endcase
  endfunction

  function automatic logic [63:0] pick_mask();
    case ($urandom_range(3))
      0: return '1;
      1: return '0;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  always #5 clk = ~clk;

  // Compare the outputs after every rising edge, and drive the next access on the falling edge
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (own_out !== kit_out) begin
        mismatches++;
        if (mismatches <= 10)
          $display("BENCH FAIL cycle %0d: own model %h, kit model %h", cycle, own_out, kit_out);
      end

      // Switch the port now and then, with an idle cycle on each side as the datasheet asks
      if (cycle % 500 == 499) begin
        memory_enable = 1'b0;
        bist_memory_enable = 1'b0;
        @(negedge clk);
        bist_enable = ~bist_enable;
        @(negedge clk);
        continue;
      end

      memory_enable = $urandom_range(9) != 0;
      write_enable = $urandom_range(1);
      read_enable = $urandom_range(1);
      address = pick_row();
      data_in = {$urandom, $urandom};
      bit_mask = pick_mask();
      bist_memory_enable = $urandom_range(9) != 0;
      bist_write_enable = $urandom_range(1);
      bist_read_enable = $urandom_range(1);
      bist_address = pick_row();
      bist_data_in = {$urandom, $urandom};
      bist_bit_mask = pick_mask();
      if (bist_enable ? bist_memory_enable : memory_enable)
        operations[{bist_enable ? bist_write_enable : write_enable, bist_enable ? bist_read_enable : read_enable}]++;
    end

    $display("compared %0d cycles: %0d idle, %0d reads, %0d writes, %0d write-throughs", cycles,
             operations[0], operations[1], operations[2], operations[3]);
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d cycles differ", mismatches);
    $finish;
  end

endmodule
