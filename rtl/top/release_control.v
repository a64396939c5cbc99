// Vector release

module release_control (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire [15:0] flag_head,
    input  wire [15:0] flag_next,
    input  wire        issue_valid,
    input  wire [31:0] issue_vsn_select,
    input  wire [7:0]  issue_channel,
    input  wire [11:0] issue_gain,
    input  wire        lat_popped,
    output wire        release_valid,
    output reg  [11:0] release_gain,
    output reg         release_done,
    output reg         return_valid,
    output wire [7:0]  latent_channel
);

    reg        use_next;
    reg [31:0] head;
    reg [7:0]  head_channel;
    reg [3:0]  output_credit;
    reg        output_available;
    reg [39:0] channel_delay;
    reg [19:0] head_entry;
    reg [19:0] after_entry;

    wire [639:0] entries;
    wire [31:0]  after_head = {head[30:0], head[31]};

    // Channel and gain of each VSN, written the cycle after issue
    genvar vsn;
    generate
        for (vsn = 0; vsn < 32; vsn = vsn + 1) begin : table_entries
            wire       entry_clk;
            reg [19:0] entry;

            clock_gate gate (
                .clk         (clk),
                .enable      (issue_valid && issue_vsn_select[vsn]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {issue_channel, issue_gain};
            end

            assign entries[20*vsn +: 20] = entry;
        end
    endgenerate

    // Read the head entry and the one after it
    integer e;

    always @(*) begin
        head_entry = 20'd0;
        after_entry = 20'd0;
        for (e = 0; e < 32; e = e + 1) begin
            head_entry = head_entry | ({20{head[e]}} & entries[20*e +: 20]);
            after_entry = after_entry | ({20{after_head[e]}} & entries[20*e +: 20]);
        end
    end

    // Release when every tile has the vector and an output entry is free
    wire all_complete = use_next ? &flag_next : &flag_head;

    assign release_valid = output_available & all_complete;

    wire [3:0] credit_next = output_credit - {3'd0, release_valid} + {3'd0, lat_popped};

    always @(posedge clk) begin
        if (!reset_n) begin
            use_next <= 1'b0;
            head <= 32'd1;
            output_credit <= 4'd8;
            output_available <= 1'b1;
            release_done <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            use_next <= release_valid;
            if (release_valid)
                head <= after_head;
            output_credit <= credit_next;
            output_available <= credit_next != 4'd0;
            release_done <= release_valid;
            return_valid <= release_done;
        end
    end

    // Gain and channel of the current head
    always @(posedge clk) begin
        if (release_valid) begin
            release_gain <= after_entry[11:0];
            head_channel <= after_entry[19:12];
        end else begin
            release_gain <= head_entry[11:0];
            head_channel <= head_entry[19:12];
        end
    end

    // Carry the channel to the latent output five cycles later
    always @(posedge clk) begin
        channel_delay <= {channel_delay[31:0], head_channel};
    end

    assign latent_channel = channel_delay[39:32];

endmodule
