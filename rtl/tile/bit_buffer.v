// Substream bit buffer

module bit_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [1:0]   beat_slot,
    input  wire [127:0] beat_data,
    output reg          beat_credit_valid,
    output reg  [1:0]   beat_credit_slot,

    input  wire [3:0]   slot_error,
    output reg  [3:0]   slot_bits_ok_next,

    input  wire [1:0]   start_slot,
    output wire [15:0]  start_bits,
    output wire [6:0]   start_pointer,
    output wire [1:0]   start_held,

    input  wire [1:0]   window_slot,
    input  wire         window_stage_start,
    output wire [11:0]  window_bits,

    input  wire         advance_valid,
    input  wire [1:0]   advance_slot,
    input  wire [7:0]   advance_end,

    input  wire         stall_valid,
    input  wire [1:0]   stall_slot,
    input  wire [1:0]   stall_need
);

    // Place state of each slot
    reg [1:0] held [0:3];
    reg [6:0] pointer [0:3];
    reg [1:0] need [0:3];
    reg [1:0] pending [0:3];

    wire [127:0] place [0:11];
    wire [3:0]   freed;
    wire [3:0]   written;

    // Beat registers, one gate each. Place 0 of a slot holds its oldest beat
    // and place 1 the next one, so that the bit window reads them without a
    // head pointer. A freed beat moves the others down one place.
    genvar s;
    genvar p;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot_places
            wire [1:0] write_place = held[s] - {1'b0, freed[s]};

            for (p = 0; p < 3; p = p + 1) begin : place_row
                wire write_here = written[s] & (write_place == p);
                wire shift_in = freed[s] & (held[s] > p + 1);
                wire place_clk;
                reg [127:0] data;

                clock_gate gate (
                    .clk         (clk),
                    .enable      (write_here | shift_in),
                    .test_enable (scan_en),
                    .gated_clk   (place_clk)
                );

                // Select from the held count alone, so that the late freed
                // flag reaches only the gate and not the 128 data muxes. A
                // place above the held beats is written, one below shifts.
                if (p < 2) begin : shifted
                    always @(posedge place_clk) begin
                        data <= (held[s] > p + 1) ? place[s*3 + p + 1] : beat_data;
                    end
                end else begin : last
                    always @(posedge place_clk) begin
                        data <= beat_data;
                    end
                end

                assign place[s*3 + p] = data;
            end
        end
    endgenerate

    // Stage start bits and state of the starting slot
    wire [127:0] start_head_data = place[start_slot*3];
    wire [127:0] start_next_data = place[start_slot*3 + 1];

    assign start_pointer = pointer[start_slot];
    assign start_held = held[start_slot];
    assign start_bits = (start_pointer == 7'd0) ? start_head_data[127:112] : start_next_data[127:112];

    // Renormalization window, 12 bits from the pointer
    wire [6:0]   window_pointer = pointer[window_slot];
    wire [127:0] window_head_data = place[window_slot*3];
    wire [127:0] window_next_data = place[window_slot*3 + 1];
    wire [138:0] window_source = {window_head_data, window_next_data[127:117]};
    wire [138:0] window_shifted = window_source << window_pointer;
    wire [11:0]  window_after_start = (window_pointer == 7'd0) ? window_head_data[111:100] : window_next_data[111:100];

    assign window_bits = window_stage_start ? window_after_start : window_shifted[138:127];

    // Beats taken and beats freed by a committed step
    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : slot_flags
            assign written[t] = beat_valid & (beat_slot == t) & ~slot_error[t];
            assign freed[t] = advance_valid & (advance_slot == t) & advance_end[7];
        end
    endgenerate

    integer i;
    integer n;
    reg [3:0] returned;
    reg [1:0] return_slot;
    reg       return_any;
    reg [1:0] last_return;
    reg [1:0] candidate;

    // Return one credit a cycle, round robin from the last slot served
    always @(*) begin
        return_any = 1'b0;
        return_slot = last_return;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = last_return + 2'd1 + i[1:0];
            if (pending[candidate] != 2'd0) begin
                return_any = 1'b1;
                return_slot = candidate;
            end
        end
        returned = 4'd0;
        returned[return_slot] = return_any;
    end

    // Next place counts and freed credits
    reg [3:0] dropped;
    reg [3:0] advance;
    reg [3:0] stalled;
    reg [1:0] released [0:3];
    reg [1:0] held_next [0:3];
    reg [1:0] need_next [0:3];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            dropped[i] = beat_valid & (beat_slot == i[1:0]) & slot_error[i];
            advance[i] = advance_valid & (advance_slot == i[1:0]);
            stalled[i] = stall_valid & (stall_slot == i[1:0]);

            // A substream in error gives back every place that it holds
            released[i] = slot_error[i] ? held[i] : {1'b0, freed[i]};

            if (slot_error[i]) begin
                held_next[i] = 2'd0;
            end else begin
                held_next[i] = held[i] + {1'b0, written[i]} - {1'b0, freed[i]};
            end
            if (stalled[i]) begin
                need_next[i] = stall_need;
            end else if (advance[i]) begin
                need_next[i] = 2'd0;
            end else begin
                need_next[i] = need[i];
            end
            slot_bits_ok_next[i] = held_next[i] >= need_next[i];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            last_return <= 2'd0;
            beat_credit_valid <= 1'b0;
            beat_credit_slot <= 2'd0;
            for (n = 0; n < 4; n = n + 1) begin
                held[n] <= 2'd0;
                pointer[n] <= 7'd0;
                need[n] <= 2'd0;
                pending[n] <= 2'd0;
            end
        end else begin
            beat_credit_valid <= return_any;
            beat_credit_slot <= return_slot;
            if (return_any) begin
                last_return <= return_slot;
            end
            for (n = 0; n < 4; n = n + 1) begin
                held[n] <= held_next[n];
                need[n] <= need_next[n];
                pending[n] <= pending[n] + released[n] + {1'b0, dropped[n]} - {1'b0, returned[n]};
                if (advance[n]) begin
                    pointer[n] <= advance_end[6:0];
                end
            end
        end
    end

endmodule
