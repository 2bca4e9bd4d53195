// Stream FIFO

module stream_fifo #(
    parameter int WIDTH      = 32,
    parameter int DEPTH      = 8,
    // Reset a side at its clock edge rather than at once
    parameter bit WRITE_SYNC = 1'b0,
    parameter bit READ_SYNC  = 1'b0
) (
    input  logic                     scan_en,
    input  logic                     write_clk,
    input  logic                     write_rst_n,
    input  logic                     write_valid,
    output logic                     write_ready,
    input  logic [WIDTH-1:0]         write_data,
    output logic [$clog2(DEPTH):0]   write_level,
    input  logic                     read_clk,
    input  logic                     read_rst_n,
    output logic                     read_valid,
    input  logic                     read_ready,
    output logic [WIDTH-1:0]         read_data
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    logic [WIDTH-1:0]        storage [DEPTH];

    logic                    write_active;
    logic                    read_active_synchronized;
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_binary_next;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray_synchronized;
    logic [POINTER_BITS-1:0] read_binary_decoded;
    logic [POINTER_BITS-1:0] read_binary_synchronized;
    logic                    write_accept;

    logic                    read_active;
    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] read_binary_next;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] write_gray_synchronized;
    logic                    read_available;
    logic                    read_load;

    logic                    write_clear_n;
    logic                    write_reset_n;
    logic                    read_clear_n;
    logic                    read_reset_n;

    // Split each side's reset into a clear and a synchronous reset
    assign write_clear_n = WRITE_SYNC ? 1'b1 : write_rst_n;
    assign write_reset_n = WRITE_SYNC ? write_rst_n : 1'b1;
    assign read_clear_n = READ_SYNC ? 1'b1 : read_rst_n;
    assign read_reset_n = READ_SYNC ? read_rst_n : 1'b1;

    // Synchronize the state of the read side
    bit_synchronizer #(
        .SYNC(WRITE_SYNC)
    ) read_active_synchronizer (
        .clk     (write_clk),
        .rst_n   (write_rst_n),
        .data_in (read_active),
        .data_out(read_active_synchronized)
    );

    // Synchronize the read pointer
    bit_synchronizer #(
        .WIDTH(POINTER_BITS),
        .SYNC (WRITE_SYNC)
    ) read_pointer_synchronizer (
        .clk     (write_clk),
        .rst_n   (write_rst_n),
        .data_in (read_gray),
        .data_out(read_gray_synchronized)
    );

    // Convert the read pointer to binary in a register of its own, to keep the decode out of the level path
    always_comb begin
        read_binary_decoded[POINTER_BITS-1] = read_gray_synchronized[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--) begin
            read_binary_decoded[i] = read_binary_decoded[i+1] ^ read_gray_synchronized[i];
        end
    end

    always_ff @(posedge write_clk or negedge write_clear_n) begin
        if (!write_clear_n) begin
            read_binary_synchronized <= '0;
        end else if (!write_reset_n) begin
            read_binary_synchronized <= '0;
        end else begin
            read_binary_synchronized <= read_binary_decoded;
        end
    end

    // Count the words held
    assign write_level = write_binary - read_binary_synchronized;

    // Hold ready low until the read side has left its reset too
    assign write_ready = write_active & (write_level != POINTER_BITS'(DEPTH));
    assign write_accept = write_valid & write_ready;
    assign write_binary_next = write_binary + POINTER_BITS'(1);

    always_ff @(posedge write_clk or negedge write_clear_n) begin
        if (!write_clear_n) begin
            write_active <= 1'b0;
            write_binary <= '0;
            write_gray <= '0;
        end else if (!write_reset_n) begin
            write_active <= 1'b0;
            write_binary <= '0;
            write_gray <= '0;
        end else begin
            write_active <= read_active_synchronized;
            if (write_accept) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
            end
        end
    end

    // Store the word on its own gated clock
    // The storage has no reset and loads only on an accepted write, so each word's gate opens for
    // exactly its own write and the word holds what an ungated one would.
    for (genvar word = 0; word < DEPTH; word++) begin : g_word
        logic word_clk;

        clock_gate word_gate (
            .clk      (write_clk),
            .enable   (write_accept && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word)),
            .scan_en  (scan_en),
            .gated_clk(word_clk)
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge word_clk) begin
            stored <= write_data;
        end

        assign storage[word] = stored;
    end

    // Synchronize the write pointer
    bit_synchronizer #(
        .WIDTH(POINTER_BITS),
        .SYNC (READ_SYNC)
    ) write_pointer_synchronizer (
        .clk     (read_clk),
        .rst_n   (read_rst_n),
        .data_in (write_gray),
        .data_out(write_gray_synchronized)
    );

    // Hold the head word in a register on the read side, so that no path runs from the write clock to the read port
    assign read_available = read_active & (read_gray != write_gray_synchronized);
    assign read_load = read_available & (~read_valid | read_ready);
    assign read_binary_next = read_binary + POINTER_BITS'(1);

    always_ff @(posedge read_clk or negedge read_clear_n) begin
        if (!read_clear_n) begin
            read_active <= 1'b0;
            read_binary <= '0;
            read_gray <= '0;
            read_valid <= 1'b0;
        end else if (!read_reset_n) begin
            read_active <= 1'b0;
            read_binary <= '0;
            read_gray <= '0;
            read_valid <= 1'b0;
        end else begin
            read_active <= 1'b1;
            if (read_load) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
                read_valid <= 1'b1;
            end else if (read_ready) begin
                read_valid <= 1'b0;
            end
        end
    end

    // Load the head word on a gated clock
    // The gate is also open in reset, because a simulator that starts with the reset already low gives
    // the gated flops no edge to reset on.
    logic read_data_clk;

    clock_gate read_data_gate (
        .clk      (read_clk),
        .enable   (~read_rst_n | read_load),
        .scan_en  (scan_en),
        .gated_clk(read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge read_clear_n) begin
        if (!read_clear_n) begin
            read_data <= '0;
        end else if (!read_reset_n) begin
            read_data <= '0;
        end else begin
            read_data <= storage[read_binary[ADDRESS_BITS-1:0]];
        end
    end

endmodule
