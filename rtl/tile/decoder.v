// Four-stage range decoder loop

module decoder (
    input  wire         clk,
    input  wire         reset,

    input  wire         start_valid,
    input  wire [1:0]   start_slot,
    input  wire [4:0]   start_vsn,
    input  wire [3:0]   start_position,
    input  wire         start_first,
    output wire         start_uniform,
    input  wire [179:0] start_cdf,

    output wire [3:0]   slot_ready,
    input  wire [3:0]   slot_bits_ok_next,
    output reg  [3:0]   slot_error,

    input  wire [15:0]  start_bits,
    input  wire [6:0]   start_pointer,
    input  wire [1:0]   start_held,
    output wire [1:0]   window_slot,
    output wire         window_stage_start,
    input  wire [11:0]  window_bits,

    output wire         advance_valid,
    output wire [1:0]   advance_slot,
    output wire [7:0]   advance_end,
    output wire         stall_valid,
    output wire [1:0]   stall_slot,
    output wire [1:0]   stall_need,

    output wire         leave_valid,
    output wire [1:0]   leave_slot,

    output reg          write_valid,
    output reg  [4:0]   write_vsn,
    output reg  [3:0]   write_position,
    output reg  [11:0]  write_residual,

    output reg          error_valid,
    output reg  [1:0]   error_slot
);

    localparam SIGN = 2'd0;
    localparam DONE = 2'd3;

    integer i;
    integer n;

    // Substream table
    reg [14:0] range_low [0:3];
    reg [15:0] code [0:3];
    reg [3:0]  busy;
    reg [3:0]  escape_active;
    reg [1:0]  escape_phase [0:3];
    reg        escape_sign [0:3];
    reg [3:0]  escape_zeros [0:3];
    reg [3:0]  escape_left [0:3];
    reg [9:0]  escape_value [0:3];

    // Ready flags come from next-state values so that the start choice reads a register
    reg  [3:0] ready;
    wire [3:0] busy_next;
    wire [3:0] error_next;

    assign slot_ready = ready;

    // Stage 1: read the chosen substream, start a stage when asked
    wire start_escape = escape_active[start_slot];
    wire start_error = slot_error[start_slot];
    wire start_stage = start_first & ~start_escape & ~start_error;

    assign start_uniform = start_escape;

    reg         s2_valid;
    reg [1:0]   s2_slot;
    reg [4:0]   s2_vsn;
    reg [3:0]   s2_position;
    reg         s2_error;
    reg         s2_stage_start;
    reg         s2_short;
    reg [7:0]   s2_begin;
    reg [1:0]   s2_held;
    reg [14:0]  s2_range;
    reg [15:0]  s2_code;
    reg [179:0] s2_cdf;

    always @(posedge clk) begin
        s2_slot <= start_slot;
        s2_vsn <= start_vsn;
        s2_position <= start_position;
        s2_error <= start_error;
        s2_stage_start <= start_stage;
        s2_held <= start_held;
        s2_cdf <= start_cdf;
        s2_short <= start_stage & ((start_held == 2'd0) | ((start_pointer != 7'd0) & ~start_held[1]));
        if (start_stage) begin
            s2_begin <= (start_pointer == 7'd0) ? 8'd16 : 8'd144;
            s2_range <= 15'h7fff;
            s2_code <= start_bits;
        end else begin
            s2_begin <= {1'b0, start_pointer};
            s2_range <= range_low[start_slot];
            s2_code <= code[start_slot];
        end
    end

    // Stage 2: compare C with all 15 thresholds
    wire [16:0]  at_least;
    wire [271:0] difference;
    wire [15:0]  code_less_range = s2_code - {1'b1, s2_range};

    assign difference[15:0] = s2_code;
    assign difference[271:256] = code_less_range;

    assign at_least[0] = 1'b1;
    assign at_least[16] = 1'b0;

    genvar k;
    generate
        for (k = 1; k < 16; k = k + 1) begin : compare
            threshold_compare threshold (
                .range_low           (s2_range),
                .code                (s2_code),
                .cdf                 (s2_cdf[k*12 - 1 -: 12]),
                .code_at_least       (at_least[k]),
                .code_less_threshold (difference[k*16 +: 16])
            );
        end
    endgenerate

    assign window_slot = s2_slot;
    assign window_stage_start = s2_stage_start;

    reg         s3_valid;
    reg [1:0]   s3_slot;
    reg [4:0]   s3_vsn;
    reg [3:0]   s3_position;
    reg         s3_error;
    reg         s3_short;
    reg [7:0]   s3_begin;
    reg [1:0]   s3_held;
    reg [16:0]  s3_at_least;
    reg [271:0] s3_difference;
    reg [11:0]  s3_window;

    always @(posedge clk) begin
        s3_slot <= s2_slot;
        s3_vsn <= s2_vsn;
        s3_position <= s2_position;
        s3_error <= s2_error;
        s3_short <= s2_short;
        s3_begin <= s2_begin;
        s3_held <= s2_held;
        s3_at_least <= at_least;
        s3_difference <= difference;
        s3_window <= window_bits;
    end

    // Stage 3: symbol, new code value C - ts and range ts+1 - ts
    reg [15:0] code_low;
    reg [15:0] code_high;
    reg [3:0]  s3_symbol;
    reg        select;

    always @(*) begin
        code_low = 16'd0;
        code_high = 16'd0;
        s3_symbol = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            select = s3_at_least[i] & ~s3_at_least[i + 1];
            code_low = code_low | ({16{select}} & s3_difference[i*16 +: 16]);
            code_high = code_high | ({16{select}} & s3_difference[(i + 1)*16 +: 16]);
            s3_symbol = s3_symbol | ({4{select}} & i[3:0]);
        end
    end

    wire [28:0] range_sum;

    prefix_adder range_subtract (
        .a        ({13'd0, code_low}),
        .b        ({13'd0, ~code_high}),
        .carry_in (1'b1),
        .sum      (range_sum)
    );

    wire [15:0] new_range = range_sum[15:0];

    // Count the renormalization shifts, at most 12 because every decodable symbol leaves R of at least 8
    wire        zero_high8 = ~|new_range[15:8];
    wire [7:0]  upper8 = zero_high8 ? new_range[7:0] : new_range[15:8];
    wire        zero_high4 = ~|upper8[7:4];
    wire [3:0]  upper4 = zero_high4 ? upper8[3:0] : upper8[7:4];
    wire        zero_high2 = ~|upper4[3:2];
    wire        top_bit = zero_high2 ? upper4[1] : upper4[3];
    wire [3:0]  shift = {zero_high8, zero_high4, zero_high2, ~top_bit};

    // Walk the four escape bits of the symbol
    wire [1:0] walk_phase [0:4];
    wire       walk_sign [0:4];
    wire [3:0] walk_zeros [0:4];
    wire [3:0] walk_left [0:4];
    wire [9:0] walk_value [0:4];
    wire       walk_fault [0:4];

    assign walk_phase[0] = escape_phase[s3_slot];
    assign walk_sign[0] = escape_sign[s3_slot];
    assign walk_zeros[0] = escape_zeros[s3_slot];
    assign walk_left[0] = escape_left[s3_slot];
    assign walk_value[0] = escape_value[s3_slot];
    assign walk_fault[0] = 1'b0;

    generate
        for (k = 0; k < 4; k = k + 1) begin : walk
            escape_bit step (
                .bit_value (s3_symbol[3 - k]),
                .phase_in  (walk_phase[k]),
                .sign_in   (walk_sign[k]),
                .zeros_in  (walk_zeros[k]),
                .left_in   (walk_left[k]),
                .value_in  (walk_value[k]),
                .fault_in  (walk_fault[k]),
                .phase_out (walk_phase[k + 1]),
                .sign_out  (walk_sign[k + 1]),
                .zeros_out (walk_zeros[k + 1]),
                .left_out  (walk_left[k + 1]),
                .value_out (walk_value[k + 1]),
                .fault_out (walk_fault[k + 1])
            );
        end
    endgenerate

    // 2^z + u + 7 exceeds 2047 only with ten zeros and u of 1017 or more
    wire too_large = (walk_zeros[4] == 4'd10) & (walk_value[4] >= 10'd1017);

    wire in_escape = escape_active[s3_slot];
    wire escape_done = in_escape & (walk_phase[4] == DONE) & ~walk_fault[4];

    reg         s4_valid;
    reg [1:0]   s4_slot;
    reg [4:0]   s4_vsn;
    reg [3:0]   s4_position;
    reg         s4_error;
    reg         s4_short;
    reg [7:0]   s4_begin;
    reg [1:0]   s4_held;
    reg [15:0]  s4_range;
    reg [15:0]  s4_code;
    reg [3:0]   s4_shift;
    reg [11:0]  s4_window;
    reg         s4_finish;
    reg         s4_fault;
    reg         s4_negative;
    reg         s4_escaped;
    reg [3:0]   s4_symbol;
    reg         s4_escape_active;
    reg [1:0]   s4_escape_phase;
    reg         s4_escape_sign;
    reg [3:0]   s4_escape_zeros;
    reg [3:0]   s4_escape_left;
    reg [9:0]   s4_escape_value;

    always @(posedge clk) begin
        s4_slot <= s3_slot;
        s4_vsn <= s3_vsn;
        s4_position <= s3_position;
        s4_error <= s3_error;
        s4_short <= s3_short;
        s4_begin <= s3_begin;
        s4_held <= s3_held;
        s4_range <= new_range;
        s4_code <= code_low;
        s4_shift <= shift;
        s4_window <= s3_window;
        s4_escape_phase <= walk_phase[4];
        s4_escape_sign <= walk_sign[4];
        s4_escape_zeros <= walk_zeros[4];
        s4_escape_left <= walk_left[4];
        s4_escape_value <= walk_value[4];
        s4_escaped <= in_escape;
        s4_symbol <= s3_symbol;
        if (in_escape) begin
            s4_finish <= escape_done & ~too_large;
            s4_fault <= walk_fault[4] | (escape_done & too_large);
            s4_negative <= walk_sign[4];
            s4_escape_active <= ~escape_done & ~walk_fault[4];
        end else begin
            s4_finish <= (s3_symbol != 4'd15);
            s4_fault <= 1'b0;
            s4_negative <= (s3_symbol < 4'd7);
            s4_escape_active <= (s3_symbol == 4'd15);
            s4_escape_phase <= SIGN;
            s4_escape_zeros <= 4'd0;
            s4_escape_value <= 10'd0;
        end
    end

    // Stage 4: renormalize and commit
    wire [15:0] range_shifted = s4_range << s4_shift;
    wire [27:0] code_window = {s4_code, s4_window} << s4_shift;

    // A stage start without its beat fails whatever the shift, and its code value is not used
    wire [3:0]  shift_taken = s4_short ? 4'd0 : s4_shift;
    wire [7:0]  end_position = s4_begin + {4'd0, shift_taken};

    // The step commits only when every bit that it takes was held when it started
    wire bits_held = ~s4_short & (s4_held[1] | ((s4_held == 2'd1) & (end_position <= 8'd128)) | (end_position == 8'd0));

    wire decode_commit = s4_valid & ~s4_error & bits_held;
    wire error_enter = decode_commit & s4_fault;

    assign advance_valid = decode_commit & ~s4_fault;
    assign advance_slot = s4_slot;
    assign advance_end = end_position;

    assign stall_valid = s4_valid & ~s4_error & ~bits_held;
    assign stall_slot = s4_slot;
    assign stall_need = (end_position > 8'd128) ? 2'd2 : 2'd1;

    assign leave_valid = s4_valid & (s4_error | (bits_held & (s4_finish | s4_fault)));
    assign leave_slot = s4_slot;

    // Write the substream table
    always @(posedge clk) begin
        if (advance_valid) begin
            range_low[s4_slot] <= range_shifted[14:0];
            code[s4_slot] <= code_window[27:12];
            escape_phase[s4_slot] <= s4_escape_phase;
            escape_sign[s4_slot] <= s4_escape_sign;
            escape_zeros[s4_slot] <= s4_escape_zeros;
            escape_left[s4_slot] <= s4_escape_left;
            escape_value[s4_slot] <= s4_escape_value;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : flags
            assign busy_next[b] = (start_valid & (start_slot == b)) | (busy[b] & ~(s4_valid & (s4_slot == b)));
            assign error_next[b] = slot_error[b] | (error_enter & (s4_slot == b));
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            busy <= 4'd0;
            ready <= 4'd0;
            escape_active <= 4'd0;
            slot_error <= 4'd0;
            write_valid <= 1'b0;
            error_valid <= 1'b0;
            error_slot <= 2'd0;
        end else begin
            s2_valid <= start_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            busy <= busy_next;
            slot_error <= error_next;
            ready <= ~busy_next & (error_next | slot_bits_ok_next);
            for (n = 0; n < 4; n = n + 1) begin
                if (advance_valid && s4_slot == n[1:0]) begin
                    escape_active[n] <= s4_escape_active;
                end
            end
            write_valid <= leave_valid;
            error_valid <= error_enter;
            if (error_enter) begin
                error_slot <= s4_slot;
            end
        end
    end

    // Residual of the leaving job, zero for a stream error
    wire [10:0] leading_one = 11'd1 << s4_escape_zeros;
    wire [11:0] escape_magnitude = {1'b0, leading_one | {1'b0, s4_escape_value}} + 12'd7;
    wire [11:0] symbol_magnitude = s4_negative ? {8'd0, 4'd7 - s4_symbol} : {8'd0, s4_symbol - 4'd7};
    wire [11:0] magnitude = s4_escaped ? escape_magnitude : symbol_magnitude;
    wire [11:0] signed_residual = s4_negative ? -magnitude : magnitude;

    always @(posedge clk) begin
        write_vsn <= s4_vsn;
        write_position <= s4_position;
        write_residual <= (s4_error | s4_fault) ? 12'd0 : signed_residual;
    end

endmodule
