// Parameter input buffer

module par_in (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         enable,
    input  wire [5:0]   threshold,
    input  wire         par_valid,
    output wire         par_ready,
    input  wire [295:0] par_data,
    input  wire         pop,
    input  wire         lat_popped,
    output wire         head_valid,
    output wire [295:0] head_data,
    output wire [15:0]  head_coded,
    output reg          idle
);

    // Hold acceptance at 40 vectors inside, the 32 VSNs plus the 8 output
    // entries, so that the input pipeline does not add to that figure.
    localparam [5:0] OCCUPANCY_LIMIT = 6'd40;

    reg [295:0] entry_zero;
    reg [295:0] entry_one;
    reg [15:0]  coded_zero;
    reg [15:0]  coded_one;
    reg [15:0]  coded;
    reg         write_pointer;
    reg         read_pointer;
    reg [1:0]   count;
    reg         ready;
    reg [5:0]   occupancy;

    wire       accept = par_valid & par_ready;
    wire [1:0] count_hold = count + {1'b0, accept};
    wire [1:0] count_pop = count_hold - 2'd1;
    wire [5:0] occupancy_next = occupancy + {5'd0, accept} - {5'd0, lat_popped};

    // Drop ready at once on core reset
    assign par_ready = ready & reset_n;

    assign head_valid = count != 2'd0;
    assign head_data = read_pointer ? entry_one : entry_zero;
    assign head_coded = read_pointer ? coded_one : coded_zero;

    // Compare the scale indices on the way in, which takes the compare out of the rank stage
    integer i;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            coded[i] = par_data[18*i +: 6] >= threshold;
        end
    end

    // Store accepted vectors
    wire zero_clk;
    wire one_clk;

    clock_gate zero_gate (
        .clk         (clk),
        .enable      (accept & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (zero_clk)
    );

    clock_gate one_gate (
        .clk         (clk),
        .enable      (accept & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (one_clk)
    );

    always @(posedge zero_clk) begin
        entry_zero <= par_data;
        coded_zero <= coded;
    end

    always @(posedge one_clk) begin
        entry_one <= par_data;
        coded_one <= coded;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            ready <= 1'b0;
            occupancy <= 6'd0;
            idle <= 1'b1;
        end else begin
            if (accept)
                write_pointer <= ~write_pointer;
            if (pop)
                read_pointer <= ~read_pointer;
            occupancy <= occupancy_next;
            idle <= occupancy_next == 6'd0;

            // Form ready for both pop outcomes, because pop arrives late from the deal
            if (pop) begin
                count <= count_pop;
                ready <= enable & (count_pop != 2'd2) & (occupancy_next < OCCUPANCY_LIMIT);
            end else begin
                count <= count_hold;
                ready <= enable & (count_hold != 2'd2) & (occupancy_next < OCCUPANCY_LIMIT);
            end
        end
    end

endmodule
