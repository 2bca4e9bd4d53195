// Record builder

module record_builder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        arm,
    input  logic [63:0] e2_sample,
    input  logic        e2_store,
    input  logic        e2_capture_trigger,
    output logic        record_valid,
    output logic [31:0] record_header,
    output logic [3:0]  record_group_mask,
    output logic [63:0] record_sample,
    output logic        record_trigger
);

    localparam logic [23:0] DELTA_LIMIT = 24'hffffff;

    logic [63:0] stored_sample;
    logic [23:0] delta_count;
    logic        started;

    // Find the groups that differ from the last stored sample
    logic [3:0] changed_groups;

    for (genvar group = 0; group < 4; group++) begin : g_group
        assign changed_groups[group] = |(e2_sample[16 * group +: 16] ^ stored_sample[16 * group +: 16]);
    end

    // Classify the record
    logic start_record;
    logic change_record;
    logic trigger_record;
    logic overflow_record;
    logic sample_record;

    assign start_record = !arm && !started && (e2_store || e2_capture_trigger);
    assign change_record = !arm && started && e2_store && |changed_groups;
    assign trigger_record = !arm && started && e2_capture_trigger;
    assign overflow_record = !arm && started && !change_record && !trigger_record && delta_count == DELTA_LIMIT;
    assign sample_record = start_record || change_record || trigger_record;

    // Assemble the header
    logic [3:1] record_type;
    logic [3:0] group_mask;

    assign record_type = {e2_capture_trigger && sample_record, start_record, overflow_record};
    assign group_mask = start_record ? 4'b1111 : overflow_record ? 4'b0000 : changed_groups;

    // Load the header with each record, type bit 0 is constant
    logic [31:1] header_register;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            record_valid <= 1'b0;
            header_register <= '0;
        end else begin
            record_valid <= sample_record || overflow_record;
            if (sample_record || overflow_record)
                header_register <= {start_record ? 24'd0 : delta_count, group_mask, record_type};
        end

    assign record_header = {header_register, 1'b1};
    assign record_group_mask = record_header[7:4];
    assign record_trigger = record_header[3];

    // Keep the last stored sample, which an overflow record leaves alone
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            stored_sample <= '0;
        else if (sample_record)
            stored_sample <= e2_sample;

    assign record_sample = stored_sample;

    // Count cycles since the last record, from the start record on
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            started <= 1'b0;
            delta_count <= '0;
        end else if (arm) begin
            started <= 1'b0;
            delta_count <= '0;
        end else if (sample_record || overflow_record) begin
            started <= 1'b1;
            delta_count <= 24'd1;
        end else if (started) begin
            delta_count <= delta_count + 24'd1;
        end

endmodule
