// Trigger sequencer

module trigger_sequencer #(
    parameter int PATTERNS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                cfg_write,
    input  logic                cfg_read,
    input  logic [11:0]         cfg_address,
    input  logic [15:0]         cfg_write_data,
    output logic [15:0]         cfg_read_data,
    input  logic                arm,
    input  logic                armed,
    input  logic [PATTERNS-1:0] e1_pattern_match,
    input  logic [3:0]          e1_range_match,
    input  logic [63:0]         e1_sample,
    input  logic                e1_valid,
    input  logic                e1_live,
    input  logic [3:0]          counter_reached,
    output logic [7:0]          counter_action,
    output logic [63:0]         e2_sample,
    output logic                e2_valid,
    output logic                e2_live,
    output logic                e2_store,
    output logic                e2_capture_trigger,
    output logic                trigger,
    output logic [2:0]          sequencer_level,
    output logic                triggered
);

    localparam int CONDITIONS = 3;
    localparam int STORE = 2;

    // Configuration words, indexed by level and word offset
    logic [15:0] word_value [8][16];

    // Per-level results
    logic [2:0] level_next    [8];
    logic [7:0] level_action  [8];
    logic       level_trigger [8];
    logic       level_store   [8];

    // Decode the level block of the address
    logic       address_in_block;
    logic [2:0] address_level;
    logic [3:0] address_word;

    assign address_in_block = cfg_address[11:7] == 5'b00110;
    assign address_level = cfg_address[6:4];
    assign address_word = cfg_address[3:0];

    // Register the write data, which travels with the word strobes below
    logic [15:0] write_data;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            write_data <= '0;
        else if (cfg_write && address_in_block)
            write_data <= cfg_write_data;

    for (genvar level = 0; level < 8; level++) begin : g_level
        logic [PATTERNS-1:0] pattern_mask [CONDITIONS];
        logic [7:0]          other_mask   [CONDITIONS];
        logic                all_mode     [CONDITIONS];
        logic                condition    [CONDITIONS];
        logic [2:0]          branch_next    [2];
        logic                branch_trigger [2];
        logic [7:0]          branch_action  [2];

        // Hold masks and controls, one gated clock per word
        for (genvar index = 0; index < CONDITIONS; index++) begin : g_condition
            logic                pattern_write;
            logic                other_write;
            logic                control_write;
            logic                pattern_gated_clk;
            logic                other_gated_clk;
            logic                control_gated_clk;
            logic [PATTERNS-1:0] pattern_word;
            logic [7:0]          other_word;
            logic                mode_bit;

            // Register the write strobes of this condition's words
            always_ff @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    pattern_write <= 1'b0;
                    other_write <= 1'b0;
                    control_write <= 1'b0;
                end else begin
                    pattern_write <= cfg_write && address_in_block && address_level == level && address_word == 4'(3 * index);
                    other_write <= cfg_write && address_in_block && address_level == level && address_word == 4'(3 * index + 1);
                    control_write <= cfg_write && address_in_block && address_level == level && address_word == 4'(3 * index + 2);
                end

            clock_gate u_pattern_gate (
                .clk       (clk),
                .enable    (!rst_n || pattern_write),
                .scan_en   (scan_en),
                .gated_clk (pattern_gated_clk)
            );

            clock_gate u_other_gate (
                .clk       (clk),
                .enable    (!rst_n || other_write),
                .scan_en   (scan_en),
                .gated_clk (other_gated_clk)
            );

            clock_gate u_control_gate (
                .clk       (clk),
                .enable    (!rst_n || control_write),
                .scan_en   (scan_en),
                .gated_clk (control_gated_clk)
            );

            always_ff @(posedge pattern_gated_clk or negedge rst_n)
                if (!rst_n)
                    pattern_word <= '0;
                else
                    pattern_word <= write_data[PATTERNS-1:0];

            always_ff @(posedge other_gated_clk or negedge rst_n)
                if (!rst_n)
                    other_word <= '0;
                else
                    other_word <= write_data[7:0];

            // Store control resets to mode all, so every sample is qualified
            always_ff @(posedge control_gated_clk or negedge rst_n)
                if (!rst_n)
                    mode_bit <= index == STORE;
                else
                    mode_bit <= write_data[0];

            assign pattern_mask[index] = pattern_word;
            assign other_mask[index] = other_word;
            assign all_mode[index] = mode_bit;

            if (index != STORE) begin : g_branch
                logic [2:0] next_word;
                logic       trigger_bit;
                logic [7:0] action_word;

                always_ff @(posedge control_gated_clk or negedge rst_n)
                    if (!rst_n) begin
                        next_word <= '0;
                        trigger_bit <= 1'b0;
                        action_word <= '0;
                    end else begin
                        next_word <= write_data[3:1];
                        trigger_bit <= write_data[4];
                        action_word <= write_data[15:8];
                    end

                assign branch_next[index] = next_word;
                assign branch_trigger[index] = trigger_bit;
                assign branch_action[index] = action_word;
                assign word_value[level][3 * index + 2] = {action_word, 3'b000, trigger_bit, next_word, mode_bit};
            end else begin : g_store
                assign word_value[level][3 * index + 2] = {15'b0, mode_bit};
            end

            assign word_value[level][3 * index] = 16'(pattern_word);
            assign word_value[level][3 * index + 1] = {8'b0, other_word};

            // Evaluate the condition from E1 flags and registered reached flags
            logic [PATTERNS+7:0] mask;
            logic [PATTERNS+7:0] flags;

            assign mask = {other_mask[index], pattern_mask[index]};
            assign flags = {counter_reached, e1_range_match, e1_pattern_match};
            assign condition[index] = all_mode[index] ? &(~mask | flags) : |(mask & flags);
        end

        for (genvar word = 9; word < 16; word++) begin : g_absent
            assign word_value[level][word] = '0;
        end

        // Choose the branch, branch 0 first
        always_comb begin
            level_next[level] = 3'(level);
            level_action[level] = '0;
            level_trigger[level] = 1'b0;
            if (condition[0]) begin
                level_next[level] = branch_next[0];
                level_action[level] = branch_action[0];
                level_trigger[level] = branch_trigger[0];
            end else if (condition[1]) begin
                level_next[level] = branch_next[1];
                level_action[level] = branch_action[1];
                level_trigger[level] = branch_trigger[1];
            end
        end

        assign level_store[level] = condition[STORE];
    end

    // Select the current level's results
    logic evaluate;
    logic selected_trigger;

    // Evaluate only while armed
    // A post-trigger count ends the capture with two live samples still in E0 and E1, and they must
    // not move the level, the counts or trigger_out once the status reads idle.
    assign evaluate = e1_valid && e1_live && armed && !arm;
    assign selected_trigger = evaluate && level_trigger[sequencer_level];
    assign counter_action = evaluate ? level_action[sequencer_level] : '0;

    // Advance the level and flag the triggers at E2
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sequencer_level <= '0;
            triggered <= 1'b0;
            trigger <= 1'b0;
            e2_capture_trigger <= 1'b0;
            e2_store <= 1'b0;
        end else begin
            if (arm)
                sequencer_level <= '0;
            else if (evaluate)
                sequencer_level <= level_next[sequencer_level];
            triggered <= !arm && (triggered || selected_trigger);
            trigger <= selected_trigger;
            e2_capture_trigger <= selected_trigger && !triggered;
            e2_store <= evaluate && level_store[sequencer_level];
        end

    // Carry the sample to E2
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            e2_sample <= '0;
            e2_valid <= 1'b0;
            e2_live <= 1'b0;
        end else begin
            e2_sample <= e1_sample;
            e2_valid <= e1_valid;
            e2_live <= e1_live;
        end

    // Return read data one cycle after the strobe
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            cfg_read_data <= '0;
        else if (cfg_read && address_in_block)
            cfg_read_data <= word_value[address_level][address_word];
        else
            cfg_read_data <= '0;

endmodule
