// Ymir-LED top-level testbench

`timescale 1ns/1ps

module ymir_led_tb;

    // Case storage
    localparam int MAX_OPS = 4096;
    localparam int MAX_VECTORS = 16384;
    localparam int MAX_BEATS = 65536;

    // Register map
    localparam logic [11:0] REG_CTRL = 12'h000;
    localparam logic [11:0] REG_STATUS = 12'h004;
    localparam logic [11:0] REG_THRESHOLD = 12'h008;
    localparam logic [11:0] REG_STAGE_VECTORS = 12'h00C;
    localparam logic [11:0] REG_CDF_READ_TILE = 12'h010;
    localparam logic [11:0] REG_PARAMS = 12'h014;
    localparam logic [11:0] REG_UNMAPPED = 12'h018;
    localparam logic [11:0] REG_CLASS_MAP = 12'h040;
    localparam logic [11:0] REG_GAIN = 12'h400;

    // Case operations
    localparam int OP_WRITE = 0;
    localparam int OP_WRITE_REFUSED = 1;
    localparam int OP_READ = 2;
    localparam int OP_READ_REFUSED = 3;
    localparam int OP_RUN = 4;

    // APB outcomes
    localparam int SERVED = 0;
    localparam int REFUSED = 1;
    localparam int ABORTED = 2;

    // Source and sink behaviour
    localparam int FLOW = 0;
    localparam int RANDOM = 1;
    localparam int SINGLE = 2;

    // Timing
    localparam real PCLK_HALF_NS = 5.0;
    localparam real DRIVE_NS = 0.1;
    localparam real RESET_NS = 40.0;
    localparam int APB_TIMEOUT = 200;
    localparam longint STALL_LIMIT = 20000;
    localparam int FAILURE_LIMIT = 12;

    // Test enable run. Both class map values hold legal classes and differ in every nibble, and the background
    // gain is the inverse of the shift word's gain bits.
    localparam int SHIFT_CYCLES = 4;
    localparam logic [31:0] SHIFT_WORD = 32'h1524_3045;
    localparam logic [31:0] CLASS_MAP_BEFORE = 32'h4251_0312;
    localparam logic [11:0] GAIN_BEFORE = ~SHIFT_WORD[11:0];

    // Throughput window
    localparam int WARM_UP = 256;
    localparam int WINDOW = 2048;

    // Stage boundary run
    localparam int EARLY_BEATS = 64;
    localparam int BOUNDARY_FIRST = 240;
    localparam int BOUNDARY_LAST = 660;

    // Beat places before the first ENABLE. The bitstream skid buffer takes the beat that waits for a place
    // and one more behind it before bs_ready falls.
    localparam int BEAT_PLACES = 3;
    localparam int BEAT_SKID = 2;
    localparam int BEAT_SETTLE = 16;

    // Core reset sweep across the end of a read
    localparam int SWEEP_PCLK_BEFORE = 5;
    localparam int SWEEP_PCLK_AFTER = 1;

    // Ports
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         par_valid = 1'b0;
    wire          par_ready;
    logic [295:0] par_data = '0;
    logic         bs_valid = 1'b0;
    wire          bs_ready;
    logic [127:0] bs_data = '0;
    logic [5:0]   bs_substream = '0;
    wire          lat_valid;
    logic         lat_ready = 1'b0;
    wire  [255:0] lat_data;
    wire  [7:0]   lat_channel;
    logic         pclk = 1'b0;
    logic         presetn = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [34:0]  scan_in = '0;
    wire  [34:0]  scan_out;

    ymir_led dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .par_valid    (par_valid),
        .par_ready    (par_ready),
        .par_data     (par_data),
        .bs_valid     (bs_valid),
        .bs_ready     (bs_ready),
        .bs_data      (bs_data),
        .bs_substream (bs_substream),
        .lat_valid    (lat_valid),
        .lat_ready    (lat_ready),
        .lat_data     (lat_data),
        .lat_channel  (lat_channel),
        .pclk         (pclk),
        .presetn      (presetn),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Run settings
    string test_name = "workload";
    string case_name = "";
    string case_root = "tests/cases";
    int unsigned seed = 1;
    real core_period_ns = 1.111;
    bit shift_clocks = 1'b0;
    real time_limit_us = 200.0;

    // Case contents, entry 0 holds the count
    logic [47:0]  ops [0:MAX_OPS];
    logic [295:0] vectors [0:MAX_VECTORS];
    logic [135:0] beats [0:MAX_BEATS];
    logic [263:0] latents [0:MAX_VECTORS];
    int op_count = 0;
    int vector_count = 0;
    int beat_count = 0;
    int latent_count = 0;

    // Verdict
    int failures = 0;

    // Random numbers
    int unsigned random_state = 32'h1234_5678;

    // Stream state of the current image series
    longint cycle = 0;
    longint last_progress = 0;
    int par_mode = FLOW;
    int bs_mode = FLOW;
    int lat_mode = FLOW;
    int vector_goal = 0;
    int vector_next = 0;
    int vectors_accepted = 0;
    int latents_delivered = 0;
    int beats_offered = 0;
    int beats_accepted = 0;
    bit beats_enabled = 1'b0;
    longint accept_cycle [0:MAX_VECTORS];

    // Values for the next drive
    logic         par_valid_next = 1'b0;
    logic [295:0] par_data_next = '0;
    logic         bs_valid_next = 1'b0;
    logic [127:0] bs_data_next = '0;
    logic [5:0]   bs_substream_next = '0;
    logic         lat_ready_next = 1'b0;

    // Source and sink pacing
    int par_pause = 0;
    int par_idle = 0;
    int par_gap = 0;
    int bs_pause = 0;
    int lat_stretch = 0;

    // Latent port protocol
    bit latent_held = 1'b0;
    logic [263:0] latent_held_value = '0;
    bit latent_presented = 1'b0;
    int latency_max = 0;
    int latency_min = 1 << 30;
    int latency_samples = 0;

    // Throughput
    longint offered_cycles = 0;
    longint window_first = 0;
    longint window_last = 0;
    int warm_index = WARM_UP;
    int window_length = WINDOW;
    real boundary_rate = 0.0;

    // Resets and ENABLE
    bit checks_armed = 1'b0;
    int core_reset_count = 0;
    int apb_reset_count = 0;
    longint pclk_edges_after_core_release = 0;
    longint pclk_edges_after_apb_release = 0;
    bit enable_off = 1'b1;
    longint par_low_from = 0;
    bit enable_seen = 1'b0;
    int bs_low_cycles = 0;

    // STATUS bookkeeping
    bit window_open = 1'b0;
    int window_min = 0;
    int window_max = 0;
    bit error_latched = 1'b0;
    logic [5:0] error_substream = '0;
    logic [31:0] final_error_bits = '0;

    // Expected STAGE_VECTORS, one value or either of two
    logic [15:0] probe_value = '0;
    logic [15:0] probe_other = '0;
    bit probe_uncertain = 1'b0;

    // Reset injection, shared with forked threads
    bit reset_sequence_done = 1'b0;
    int inject_target = 0;
    int inject_kind = 0;
    int inject_outcome = 0;
    bit inject_in_setup = 1'b0;
    bit inject_answered = 1'b0;
    logic [15:0] inject_value = '0;
    real inject_delay = 0.0;
    logic [31:0] inject_read = '0;
    real inject_gap = 0.0;
    real core_reset_length = 0.0;
    real core_reset_asserted_at = 0.0;
    real apb_reset_length = 0.0;

    // APB access record
    bit apb_abort = 1'b0;
    realtime apb_done_at = -1.0;
    realtime access_began_at = -1.0;
    bit access_began_in_core_reset = 1'b0;
    longint access_began_core_edges = 0;
    longint access_began_apb_edges = 0;
    bit access_in_setup = 1'b0;
    longint access_cycles = 0;

    // Stop routines

    function automatic void stop_bench(input string message);
        $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d)", message, $realtime, cycle);
        $display("state: vectors %0d of %0d accepted, %0d latents out, beats %0d of %0d accepted",
                 vectors_accepted, vector_goal, latents_delivered, beats_accepted, beat_count);
        $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d)", message, $realtime, cycle);
        if (failures >= FAILURE_LIMIT)
            stop_bench("too many failures");
    endfunction

    // Random draws

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic real random_ns(input real low, input real high);
        return low + (high - low) * real'(random_word() % 10000) / 10000.0;
    endfunction

    // Case loading

    function automatic void require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            stop_bench({"cannot open ", path});
        $fclose(handle);
    endfunction

    function automatic void check_count(input string path, input int count, input int limit);
        if (count < 0 || count > limit)
            stop_bench($sformatf("%s holds a count of %0d, beyond the bench limit of %0d", path, count, limit));
        $display("loaded %s: %0d entries", path, count);
    endfunction

    task automatic load_case(input string name);
        string folder;
        folder = {case_root, "/", name, "/"};
        require_file({folder, "ops.hex"});
        require_file({folder, "par.hex"});
        require_file({folder, "bs.hex"});
        require_file({folder, "lat.hex"});

        // Fill with a marker so that a short file shows up
        for (int i = 0; i <= MAX_OPS; i++) ops[i] = '1;
        for (int i = 0; i <= MAX_VECTORS; i++) vectors[i] = '1;
        for (int i = 0; i <= MAX_BEATS; i++) beats[i] = '1;
        for (int i = 0; i <= MAX_VECTORS; i++) latents[i] = '1;

        $readmemh({folder, "ops.hex"}, ops);
        $readmemh({folder, "par.hex"}, vectors);
        $readmemh({folder, "bs.hex"}, beats);
        $readmemh({folder, "lat.hex"}, latents);

        op_count = int'(ops[0]);
        vector_count = int'(vectors[0]);
        beat_count = int'(beats[0]);
        latent_count = int'(latents[0]);
        check_count({folder, "ops.hex"}, op_count, MAX_OPS - 1);
        check_count({folder, "par.hex"}, vector_count, MAX_VECTORS - 1);
        check_count({folder, "bs.hex"}, beat_count, MAX_BEATS - 1);
        check_count({folder, "lat.hex"}, latent_count, MAX_VECTORS - 1);

        // Check the entry counts against the file lengths
        if (op_count > 0 && ops[op_count] === '1)
            stop_bench({folder, "ops.hex is shorter than its count"});
        if (beat_count > 0 && beats[beat_count] === '1)
            stop_bench({folder, "bs.hex is shorter than its count"});
        if (latent_count > 0 && latents[latent_count] === '1)
            stop_bench({folder, "lat.hex is shorter than its count"});
        if (ops[op_count + 1] !== '1 || beats[beat_count + 1] !== '1 ||
            vectors[vector_count + 1] !== '1 || latents[latent_count + 1] !== '1)
            stop_bench({"a file of ", folder, " holds more entries than its count"});
        if (latent_count != vector_count)
            stop_bench($sformatf("%0d latent vectors expected for %0d parameter vectors", latent_count, vector_count));
    endtask

    // Clocks

    initial begin : clocks
        int core_high_ps;
        int core_low_ps;
        int phase_ps;
        int period_ps;

        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($value$plusargs("seed=%d", seed));
        period_ps = int'(core_period_ns * 1000.0);
        core_high_ps = period_ps / 2;
        core_low_ps = period_ps - core_high_ps;

        // Offset pclk by a seed-dependent phase that no core edge shares
        phase_ps = 1000 + int'((seed * 32'd2654435761) % 7919);
        if (phase_ps % period_ps == 0)
            phase_ps += 137;
        $display("core_clk period %0.3f ns, pclk period 10 ns at phase %0.3f ns, seed %0d",
                 core_period_ns, phase_ps / 1000.0, seed);

        // Run core_clk at 100 MHz in shift mode
        fork
            forever begin
                #(shift_clocks ? PCLK_HALF_NS : core_low_ps / 1000.0) core_clk = 1'b1;
                #(shift_clocks ? PCLK_HALF_NS : core_high_ps / 1000.0) core_clk = 1'b0;
            end
            begin
                #(phase_ps / 1000.0);
                forever #(PCLK_HALF_NS) pclk = ~pclk;
            end
        join_none
    end

    // Core-side monitor and stream sources

    function automatic bit par_may_present();
        case (par_mode)
            RANDOM: begin
                if (par_pause > 0) begin
                    par_pause--;
                    return 1'b0;
                end
                if (random_range(0, 99) < 4)
                    par_pause = random_range(1, 6);
                else if (random_range(0, 999) < 4)
                    par_pause = random_range(40, 160);
                return 1'b1;
            end
            SINGLE: begin
                if (vectors_accepted != latents_delivered || par_idle < par_gap)
                    return 1'b0;
                par_gap = random_range(3, 12);
                return 1'b1;
            end
            default: return 1'b1;
        endcase
    endfunction

    function automatic bit bs_may_present();
        if (bs_mode != RANDOM)
            return 1'b1;
        if (bs_pause > 0) begin
            bs_pause--;
            return 1'b0;
        end
        if (random_range(0, 999) < 15)
            bs_pause = random_range(20, 400);
        else if (random_range(0, 99) < 10)
            bs_pause = random_range(1, 5);
        return 1'b1;
    endfunction

    function automatic logic choose_lat_ready();
        if (lat_mode != RANDOM)
            return 1'b1;
        if (lat_stretch > 0) begin
            lat_stretch--;
            return lat_ready_next;
        end
        if (random_range(0, 99) < 8) begin
            lat_stretch = random_range(41, 150);
            return 1'b0;
        end
        lat_stretch = random_range(0, 7);
        return random_range(0, 99) < 60;
    endfunction

    function automatic void restart_streams();
        vector_goal = 0;
        vector_next = 0;
        vectors_accepted = 0;
        latents_delivered = 0;
        beats_offered = 0;
        beats_accepted = 0;
        beats_enabled = 1'b0;
        par_valid_next = 1'b0;
        bs_valid_next = 1'b0;
        latent_held = 1'b0;
        latent_presented = 1'b0;
        error_latched = 1'b0;
        error_substream = '0;
        enable_off = 1'b1;
        par_low_from = 0;
        enable_seen = 1'b0;
        bs_low_cycles = 0;
    endfunction

    function automatic void report_latent_mismatch(input int index, input logic [263:0] expected);
        int shown;
        fail($sformatf("latent vector %0d differs: channel %0d expected %0d", index, lat_channel, expected[263:256]));
        shown = 0;
        for (int lane = 0; lane < 16; lane++) begin
            if (lat_data[16 * lane +: 16] !== expected[16 * lane +: 16] && shown < 4) begin
                $display("  lane %0d: got %h expected %h", lane, lat_data[16 * lane +: 16], expected[16 * lane +: 16]);
                shown++;
            end
        end
    endfunction

    always @(posedge core_clk) begin
        int inflight;
        int latency;

        cycle++;

        if (!core_rst_n) begin
            // Check the stream ports while the core is held in reset
            if (checks_armed) begin
                if (par_ready !== 1'b0)
                    fail("par_ready is not low during core reset");
                if (bs_ready !== 1'b0)
                    fail("bs_ready is not low during core reset");
                if (lat_valid !== 1'b0)
                    fail("lat_valid is not low during core reset");
            end
            restart_streams();
            last_progress = cycle;
        end else begin
            if (checks_armed && $isunknown({par_ready, bs_ready, lat_valid}))
                fail("unknown value on par_ready, bs_ready or lat_valid");

            // Latent port
            if (lat_valid === 1'b1) begin
                if (latents_delivered >= vectors_accepted) begin
                    fail("lat_valid is high with no vector inside the block");
                end else begin
                    if (!latent_presented) begin
                        latent_presented = 1'b1;
                        latency = int'(cycle - 1 - accept_cycle[latents_delivered]);
                        latency_samples++;
                        if (latency > latency_max) latency_max = latency;
                        if (latency < latency_min) latency_min = latency;
                    end
                    if (latent_held && {lat_channel, lat_data} !== latent_held_value)
                        fail("lat_data or lat_channel changed while lat_valid was high and lat_ready low");
                    if (lat_ready) begin
                        if ({lat_channel, lat_data} !== latents[1 + latents_delivered])
                            report_latent_mismatch(latents_delivered, latents[1 + latents_delivered]);
                        latents_delivered++;
                        latent_held = 1'b0;
                        latent_presented = 1'b0;
                        last_progress = cycle;
                    end else begin
                        latent_held = 1'b1;
                        latent_held_value = {lat_channel, lat_data};
                    end
                end
            end else if (latent_held) begin
                fail("lat_valid fell without a transfer");
                latent_held = 1'b0;
                latent_presented = 1'b0;
            end

            // Parameter port
            if (par_valid)
                offered_cycles++;
            if (par_valid && par_ready === 1'b1) begin
                accept_cycle[vectors_accepted] = cycle;
                if (vectors_accepted == warm_index)
                    window_first = offered_cycles;
                if (vectors_accepted == warm_index + window_length - 1)
                    window_last = offered_cycles;
                vectors_accepted++;
                last_progress = cycle;
                if (vectors_accepted % 512 == 0)
                    $display("%0d vectors accepted, %0d latent vectors out, core cycle %0d",
                             vectors_accepted, latents_delivered, cycle);
            end
            if (enable_off && cycle >= par_low_from && par_ready === 1'b1)
                fail("par_ready is high while CTRL.ENABLE is 0");
            if (vectors_accepted == latents_delivered)
                par_idle++;
            else
                par_idle = 0;
            if (!(par_valid && par_ready !== 1'b1)) begin
                if (vector_next < vector_goal && par_may_present()) begin
                    par_valid_next = 1'b1;
                    par_data_next = vectors[1 + vector_next];
                    vector_next++;
                    par_idle = 0;
                end else begin
                    par_valid_next = 1'b0;
                end
            end

            // Bitstream port
            bs_low_cycles = bs_ready === 1'b0 ? bs_low_cycles + 1 : 0;
            if (bs_valid && bs_ready === 1'b1) begin
                beats_accepted++;
                last_progress = cycle;
            end
            if (!(bs_valid && bs_ready !== 1'b1)) begin
                if (beats_enabled && beats_offered < beat_count && bs_may_present()) begin
                    bs_valid_next = 1'b1;
                    bs_substream_next = beats[1 + beats_offered][133:128];
                    bs_data_next = beats[1 + beats_offered][127:0];
                    beats_offered++;
                end else begin
                    bs_valid_next = 1'b0;
                end
            end

            lat_ready_next = choose_lat_ready();
        end

        // Track how many vectors are inside while STATUS is read
        inflight = vectors_accepted - latents_delivered;
        if (window_open) begin
            if (inflight < window_min) window_min = inflight;
            if (inflight > window_max) window_max = inflight;
        end

        if (cycle - last_progress > STALL_LIMIT)
            stop_bench($sformatf("watchdog: no transfer at par_*, bs_* or lat_* for %0d cycles (par_valid %b par_ready %b bs_valid %b bs_ready %b lat_valid %b lat_ready %b)",
                                 STALL_LIMIT, par_valid, par_ready, bs_valid, bs_ready, lat_valid, lat_ready));
    end

    // Drive the stream inputs a little after the edge to keep clear of gated clocks
    always @(posedge core_clk) begin
        #(DRIVE_NS);
        par_valid = par_valid_next;
        par_data = par_data_next;
        bs_valid = bs_valid_next;
        bs_data = bs_data_next;
        bs_substream = bs_substream_next;
        lat_ready = lat_ready_next;
    end

    // APB-side monitor

    always @(posedge pclk) begin
        pclk_edges_after_core_release++;
        pclk_edges_after_apb_release++;
        if (checks_armed && presetn && $isunknown({apb_pready, apb_pslverr}))
            fail("unknown value on apb_pready or apb_pslverr");
    end

    // Drop the access at once when presetn falls, as the master is reset too
    always @(negedge presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_abort = 1'b1;
    end

    // APB master

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output int outcome, output logic [31:0] read_data);
        int waited;

        outcome = ABORTED;
        read_data = '0;

        // Setup phase, straight after the previous access when there is one
        if ($realtime != apb_done_at) begin
            @(posedge pclk);
            #(DRIVE_NS);
        end
        if (!presetn)
            return;
        apb_abort = 1'b0;
        apb_paddr = address;
        apb_pwrite = write;
        apb_pwdata = write ? write_data : 32'h0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        access_in_setup = 1'b1;
        access_began_in_core_reset = !core_rst_n;
        access_began_core_edges = pclk_edges_after_core_release;
        access_began_apb_edges = pclk_edges_after_apb_release;
        access_began_at = $realtime;
        access_cycles = 1;

        // Access phase
        @(posedge pclk);
        #(DRIVE_NS);
        access_in_setup = 1'b0;
        if (apb_abort)
            return;
        apb_penable = 1'b1;

        waited = 0;
        forever begin
            @(posedge pclk);
            access_cycles++;
            if (apb_abort)
                return;
            if (apb_pready === 1'b1) begin
                if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
                    fail($sformatf("unknown apb_pslverr or apb_prdata at address %03h", address));
                outcome = apb_pslverr ? REFUSED : SERVED;
                read_data = apb_prdata;
                #(DRIVE_NS);
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                apb_done_at = $realtime;
                return;
            end
            waited++;
            if (waited > APB_TIMEOUT)
                stop_bench($sformatf("no apb_pready within %0d pclk cycles for a %s at %03h",
                                     APB_TIMEOUT, write ? "write" : "read", address));
        end
    endtask

    function automatic string outcome_name(input int outcome);
        case (outcome)
            SERVED: return "served";
            REFUSED: return "refused with apb_pslverr";
            default: return "aborted";
        endcase
    endfunction

    // STAGE_VECTORS model

    function automatic void probe_set(input logic [15:0] value);
        probe_value = value;
        probe_uncertain = 1'b0;
    endfunction

    function automatic void probe_maybe(input logic [15:0] value);
        if (!probe_uncertain && value != probe_value) begin
            probe_other = value;
            probe_uncertain = 1'b1;
        end
    endfunction

    function automatic void probe_check(input logic [31:0] value, input string context_text);
        if (value[31:16] != 16'h0 || !(value[15:0] == probe_value || (probe_uncertain && value[15:0] == probe_other)))
            fail($sformatf("STAGE_VECTORS reads %h %s, expected %h%s", value, context_text, probe_value,
                           probe_uncertain ? $sformatf(" or %h", probe_other) : ""));
        probe_set(value[15:0]);
    endfunction

    // Beats taken before the first ENABLE

    function automatic int first_beat_without_place();
        int held [64];
        int substream;

        foreach (held[index])
            held[index] = 0;
        for (int index = 0; index < beat_count; index++) begin
            substream = int'(beats[1 + index][133:128]);
            held[substream]++;
            if (held[substream] > BEAT_PLACES)
                return index;
        end
        return beat_count;
    endfunction

    task automatic check_early_beats();
        int blocked;
        int expected;

        blocked = first_beat_without_place();
        expected = blocked + BEAT_SKID < beat_count ? blocked + BEAT_SKID : beat_count;

        // Nothing frees a place before ENABLE, so bs_ready stays low once it has fallen
        wait (beats_accepted == beat_count || bs_low_cycles >= BEAT_SETTLE);
        $display("%0d beats taken ahead of the first CTRL.ENABLE, %0d expected, core cycle %0d",
                 beats_accepted, expected, cycle);
        if (beats_accepted != expected) begin
            if (blocked < beat_count)
                fail($sformatf("%0d beats taken ahead of the first CTRL.ENABLE, expected %0d, as beat %0d is the fourth of substream %0d",
                               beats_accepted, expected, blocked, beats[1 + blocked][133:128]));
            else
                fail($sformatf("%0d beats taken ahead of the first CTRL.ENABLE, expected all %0d",
                               beats_accepted, expected));
        end
    endtask

    // Register access with bookkeeping

    task automatic register_write(input logic [11:0] address, input logic [31:0] data, output int outcome);
        logic [31:0] ignored;
        bit was_off;
        int resets;

        if (address == REG_CTRL && data[0] && !enable_seen)
            check_early_beats();

        was_off = enable_off;
        resets = core_reset_count;
        if (address == REG_CTRL && data[0])
            enable_off = 1'b0;
        apb_transfer(1'b1, address, data, outcome, ignored);
        if (address == REG_CTRL && data[0] && outcome != REFUSED && resets == core_reset_count)
            enable_seen = 1'b1;

        if (address == REG_CTRL) begin
            if (outcome == SERVED && !data[0]) begin
                enable_off = 1'b1;
                par_low_from = cycle + 3;
            end
            if (outcome == REFUSED && data[0] && was_off) begin
                enable_off = 1'b1;
                par_low_from = cycle;
            end
        end
        if (address == REG_STAGE_VECTORS) begin
            if (outcome == SERVED)
                probe_set(data[15:0]);
            else if (outcome == ABORTED)
                probe_maybe(data[15:0]);
        end
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input int expected,
                                input string context_text);
        int outcome;
        register_write(address, data, outcome);
        if (outcome != expected)
            fail($sformatf("%s: write of %h to %03h was %s, expected %s", context_text, data, address,
                           outcome_name(outcome), outcome_name(expected)));
        else
            last_progress = cycle;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] data, input int expected,
                               input string context_text);
        int outcome;
        logic [31:0] value;
        apb_transfer(1'b0, address, 32'h0, outcome, value);
        if (outcome != expected)
            fail($sformatf("%s: read of %03h was %s, expected %s", context_text, address,
                           outcome_name(outcome), outcome_name(expected)));
        else if (value !== data)
            fail($sformatf("%s: read of %03h gave %h, expected %h", context_text, address, value, data));
        else
            last_progress = cycle;
        if (address == REG_STAGE_VECTORS && outcome == SERVED)
            probe_check(value, context_text);
    endtask

    // STATUS poll, checked against the vectors inside during the access

    task automatic poll_status(output bit idle);
        int outcome;
        logic [31:0] status;
        int resets;

        resets = core_reset_count;
        window_min = vectors_accepted - latents_delivered;
        window_max = window_min;
        window_open = 1'b1;
        apb_transfer(1'b0, REG_STATUS, 32'h0, outcome, status);
        window_open = 1'b0;
        idle = 1'b0;
        if (outcome == ABORTED || resets != core_reset_count)
            return;
        if (outcome != SERVED) begin
            fail("STATUS read refused");
            return;
        end
        idle = status[0];
        if ((status & ~32'h0000_3F03) != 0)
            fail($sformatf("STATUS %h has reserved bits set", status));
        if (window_max == 0 && !status[0])
            fail("STATUS.IDLE is 0 with no vector inside the block");
        if (window_min > 0 && status[0])
            fail($sformatf("STATUS.IDLE is 1 with at least %0d vectors inside the block", window_min));
        if (status[1]) begin
            if (error_latched && status[13:8] != error_substream)
                fail($sformatf("STATUS.ERROR_SUBSTREAM changed from %0d to %0d", error_substream, status[13:8]));
            if (!error_latched)
                $display("STATUS.ERROR set, substream %0d, core cycle %0d", status[13:8], cycle);
            error_latched = 1'b1;
            error_substream = status[13:8];
        end else begin
            if (error_latched)
                fail("STATUS.ERROR cleared without a core reset");
            if (status[13:8] != 0)
                fail("STATUS.ERROR_SUBSTREAM is set without STATUS.ERROR");
        end
    endtask

    // Vector runs

    task automatic wait_for_vectors();
        bit idle;
        int polls;

        while (vectors_accepted < vector_goal || latents_delivered < vectors_accepted)
            poll_status(idle);
        polls = 0;
        do begin
            poll_status(idle);
            polls++;
        end while (!idle && polls < 4);
        if (!idle)
            fail("STATUS.IDLE stays 0 after every latent vector left");
    endtask

    task automatic run_vectors(input int count);
        if (vector_goal + count > vector_count)
            stop_bench($sformatf("a run of %0d vectors goes beyond the %0d vectors of par.hex", count, vector_count));
        $display("run of %0d vectors from vector %0d, core cycle %0d", count, vector_goal, cycle);
        vector_goal += count;
        wait_for_vectors();
        $display("run done: %0d latent vectors checked, core cycle %0d", latents_delivered, cycle);
    endtask

    // Operations of ops.hex

    function automatic int first_run_index();
        for (int i = 1; i <= op_count; i++)
            if (ops[i][47:44] == OP_RUN)
                return i - 1;
        return -1;
    endfunction

    task automatic run_ops(input int first, input int last);
        logic [3:0] kind;
        logic [11:0] address;
        logic [31:0] data;
        string context_text;

        for (int index = first; index < last; index++) begin
            {kind, address, data} = ops[1 + index];
            context_text = $sformatf("op %0d", index);
            case (kind)
                OP_WRITE: expect_write(address, data, SERVED, context_text);
                OP_WRITE_REFUSED: expect_write(address, data, REFUSED, context_text);
                OP_READ: expect_read(address, data, SERVED, context_text);
                OP_READ_REFUSED: expect_read(address, 32'h0, REFUSED, context_text);
                OP_RUN: run_vectors(int'(data));
                default: stop_bench($sformatf("op %0d has the unknown kind %0d", index, kind));
            endcase
        end
    endtask

    function automatic void scan_expected_errors();
        final_error_bits = '0;
        for (int i = 1; i <= op_count; i++)
            if (ops[i][47:44] == OP_READ && ops[i][43:32] == REG_STATUS)
                final_error_bits = ops[i][31:0] & 32'h0000_3F02;
    endfunction

    // Resets

    task automatic assert_core_reset();
        core_rst_n = 1'b0;
        core_reset_asserted_at = $realtime;
        core_reset_count++;
        enable_off = 1'b1;
        probe_set(16'h0);
    endtask

    task automatic release_core_reset();
        core_rst_n = 1'b1;
        pclk_edges_after_core_release = 0;
        beats_enabled = 1'b1;
    endtask

    task automatic assert_apb_reset();
        presetn = 1'b0;
        apb_reset_count++;
    endtask

    task automatic release_apb_reset();
        presetn = 1'b1;
        pclk_edges_after_apb_release = 0;
    endtask

    task automatic power_on();
        core_rst_n = 1'b0;
        presetn = 1'b0;
        core_reset_length = RESET_NS + random_ns(0.0, 20.0);
        apb_reset_length = RESET_NS + random_ns(0.0, 20.0);
        fork
            begin
                #(core_reset_length);
                release_core_reset();
            end
            begin
                #(apb_reset_length);
                release_apb_reset();
            end
        join
        checks_armed = 1'b1;
        repeat (4) @(posedge pclk);
        $display("resets released at %0.3f ns (core) and %0.3f ns (APB)", core_reset_length, apb_reset_length);
    endtask

    // Registers after reset

    task automatic check_reset_values(input string context_text);
        int outcome;
        logic [31:0] value;

        expect_read(REG_CTRL, 32'h0, SERVED, context_text);
        expect_read(REG_STATUS, 32'h1, SERVED, context_text);
        expect_read(REG_THRESHOLD, 32'h0, SERVED, context_text);
        apb_transfer(1'b0, REG_STAGE_VECTORS, 32'h0, outcome, value);
        if (outcome != SERVED)
            fail({context_text, ": STAGE_VECTORS read not served"});
        else
            probe_check(value, context_text);
        expect_read(REG_CDF_READ_TILE, 32'h0, SERVED, context_text);
        apb_transfer(1'b0, REG_PARAMS, 32'h0, outcome, value);
        if (outcome != SERVED || value < 6 || value > 10)
            fail($sformatf("%s: PARAMS read %s with %h, expected NUM_CLASSES from 6 to 10", context_text,
                           outcome_name(outcome), value));
        expect_read(REG_UNMAPPED, 32'h0, REFUSED, context_text);
        expect_write(REG_STATUS, 32'h0, REFUSED, context_text);
    endtask

    // Case run as written

    task automatic run_case();
        run_ops(0, op_count);
    endtask

    task automatic check_case_end();
        logic [31:0] value;
        int outcome;

        if (vector_goal != vector_count)
            fail($sformatf("the ops ran %0d of the %0d vectors of par.hex", vector_goal, vector_count));
        if (latents_delivered != vectors_accepted)
            fail($sformatf("%0d latent vectors out for %0d vectors accepted", latents_delivered, vectors_accepted));
        if (beats_accepted != beat_count)
            fail($sformatf("%0d of %0d beats accepted at the end of the case", beats_accepted, beat_count));
        apb_transfer(1'b0, REG_STATUS, 32'h0, outcome, value);
        if (outcome != SERVED || !value[0] || (value & 32'h0000_3F02) != final_error_bits)
            fail($sformatf("STATUS at the end of the case is %h (%s), expected IDLE with error bits %h",
                           value, outcome_name(outcome), final_error_bits));
    endtask

    // Throughput and latency reports

    function automatic void set_window();
        if (vector_count >= WARM_UP + WINDOW) begin
            warm_index = WARM_UP;
            window_length = WINDOW;
        end else begin
            warm_index = vector_count / 8;
            window_length = vector_count - warm_index;
            $display("note: %0d vectors only, throughput measured over %0d after %0d", vector_count,
                     window_length, warm_index);
        end
    endfunction

    function automatic real window_rate();
        if (window_length <= 0 || window_last < window_first)
            return 0.0;
        return 1000.0 * window_length / real'(window_last - window_first + 1);
    endfunction

    // Core reset alone in mid-traffic

    task automatic core_reset_in_traffic(input int count);
        int outcome;
        int resets;
        logic [31:0] value;
        logic [15:0] probe;
        bit idle;
        bit served_after;

        $display("core reset alone with vectors, beats and APB accesses in flight");
        inject_target = random_range(count / 4, count / 2);
        inject_delay = random_ns(0.0, 9.9);
        resets = core_reset_count;
        vector_goal = count;

        fork
            begin
                wait (vectors_accepted >= inject_target && latents_delivered > 0);
                #(inject_delay);
                $display("core_rst_n asserted at %0.3f ns after %0d vectors, %0d latent vectors, %0d beats",
                         $realtime, vectors_accepted, latents_delivered, beats_accepted);
                assert_core_reset();
                #(RESET_NS);
                release_core_reset();
                $display("core_rst_n released at %0.3f ns", $realtime);
            end
        join_none

        // Write STAGE_VECTORS until the reset ends, then read it back.
        // A refused write that lands late shows as a wrong value.
        probe = 16'h4000;
        served_after = 1'b0;
        while (!(core_reset_count != resets && core_rst_n && served_after && pclk_edges_after_core_release >= 8)) begin
            if (core_reset_count == resets || (!core_rst_n && $realtime < core_reset_asserted_at + RESET_NS - 15.0)) begin
                probe++;
                register_write(REG_STAGE_VECTORS, {16'h0, probe}, outcome);
                if (outcome != REFUSED)
                    fail($sformatf("a STAGE_VECTORS write %s was %s", access_began_in_core_reset ?
                                   "begun during core reset" : "while ENABLE was 1", outcome_name(outcome)));
            end else begin
                apb_transfer(1'b0, REG_STAGE_VECTORS, 32'h0, outcome, value);
                if (access_began_in_core_reset && outcome != REFUSED)
                    fail($sformatf("a read begun during core reset was %s", outcome_name(outcome)));
                if (!access_began_in_core_reset && access_began_core_edges >= 3 && outcome != SERVED)
                    fail($sformatf("a read begun %0d pclk edges after core reset was %s",
                                   access_began_core_edges, outcome_name(outcome)));
                if (outcome == REFUSED && value !== 32'h0)
                    fail($sformatf("a refused read gave %h", value));
                if (outcome == SERVED) begin
                    probe_check(value, "just after core reset");
                    served_after = 1'b1;
                end
            end
        end

        // Read back more than once to see that no refused write lands late
        expect_read(REG_STAGE_VECTORS, {16'h0, probe_value}, SERVED, "after core reset");
        repeat (random_range(5, 20)) @(posedge pclk);
        expect_read(REG_STAGE_VECTORS, {16'h0, probe_value}, SERVED, "later after core reset");
        expect_write(REG_STAGE_VECTORS, 32'h0, SERVED, "after core reset");
        poll_status(idle);
        if (!idle || error_latched)
            fail("STATUS is not idle and clear after core reset");
    endtask

    // presetn alone in mid-traffic

    task automatic apb_reset_in_traffic(input int count);
        int resets;
        bit idle;

        $display("presetn alone during an APB access, with vectors in flight");
        inject_target = random_range(count / 4, count / 2);
        inject_delay = random_ns(0.0, 40.0);
        inject_gap = random_ns(0.5, 9.5);
        resets = apb_reset_count;
        vector_goal = count;

        fork
            begin
                wait (vectors_accepted >= inject_target);
                #(inject_delay);
                wait (apb_psel);
                #(inject_gap);
                $display("presetn asserted at %0.3f ns, psel %b penable %b", $realtime, apb_psel, apb_penable);
                assert_apb_reset();
                #(RESET_NS);
                release_apb_reset();
            end
        join_none

        while (apb_reset_count == resets)
            poll_status(idle);
        wait (presetn);

        // The first access after presetn is served
        poll_status(idle);
        if (access_began_apb_edges != 1)
            fail($sformatf("bench: first STATUS read began %0d edges after presetn", access_began_apb_edges));
        wait_for_vectors();
        $display("decode went on through presetn: %0d latent vectors checked", latents_delivered);
    endtask

    // Write cut short by presetn

    task automatic aborted_write(input logic [15:0] value, input int cycle_of_transfer);
        int outcome;
        bit in_setup;
        bit answered;
        logic [31:0] read_value;

        inject_value = value;
        inject_delay = cycle_of_transfer * 2.0 * PCLK_HALF_NS + random_ns(1.0, 9.0);
        fork
            register_write(REG_STAGE_VECTORS, {16'h0, inject_value}, inject_outcome);
            begin
                wait (apb_psel);
                #(inject_delay);
                inject_in_setup = access_in_setup;
                inject_answered = apb_pready === 1'b1 && apb_penable;
                assert_apb_reset();
                #(RESET_NS);
                release_apb_reset();
            end
        join
        outcome = inject_outcome;
        in_setup = inject_in_setup;
        answered = inject_answered;
        if (outcome != ABORTED)
            $display("note: the write completed (%s) before presetn", outcome_name(outcome));

        // A write cut in its setup phase never lands, and an answered one has landed
        if (outcome == ABORTED && in_setup)
            probe_set(probe_value);
        if (outcome == ABORTED && answered)
            probe_set(value);
        apb_transfer(1'b0, REG_STAGE_VECTORS, 32'h0, outcome, read_value);
        if (outcome != SERVED)
            fail($sformatf("the first access after presetn was %s", outcome_name(outcome)));
        else
            probe_check(read_value, $sformatf("after presetn in cycle %0d of a write", cycle_of_transfer));
        repeat (random_range(5, 20)) @(posedge pclk);
        expect_read(REG_STAGE_VECTORS, {16'h0, probe_value}, SERVED, "later after presetn");
    endtask

    // Reads just after a core reset

    task automatic read_after_core_reset(input string context_text);
        int outcome;
        logic [31:0] value;
        int tries;

        tries = 0;
        do begin
            apb_transfer(1'b0, REG_STAGE_VECTORS, 32'h0, outcome, value);
            tries++;
            if (outcome == REFUSED && value !== 32'h0)
                fail($sformatf("%s: a refused read gave %h", context_text, value));
            if (outcome == REFUSED && access_began_core_edges >= 3)
                fail($sformatf("%s: a read begun %0d pclk edges after core reset was refused", context_text,
                               access_began_core_edges));
            if (outcome == ABORTED)
                stop_bench({context_text, ": a read after reset was aborted"});
        end while (outcome != SERVED && tries < 8);
        if (outcome == SERVED)
            probe_check(value, context_text);
    endtask

    // Core reset released with scan_mode low, then high

    task automatic scan_mode_reset();
        $display("core_rst_n released through the synchronizer, then with scan_mode high");

        // Time each release 0.1 ns after a core_clk edge to see bs_ready between edges
        @(posedge core_clk);
        #(DRIVE_NS);
        assert_core_reset();
        #(RESET_NS);
        @(posedge core_clk);
        #(DRIVE_NS);
        release_core_reset();
        #(DRIVE_NS);
        if (bs_ready !== 1'b0)
            fail("bs_ready rose with core_rst_n while scan_mode was low");
        @(posedge core_clk);
        #(DRIVE_NS);
        if (bs_ready !== 1'b0)
            fail("bs_ready rose one core_clk edge after core_rst_n was released");
        @(posedge core_clk);
        #(DRIVE_NS);
        if (bs_ready !== 1'b1)
            fail("bs_ready is not high two core_clk edges after core_rst_n was released");

        // Bypass the synchronizer
        scan_mode = 1'b1;
        @(posedge core_clk);
        #(DRIVE_NS);
        assert_core_reset();
        #(DRIVE_NS);
        if (bs_ready !== 1'b0)
            fail("bs_ready did not fall with core_rst_n while scan_mode was high");
        #(RESET_NS);
        @(posedge core_clk);
        #(DRIVE_NS);
        release_core_reset();
        #(DRIVE_NS);
        if (bs_ready !== 1'b1)
            fail("bs_ready did not rise with core_rst_n while scan_mode was high");

        // Lower scan_mode only once the synchronizer has released too, to avoid a reset pulse
        repeat (4) @(posedge core_clk);
        #(DRIVE_NS);
        scan_mode = 1'b0;
        repeat (4) @(posedge pclk);
        check_reset_values("after core reset with scan_mode high");
    endtask

    // Resets in mid-traffic

    task automatic test_resets();
        int first;
        int count;
        int outcome;
        int channel;

        first = first_run_index();
        if (first < 0)
            stop_bench("the case has no RUN op");
        count = int'(ops[1 + first][31:0]);
        if (count < 8)
            stop_bench("the first RUN of the case is too short for the reset test");

        // Core reset alone
        run_ops(0, first);
        core_reset_in_traffic(count < 160 ? count : 160);
        check_reset_values("after core reset");

        // presetn alone
        run_ops(0, first);
        apb_reset_in_traffic(count < 96 ? count : 96);
        expect_write(REG_CTRL, 32'h0, SERVED, "before the aborted write");
        expect_write(REG_STAGE_VECTORS, 32'h0123, SERVED, "before the aborted write");
        aborted_write(16'h0456, random_range(0, 3));

        // Both resets, overlapping, while the configuration is being written
        $display("both resets, overlapping, during configuration writes");
        reset_sequence_done = 1'b0;
        inject_gap = random_ns(0.0, 15.0);
        inject_delay = random_ns(30.0, 400.0);
        core_reset_length = RESET_NS + random_ns(0.0, 10.0);
        apb_reset_length = RESET_NS + random_ns(0.0, 10.0);
        fork
            begin
                fork
                    begin
                        #(inject_delay);
                        assert_core_reset();
                        $display("core_rst_n asserted at %0.3f ns", $realtime);
                        #(core_reset_length);
                        release_core_reset();
                    end
                    begin
                        #(inject_delay + inject_gap);
                        assert_apb_reset();
                        $display("presetn asserted at %0.3f ns", $realtime);
                        #(apb_reset_length);
                        release_apb_reset();
                    end
                join
                reset_sequence_done = 1'b1;
            end
        join_none
        channel = 0;
        while (!reset_sequence_done) begin
            register_write(REG_GAIN + 12'(4 * channel), 32'h0000_0100, outcome);
            channel = (channel + 1) % 160;
        end
        repeat (4) @(posedge pclk);
        check_reset_values("after both resets");

        // Core reset with and without the synchronizer
        scan_mode_reset();

        // Short decode after both resets
        run_ops(0, first);
        vector_goal = count < 64 ? count : 64;
        wait_for_vectors();
        $display("short decode after both resets: %0d latent vectors checked", latents_delivered);
    endtask

    // A reset in each pclk cycle of a write

    task automatic test_reset_apb();
        int first;
        int count;
        int transfer_cycles;
        logic [15:0] base;
        logic [15:0] value;
        string kinds [3];

        kinds[0] = "presetn";
        kinds[1] = "core_rst_n";
        kinds[2] = "both resets";
        first = first_run_index();

        // Measure a write to a core register
        expect_write(REG_STAGE_VECTORS, 32'h0001, SERVED, "measuring a transfer");
        transfer_cycles = int'(access_cycles);
        $display("a write to STAGE_VECTORS takes %0d pclk cycles", transfer_cycles);

        for (int kind = 0; kind < 3; kind++) begin
            $display("%s asserted in each of %0d pclk cycles of a write", kinds[kind], transfer_cycles + 1);
            for (int step = 0; step <= transfer_cycles; step++) begin
                base = 16'(16'h1000 * (kind + 1) + 2 * step);
                value = base + 16'h1;
                expect_write(REG_STAGE_VECTORS, {16'h0, base}, SERVED, "base value");
                reset_in_transfer(kind, kinds[kind], step, value);
            end
            if (kind != 0)
                check_reset_values({"after ", kinds[kind]});
        end

        // Short decode after every reset
        if (first >= 0) begin
            count = int'(ops[1 + first][31:0]);
            run_ops(0, first);
            vector_goal = count < 48 ? count : 48;
            wait_for_vectors();
            $display("short decode after the reset sweep: %0d latent vectors checked", latents_delivered);
        end
    endtask

    task automatic reset_in_transfer(input int kind, input string kind_name, input int step, input logic [15:0] value);
        int outcome;
        bit in_setup;
        bit answered;
        logic [31:0] read_value;
        string context_text;

        context_text = $sformatf("%s in cycle %0d of a write", kind_name, step);
        inject_kind = kind;
        inject_value = value;
        inject_delay = step * 2.0 * PCLK_HALF_NS + random_ns(1.0, 9.0);
        fork
            register_write(REG_STAGE_VECTORS, {16'h0, inject_value}, inject_outcome);
            begin
                wait (apb_psel);
                #(inject_delay);
                inject_in_setup = access_in_setup;
                inject_answered = apb_pready === 1'b1 && apb_penable;
                if (inject_kind != 0)
                    assert_core_reset();
                if (inject_kind != 1)
                    assert_apb_reset();
                #(RESET_NS);
                if (inject_kind != 0)
                    release_core_reset();
                if (inject_kind != 1)
                    release_apb_reset();
            end
        join
        outcome = inject_outcome;
        in_setup = inject_in_setup;
        answered = inject_answered;

        // Outcome of the interrupted write
        if (kind == 0) begin
            if (outcome == ABORTED && in_setup)
                probe_set(probe_value);
            if (outcome == ABORTED && answered)
                probe_set(value);
        end else begin
            if (kind == 1 && in_setup && outcome != REFUSED)
                fail($sformatf("%s: a write that found the core in reset was %s", context_text, outcome_name(outcome)));
            probe_set(16'h0);
        end

        // Access in the first cycle after the reset
        if (kind == 0) begin
            apb_transfer(1'b0, REG_STAGE_VECTORS, 32'h0, outcome, read_value);
            if (outcome != SERVED)
                fail($sformatf("%s: the first access after presetn was %s", context_text, outcome_name(outcome)));
            else
                probe_check(read_value, context_text);
        end else begin
            read_after_core_reset(context_text);
        end

        // A late landing of the interrupted write shows here
        repeat (random_range(5, 20)) @(posedge pclk);
        expect_read(REG_STAGE_VECTORS, {16'h0, probe_value}, SERVED, {context_text, ", read later"});
    endtask

    // Full rate across stage boundaries

    task automatic test_stage_rate();
        int first;
        int enable_index;
        int stage_length;
        int stage_first;
        int gap;
        int stalls [int];
        int longest [int];
        int longest_before [int];
        longint span;

        if (vector_count <= BOUNDARY_LAST)
            stop_bench($sformatf("the case holds %0d vectors, too few for a window up to vector %0d",
                                 vector_count, BOUNDARY_LAST));
        first = first_run_index();
        enable_index = -1;
        for (int index = 0; index < first; index++)
            if (ops[1 + index][47:44] == OP_WRITE && ops[1 + index][43:32] == REG_CTRL && ops[1 + index][0])
                enable_index = index;
        if (enable_index < 0)
            stop_bench("the case sets no CTRL.ENABLE ahead of its first RUN");

        // Configure, and let the first beats in before ENABLE
        run_ops(0, enable_index);
        stage_length = probe_value == 16'h0 ? 65536 : int'(probe_value);
        wait (beats_accepted >= EARLY_BEATS);
        $display("%0d beats taken before CTRL.ENABLE, core cycle %0d", beats_accepted, cycle);
        run_ops(enable_index, op_count);
        check_case_end();

        // Count the cycles with par_ready low in each stage of the window
        for (int vector = BOUNDARY_FIRST + 1; vector <= BOUNDARY_LAST; vector++) begin
            stage_first = stage_length * (vector / stage_length);
            gap = int'(accept_cycle[vector] - accept_cycle[vector - 1]) - 1;
            if (!stalls.exists(stage_first)) begin
                stalls[stage_first] = 0;
                longest[stage_first] = 0;
                longest_before[stage_first] = vector;
            end
            stalls[stage_first] += gap;
            if (gap > longest[stage_first]) begin
                longest[stage_first] = gap;
                longest_before[stage_first] = vector;
            end
        end
        foreach (stalls[at])
            $display("stage from vector %0d: par_ready low for %0d cycles in the window, longest wait %0d cycles before vector %0d",
                     at, stalls[at], longest[at], longest_before[at]);

        span = accept_cycle[BOUNDARY_LAST] - accept_cycle[BOUNDARY_FIRST] + 1;
        boundary_rate = 1000.0 * (BOUNDARY_LAST - BOUNDARY_FIRST + 1) / real'(span);
        $display("vectors %0d to %0d accepted in %0d cycles, %0.1f per kcycle", BOUNDARY_FIRST, BOUNDARY_LAST, span,
                 boundary_rate);
        if (span != BOUNDARY_LAST - BOUNDARY_FIRST + 1)
            fail($sformatf("vectors %0d to %0d took %0d cycles, so a vector was not accepted in every cycle across the stage boundaries",
                           BOUNDARY_FIRST, BOUNDARY_LAST, span));
    endtask

    // Stage boundary case after the peak case, from a core reset
    task automatic stage_rate_after_reset();
        $display("case stage_rate after a core reset");
        assert_core_reset();
        load_case("stage_rate");
        scan_expected_errors();
        #(RESET_NS);
        release_core_reset();
        repeat (4) @(posedge pclk);
        beats_enabled = 1'b1;
        test_stage_rate();
    endtask

    // A case of its own after the run's case, from a core reset
    task automatic case_after_reset(input string name);
        $display("case %s after a core reset", name);
        assert_core_reset();
        load_case(name);
        scan_expected_errors();
        #(RESET_NS);
        release_core_reset();
        repeat (4) @(posedge pclk);
        beats_enabled = 1'b1;
        run_case();
        check_case_end();
        $display("case %s done: %0d beats taken, core cycle %0d", name, beats_accepted, cycle);
    endtask

    // Core reset swept across the end of a read

    function automatic void report_sweep_run(input real from, input real to, input int length, input string label);
        $display("  core_rst_n at %7.3f to %7.3f ns: %s (%0d)", from, to, label, length);
    endfunction

    task automatic test_reset_read();
        int first;
        int count;
        int offsets;
        int served;
        int refused;
        int wrong;
        int run_length;
        real step;
        real earliest;
        real offset;
        real reference;
        real run_from;
        real run_to;
        logic [15:0] value;
        string label;
        string run_label;

        // Offsets from the end of a reset-free read, over the pclk cycles in which its acknowledge
        // and read data cross. The step is a core_clk period plus DRIVE_NS, so that core_rst_n
        // falls at a new phase of core_clk each time and never on one of its edges.
        step = core_period_ns + DRIVE_NS;
        earliest = -SWEEP_PCLK_BEFORE * 2.0 * PCLK_HALF_NS;
        offsets = int'($floor((SWEEP_PCLK_AFTER * 2.0 * PCLK_HALF_NS - earliest) / step)) + 1;
        $display("core_rst_n swept over %0d offsets from %0.3f ns in steps of %0.3f ns, relative to the end of a read",
                 offsets, earliest, step);
        served = 0;
        refused = 0;
        wrong = 0;
        run_length = 0;

        for (int index = 0; index < offsets; index++) begin
            offset = earliest + index * step;
            value = 16'hFFFF - 16'(index);

            // Configure and measure a reference read
            expect_write(REG_STAGE_VECTORS, {16'h0, value}, SERVED, "sweep setup");
            expect_read(REG_STAGE_VECTORS, {16'h0, value}, SERVED, "sweep reference read");
            if (apb_done_at < access_began_at)
                stop_bench("the reference read did not end");
            reference = apb_done_at - access_began_at;

            // Read again and assert core_rst_n at the offset from its expected end
            inject_delay = reference + offset;
            if (inject_delay < 0.0)
                stop_bench("the sweep starts before the read");
            fork
                apb_transfer(1'b0, REG_STAGE_VECTORS, 32'h0, inject_outcome, inject_read);
                begin
                    wait (apb_psel);
                    #(inject_delay - ($realtime - access_began_at));
                    assert_core_reset();
                    #(RESET_NS);
                    release_core_reset();
                end
            join
            repeat (4) @(posedge pclk);

            // Judge the read
            if (inject_outcome == REFUSED && inject_read === 32'h0) begin
                refused++;
                label = "refused";
            end else if (inject_outcome == SERVED && inject_read === {16'h0, value}) begin
                served++;
                label = "served";
            end else begin
                wrong++;
                label = "wrong";
                fail($sformatf("a read with core_rst_n at %0.3f ns from its acknowledge toggle was %s with %h, expected %h served or 0 refused",
                               offset, outcome_name(inject_outcome), inject_read, {16'h0, value}));
            end
            last_progress = cycle;

            // Print each run of one outcome
            if (run_length > 0 && label != run_label) begin
                report_sweep_run(run_from, run_to, run_length, run_label);
                run_length = 0;
            end
            if (run_length == 0) begin
                run_label = label;
                run_from = offset;
            end
            run_to = offset;
            run_length++;
        end
        report_sweep_run(run_from, run_to, run_length, run_label);
        $display("reset sweep: %0d offsets, %0d served, %0d refused, %0d wrong", offsets, served, refused, wrong);
        if (served == 0 || refused == 0)
            fail("the sweep did not reach both outcomes, so it missed the end of the read");
        check_reset_values("after the reset sweep");

        // Short decode after the sweep
        first = first_run_index();
        if (first >= 0) begin
            count = int'(ops[1 + first][31:0]);
            run_ops(0, first);
            vector_goal = count < 48 ? count : 48;
            wait_for_vectors();
            $display("short decode after the reset sweep: %0d latent vectors checked", latents_delivered);
        end
    endtask

    // Clock gates opened by scan_en

    task automatic check_register_words(input logic [11:0] gain, input logic [31:0] class_map,
                                        input string context_text);
        int failures_before;

        failures_before = failures;
        for (int channel = 0; channel < 160; channel++)
            expect_read(REG_GAIN + 12'(4 * channel), {20'h0, gain}, SERVED,
                        $sformatf("GAIN[%0d] %s", channel, context_text));
        for (int word = 0; word < 8; word++)
            expect_read(REG_CLASS_MAP + 12'(4 * word), class_map, SERVED,
                        $sformatf("CLASS_MAP[%0d] %s", word, context_text));
        $display("%0d of 168 GAIN and CLASS_MAP words read %03h and %08h %s",
                 168 - (failures - failures_before), gain, class_map, context_text);
    endtask

    // Raise scan_mode and slow core_clk first, because scan_en may change only in shift mode
    task automatic enter_shift();
        @(posedge core_clk);
        #(DRIVE_NS);
        scan_mode = 1'b1;
        shift_clocks = 1'b1;
        repeat (2) @(posedge core_clk);
        #(DRIVE_NS);
        scan_en = 1'b1;
        $display("scan_en and scan_mode high, core_clk at 10 ns, core cycle %0d", cycle);
    endtask

    task automatic leave_shift();
        #(DRIVE_NS);
        scan_en = 1'b0;
        repeat (2) @(posedge core_clk);
        #(DRIVE_NS);
        shift_clocks = 1'b0;
        scan_mode = 1'b0;
        $display("back in func mode, core cycle %0d", cycle);
    endtask

    task automatic test_test_enable();
        // Write the background values
        $display("GAIN and CLASS_MAP written with the background values");
        for (int channel = 0; channel < 160; channel++)
            expect_write(REG_GAIN + 12'(4 * channel), {20'h0, GAIN_BEFORE}, SERVED, "background");
        for (int word = 0; word < 8; word++)
            expect_write(REG_CLASS_MAP + 12'(4 * word), CLASS_MAP_BEFORE, SERVED, "background");

        // Hold the shift word in the bridge with scan_en low
        expect_write(REG_STAGE_VECTORS, SHIFT_WORD, SERVED, "shift word");
        repeat (4 * SHIFT_CYCLES) @(posedge core_clk);
        check_register_words(GAIN_BEFORE, CLASS_MAP_BEFORE, "with scan_en low");

        // Write the shift word again right before the shift. An open gate loads the data that the bridge holds
        // from the last access, and the reads above left 0 there.
        expect_write(REG_STAGE_VECTORS, SHIFT_WORD, SERVED, "shift word");
        enter_shift();
        repeat (SHIFT_CYCLES) @(posedge core_clk);
        leave_shift();
        check_register_words(SHIFT_WORD[11:0], SHIFT_WORD,
                             $sformatf("after %0d cycles with scan_en high", SHIFT_CYCLES));

        // Reset both domains
        $display("both resets after the shift");
        assert_core_reset();
        assert_apb_reset();
        #(RESET_NS + random_ns(0.0, 10.0));
        release_core_reset();
        release_apb_reset();
        repeat (4) @(posedge pclk);
        check_reset_values("after the shift");

        // Replay the whole case
        $display("case %s after the shift and reset", case_name);
        run_case();
        check_case_end();
    endtask

    // Main sequence

    initial begin : main
        string unused;

        void'($value$plusargs("test=%s", test_name));
        if (!$value$plusargs("case=%s", case_name))
            case_name = test_name;
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("limit_us=%f", time_limit_us));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
        if (random_state == 0)
            random_state = 1;

        // Pick the default case of the runs that are not named after one
        if (!$value$plusargs("case=%s", unused)) begin
            if (test_name == "backpressure")
                case_name = "stages";
            else if (test_name == "resets")
                case_name = "stages";
            else if (test_name == "reset_apb")
                case_name = "latency";
            else if (test_name == "test_enable")
                case_name = "latency";
        end
        $display("test %s, case %s", test_name, case_name);

        fork
            begin
                #(time_limit_us * 1000.0);
                stop_bench($sformatf("time limit of %0.1f us reached", time_limit_us));
            end
        join_none

        load_case(case_name);
        scan_expected_errors();
        set_window();

        power_on();
        beats_enabled = 1'b1;
        check_reset_values("after power-on reset");

        case (test_name)
            "latency": par_mode = SINGLE;
            "backpressure": begin
                par_mode = RANDOM;
                bs_mode = RANDOM;
                lat_mode = RANDOM;
            end
            default: ;
        endcase

        case (test_name)
            "resets": test_resets();
            "reset_apb": begin
                test_reset_apb();
                $display("core reset ahead of the read sweep, so that ENABLE is clear");
                assert_core_reset();
                #(RESET_NS);
                release_core_reset();
                repeat (4) @(posedge pclk);
                test_reset_read();
            end
            "test_enable": test_test_enable();
            default: begin
                run_case();
                check_case_end();
            end
        endcase

        // Figures
        if (latency_samples > 0)
            $display("latency from acceptance to first presentation: %0d to %0d cycles over %0d vectors",
                     latency_min, latency_max, latency_samples);
        case (test_name)
            "workload": $display("FIGURE vectors_per_kcycle %0.1f", window_rate());
            "peak": begin
                $display("FIGURE peak_vectors_per_kcycle %0.1f", window_rate());
                if (window_rate() < 1000.0)
                    fail("a vector with every position coded is not accepted every cycle");
                if (latency_min != latency_max)
                    fail("latency varies from vector to vector with no stall");
                stage_rate_after_reset();
            end
            "escapes": case_after_reset("full_queue");
            "skew": case_after_reset("credits");
            "latency": begin
                $display("FIGURE latency_cycles %0d", latency_max);
                if (latency_max > 16)
                    fail($sformatf("latency of %0d cycles is above the limit of 16", latency_max));
            end
            default: ;
        endcase

        $display("%0d vectors and %0d beats taken, %0d latent vectors checked, core cycle %0d, %0.1f us",
                 vectors_accepted, beats_accepted, latents_delivered, cycle, $realtime / 1000.0);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", failures);
        $finish;
    end

endmodule
