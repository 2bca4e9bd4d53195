// Record packer

module record_packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         arm,
    input  logic         pack_enable,
    input  logic         flush,
    input  logic         close_trigger_line,
    input  logic         e0_live,
    input  logic         e1_live,
    input  logic         e2_live,
    input  logic         record_valid,
    // Header bit 3 repeats record_trigger, which is taken instead
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  record_header,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]   record_group_mask,
    input  logic [63:0]  record_sample,
    input  logic         record_trigger,
    output logic         pipeline_busy,
    output logic         flush_done,
    output logic         line_write,
    output logic [255:0] line_data,
    output logic         line_has_trigger
);

    localparam int LINE_HALFWORDS = 16;
    localparam int OPENING_SIZE = 6;

    // Count the selected groups below each group
    logic [2:0] group_position [4];
    logic [2:0] group_count;

    always_comb begin
        group_position[0] = 3'd0;
        for (int group = 1; group < 4; group++)
            group_position[group] = group_position[group - 1] + {2'b00, record_group_mask[group - 1]};
        group_count = group_position[3] + {2'b00, record_group_mask[3]};
    end

    // Compact the selected groups behind the header
    logic [63:0] compact_groups;

    always_comb begin
        compact_groups = '0;
        for (int slot = 0; slot < 4; slot++)
            for (int group = slot; group < 4; group++)
                if (record_group_mask[group] && group_position[group] == 3'(slot))
                    compact_groups[16 * slot +: 16] = record_sample[16 * group +: 16];
    end

    // Register the compacted record
    logic        staged_valid;
    logic        staged_flush;
    logic [31:0] staged_header;
    logic [63:0] staged_groups;
    logic [63:0] staged_sample;
    logic [2:0]  staged_size;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            staged_valid <= 1'b0;
            staged_flush <= 1'b0;
            staged_header <= '0;
            staged_groups <= '0;
            staged_sample <= '0;
            staged_size <= '0;
        end else begin
            staged_valid <= record_valid && !arm;
            staged_flush <= flush && !arm;
            staged_header <= {record_header[31:4], record_trigger, record_header[2:0]};
            staged_groups <= compact_groups;
            staged_sample <= record_sample;
            staged_size <= 3'd2 + group_count;
        end

    // Widen the record that opens a line to all four groups
    logic [95:0] staged_record;
    logic [95:0] staged_opening;
    logic        staged_trigger;

    assign staged_record = {staged_groups, staged_header};
    assign staged_opening = {staged_sample, staged_header[31:8], 4'b1111, staged_header[3:0]};
    assign staged_trigger = staged_header[3];

    // Open line state
    logic [255:0] open_line;
    logic [3:0]   fill;
    logic         open_has_trigger;
    logic         close_pending;
    logic         flush_pending;

    // Decide where the record goes
    logic       place;
    logic       closing;
    logic [4:0] appended_fill;
    logic       opening;
    logic       appending;
    logic       exact_fit;
    logic       write_open_line;

    // Drop records here rather than on entry, so that records behind the last counted line never reach a line
    assign place = staged_valid && pack_enable;
    assign closing = close_pending || flush_pending;
    assign appended_fill = 5'(fill) + 5'(staged_size);
    assign opening = place && (closing || fill == 4'd0 || appended_fill > 5'(LINE_HALFWORDS));
    assign appending = place && !opening;
    assign exact_fit = appending && appended_fill == 5'(LINE_HALFWORDS);
    assign write_open_line = (closing || opening) && fill != 4'd0;

    // Shift the record to the fill position
    logic [255:0] shifted_record;
    logic [255:0] appended_line;

    assign shifted_record = {160'b0, staged_record} << {fill, 4'b0000};
    assign appended_line = open_line | shifted_record;

    // Update the fill state
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fill <= '0;
            open_has_trigger <= 1'b0;
        end else if (arm) begin
            fill <= '0;
            open_has_trigger <= 1'b0;
        end else if (opening) begin
            fill <= 4'(OPENING_SIZE);
            open_has_trigger <= staged_trigger;
        end else if (exact_fit || closing) begin
            fill <= '0;
            open_has_trigger <= 1'b0;
        end else if (appending) begin
            fill <= appended_fill[3:0];
            open_has_trigger <= open_has_trigger || staged_trigger;
        end

    // Update each 64-bit word of the open line on a gated clock
    // An append changes only the words that the record overlaps, so a word's gate opens for those and
    // for every clear or opening. The gates are open in reset as well, because a simulator that starts
    // with the reset already low gives the gated flops no edge to reset on.
    logic [255:0] opening_line;
    logic [63:0]  line_word [4];

    assign opening_line = {160'b0, staged_opening};
    assign open_line = {line_word[3], line_word[2], line_word[1], line_word[0]};

    for (genvar word = 0; word < 4; word++) begin : g_line_word
        logic        overlapped;
        logic        word_load;
        logic        word_clk;
        logic [63:0] stored;

        assign overlapped = 5'(fill) < 5'(4 * word + 4) && appended_fill > 5'(4 * word);
        assign word_load = arm || opening || exact_fit || closing || (appending && overlapped);

        clock_gate word_gate (
            .clk      (clk),
            .enable   (!rst_n || word_load),
            .scan_en  (scan_en),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n)
            if (!rst_n)
                stored <= '0;
            else if (arm)
                stored <= '0;
            else if (opening)
                stored <= opening_line[64 * word +: 64];
            else if (exact_fit || closing)
                stored <= '0;
            else if (appending)
                stored <= appended_line[64 * word +: 64];

        assign line_word[word] = stored;
    end

    // Close the trigger line or the flushed line one cycle later, to keep one line write per cycle
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            close_pending <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            close_pending <= !arm && place && staged_trigger && close_trigger_line && !exact_fit;
            flush_pending <= !arm && staged_flush;
        end

    // Write lines from registers
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            line_write <= 1'b0;
            line_has_trigger <= 1'b0;
            flush_done <= 1'b0;
        end else begin
            line_write <= !arm && (write_open_line || exact_fit);
            flush_done <= !arm && flush_pending;
            line_has_trigger <= 1'b0;
            if (write_open_line) begin
                line_has_trigger <= open_has_trigger;
            end else if (exact_fit) begin
                line_has_trigger <= open_has_trigger || staged_trigger;
            end
        end

    // Load the line data on a gated clock, open in reset as above
    logic line_data_clk;

    clock_gate line_data_gate (
        .clk      (clk),
        .enable   (!rst_n || write_open_line || exact_fit),
        .scan_en  (scan_en),
        .gated_clk(line_data_clk)
    );

    always_ff @(posedge line_data_clk or negedge rst_n)
        if (!rst_n)
            line_data <= '0;
        else if (write_open_line)
            line_data <= open_line;
        else if (exact_fit)
            line_data <= appended_line;

    assign pipeline_busy = e0_live || e1_live || e2_live || record_valid || staged_valid || close_pending;

endmodule
