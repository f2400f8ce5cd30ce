// ----------------------------------------------------------------------
// tru_tb.sv    Self-checking top-level testbench of tru
// ----------------------------------------------------------------------

module tru_tb;

    // ------------------------------------------------------------------
    // Block ports
    // ------------------------------------------------------------------

    logic         clk_core;
    logic         clk_axi;
    logic         test_clk;
    logic         lane_clock [4];
    logic [31:0]  lane_data [4];
    logic [127:0] eq_data;
    logic         eq_valid;
    logic [11:0]  eq_phase_err;
    logic         eq_phase_err_valid;
    logic         rst_core_n;
    logic         axi_aresetn;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    logic [11:0]  s_axi_awaddr;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [11:0]  s_axi_araddr;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready;

    tru dut (
        .lane_clk0          (lane_clock[0]),
        .lane0_data         (lane_data[0]),
        .lane_clk1          (lane_clock[1]),
        .lane1_data         (lane_data[1]),
        .lane_clk2          (lane_clock[2]),
        .lane2_data         (lane_data[2]),
        .lane_clk3          (lane_clock[3]),
        .lane3_data         (lane_data[3]),
        .clk_core           (clk_core),
        .clk_axi            (clk_axi),
        .eq_data            (eq_data),
        .eq_valid           (eq_valid),
        .eq_phase_err       (eq_phase_err),
        .eq_phase_err_valid (eq_phase_err_valid),
        .rst_core_n         (rst_core_n),
        .axi_aresetn        (axi_aresetn),
        .test_clk           (test_clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [11:0] ID_ADDRESS       = 12'h000;
    localparam logic [11:0] CTRL_ADDRESS     = 12'h004;
    localparam logic [11:0] DELAY_ADDRESS    = 12'h008;
    localparam logic [11:0] SEED_ADDRESS     = 12'h00C;
    localparam logic [11:0] STATUS_ADDRESS   = 12'h010;
    localparam logic [11:0] EVENTS_ADDRESS   = 12'h014;
    localparam logic [11:0] TAPS_ADDRESS     = 12'h018;
    localparam logic [11:0] VARIANCE_ADDRESS = 12'h01C;
    localparam logic [11:0] INTEGRAL_ADDRESS = 12'h020;
    localparam logic [11:0] ADVANCE_ADDRESS  = 12'h024;
    localparam logic [11:0] TABLE_ADDRESS    = 12'h040;

    localparam logic [31:0] CTRL_TRAIN       = 32'h0000_0001;
    localparam logic [31:0] CTRL_BW_FIXED    = 32'h0000_0002;
    localparam logic [31:0] EVENT_BW_CHANGED = 32'h0000_0001;
    localparam logic [31:0] EVENT_TRAINED    = 32'h0000_0002;

    localparam logic [1:0]  OKAY             = 2'b00;
    localparam logic [1:0]  SLVERR           = 2'b10;

    localparam logic [23:0] ID_MAGIC         = 24'h545255;
    localparam int          RESET_DELAY      = 256;

    function automatic logic [31:0] default_table(int k);
        return {16'(64 << k) | (k == 7 ? 16'hFFFF : 16'h0), 2'b00, 5'(9 + 2 * k), 5'(12 + 2 * k), 4'(5 + k)};
    endfunction

    // STATUS fields
    function automatic logic       train_done_of  (logic [31:0] v); return v[0];      endfunction
    function automatic logic [2:0] aligned_of     (logic [31:0] v); return v[3:1];    endfunction
    function automatic logic [2:0] failed_of      (logic [31:0] v); return v[6:4];    endfunction
    function automatic logic       loop_hold_of   (logic [31:0] v); return v[7];      endfunction
    function automatic logic       eq_valid_of    (logic [31:0] v); return v[8];      endfunction
    function automatic logic [2:0] setting_of     (logic [31:0] v); return v[11:9];   endfunction
    function automatic logic [3:0] present_of     (logic [31:0] v); return v[15:12];  endfunction
    function automatic logic [3:0] started_of     (logic [31:0] v); return v[19:16];  endfunction
    function automatic logic [3:0] overflow_of    (logic [31:0] v); return v[23:20];  endfunction
    function automatic logic [3:0] underflow_of   (logic [31:0] v); return v[27:24];  endfunction

    // ------------------------------------------------------------------
    // Run settings and failure reporting
    // ------------------------------------------------------------------

    string           test_name;
    real             period_ns;
    int unsigned     seed;
    longint unsigned random_state;
    longint          cycle;
    longint          watchdog_cycles;
    int              errors;
    bit              configured = 1'b0;
    int              selected   = 0;
    bit              finished   = 1'b0;

    function automatic real read_period();
        real value;
        if (!$value$plusargs("period_ns=%f", value))
            value = 0.8889;
        return value;
    endfunction

    function automatic void finish_run();
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
        $finish;
    endfunction

    // Kept small, since it is inlined at every call
    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, text, cycle);
    endfunction

    function automatic void note(string text);
        $display("[%0d] %s", cycle, text);
    endfunction

    // Seeded generator for the bench's own choices (xorshift64)
    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[40:9];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    function automatic real random_real(real low, real high);
        return low + (high - low) * real'(random_next()) / 4294967296.0;
    endfunction

    // ------------------------------------------------------------------
    // Core, AXI and test clocks
    // ------------------------------------------------------------------

    // Inputs driven from a task change this long after the edge. Verilator
    // applies a task's plain non-blocking assignment before the design's
    // flops sample that edge.
    localparam real DRIVE_NS = 0.1;

    // clk_axi toggles on every clk_core rising edge, in the same time step,
    // so that the two domains see their common edges together.
    longint core_edges;
    real    core_edge_time;
    real    axi_edge_time;

    initial begin : core_clock
        real edge_time;
        clk_core       = 1'b0;
        clk_axi        = 1'b0;
        core_edges     = 0;
        core_edge_time = 0.0;
        axi_edge_time  = -1.0;
        edge_time      = 0.0;
        wait (configured);
        forever begin
            edge_time += period_ns / 2.0;
            #(edge_time - $realtime);
            clk_core       = 1'b1;
            clk_axi        = ~clk_axi;
            core_edges     = core_edges + 1;
            core_edge_time = $realtime;
            if (clk_axi)
                axi_edge_time = $realtime;
            edge_time += period_ns / 2.0;
            #(edge_time - $realtime);
            clk_core = 1'b0;
        end
    end

    initial begin : scan_clock
        test_clk = 1'b0;
        forever #5.0 test_clk = ~test_clk;
    end

    // ------------------------------------------------------------------
    // Lane clocks and data
    // ------------------------------------------------------------------

    // Each lane edge is placed at base + offset + n * period. The offset
    // wanders between 0 and the span by at most the rate in each cycle, so
    // every lane keeps the core's average period.
    localparam real LANE_DATA_DELAY_NS = 0.2;

    real    lane_base        [4];
    real    lane_offset      [4];
    real    lane_span        [4];
    real    lane_rate        [4];
    real    lane_target      [4];
    bit     lane_rising      [4];
    bit     lane_targeted    [4];
    bit     lane_stopped     [4];
    int     lane_skew        [4];
    longint lane_count       [4];
    longint lane_core_offset [4];
    real    lane_core_phase  [4];

    function automatic real wander_step(int k);
        real target;
        real step;
        target = lane_targeted[k] ? lane_target[k] : (lane_rising[k] ? lane_span[k] : 0.0);
        step   = target - lane_offset[k];
        if (step > lane_rate[k])
            step = lane_rate[k];
        if (step < -lane_rate[k])
            step = -lane_rate[k];
        lane_offset[k] += step;
        if (!lane_targeted[k] && (lane_offset[k] - target < 1.0e-9) && (target - lane_offset[k] < 1.0e-9))
            lane_rising[k] = !lane_rising[k];
        return step;
    endfunction

    for (genvar k = 0; k < 4; k++) begin : g_lane
        initial begin
            real    edge_time;
            longint n;
            lane_clock[k] = 1'b0;
            lane_data[k]  = '0;
            wait (configured);
            edge_time = lane_base[k] + lane_offset[k] + period_ns;
            n = 0;
            forever begin
                if (edge_time > $realtime)
                    #(edge_time - $realtime);
                if (!lane_stopped[k])
                    lane_clock[k] = 1'b1;
                lane_count[k]       = n;
                lane_core_offset[k] = core_edges - n;
                lane_core_phase[k]  = $realtime - core_edge_time;
                #(LANE_DATA_DELAY_NS);
                lane_data[k] = lane_word(k, n - longint'(lane_skew[k]));
                #(period_ns / 2.0 - LANE_DATA_DELAY_NS);
                lane_clock[k] = 1'b0;
                edge_time += period_ns + wander_step(k);
                n++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Reset drivers
    // ------------------------------------------------------------------

    // A task asks for a reset by its start and length in cycles of the
    // reset's own clock. The reset falls after the edge at which the cycle
    // count equals the start, and is low for exactly `cycles` edges.
    longint axi_cycle;
    longint core_reset_start;
    int     core_reset_cycles;
    longint axi_reset_start;
    int     axi_reset_cycles;

    initial begin : core_reset_driver
        wait (configured);
        forever begin
            @(posedge clk_core);
            if (cycle == core_reset_start) begin
                #(DRIVE_NS);
                rst_core_n = 1'b0;
            end
            if (cycle == core_reset_start + core_reset_cycles) begin
                #(DRIVE_NS);
                rst_core_n = 1'b1;
            end
        end
    end

    always @(posedge clk_axi)
        axi_cycle <= axi_cycle + 1;

    initial begin : axi_reset_driver
        wait (configured);
        forever begin
            @(posedge clk_axi);
            if (axi_cycle == axi_reset_start) begin
                #(DRIVE_NS);
                axi_aresetn = 1'b0;
            end
            if (axi_cycle == axi_reset_start + axi_reset_cycles) begin
                #(DRIVE_NS);
                axi_aresetn = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Core-domain monitors
    // ------------------------------------------------------------------

    // Edge 0 is the first clk_core edge that samples rst_core_n low and
    // edge L the first that samples it high again
    longint core_reset_first_low;
    longint core_reset_release;
    int     core_reset_length;
    int     core_reset_last_length;

    // Index of the current edge from edge 0 of the last core reset, read in
    // a process at a clk_core or clk_axi edge, before its updates
    function automatic longint core_reset_edge();
        if (!rst_core_n && core_reset_length == 0)
            return 0;
        return cycle - core_reset_first_low;
    endfunction

    function automatic int reset_length_now();
        if (!rst_core_n || core_reset_length != 0)
            return core_reset_length;
        return core_reset_last_length;
    endfunction

    // True at edges `from` to L + `after` of the last core reset
    function automatic bit in_core_reset(int from, int after);
        if (core_reset_edge() < from || cycle < 1)
            return 1'b0;
        if (!rst_core_n)
            return 1'b1;
        return core_reset_edge() <= longint'(reset_length_now() + after);
    endfunction

    // Lane timing at the last core reset, for the expected deskew taps
    longint start_offset [4];
    bit     start_exact  [4];

    always @(posedge clk_core) begin
        cycle <= cycle + 1;

        if (!rst_core_n) begin
            if (core_reset_length == 0)
                core_reset_first_low <= cycle;
            core_reset_length <= core_reset_length + 1;
        end else begin
            if (core_reset_length != 0) begin
                core_reset_release     <= cycle;
                core_reset_last_length <= core_reset_length;
            end
            core_reset_length <= 0;
        end

        if (eq_valid === 1'b1 && in_core_reset(3, 2))
            fail($sformatf("eq_valid high in cycle %0d of a core reset of %0d cycles", core_reset_edge() - 1, reset_length_now()));

        // The buffers start a few cycles after the reset ends, and the
        // lane phases of that moment decide their relative offsets.
        if (rst_core_n && cycle == core_reset_release + 7) begin
            for (int k = 0; k < 4; k++) begin
                real distance;
                distance        = lane_core_phase[k] < period_ns / 2.0 ? lane_core_phase[k] : period_ns - lane_core_phase[k];
                start_offset[k] = lane_core_offset[k];
                start_exact[k]  = distance > 0.1 * period_ns && !lane_stopped[k];
            end
        end
    end

    always @(posedge clk_core) begin
        if (errors >= 40)
            finish_run();
        if (cycle >= watchdog_cycles) begin
            fail($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));
            finish_run();
        end
    end

    // eq_valid edges, history and throughput
    longint valid_rise;
    longint valid_fall;
    int     valid_rises;
    int     valid_falls;
    longint valid_changed;
    bit     valid_previous;
    bit     valid_required;
    int     valid_drops;
    bit     throughput_armed;
    bit     throughput_on;
    longint throughput_cycles;
    longint throughput_words;

    always @(posedge clk_core) begin
        if (eq_valid === 1'b1 && !valid_previous) begin
            valid_rise  <= cycle;
            valid_rises <= valid_rises + 1;
        end
        if (eq_valid !== 1'b1 && valid_previous) begin
            valid_fall  <= cycle;
            valid_falls <= valid_falls + 1;
        end
        if ((eq_valid === 1'b1) != valid_previous)
            valid_changed <= cycle;
        valid_previous <= eq_valid === 1'b1;

        if (valid_required && eq_valid !== 1'b1) begin
            valid_drops <= valid_drops + 1;
            if (valid_drops < 4)
                fail("eq_valid dropped while the stream must be sustained");
        end

        if (throughput_armed && eq_valid === 1'b1)
            throughput_on <= 1'b1;
        if (throughput_on || (throughput_armed && eq_valid === 1'b1)) begin
            throughput_cycles <= throughput_cycles + 1;
            if (eq_valid === 1'b1)
                throughput_words <= throughput_words + 1;
        end
    end

    // ------------------------------------------------------------------
    // AXI monitors
    // ------------------------------------------------------------------

    bit          axi_reset_sampled;
    bit          bvalid_held;
    logic [1:0]  bresp_held;
    bit          rvalid_held;
    logic [1:0]  rresp_held;
    logic [31:0] rdata_held;

    always @(posedge clk_axi) begin
        if (axi_reset_sampled && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
            fail("an AXI ready or valid output is high while axi_aresetn is low");
        axi_reset_sampled <= !axi_aresetn;

        // Last ready of a core reset seen at edge 0 or 1
        if ((s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) && in_core_reset(2, 3))
            fail($sformatf("AXI ready high (aw %b, w %b, ar %b) at edge %0d of a core reset of %0d cycles", s_axi_awready,
                           s_axi_wready, s_axi_arready, core_reset_edge(), reset_length_now()));

        // No request handshake while the units take their reset
        if (in_core_reset(2, 1) && (s_axi_awvalid && s_axi_awready === 1'b1 || s_axi_wvalid && s_axi_wready === 1'b1
                                    || s_axi_arvalid && s_axi_arready === 1'b1))
            fail($sformatf("AXI handshake (aw %b, w %b, ar %b) at edge %0d of a core reset of %0d cycles, while the units are in reset",
                           s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready, s_axi_arvalid && s_axi_arready,
                           core_reset_edge(), reset_length_now()));

        if (axi_aresetn && bvalid_held && !(s_axi_bvalid === 1'b1 && s_axi_bresp === bresp_held))
            fail("bvalid or bresp changed before the response was taken");
        if (axi_aresetn && rvalid_held && !(s_axi_rvalid === 1'b1 && s_axi_rresp === rresp_held && s_axi_rdata === rdata_held))
            fail("rvalid, rresp or rdata changed before the data was taken");
        bvalid_held <= axi_aresetn && s_axi_bvalid === 1'b1 && !s_axi_bready;
        bresp_held  <= s_axi_bresp;
        rvalid_held <= axi_aresetn && s_axi_rvalid === 1'b1 && !s_axi_rready;
        rresp_held  <= s_axi_rresp;
        rdata_held  <= s_axi_rdata;
    end

    // A new address is taken only once every earlier transfer has had its
    // response taken. Counts of handshakes still without a response.
    int writes_addressed;
    int writes_with_data;
    int reads_addressed;

    always @(posedge clk_axi) begin
        bit address_taken;
        bit data_taken;
        bit response_taken;
        bit read_taken;
        bit read_data_taken;
        address_taken   = s_axi_awvalid && s_axi_awready === 1'b1;
        data_taken      = s_axi_wvalid && s_axi_wready === 1'b1;
        response_taken  = s_axi_bvalid === 1'b1 && s_axi_bready;
        read_taken      = s_axi_arvalid && s_axi_arready === 1'b1;
        read_data_taken = s_axi_rvalid === 1'b1 && s_axi_rready;

        if (!axi_aresetn) begin
            writes_addressed <= 0;
            writes_with_data <= 0;
            reads_addressed  <= 0;
        end else begin
            if (address_taken && (writes_addressed != 0 || reads_addressed != 0))
                fail($sformatf("write address %03h taken while %0d write and %0d read responses were still to be taken",
                               s_axi_awaddr, writes_addressed, reads_addressed));
            if (read_taken && (writes_addressed != 0 || writes_with_data != 0 || reads_addressed != 0))
                fail($sformatf("read address %03h taken while a write or read response was still to be taken", s_axi_araddr));
            writes_addressed <= writes_addressed + int'(address_taken) - int'(response_taken && writes_addressed != 0);
            writes_with_data <= writes_with_data + int'(data_taken) - int'(response_taken && writes_with_data != 0);
            reads_addressed  <= reads_addressed + int'(read_taken) - int'(read_data_taken && reads_addressed != 0);
        end
    end

    // ------------------------------------------------------------------
    // Stimulus, AXI master, cases and tests
    // ------------------------------------------------------------------

    `include "tru_tb_sources.svh"
    `include "tru_tb_axi.svh"
    `include "tru_tb_cases.svh"
    `include "tru_tb_tests.svh"

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin : main
        errors               = 0;
        cycle                = 0;
        watchdog_cycles      = 40000;
        core_reset_first_low = 0;
        core_reset_release   = 0;
        core_reset_length    = 0;
        core_reset_last_length = 0;
        axi_reset_sampled    = 1'b0;
        bvalid_held          = 1'b0;
        rvalid_held          = 1'b0;
        writes_addressed     = 0;
        writes_with_data     = 0;
        reads_addressed      = 0;
        valid_rise           = 0;
        valid_fall           = 0;
        valid_rises          = 0;
        valid_falls          = 0;
        valid_changed        = 0;
        valid_previous       = 1'b0;
        valid_required       = 1'b0;
        valid_drops          = 0;
        throughput_armed     = 1'b0;
        throughput_on        = 1'b0;
        throughput_cycles    = 0;
        throughput_words     = 0;
        equalizer_on         = 1'b0;
        equalizer_answers    = 1'b1;
        equalizer_step       = 0;
        equalizer_tracking   = 1'b0;
        equalizer_r0         = 0;
        equalizer_reference  = 0.0;
        equalizer_rotation   = 0.0;
        equalizer_peak       = 0.0;
        equalizer_sum        = 0.0;
        equalizer_count      = 0;
        equalizer_slips      = 0;
        equalizer_gap        = 0;
        equalizer_longest    = 0;
        equalizer_index      = 0;

        axi_cycle            = 0;
        core_reset_start     = -1;
        core_reset_cycles    = 16;
        axi_reset_start      = -1;
        axi_reset_cycles     = 16;
        rst_core_n           = 1'b0;
        axi_aresetn          = 1'b0;
        test_mode            = 1'b0;
        scan_en              = 1'b0;
        scan_in              = '0;
        s_axi_awaddr         = '0;
        s_axi_awvalid        = 1'b0;
        s_axi_wdata          = '0;
        s_axi_wstrb          = '0;
        s_axi_wvalid         = 1'b0;
        s_axi_bready         = 1'b0;
        s_axi_araddr         = '0;
        s_axi_arvalid        = 1'b0;
        s_axi_rready         = 1'b0;

        period_ns = read_period();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
        void'(random_next());

        initialize_sources();
        initialize_checker();
        for (int k = 0; k < 4; k++) begin
            lane_base[k]        = 0.1 * period_ns * real'(k);
            lane_offset[k]      = 0.0;
            lane_span[k]        = 0.5 * period_ns;
            lane_rate[k]        = 0.004 * period_ns;
            lane_target[k]      = 0.0;
            lane_rising[k]      = 1'b1;
            lane_targeted[k]    = 1'b0;
            lane_stopped[k]     = 1'b0;
            lane_skew[k]        = 0;
            lane_count[k]       = 0;
            lane_core_offset[k] = 0;
            lane_core_phase[k]  = 0.0;
            start_offset[k]     = 0;
            start_exact[k]      = 1'b0;
        end

        note($sformatf("test %s, clk_core period %0.4f ns, seed %0d", test_name, period_ns, seed));
        case (test_name)
            "workload":       selected = 1;
            "skew_a":         selected = 2;
            "skew_b":         selected = 3;
            "loop":           selected = 4;
            "axi":            selected = 5;
            "delay":          selected = 6;
            "resets":         selected = 7;
            "stopped_clock":  selected = 8;
            "residual":       selected = 9;
            "bandwidth":      selected = 10;
            "training":       selected = 11;
            "restart":        selected = 12;
            "residual_step":  selected = 13;
            "axi_turns":      selected = 14;
            "setting_change": selected = 15;
            "tone_loss":      selected = 16;
            "weak_tone":      selected = 17;
            default: begin
                configured = 1'b1;
                fail($sformatf("unknown test %s", test_name));
                finished = 1'b1;
            end
        endcase
        wait (finished);
        finish_run();
    end

    // Each run is its own process, so that the compiler sees several functions
    // of moderate size rather than one very large one.
    initial begin wait (selected == 1);  test_workload();       finished = 1'b1; end
    initial begin wait (selected == 2);  test_skew(1'b0);       finished = 1'b1; end
    initial begin wait (selected == 3);  test_skew(1'b1);       finished = 1'b1; end
    initial begin wait (selected == 4);  test_loop();           finished = 1'b1; end
    initial begin wait (selected == 5);  test_axi();            finished = 1'b1; end
    initial begin wait (selected == 6);  test_delay();          finished = 1'b1; end
    initial begin wait (selected == 7);  test_resets();         finished = 1'b1; end
    initial begin wait (selected == 8);  test_stopped_clock();  finished = 1'b1; end
    initial begin wait (selected == 9);  test_residual();       finished = 1'b1; end
    initial begin wait (selected == 10); test_bandwidth();      finished = 1'b1; end
    initial begin wait (selected == 11); test_training();       finished = 1'b1; end
    initial begin wait (selected == 12); test_restart();        finished = 1'b1; end
    initial begin wait (selected == 13); test_residual_step();  finished = 1'b1; end
    initial begin wait (selected == 14); test_axi_turns();      finished = 1'b1; end
    initial begin wait (selected == 15); test_setting_change(); finished = 1'b1; end
    initial begin wait (selected == 16); test_tone_loss();      finished = 1'b1; end
    initial begin wait (selected == 17); test_weak_tone();      finished = 1'b1; end

endmodule
