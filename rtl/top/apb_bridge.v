// APB bridge

module apb_bridge (
    input  wire        pclk,
    input  wire        apb_reset_n,
    input  wire        core_reset_at_apb,
    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output reg         apb_pslverr,
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        apb_reset_at_core,
    output reg         request_valid,
    output reg         request_write,
    output reg  [11:0] request_address,
    output reg  [31:0] request_wdata,
    output wire        request_abort,
    input  wire        response_valid,
    input  wire        response_error,
    input  wire [31:0] response_rdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] DONE = 2'd2;

    reg [1:0]  state;
    reg        request_toggle;
    reg        apb_reset_delayed_n;
    reg        request_seen;
    reg        acknowledge_toggle;
    reg        core_busy;
    reg [31:0] core_rdata;
    reg        core_error;

    wire request_sync;
    wire acknowledge_sync;
    reg  acknowledge_seen;

    // pclk end

    // The request toggle clears one cycle after presetn asserts, so that the
    // core end has already dropped its handshake when it sees the toggle move.
    always @(posedge pclk) begin
        apb_reset_delayed_n <= apb_reset_n;
    end

    wire start = (state == IDLE) & apb_psel & apb_penable & apb_reset_delayed_n;

    always @(posedge pclk) begin
        if (!apb_reset_delayed_n || core_reset_at_apb)
            request_toggle <= 1'b0;
        else if (start)
            request_toggle <= ~request_toggle;
    end

    // Hold the request for the core end
    always @(posedge pclk) begin
        if (start) begin
            request_write <= apb_pwrite;
            request_address <= apb_paddr;
            request_wdata <= apb_pwdata;
        end
    end

    synchronizer acknowledge_synchronizer (
        .clk      (pclk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    // Take the acknowledge one pclk edge after its synchronizer. A core
    // reset clears the acknowledge toggle after core_rst_n falls, and
    // core_reset_at_apb follows core_rst_n through two stages, so with the
    // third stage the reset is always seen no later than an acknowledge
    // that it made.
    always @(posedge pclk) begin
        acknowledge_seen <= acknowledge_sync;
    end

    // Refuse while the core is in reset
    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            state <= IDLE;
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start && core_reset_at_apb) begin
                        state <= DONE;
                        apb_pslverr <= 1'b1;
                    end else if (start) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_reset_at_apb) begin
                        state <= DONE;
                        apb_pslverr <= 1'b1;
                    end else if (acknowledge_seen == request_toggle) begin
                        state <= DONE;
                        apb_prdata <= core_rdata;
                        apb_pslverr <= core_error;
                    end
                end
                default: begin
                    state <= IDLE;
                    apb_prdata <= 32'd0;
                    apb_pslverr <= 1'b0;
                end
            endcase
        end
    end

    assign apb_pready = (state == DONE) & apb_reset_n;

    // core_clk end
    synchronizer request_synchronizer (
        .clk      (core_clk),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    assign request_abort = apb_reset_at_core;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            request_seen <= 1'b0;
            acknowledge_toggle <= 1'b0;
            core_busy <= 1'b0;
            request_valid <= 1'b0;
        end else if (apb_reset_at_core) begin
            request_seen <= 1'b0;
            acknowledge_toggle <= 1'b0;
            core_busy <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            request_valid <= 1'b0;
            if (!core_busy && request_sync != request_seen) begin
                request_seen <= request_sync;
                core_busy <= 1'b1;
                request_valid <= 1'b1;
            end
            if (core_busy && response_valid) begin
                acknowledge_toggle <= request_seen;
                core_busy <= 1'b0;
            end
        end
    end

    // Read data and error change only with a response, never on a reset, so
    // that they stand still while the pclk end may capture them.
    wire response_taken = core_reset_n & ~apb_reset_at_core & core_busy & response_valid;

    always @(posedge core_clk) begin
        if (response_taken) begin
            core_rdata <= response_rdata;
            core_error <= response_error;
        end
    end

    // Check that the read data and error move only with a response. The
    // registers feed only the assertion, so synthesis removes them. The
    // check is armed from the second core_clk edge on, once check_read
    // holds a value of core_rdata: a simulator that starts registers at
    // random values would otherwise compare two unrelated values at the
    // first edge.
    reg        check_armed = 1'b0;
    reg        check_response;
    reg [32:0] check_read;

    always @(posedge core_clk) begin
        check_armed <= 1'b1;
        check_response <= core_busy & response_valid;
        check_read <= {core_error, core_rdata};
        assert (!check_armed || check_response !== 1'b0 || {core_error, core_rdata} === check_read);
    end

endmodule
