// Ymir-LED top level

module ymir_led (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         par_valid,
    output wire         par_ready,
    input  wire [295:0] par_data,

    input  wire         bs_valid,
    output wire         bs_ready,
    input  wire [127:0] bs_data,
    input  wire [5:0]   bs_substream,

    output wire         lat_valid,
    input  wire         lat_ready,
    output wire [255:0] lat_data,
    output wire [7:0]   lat_channel,

    input  wire         pclk,
    input  wire         presetn,
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [34:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [34:0]  scan_out
);

    // Resets
    wire core_reset_n;
    wire apb_reset_n;
    wire core_reset_at_apb;
    wire apb_reset_at_core;

    reset resets (
        .core_clk          (core_clk),
        .pclk              (pclk),
        .core_rst_n        (core_rst_n),
        .presetn           (presetn),
        .scan_mode         (scan_mode),
        .core_reset_n      (core_reset_n),
        .apb_reset_n       (apb_reset_n),
        .core_reset_at_apb (core_reset_at_apb),
        .apb_reset_at_core (apb_reset_at_core)
    );

    // APB and registers
    wire         request_valid;
    wire         request_write;
    wire [11:0]  request_address;
    wire [31:0]  request_wdata;
    wire         request_abort;
    wire         response_valid;
    wire         response_error;
    wire [31:0]  response_rdata;

    apb_bridge bridge (
        .pclk              (pclk),
        .apb_reset_n       (apb_reset_n),
        .core_reset_at_apb (core_reset_at_apb),
        .apb_paddr         (apb_paddr),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .apb_reset_at_core (apb_reset_at_core),
        .request_valid     (request_valid),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .request_abort     (request_abort),
        .response_valid    (response_valid),
        .response_error    (response_error),
        .response_rdata    (response_rdata)
    );

    wire         idle;
    wire         enable;
    wire         image_start;
    wire [5:0]   threshold;
    wire [15:0]  stage_vectors;
    wire [255:0] class_map;
    wire [11:0]  issue_gain;
    wire [15:0]  error_valid;
    wire [31:0]  error_slot;
    wire [15:0]  cfg_valid;
    wire         cfg_write;
    wire [7:0]   cfg_address;
    wire [11:0]  cfg_wdata;
    wire [15:0]  cfg_rvalid;
    wire [191:0] cfg_rdata;
    wire [7:0]   issue_channel;
    wire [7:0]   rank_channel;

    regs registers (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_abort   (request_abort),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_rdata  (response_rdata),
        .idle            (idle),
        .error_valid     (error_valid),
        .error_slot      (error_slot),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_wdata       (cfg_wdata),
        .cfg_rvalid      (cfg_rvalid),
        .cfg_rdata       (cfg_rdata),
        .enable          (enable),
        .image_start     (image_start),
        .threshold       (threshold),
        .stage_vectors   (stage_vectors),
        .class_map       (class_map),
        .gain_channel    (rank_channel),
        .gain_value      (issue_gain)
    );

    // Parameter path
    wire         advance;
    wire         lat_popped;
    wire         pop;
    wire         head_valid;
    wire [295:0] head_data;
    wire [15:0]  head_coded;

    par_in parameters (
        .clk        (core_clk),
        .reset_n    (core_reset_n),
        .scan_en    (scan_en),
        .enable     (enable),
        .threshold  (threshold),
        .par_valid  (par_valid),
        .par_ready  (par_ready),
        .par_data   (par_data),
        .pop        (pop),
        .lat_popped (lat_popped),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_coded (head_coded),
        .idle       (idle)
    );

    wire         rank_valid;
    wire [4:0]   rank_count;
    wire [15:0]  rank_thermometer;
    wire [63:0]  rank_position;
    wire [63:0]  rank_class;
    wire [191:0] rank_mean;

    rank ranking (
        .clk              (core_clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .class_map        (class_map),
        .head_valid       (head_valid),
        .head_data        (head_data),
        .head_coded       (head_coded),
        .pop              (pop),
        .advance          (advance),
        .rank_valid       (rank_valid),
        .rank_count       (rank_count),
        .rank_thermometer (rank_thermometer),
        .rank_position    (rank_position),
        .rank_class       (rank_class),
        .rank_mean        (rank_mean),
        .rank_channel     (rank_channel)
    );

    wire         release_done;
    wire [15:0]  job_credit;
    wire         issue_valid;
    wire [4:0]   issue_vsn;
    wire [31:0]  issue_vsn_select;
    wire [191:0] issue_mean;
    wire [15:0]  job_valid;
    wire [31:0]  job_slot;
    wire [63:0]  job_class;
    wire [63:0]  job_position;
    wire [15:0]  job_first;

    deal dealer (
        .clk              (core_clk),
        .reset_n          (core_reset_n),
        .image_start      (image_start),
        .stage_vectors    (stage_vectors),
        .rank_valid       (rank_valid),
        .rank_count       (rank_count),
        .rank_thermometer (rank_thermometer),
        .rank_position    (rank_position),
        .rank_class       (rank_class),
        .rank_mean        (rank_mean),
        .rank_channel     (rank_channel),
        .job_credit       (job_credit),
        .release_done     (release_done),
        .advance          (advance),
        .issue_valid      (issue_valid),
        .issue_vsn        (issue_vsn),
        .issue_vsn_select (issue_vsn_select),
        .issue_mean       (issue_mean),
        .issue_channel    (issue_channel),
        .job_valid        (job_valid),
        .job_slot         (job_slot),
        .job_class        (job_class),
        .job_position     (job_position),
        .job_first        (job_first)
    );

    // Bitstream path
    wire [15:0]  beat_valid;
    wire [1:0]   beat_slot;
    wire [127:0] beat_data;
    wire [15:0]  beat_credit_valid;
    wire [31:0]  beat_credit_slot;

    bs_route bitstream (
        .clk               (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .bs_valid          (bs_valid),
        .bs_ready          (bs_ready),
        .bs_data           (bs_data),
        .bs_substream      (bs_substream),
        .beat_credit_valid (beat_credit_valid),
        .beat_credit_slot  (beat_credit_slot),
        .beat_valid        (beat_valid),
        .beat_slot         (beat_slot),
        .beat_data         (beat_data)
    );

    // Release and return path
    wire [15:0]  flag_head;
    wire [15:0]  flag_next;
    wire         release_valid;
    wire [11:0]  release_gain;
    wire         return_valid;
    wire [7:0]   latent_channel;
    wire [15:0]  result_valid;
    wire [63:0]  result_position;
    wire [191:0] result_residual;
    wire [191:0] return_residual;
    // Each tile's lane_valid is left unread: lat_out times its write from
    // return_valid, three cycles on, as every tile does
    wire [15:0]  lane_valid;
    wire [255:0] lane_latent;

    release_control releaser (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .flag_head      (flag_head),
        .flag_next      (flag_next),
        .issue_valid      (issue_valid),
        .issue_vsn_select (issue_vsn_select),
        .issue_channel    (issue_channel),
        .issue_gain       (issue_gain),
        .lat_popped       (lat_popped),
        .release_valid    (release_valid),
        .release_gain   (release_gain),
        .release_done   (release_done),
        .return_valid   (return_valid),
        .latent_channel (latent_channel)
    );

    ret_xbar crossbar (
        .result_valid    (result_valid),
        .result_position (result_position),
        .result_residual (result_residual),
        .return_residual (return_residual)
    );

    lat_out latents (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .return_valid   (return_valid),
        .lane_latent    (lane_latent),
        .latent_channel (latent_channel),
        .lat_valid      (lat_valid),
        .lat_ready      (lat_ready),
        .lat_data       (lat_data),
        .lat_channel    (lat_channel),
        .lat_popped     (lat_popped)
    );

    // Decode tiles
    genvar tile;
    generate
        for (tile = 0; tile < 16; tile = tile + 1) begin : tiles
            ymir_tile decode_tile (
                .core_clk          (core_clk),
                .core_rst_n        (core_reset_n),
                .issue_valid       (issue_valid),
                .issue_vsn         (issue_vsn),
                .issue_mean        (issue_mean[12*tile +: 12]),
                .job_valid         (job_valid[tile]),
                .job_slot          (job_slot[2*tile +: 2]),
                .job_class         (job_class[4*tile +: 4]),
                .job_position      (job_position[4*tile +: 4]),
                .job_first         (job_first[tile]),
                .job_credit        (job_credit[tile]),
                .beat_valid        (beat_valid[tile]),
                .beat_slot         (beat_slot),
                .beat_data         (beat_data),
                .beat_credit_valid (beat_credit_valid[tile]),
                .beat_credit_slot  (beat_credit_slot[2*tile +: 2]),
                .flag_head         (flag_head[tile]),
                .flag_next         (flag_next[tile]),
                .release_valid     (release_valid),
                .release_gain      (release_gain),
                .result_valid      (result_valid[tile]),
                .result_position   (result_position[4*tile +: 4]),
                .result_residual   (result_residual[12*tile +: 12]),
                .return_valid      (return_valid),
                .return_residual   (return_residual[12*tile +: 12]),
                .lane_valid        (lane_valid[tile]),
                .lane_latent       (lane_latent[16*tile +: 16]),
                .cfg_valid         (cfg_valid[tile]),
                .cfg_write         (cfg_write),
                .cfg_address       (cfg_address),
                .cfg_wdata         (cfg_wdata),
                .cfg_rvalid        (cfg_rvalid[tile]),
                .cfg_rdata         (cfg_rdata[12*tile +: 12]),
                .error_valid       (error_valid[tile]),
                .error_slot        (error_slot[2*tile +: 2]),
                .scan_en           (scan_en),
                .scan_in           (scan_in[2*tile +: 2]),
                .scan_out          (scan_out[2*tile +: 2])
            );
        end
    endgenerate

    // The top's own chains are stitched in the layout
    assign scan_out[34:32] = 3'b000;

endmodule
