// Configuration and status registers

module regs (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          request_valid,
    input  wire          request_write,
    input  wire [11:0]   request_address,
    input  wire [31:0]   request_wdata,
    input  wire          request_abort,
    output wire          response_valid,
    output wire          response_error,
    output wire [31:0]   response_rdata,
    input  wire          idle,
    input  wire [15:0]   error_valid,
    input  wire [31:0]   error_slot,
    output reg  [15:0]   cfg_valid,
    output reg           cfg_write,
    output reg  [7:0]    cfg_address,
    output reg  [11:0]   cfg_wdata,
    input  wire [15:0]   cfg_rvalid,
    input  wire [191:0]  cfg_rdata,
    output reg           enable,
    output reg           image_start,
    output reg  [5:0]    threshold,
    output reg  [15:0]   stage_vectors,
    output wire [255:0]  class_map,
    input  wire [7:0]    gain_channel,
    output reg  [11:0]   gain_value
);

`include "ymir_pkg.vh"

    localparam [4:0] CLASS_LIMIT = NUM_CLASSES;
    localparam [3:0] CLASS_COUNT = NUM_CLASSES;

    reg [3:0]  cdf_read_tile;
    reg        read_waiting;
    reg        error_flag;
    reg [5:0]  error_substream;
    reg [63:0] error_hits;
    reg [5:0]  first_error;
    reg [5:0]  error_candidate;
    reg        error_seen;
    reg        class_map_legal;
    reg [31:0] read_value;
    reg [255:0] read_select;
    reg [255:0] lookup_select;
    reg [11:0] gain_read;
    reg [11:0] gain_lookup;

    wire [1919:0] gain_vector;

    // Address decode
    wire [9:0] word = request_address[11:2];
    wire       aligned = request_address[1:0] == 2'b00;
    wire [4:0] cdf_class = word[8:4];
    wire [3:0] cdf_entry = word[3:0];

    wire at_ctrl = aligned & (word == 10'd0);
    wire at_status = aligned & (word == 10'd1);
    wire at_threshold = aligned & (word == 10'd2);
    wire at_stage = aligned & (word == 10'd3);
    wire at_read_tile = aligned & (word == 10'd4);
    wire at_params = aligned & (word == 10'd5);
    wire at_class_map = aligned & (word[9:3] == 7'd2);
    wire at_gain = aligned & (word[9:8] == 2'b01) & (word[7:0] < 8'd160);
    wire at_cdf = aligned & word[9] & (cdf_class < CLASS_LIMIT) & (cdf_entry != 4'd15);

    wire at_config = at_threshold | at_stage | at_read_tile | at_class_map | at_gain | at_cdf;
    wire at_known = at_ctrl | at_status | at_params | at_config;

    // Check every class map entry against the class count
    integer n;

    always @(*) begin
        class_map_legal = 1'b1;
        for (n = 0; n < 8; n = n + 1) begin
            if (request_wdata[4*n +: 4] >= CLASS_COUNT)
                class_map_legal = 1'b0;
        end
    end

    // Access rules
    wire busy = enable | ~idle;
    wire enable_set = request_wdata[0];
    wire ctrl_refused = enable_set & ~enable & ~idle;
    wire config_refused = busy | (at_class_map & ~class_map_legal);
    wire write_refused = at_ctrl ? ctrl_refused : (at_config ? config_refused : 1'b1);
    wire write_request = request_valid & request_write;
    wire read_request = request_valid & ~request_write;
    wire write_accepted = write_request & ~write_refused;
    wire cdf_read = read_request & at_cdf;

    // Read data
    always @(*) begin
        read_value = 32'd0;
        if (at_ctrl)
            read_value[0] = enable;
        if (at_status)
            read_value = {18'd0, error_substream, 6'd0, error_flag, idle};
        if (at_threshold)
            read_value[5:0] = threshold;
        if (at_stage)
            read_value[15:0] = stage_vectors;
        if (at_read_tile)
            read_value[3:0] = cdf_read_tile;
        if (at_params)
            read_value[3:0] = CLASS_COUNT;
        if (at_class_map)
            read_value = class_map[32*word[2:0] +: 32];
        if (at_gain)
            read_value[11:0] = gain_read;
    end

    // Response, later for a CDF read that waits on its tile. The tile's
    // answer is registered here before it reaches the bridge, because the
    // answering tile may stand at either end of the die.
    reg         tile_answer;
    reg  [11:0] tile_rdata;

    always @(posedge clk) begin
        if (!reset_n)
            tile_answer <= 1'b0;
        else
            tile_answer <= read_waiting & cfg_rvalid[cdf_read_tile];
        tile_rdata <= cfg_rdata[12*cdf_read_tile +: 12];
    end

    assign response_valid = (request_valid & ~cdf_read) | tile_answer;
    assign response_error = request_valid & (request_write ? write_refused : ~at_known);
    assign response_rdata = tile_answer ? {20'd0, tile_rdata} : ((read_request & at_known) ? read_value : 32'd0);

    // Control registers
    always @(posedge clk) begin
        if (!reset_n) begin
            enable <= 1'b0;
            image_start <= 1'b0;
            threshold <= 6'd0;
            stage_vectors <= 16'd0;
            cdf_read_tile <= 4'd0;
        end else begin
            image_start <= write_accepted & at_ctrl & enable_set & ~enable;
            if (write_accepted && at_ctrl)
                enable <= enable_set;
            if (write_accepted && at_threshold)
                threshold <= request_wdata[5:0];
            if (write_accepted && at_stage)
                stage_vectors <= request_wdata[15:0];
            if (write_accepted && at_read_tile)
                cdf_read_tile <= request_wdata[3:0];
        end
    end

    // Class map
    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : class_map_words
            localparam [2:0] INDEX = j;

            wire       gated_clk;
            reg [31:0] value;

            register_clock_gate gate (
                .clk         (clk),
                .enable      (write_accepted && at_class_map && word[2:0] == INDEX),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= request_wdata;
            end

            assign class_map[32*j +: 32] = value;
        end
    endgenerate

    // Gain vector, one clock gate for each channel
    genvar channel;
    generate
        for (channel = 0; channel < 160; channel = channel + 1) begin : gain_registers
            localparam [7:0] INDEX = channel;

            wire       gated_clk;
            reg [11:0] value;

            register_clock_gate gate (
                .clk         (clk),
                .enable      (write_accepted && at_gain && word[7:0] == INDEX),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= request_wdata[11:0];
            end

            assign gain_vector[12*channel +: 12] = value;
        end
    endgenerate

    // Gain read and lookup for the release table, 0 above channel 159
    integer c;

    always @(*) begin
        read_select = 256'd1 << word[7:0];
        lookup_select = 256'd1 << gain_channel;
        gain_read = 12'd0;
        gain_lookup = 12'd0;
        for (c = 0; c < 160; c = c + 1) begin
            gain_read = gain_read | ({12{read_select[c]}} & gain_vector[12*c +: 12]);
            gain_lookup = gain_lookup | ({12{lookup_select[c]}} & gain_vector[12*c +: 12]);
        end
    end

    // The lookup takes the channel from rank, a cycle before the deal
    // issues it, and is registered here, so that the release table's write
    // does not wait on the lookup tree. Gain writes are refused while the
    // block is busy, so the value is the one that the issue cycle would read.
    always @(posedge clk) begin
        gain_value <= gain_lookup;
    end

    // CDF write broadcast and read from one tile
    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_valid <= 16'd0;
            read_waiting <= 1'b0;
        end else begin
            if (write_accepted && at_cdf)
                cfg_valid <= 16'hffff;
            else if (cdf_read)
                cfg_valid <= 16'd1 << cdf_read_tile;
            else
                cfg_valid <= 16'd0;
            if (request_abort || tile_answer)
                read_waiting <= 1'b0;
            else if (cdf_read)
                read_waiting <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (request_valid) begin
            cfg_write <= request_write;
            cfg_address <= {cdf_class[3:0], cdf_entry};
            cfg_wdata <= request_wdata[11:0];
        end
    end

    // Stream errors, one substream for each tile and cycle
    integer tile;
    integer slot;
    integer s;

    always @(posedge clk) begin
        if (!reset_n) begin
            error_hits <= 64'd0;
        end else begin
            for (tile = 0; tile < 16; tile = tile + 1) begin
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    error_hits[16*slot + tile] <= error_valid[tile] & (error_slot[2*tile +: 2] == slot[1:0]);
                end
            end
        end
    end

    // Keep the lowest substream of the first error, found four bits at a time
    integer q;
    reg [15:0] slot_hits;
    reg [2:0]  quad_any;
    reg [2:0]  quad_hits;
    reg [1:0]  quad;
    reg [1:0]  lane;
    reg [15:0] tile_first;

    always @(*) begin
        first_error = 6'd0;
        tile_first = 16'd0;
        for (s = 0; s < 4; s = s + 1) begin
            slot_hits = error_hits[16*s +: 16];
            for (q = 0; q < 3; q = q + 1) begin
                quad_any[q] = slot_hits[4*q +: 4] != 4'd0;
            end
            if (quad_any[0])
                quad = 2'd0;
            else if (quad_any[1])
                quad = 2'd1;
            else if (quad_any[2])
                quad = 2'd2;
            else
                quad = 2'd3;
            quad_hits = slot_hits[4*quad +: 3];
            if (quad_hits[0])
                lane = 2'd0;
            else if (quad_hits[1])
                lane = 2'd1;
            else if (quad_hits[2])
                lane = 2'd2;
            else
                lane = 2'd3;
            tile_first[4*s +: 4] = {quad, lane};
        end
        if (error_hits[15:0] != 16'd0)
            first_error = {2'd0, tile_first[3:0]};
        else if (error_hits[31:16] != 16'd0)
            first_error = {2'd1, tile_first[7:4]};
        else if (error_hits[47:32] != 16'd0)
            first_error = {2'd2, tile_first[11:8]};
        else
            first_error = {2'd3, tile_first[15:12]};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            error_seen <= 1'b0;
            error_candidate <= 6'd0;
            error_flag <= 1'b0;
            error_substream <= 6'd0;
        end else begin
            error_seen <= error_hits != 64'd0;
            error_candidate <= first_error;
            if (!error_flag && error_seen) begin
                error_flag <= 1'b1;
                error_substream <= error_candidate;
            end
        end
    end

endmodule
