// Ymir-LED tile lane testbench

module ymir_tile_tb;

    localparam real DRIVE_NS = 0.1;
    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 2000;
    localparam int FAILURE_LIMIT = 12;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         return_valid = 1'b0;
    logic [11:0]  return_residual = '0;
    logic         scan_en = 1'b0;

    wire          job_credit;
    wire          beat_credit_valid;
    wire [1:0]    beat_credit_slot;
    wire          flag_head;
    wire          flag_next;
    wire          result_valid;
    wire [3:0]    result_position;
    wire [11:0]   result_residual;
    wire          lane_valid;
    wire [15:0]   lane_latent;
    wire          cfg_rvalid;
    wire [11:0]   cfg_rdata;
    wire          error_valid;
    wire [1:0]    error_slot;
    wire [1:0]    scan_out;

    // Only the return path moves, every other input rests
    ymir_tile dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .issue_valid       (1'b0),
        .issue_vsn         (5'd0),
        .issue_mean        (12'd0),
        .job_valid         (1'b0),
        .job_slot          (2'd0),
        .job_class         (4'd0),
        .job_position      (4'd0),
        .job_first         (1'b0),
        .job_credit        (job_credit),
        .beat_valid        (1'b0),
        .beat_slot         (2'd0),
        .beat_data         (128'd0),
        .beat_credit_valid (beat_credit_valid),
        .beat_credit_slot  (beat_credit_slot),
        .flag_head         (flag_head),
        .flag_next         (flag_next),
        .release_valid     (1'b0),
        .release_gain      (12'd0),
        .result_valid      (result_valid),
        .result_position   (result_position),
        .result_residual   (result_residual),
        .return_valid      (return_valid),
        .return_residual   (return_residual),
        .lane_valid        (lane_valid),
        .lane_latent       (lane_latent),
        .cfg_valid         (1'b0),
        .cfg_write         (1'b0),
        .cfg_address       (8'd0),
        .cfg_wdata         (12'd0),
        .cfg_rvalid        (cfg_rvalid),
        .cfg_rdata         (cfg_rdata),
        .error_valid       (error_valid),
        .error_slot        (error_slot),
        .scan_en           (scan_en),
        .scan_in           (2'b00),
        .scan_out          (scan_out)
    );

    string test_name = "lane";
    real core_period_ns = 1.111;
    int unsigned seed = 1;
    int unsigned random_state = 1;
    int failures = 0;
    longint cycle = 0;
    bit checking = 1'b0;
    logic [2:0] returned = '0;
    int pulses = 0;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d)", message, $realtime, cycle);
        if (failures >= FAILURE_LIMIT) begin
            $display("BENCH FAIL: stopped after %0d failures", failures);
            $finish;
        end
    endfunction

    // Check lane_valid three cycles after return_valid, which the top's latent write relies on
    always @(posedge core_clk) begin
        cycle++;
        if (checking) begin
            if (lane_valid !== returned[2])
                fail($sformatf("lane_valid is %b, return_valid was %b three cycles before", lane_valid, returned[2]));
            if ({result_valid, beat_credit_valid, job_credit, error_valid, cfg_rvalid} !== 5'b0)
                fail($sformatf("an output is valid with no job, beat, release or access (result %b, beat credit %b, job credit %b, error %b, cfg %b)",
                               result_valid, beat_credit_valid, job_credit, error_valid, cfg_rvalid));
        end
        returned = {returned[1:0], return_valid};
    end

    initial begin : clock
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin : main
        int burst;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
        if (random_state == 0)
            random_state = 1;
        $display("test %s, core_clk period %0.3f ns, seed %0d", test_name, core_period_ns, seed);

        // Hold reset, then let the port registers settle
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(DRIVE_NS);
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        checking = 1'b1;
        $display("reset released, checking from core cycle %0d", cycle);

        // Drive single returns, runs and gaps
        burst = 0;
        repeat (RUN_CYCLES) begin
            @(posedge core_clk);
            #(DRIVE_NS);
            if (burst > 0) begin
                burst--;
                return_valid = 1'b1;
            end else begin
                case (random_word() % 8)
                    0: begin
                        burst = random_word() % 20;
                        return_valid = 1'b1;
                    end
                    1: return_valid = 1'b1;
                    default: return_valid = 1'b0;
                endcase
            end
            return_residual = 12'(random_word());
            pulses += return_valid;
        end
        #(DRIVE_NS);
        return_valid = 1'b0;
        repeat (4) @(posedge core_clk);

        $display("%0d return cycles over %0d core cycles", pulses, RUN_CYCLES);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end

endmodule
