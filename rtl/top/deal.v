// Job deal

module deal (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         image_start,
    input  wire [15:0]  stage_vectors,
    input  wire         rank_valid,
    input  wire [4:0]   rank_count,
    input  wire [15:0]  rank_thermometer,
    input  wire [63:0]  rank_position,
    input  wire [63:0]  rank_class,
    input  wire [191:0] rank_mean,
    input  wire [7:0]   rank_channel,
    input  wire [15:0]  job_credit,
    input  wire         release_done,
    output wire         advance,
    output reg          issue_valid,
    output reg  [4:0]   issue_vsn,
    output reg  [31:0]  issue_vsn_select,
    output reg  [191:0] issue_mean,
    output reg  [7:0]   issue_channel,
    output reg  [15:0]  job_valid,
    output reg  [31:0]  job_slot,
    output reg  [63:0]  job_class,
    output reg  [63:0]  job_position,
    output reg  [15:0]  job_first
);

    reg [5:0]  pointer;
    reg [4:0]  vsn_tail;
    reg [5:0]  in_flight;
    reg        vsn_free;
    reg [15:0] stage_count;
    reg [63:0] stage_seen;

    wire [15:0]  credit_available;
    wire [31:0]  tile_slot;
    wire [15:0]  tile_first;
    wire [63:0]  reached_substream;
    wire [127:0] ranked_job;

    // Reached tiles, the thermometer of n rotated by p mod 16
    wire [15:0] reach_one = pointer[0] ? {rank_thermometer[14:0], rank_thermometer[15]} : rank_thermometer;
    wire [15:0] reach_two = pointer[1] ? {reach_one[13:0], reach_one[15:14]} : reach_one;
    wire [15:0] reach_four = pointer[2] ? {reach_two[11:0], reach_two[15:12]} : reach_two;
    wire [15:0] reached = pointer[3] ? {reach_four[7:0], reach_four[15:8]} : reach_four;

    // Issue decision
    wire        blocked = |(reached & ~credit_available);
    wire        issue = rank_valid & vsn_free & ~blocked;
    wire [15:0] take = reached & {16{issue}};

    assign advance = ~rank_valid | issue;

    // Tiles below p mod 16 take the next slot
    wire [15:0] wrapped = ~(16'hffff << pointer[3:0]);

    // Credits and slots of each tile
    genvar tile;
    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : tiles
            localparam [3:0] INDEX = tile;

            reg  [3:0] credit_count;
            reg        credit_flag;

            // Form both outcomes ahead of the issue, which only selects
            wire [3:0] credit_keep = credit_count + {3'd0, job_credit[tile]};
            wire [3:0] credit_spend = credit_keep - 4'd1;

            always @(posedge clk) begin
                if (!reset_n) begin
                    credit_count <= 4'd12;
                    credit_flag <= 1'b1;
                end else if (take[tile]) begin
                    credit_count <= credit_spend;
                    credit_flag <= credit_spend != 4'd0;
                end else begin
                    credit_count <= credit_keep;
                    credit_flag <= credit_keep != 4'd0;
                end
            end

            assign credit_available[tile] = credit_flag;

            // Slot of the substream that the pointer reaches next in this tile
            wire [1:0] slot = pointer[5:4] + {1'b0, wrapped[tile]};

            assign tile_slot[2*tile +: 2] = slot;
            assign tile_first[tile] = ~stage_seen[{slot, INDEX}];
            assign reached_substream[tile] = reached[tile] & (slot == 2'd0);
            assign reached_substream[16 + tile] = reached[tile] & (slot == 2'd1);
            assign reached_substream[32 + tile] = reached[tile] & (slot == 2'd2);
            assign reached_substream[48 + tile] = reached[tile] & (slot == 2'd3);

            assign ranked_job[8*tile +: 8] = {rank_class[4*tile +: 4], rank_position[4*tile +: 4]};
        end
    endgenerate

    // Rotate the ranked jobs onto the tiles
    wire [127:0] job_one = pointer[0] ? {ranked_job[119:0], ranked_job[127:120]} : ranked_job;
    wire [127:0] job_two = pointer[1] ? {job_one[111:0], job_one[127:112]} : job_one;
    wire [127:0] job_four = pointer[2] ? {job_two[95:0], job_two[127:96]} : job_two;
    wire [127:0] dealt_job = pointer[3] ? {job_four[63:0], job_four[127:64]} : job_four;

    // Stage boundary, with 0 standing for 65536
    wire [16:0] stage_limit = {stage_vectors == 16'd0, stage_vectors};
    wire [16:0] stage_count_plus = {1'b0, stage_count} + 17'd1;
    wire        stage_last = stage_count_plus == stage_limit;

    always @(posedge clk) begin
        if (!reset_n || image_start) begin
            pointer <= 6'd0;
            stage_count <= 16'd0;
            stage_seen <= 64'd0;
        end else if (issue) begin
            pointer <= pointer + {1'b0, rank_count};
            if (stage_last) begin
                stage_count <= 16'd0;
                stage_seen <= 64'd0;
            end else begin
                stage_count <= stage_count_plus[15:0];
                stage_seen <= stage_seen | reached_substream;
            end
        end
    end

    // VSN allocation
    wire [5:0] in_flight_keep = in_flight - {5'd0, release_done};
    wire [5:0] in_flight_issue = in_flight_keep + 6'd1;

    always @(posedge clk) begin
        if (!reset_n) begin
            vsn_tail <= 5'd0;
            in_flight <= 6'd0;
            vsn_free <= 1'b1;
        end else if (issue) begin
            vsn_tail <= vsn_tail + 5'd1;
            in_flight <= in_flight_issue;
            vsn_free <= in_flight_issue != 6'd32;
        end else begin
            in_flight <= in_flight_keep;
            vsn_free <= in_flight_keep != 6'd32;
        end
    end

    // Issue registers
    integer t;

    always @(posedge clk) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
            job_valid <= 16'd0;
        end else begin
            issue_valid <= issue;
            job_valid <= take;
        end
    end

    always @(posedge clk) begin
        issue_vsn <= vsn_tail;
        // One-hot VSN for the release table's write enables, decoded here
        // from the register so that the enables across the spine are wires
        issue_vsn_select <= 32'd1 << vsn_tail;
        issue_mean <= rank_mean;
        issue_channel <= rank_channel;
        job_slot <= tile_slot;
        job_first <= tile_first;
        for (t = 0; t < 16; t = t + 1) begin
            job_position[4*t +: 4] <= dealt_job[8*t +: 4];
            job_class[4*t +: 4] <= dealt_job[8*t+4 +: 4];
        end
    end

endmodule
