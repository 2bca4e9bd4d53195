// Memory test

module memory_test #(
    parameter int ROWS = 512,
    localparam int ROW_BITS = $clog2(ROWS),
    localparam int LINE_BITS = ROW_BITS + 2
) (
    input  logic        clk,
    // Synchronous reset
    input  logic        rst_n,
    input  logic        start,
    output logic        done,
    output logic [11:0] failing_banks,

    output logic        request,
    output logic        request_write,
    output logic        request_all,
    output logic [LINE_BITS-1:0] request_line,
    output logic [1:0]  request_bank,
    output logic        request_ones,
    input  logic [63:0] read_data
);

    typedef enum logic [2:0] {
        IDLE,
        WRITE_ZERO,
        READ_ZERO_WRITE_ONE,
        READ_ONE_WRITE_ZERO,
        READ_ZERO,
        FINISH
    } phase_t;

    localparam int READ_LATENCY = 4;

    phase_t                  phase;
    logic [1:0]              stripe;
    logic [ROW_BITS-1:0]     row;
    logic [2:0]              step;
    logic                    last_row;
    logic                    last_line;
    logic                    last_step;
    logic                    phase_end;
    logic                    expect_ones;
    logic                    issue_read;
    logic                    start_registered;

    logic [READ_LATENCY-1:0] check_valid;
    logic [READ_LATENCY-1:0] check_ones;
    logic [1:0]              check_stripe [READ_LATENCY];
    logic [1:0]              check_bank [READ_LATENCY];
    logic                    mismatch;

    // Register the start beside the test, one stage deep like the copy that goes west to the ring
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_registered <= 1'b0;
        end else begin
            start_registered <= start;
        end
    end

    // Walk rows, then stripes, reading banks in steps 0 to 3 and writing the line in step 4
    assign last_row = row == ROW_BITS'(ROWS - 1);
    assign last_line = last_row & (stripe == 2'd2);
    assign expect_ones = phase == READ_ONE_WRITE_ZERO;
    assign last_step = phase == READ_ZERO ? step == 3'd3 : step == 3'd4;
    assign phase_end = phase == WRITE_ZERO ? last_row : last_line & last_step;
    assign issue_read = (phase == READ_ZERO_WRITE_ONE || phase == READ_ONE_WRITE_ZERO || phase == READ_ZERO) && step < 3'd4;

    // Drive the request for this cycle
    always_comb begin
        request = phase != IDLE && phase != FINISH;
        request_write = phase == WRITE_ZERO || step == 3'd4;
        request_all = phase == WRITE_ZERO;
        request_line = {stripe, row};
        request_bank = step[1:0];
        request_ones = phase == READ_ZERO_WRITE_ONE;
    end

    // Step through the march
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            stripe <= '0;
            row <= '0;
            step <= '0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start_registered) begin
                        phase <= WRITE_ZERO;
                        stripe <= '0;
                        row <= '0;
                        step <= '0;
                    end
                end
                FINISH: begin
                    if (check_valid == '0) begin
                        done <= 1'b1;
                        phase <= IDLE;
                    end
                end
                default: begin
                    if (phase_end) begin
                        phase <= phase_t'(phase + 3'd1);
                        stripe <= '0;
                        row <= '0;
                        step <= '0;
                    end else if (phase == WRITE_ZERO || last_step) begin
                        step <= '0;
                        row <= row + ROW_BITS'(1);
                        if (last_row) begin
                            stripe <= stripe + 2'd1;
                        end
                    end else begin
                        step <= step + 3'd1;
                    end
                end
            endcase
        end
    end

    // Follow each read to its data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= '0;
            check_ones <= '0;
            for (int i = 0; i < READ_LATENCY; i++) begin
                check_stripe[i] <= '0;
                check_bank[i] <= '0;
            end
        end else begin
            check_valid <= {check_valid[READ_LATENCY-2:0], issue_read};
            check_ones <= {check_ones[READ_LATENCY-2:0], expect_ones};
            check_stripe[0] <= stripe;
            check_bank[0] <= step[1:0];
            for (int i = 1; i < READ_LATENCY; i++) begin
                check_stripe[i] <= check_stripe[i-1];
                check_bank[i] <= check_bank[i-1];
            end
        end
    end

    // Compare and collect failing banks
    assign mismatch = check_ones[READ_LATENCY-1] ? ~&read_data : |read_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            failing_banks <= '0;
        end else if (phase == IDLE && start_registered) begin
            failing_banks <= '0;
        end else if (check_valid[READ_LATENCY-1] && mismatch) begin
            failing_banks[{check_stripe[READ_LATENCY-1], check_bank[READ_LATENCY-1]}] <= 1'b1;
        end
    end

endmodule
