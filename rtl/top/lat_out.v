// Latent output FIFO

module lat_out (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         return_valid,
    input  wire [255:0] lane_latent,
    input  wire [7:0]   latent_channel,
    output wire         lat_valid,
    input  wire         lat_ready,
    output wire [255:0] lat_data,
    output wire [7:0]   lat_channel,
    output reg          lat_popped
);

    reg [2:0]   write_pointer;
    reg [7:0]   read_select;
    reg [3:0]   count;
    reg         not_empty;
    reg [263:0] head;

    wire [2111:0] entries;
    reg  [2:0]    return_delay;
    wire          write = return_delay[2];
    wire          lat_pop;
    wire [3:0]    count_next = count + {3'd0, write} - {3'd0, lat_pop};

    // Drop valid at once on core reset. The FIFO's own registers take the
    // reset a cycle later, from a register at the east end, so that the
    // reset from the synchronizer at the west end only has to reach it.
    // lat_valid is low from the assertion, so nothing leaves in that cycle,
    // and nothing arrives for many cycles after the release.
    reg reset_east_n;

    always @(posedge clk) begin
        reset_east_n <= reset_n;
    end

    assign lat_valid = not_empty & reset_n;
    // The pop leaves the reset out: while the reset holds lat_valid low the
    // consumer takes nothing, and the FIFO is reset a cycle later, so a pop
    // in that first cycle only empties an entry that the reset clears.
    assign lat_pop = not_empty & lat_ready;

    // Entries, each on its own gated clock
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : fifo_entries
            localparam [2:0] INDEX = entry;

            wire        gated_clk;
            reg [263:0] stored;

            clock_gate gate (
                .clk         (clk),
                .enable      (write && write_pointer == INDEX),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                stored <= {latent_channel, lane_latent};
            end

            assign entries[264*entry +: 264] = stored;
        end
    endgenerate

    // Hold the head entry in its own register, so that the outputs come
    // straight from flops. The next head is formed from flops alone for a
    // pop and for no pop, and lat_ready, which arrives late, only selects.
    wire [7:0]   read_select_rotated = {read_select[6:0], read_select[7]};
    wire [263:0] incoming = {latent_channel, lane_latent};
    reg  [263:0] head_popped;
    reg  [263:0] head_reset;
    wire [263:0] head_kept = write && read_select[write_pointer] ? incoming : head;
    integer e;

    always @(*) begin
        head_popped = 264'd0;
        for (e = 0; e < 8; e = e + 1) begin
            head_popped = head_popped | ({264{read_select_rotated[e]}} & entries[264*e +: 264]);
        end
        if (write && read_select_rotated[write_pointer])
            head_popped = incoming;

        head_reset = write && write_pointer == 3'd0 ? incoming : entries[263:0];
    end

    wire [263:0] head_next = !reset_east_n ? head_reset : lat_pop ? head_popped : head_kept;
    wire head_clk;

    clock_gate head_gate (
        .clk         (clk),
        .enable      (write | lat_pop | ~reset_east_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head <= head_next;
    end

    assign lat_data = head[255:0];
    assign lat_channel = head[263:256];

    // Every tile raises lane_valid three cycles after return_valid, all in
    // the same cycle. The write is timed from return_valid here, at the east
    // end, so that the entry enables do not wait on 16 tiles across the die.
    always @(posedge clk) begin
        if (!reset_east_n)
            return_delay <= 3'd0;
        else
            return_delay <= {return_delay[1:0], return_valid};
    end

    always @(posedge clk) begin
        if (!reset_east_n) begin
            write_pointer <= 3'd0;
            read_select <= 8'd1;
            count <= 4'd0;
            not_empty <= 1'b0;
            lat_popped <= 1'b0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 3'd1;
            if (lat_pop)
                read_select <= {read_select[6:0], read_select[7]};
            count <= count_next;
            not_empty <= count_next != 4'd0;

            // Tell the input and the release logic a cycle later, because
            // lat_ready arrives late at the east edge and they stand far west
            lat_popped <= lat_pop;
        end
    end

endmodule
