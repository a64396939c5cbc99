// Bitstream routing

module bs_route (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         bs_valid,
    output wire         bs_ready,
    input  wire [127:0] bs_data,
    input  wire [5:0]   bs_substream,
    input  wire [15:0]  beat_credit_valid,
    input  wire [31:0]  beat_credit_slot,
    output reg  [15:0]  beat_valid,
    output reg  [1:0]   beat_slot,
    output reg  [127:0] beat_data
);

    reg         head_valid;
    reg [127:0] head_data;
    reg [5:0]   head_substream;
    reg         skid_valid;
    reg [127:0] skid_data;
    reg [5:0]   skid_substream;

    wire [63:0] credit_available;

    // Forward the head beat when its substream has a free place
    wire forward = head_valid & credit_available[head_substream];
    wire head_free = ~head_valid | forward;
    wire accept = bs_valid & bs_ready;

    // Drop ready at once on core reset
    assign bs_ready = ~skid_valid & reset_n;

    // Skid buffer
    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (head_free)
                head_valid <= skid_valid | accept;
            if (skid_valid && head_free)
                skid_valid <= 1'b0;
            else if (accept && !head_free)
                skid_valid <= 1'b1;
        end
    end

    wire head_clk;
    wire skid_clk;

    clock_gate head_gate (
        .clk         (clk),
        .enable      (head_free & (skid_valid | accept)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate skid_gate (
        .clk         (clk),
        .enable      (accept & ~head_free),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge head_clk) begin
        head_data <= skid_valid ? skid_data : bs_data;
        head_substream <= skid_valid ? skid_substream : bs_substream;
    end

    always @(posedge skid_clk) begin
        skid_data <= bs_data;
        skid_substream <= bs_substream;
    end

    // Beat credits, three for each substream
    genvar substream;
    generate
        for (substream = 0; substream < 64; substream = substream + 1) begin : credits
            localparam [5:0] INDEX = substream;
            localparam integer TILE = substream % 16;

            reg  [1:0] count;
            reg        available;
            wire       returned = beat_credit_valid[TILE] & (beat_credit_slot[2*TILE +: 2] == INDEX[5:4]);
            wire       taken = forward & (head_substream == INDEX);
            wire [1:0] count_next = count + {1'b0, returned} - {1'b0, taken};

            always @(posedge clk) begin
                if (!reset_n) begin
                    count <= 2'd3;
                    available <= 1'b1;
                end else begin
                    count <= count_next;
                    available <= count_next != 2'd0;
                end
            end

            assign credit_available[substream] = available;
        end
    endgenerate

    // Beat broadcast register
    always @(posedge clk) begin
        if (!reset_n)
            beat_valid <= 16'd0;
        else
            beat_valid <= {16{forward}} & (16'd1 << head_substream[3:0]);
    end

    always @(posedge clk) begin
        beat_slot <= head_substream[5:4];
        beat_data <= head_data;
    end

endmodule
