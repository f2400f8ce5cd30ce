// ----------------------------------------------------------------------
// tru_tb_tests.svh    Bench runs selected by +test=NAME
// ----------------------------------------------------------------------

    // ------------------------------------------------------------------
    // Shared steps
    // ------------------------------------------------------------------

    // Lane phases stay within one period of each other, with bases up to
    // 0.45 of a period and half a period of wander on top.
    function automatic void randomize_lanes();
        for (int k = 0; k < 4; k++) begin
            lane_base[k]   = random_real(0.0, 0.45) * period_ns;
            lane_offset[k] = random_real(0.0, 0.5) * period_ns;
            lane_rising[k] = random_next() % 2;
            lane_rate[k]   = random_real(0.002, 0.006) * period_ns;
        end
    endfunction

    function automatic void set_skews(int skew0, int skew1, int skew2, int skew3);
        lane_skew[0] = skew0;
        lane_skew[1] = skew1;
        lane_skew[2] = skew2;
        lane_skew[3] = skew3;
    endfunction

    // Reset values, the last three only with the quiet word on the lanes
    localparam register_step_t RESET_VALUES [17] = '{
        expect_step(ID_ADDRESS,       {ID_MAGIC, 8'h0}, 32'hFFFF_FF00),
        expect_step(CTRL_ADDRESS,     32'h0),
        expect_step(DELAY_ADDRESS,    RESET_DELAY),
        expect_step(SEED_ADDRESS,     32'h0),
        expect_step(EVENTS_ADDRESS,   32'h0),
        expect_step(TAPS_ADDRESS,     32'h7777),
        expect_step(TABLE_ADDRESS,      default_table(0)),
        expect_step(TABLE_ADDRESS + 4,  default_table(1)),
        expect_step(TABLE_ADDRESS + 8,  default_table(2)),
        expect_step(TABLE_ADDRESS + 12, default_table(3)),
        expect_step(TABLE_ADDRESS + 16, default_table(4)),
        expect_step(TABLE_ADDRESS + 20, default_table(5)),
        expect_step(TABLE_ADDRESS + 24, default_table(6)),
        expect_step(TABLE_ADDRESS + 28, default_table(7)),
        expect_step(VARIANCE_ADDRESS, 32'h0),
        expect_step(INTEGRAL_ADDRESS, 32'h0),
        expect_step(ADVANCE_ADDRESS,  32'h0)
    };

    // Every register and status field as a core reset leaves them. With the
    // quiet word on the lanes the loop state and the variance stay 0.
    task automatic check_core_reset_state(input bit quiet);
        logic [31:0] status;
        for (int i = 0; i < (quiet ? 17 : 14); i++)
            run_step(RESET_VALUES[i], "after a core reset");
        read_status(status);
        if (status[6:0] !== 7'h0)
            fail($sformatf("STATUS training fields %02h after reset", status[6:0]));
        if (setting_of(status) !== 3'd0)
            fail($sformatf("STATUS.BW_SETTING %0d after reset", setting_of(status)));
        if (present_of(status) !== 4'hF || started_of(status) !== 4'hF)
            fail($sformatf("STATUS CLK_PRESENT %04b STARTED %04b after reset", present_of(status), started_of(status)));
        if (overflow_of(status) !== 4'h0 || underflow_of(status) !== 4'h0)
            fail($sformatf("STATUS OVERFLOW %04b UNDERFLOW %04b after reset", overflow_of(status), underflow_of(status)));
        if (cycle - valid_changed > 40 && eq_valid_of(status) !== (eq_valid === 1'b1))
            fail($sformatf("STATUS.EQ_VALID %0b while eq_valid is %0b", eq_valid_of(status), eq_valid));
    endtask

    // eq_valid after a core reset, with DELAY at its reset value
    task automatic check_valid_after_reset();
        longint ended;
        ended = core_reset_release;
        wait_valid(1'b1, RESET_DELAY + 120, "after the core reset");
        @(posedge clk_core);
        if (valid_rise < ended + RESET_DELAY + 25 || valid_rise > ended + RESET_DELAY + 44)
            fail($sformatf("eq_valid rose %0d cycles after the core reset ended, expected d + 24 plus the buffer start",
                           valid_rise - ended));
    endtask

    task automatic prepare_case();
        logic [31:0] id;
        read_register(ID_ADDRESS, id);
        if (int'(id[7:0]) != case_width)
            fail($sformatf("ID.WIDTH is %0d but case %s was made for PHASOR_WIDTH %0d", id[7:0], case_name, case_width));
        write_register(DELAY_ADDRESS, case_delay);
        write_register(SEED_ADDRESS, 32'h0);
    endtask

    task automatic release_case(input logic [31:0] control, input bit measure);
        logic [31:0] status;
        end_training(control);
        if (measure)
            start_throughput();
        wait_valid(1'b1, case_delay + 200, "after training");
        check_state = CHECK_QUIET;
        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear", status);
        if (setting_of(status) != 3'(case_setting))
            fail($sformatf("STATUS.BW_SETTING %0d, expected %0d", setting_of(status), case_setting));
        wait_core(64);
    endtask

    task automatic bring_case_up(input bit measure);
        logic [31:0] control;
        control = (32'(case_setting) << 4) | CTRL_BW_FIXED;
        prepare_case();
        train_lanes(control);
        release_case(control, measure);
    endtask

    // ------------------------------------------------------------------
    // workload
    // ------------------------------------------------------------------

    task automatic test_workload();
        watchdog_cycles = 9000;
        randomize_lanes();
        set_skews(0, 1, -1, 2);
        load_case("workload");
        power_up();
        bring_case_up(1'b1);
        valid_required = 1'b1;
        run_payload();
        report_throughput();
        valid_required = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // skew_a, skew_b
    // ------------------------------------------------------------------

    // Lane 0 and lane 3 start on opposite sides of a core edge, so that
    // the buffer starts add one cycle to the six of skew and lane 3 needs
    // tap 0 (skew_a) or tap 14 (skew_b).
    task automatic test_skew(input bit reverse);
        logic [31:0] status;
        int          before_edge;
        int          after_edge;
        watchdog_cycles = 9000;
        randomize_lanes();
        before_edge = reverse ? 3 : 0;
        after_edge  = reverse ? 0 : 3;
        lane_base[before_edge]   = 0.0;
        lane_offset[before_edge] = 0.1 * period_ns;
        lane_rising[before_edge] = 1'b0;
        lane_rate[before_edge]   = 0.004 * period_ns;
        lane_base[after_edge]    = 0.45 * period_ns;
        lane_offset[after_edge]  = 0.3 * period_ns;
        lane_rising[after_edge]  = 1'b1;
        lane_rate[after_edge]    = 0.005 * period_ns;
        if (reverse)
            set_skews(3, 1, -2, -3);
        else
            set_skews(-3, -1, 1, 3);
        load_case(reverse ? "workload" : "delay_short");
        power_up();
        bring_case_up(1'b1);
        valid_required = 1'b1;
        run_payload();
        report_throughput();
        valid_required = 1'b0;
        read_status(status);
        if (aligned_of(status) !== 3'b111 || overflow_of(status) !== 4'h0 || underflow_of(status) !== 4'h0)
            fail($sformatf("after the payload: ALIGNED %03b OVERFLOW %04b UNDERFLOW %04b",
                           aligned_of(status), overflow_of(status), underflow_of(status)));
    endtask

    // ------------------------------------------------------------------
    // loop
    // ------------------------------------------------------------------

    localparam int LOOP_LATENCY = 15;

    task automatic measure_latency();
        int first;
        int changed;
        int model_changed;
        int latency;
        int model_latency;
        if (case_step < 1 || case_step >= case_words) begin
            fail($sformatf("case %s has no phase step", case_name));
            return;
        end

        // The Y lanes carry one constant word, so their output changes only
        // with the derotation phase. Line `first` holds the word before the
        // earliest one that the step can reach.
        first = case_step - case_delay;
        if (first < 1)
            first = 1;
        changed       = -1;
        model_changed = -1;
        for (int i = first; i < case_words && (changed < 0 || model_changed < 0); i++) begin
            if (changed < 0 && case_seen[i + 1][127:64] !== case_seen[first][127:64])
                changed = i;
            if (model_changed < 0 && case_expected[i + 1][127:64] !== case_expected[first][127:64])
                model_changed = i;
        end
        if (changed < 0) begin
            fail("the output rotation never changed after the phase step");
            return;
        end
        latency       = changed - case_step + case_delay;
        model_latency = model_changed - case_step + case_delay;
        $display("FIGURE loop_latency_cycles %0d", latency);
        note($sformatf("first rotated word %0d, step at word %0d, d %0d: loop latency %0d (model %0d)",
                       changed, case_step, case_delay, latency, model_latency));
        if (latency != LOOP_LATENCY)
            fail($sformatf("loop latency %0d cycles, expected %0d", latency, LOOP_LATENCY));
        if (latency != model_latency)
            fail($sformatf("loop latency %0d differs from the model's %0d", latency, model_latency));
    endtask

    // A quarter-rate tone on the X lanes, mixed from a tone phase inside one
    // phasor table step under a seed of a quarter turn per sample, gives one
    // vector of angle -10 in each word, for as long as the phase stays in
    // that step. Under a seed of 0 the four mixed samples cancel instead.
    localparam logic [23:0] QUARTER_TONE = 24'h40_0000;
    localparam int          QUARTER_ERROR = -10;

    // A core reset leaves the tone phase at 0, on the edge of a table step,
    // where the first negative correction selects the step below. A seed of
    // 0x100 moves the phase by 0x400 per cycle and still cancels the tone,
    // so two writes 8 cycles apart leave the phase 0x2000 inside the step.
    task automatic offset_tone_phase();
        axi_result_t first;
        axi_result_t second;
        longint      steps;
        axi_sync();
        axi_transfer(write_request(SEED_ADDRESS, 32'h0000_0100), first);
        axi_transfer(write_request(SEED_ADDRESS, 32'h0), second);
        steps = second.start_cycle - first.start_cycle;
        if (steps < 4 || steps > 56)
            fail($sformatf("NCO_SEED writes %0d cycles apart, too far apart to place the tone phase inside a table step", steps));
    endtask

    // Under the constant error of the quarter-rate tone the integral grows
    // by a fixed step for the KI in use. A BW_TABLE write served in cycle W
    // sets the gains of cycle W + 1, whose step the integral takes from
    // cycle W + 2. Reads and writes presented alike are served alike, so
    // the cycles follow from the presentation cycles. KP 15 holds the
    // proportional term at -2, so the phase stays in its table step.
    //
    // The integral starts to move 64 cycles after the seed write, with the
    // 48th present error as in the NCO_SEED check of the axi test. The wait
    // of 73 cycles after the write's response puts the first read about 18
    // cycles after that.
    task automatic check_table_next_cycle(input logic [31:0] entry);
        axi_result_t first;
        axi_result_t second;
        axi_result_t write;
        axi_result_t last;
        longint      step;
        longint      new_step;
        longint      expected;
        longint      grown;
        write_register(TABLE_ADDRESS, {entry[31:9], 5'd18, 4'd15});
        offset_tone_phase();
        write_register(SEED_ADDRESS, 32'(QUARTER_TONE));
        wait_core(73);
        axi_sync();
        axi_transfer(read_request(INTEGRAL_ADDRESS), first);
        axi_transfer(read_request(INTEGRAL_ADDRESS), second);
        step = (longint'($signed(second.read_data)) - longint'($signed(first.read_data))) / (second.start_cycle - first.start_cycle);
        axi_transfer(write_request(TABLE_ADDRESS, {entry[31:9], 5'd15, 4'd15}), write);
        axi_transfer(read_request(INTEGRAL_ADDRESS), last);
        new_step = longint'($signed(32'(step << 18) >>> 15));
        expected = 0;
        for (longint c = second.start_cycle; c < last.start_cycle; c++)
            expected += c <= write.start_cycle + 1 ? step : new_step;
        grown = longint'($signed(last.read_data)) - longint'($signed(second.read_data));
        note($sformatf("integral step %0d at KI 18, %0d at KI 15; grew by %0d, expected %0d", step, new_step, grown, expected));
        if (step * (second.start_cycle - first.start_cycle) != longint'($signed(second.read_data)) - longint'($signed(first.read_data)))
            fail("the integral did not grow by a constant step under a constant error");
        else if (step != QUARTER_ERROR)
            fail($sformatf("integral step %0d at KI 18, expected the error of the quarter-rate tone, %0d", step, QUARTER_ERROR));
        else if (grown != expected)
            fail($sformatf("BW_TABLE write: integral grew by %0d, expected %0d with the new KI from the next cycle (%0d per cycle off)",
                           grown, expected, (grown - expected) / (new_step - step)));
    endtask

    // The NCO follows the quarter-rate tone however far the integral moves,
    // because each read of INTEGRAL is followed by a seed of the tone less
    // the integral frequency
    task automatic steer_nco(input longint start, output logic [31:0] value, output longint lag);
        read_register(INTEGRAL_ADDRESS, value);
        lag = cycle - start;
        write_register(SEED_ADDRESS, 32'(QUARTER_TONE - 24'($signed(value) >>> 8)));
    endtask

    // Steps the residual, then steers the NCO until INTEGRAL reads the rail,
    // from `low` to `high` cycles after the step, and for four reads after
    task automatic drive_to_rail(input logic [11:0] residual, input logic [31:0] rail, input longint low, input longint high,
                                 input string text);
        logic [31:0] value;
        longint      start;
        longint      lag;
        longint      reached;
        residual_value  = {1'b1, residual};
        residual_manual = 1'b1;
        start = cycle;
        do
            steer_nco(start, value, lag);
        while (value !== rail && lag < high + 200);
        reached = lag;
        note($sformatf("INTEGRAL at %08h %0d cycles after the residual stepped to %0d", rail, reached, $signed(residual)));
        if (value !== rail || reached < low || reached > high)
            fail($sformatf("INTEGRAL reads %08h %0d cycles after the residual stepped to %0d, expected %08h from %0d to %0d",
                           value, reached, $signed(residual), rail, low, high));
        for (int i = 0; i < 4; i++) begin
            steer_nco(start, value, lag);
            if (value !== rail)
                fail($sformatf("INTEGRAL left the rail %08h, reads %08h %0d cycles after %s", rail, value, lag - reached, text));
        end
    endtask

    task automatic test_loop();
        logic [31:0] control;
        logic [31:0] value;
        logic [31:0] held;
        logic [31:0] status;
        logic [31:0] variance;
        logic [31:0] entry;
        longint      start;
        real         frequency;
        int          expected_integral;
        int          tracked;
        watchdog_cycles = 19000;
        randomize_lanes();
        set_skews(0, -1, 1, 0);
        load_case("latency");
        power_up();
        prepare_case();
        read_register(VARIANCE_ADDRESS, variance);

        // Training held for 10,000 cycles with PRBS-7 on the lanes and a
        // residual at the equalizer input, none of which may reach the
        // integral
        control = (32'(case_setting) << 4) | CTRL_BW_FIXED;
        start   = cycle;
        train_lanes(control);
        residual_value  = {1'b1, 12'h3E8};
        residual_manual = 1'b1;
        while (cycle - start < 10000) begin
            wait_core(900);
            expect_register(INTEGRAL_ADDRESS, 32'h0, 32'hFFFF_FFFF, "during training");
            expect_register(ADVANCE_ADDRESS, 32'h0, 32'hFFFF_FFFF, "during training");
            expect_register(VARIANCE_ADDRESS, variance, 32'hFFFF_FFFF, "during training");
            expect_register(STATUS_ADDRESS, 32'h81, 32'h181, "during training, with eq_valid low");
        end
        residual_manual = 1'b0;
        note($sformatf("CTRL.TRAIN held for %0d cycles", cycle - start));
        release_case(control, 1'b0);
        run_payload();
        measure_latency();

        // Lock to a tone 1 MHz from the seed
        frequency = 1.0e6 / 4.5e9;
        void'(schedule_source(SOURCE_TONE, frequency, 100.0, 0.0));
        wait_core(3000);
        read_register(INTEGRAL_ADDRESS, value);
        tracked           = $signed(value) >>> 8;
        expected_integral = $rtoi(frequency * 16777216.0);
        note($sformatf("INTEGRAL %08h: tracked frequency %0d, tone %0d (2^-24 turn per sample)", value, tracked, expected_integral));
        if (tracked < expected_integral * 98 / 100 || tracked > expected_integral * 102 / 100)
            fail($sformatf("loop not locked: tracked frequency %0d, tone %0d", tracked, expected_integral));
        read_register(ADVANCE_ADDRESS, value);
        if ($signed(value) < 4 * expected_integral * 85 / 100 || $signed(value) > 4 * expected_integral * 110 / 100)
            fail($sformatf("ADVANCE %0d, expected about %0d", $signed(value), 4 * expected_integral));

        // Paused without a tone. The zero input gives x = 0 and clears
        // present, so neither KI 0, a change of KP nor a full-scale
        // residual at KR 0 may move the integral from its locked value.
        void'(schedule_source(SOURCE_ZERO_X));
        wait_core(40);
        entry = default_table(case_setting);
        read_register(INTEGRAL_ADDRESS, held);
        write_register(TABLE_ADDRESS + 12'(4 * case_setting), {entry[31:9], 5'd0, 4'd15});
        wait_core(100);
        expect_register(INTEGRAL_ADDRESS, held, 32'hFFFF_FFFF, "with KI 0 and no tone");
        residual_value  = {1'b1, 12'h800};
        residual_manual = 1'b1;
        write_register(TABLE_ADDRESS + 12'(4 * case_setting), {entry[31:14], 5'd0, 5'd0, 4'd15});
        wait_core(300);
        expect_register(INTEGRAL_ADDRESS, held, 32'hFFFF_FFFF, "with KR 0 under a residual of -2048 and no tone");
        residual_manual = 1'b0;

        // Quarter-rate tone from a core reset, at setting 0 held fixed
        void'(schedule_source(SOURCE_TONE, 0.25, 100.0, 0.0));
        wait_core(40);
        core_reset(16);
        write_register(CTRL_ADDRESS, CTRL_BW_FIXED);
        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear after the core reset", status);
        entry = default_table(0);
        check_table_next_cycle(entry);

        // Integral saturation, with KI 31 so that the error adds 0 or -1.
        // The residual is limited to 192 LSB and KR 0 selects a filter
        // shift of 14. Against -192 the applied residual b starts at
        // -12 LSB and grows as f moves 2^-14 of its distance per cycle,
        // and the term b / 2 (2^18 per LSB) sums to 2^31 about 550 cycles
        // after the residual reaches the pins. f is then near -7 LSB, so
        // against +192 b is positive at once and the integral climbs the
        // 2^32 to the other rail in about 1,310 cycles. The windows allow
        // for reads about 16 cycles apart.
        write_register(TABLE_ADDRESS, {entry[31:14], 5'd0, 5'd31, 4'd15});
        drive_to_rail(12'h800, 32'h8000_0000, 530, 600, "a residual of -2048");
        drive_to_rail(12'h7FF, 32'h7FFF_FFFF, 1260, 1400, "a residual of 2047");
        residual_manual = 1'b0;
        write_register(TABLE_ADDRESS, entry);
        write_register(SEED_ADDRESS, 32'h0);
    endtask

    // ------------------------------------------------------------------
    // axi
    // ------------------------------------------------------------------

    localparam register_step_t AXI_STEPS [79] = '{
        // Unlisted bits and the DELAY limits
        write_step(CTRL_ADDRESS,  32'hFFFF_FFFE),  expect_step(CTRL_ADDRESS,  32'h0000_0072),
        write_step(CTRL_ADDRESS,  32'h0),          expect_step(CTRL_ADDRESS,  32'h0),
        write_step(DELAY_ADDRESS, 32'hFFFF_FFFF),  expect_step(DELAY_ADDRESS, 32'd1024),
        write_step(DELAY_ADDRESS, 32'd0),          expect_step(DELAY_ADDRESS, 32'd8),
        write_step(DELAY_ADDRESS, 32'd7),          expect_step(DELAY_ADDRESS, 32'd8),
        write_step(DELAY_ADDRESS, 32'd8),          expect_step(DELAY_ADDRESS, 32'd8),
        write_step(DELAY_ADDRESS, 32'd9),          expect_step(DELAY_ADDRESS, 32'd9),
        write_step(DELAY_ADDRESS, 32'd1023),       expect_step(DELAY_ADDRESS, 32'd1023),
        write_step(DELAY_ADDRESS, 32'd1024),       expect_step(DELAY_ADDRESS, 32'd1024),
        write_step(DELAY_ADDRESS, 32'd1025),       expect_step(DELAY_ADDRESS, 32'd1024),
        write_step(DELAY_ADDRESS, 32'd300),        expect_step(DELAY_ADDRESS, 32'd300),
        write_step(SEED_ADDRESS,  32'hFFFF_FFFF),  expect_step(SEED_ADDRESS,  32'h00FF_FFFF),
        write_step(SEED_ADDRESS,  32'h0012_3456),  expect_step(SEED_ADDRESS,  32'h0012_3456),
        write_step(TABLE_ADDRESS + 12, 32'hFFFF_FFFF), expect_step(TABLE_ADDRESS + 12, 32'hFFFF_3FFF),

        // Byte strobes
        write_step(SEED_ADDRESS,  32'h00AA_BBCC),          expect_step(SEED_ADDRESS,  32'h00AA_BBCC),
        write_step(SEED_ADDRESS,  32'h0011_2233, 4'b0010), expect_step(SEED_ADDRESS,  32'h00AA_22CC),
        write_step(SEED_ADDRESS,  32'h0011_2233, 4'b0100), expect_step(SEED_ADDRESS,  32'h0011_22CC),
        write_step(SEED_ADDRESS,  32'h0044_5566, 4'b0001), expect_step(SEED_ADDRESS,  32'h0011_2266),
        write_step(SEED_ADDRESS,  32'h00FF_FFFF, 4'b0000), expect_step(SEED_ADDRESS,  32'h0011_2266),
        write_step(SEED_ADDRESS,  32'hFF77_7777, 4'b1000), expect_step(SEED_ADDRESS,  32'h0011_2266),
        write_step(DELAY_ADDRESS, 32'h0000_0140),          expect_step(DELAY_ADDRESS, 32'h0000_0140),
        write_step(DELAY_ADDRESS, 32'h0000_0233, 4'b0001), expect_step(DELAY_ADDRESS, 32'h0000_0133),
        write_step(DELAY_ADDRESS, 32'h0000_0244, 4'b0010), expect_step(DELAY_ADDRESS, 32'h0000_0233),
        write_step(CTRL_ADDRESS,  32'h0000_0072, 4'b0000), expect_step(CTRL_ADDRESS,  32'h0),
        write_step(CTRL_ADDRESS,  32'h0000_0052, 4'b0001), expect_step(CTRL_ADDRESS,  32'h0000_0052),
        write_step(CTRL_ADDRESS,  32'h0000_0000, 4'b1110), expect_step(CTRL_ADDRESS,  32'h0000_0052),
        write_step(CTRL_ADDRESS,  32'h0000_0000),          expect_step(CTRL_ADDRESS,  32'h0),
        write_step(TABLE_ADDRESS + 20, 32'h1234_2ABC),          expect_step(TABLE_ADDRESS + 20, 32'h1234_2ABC),
        write_step(TABLE_ADDRESS + 20, 32'hFFFF_FFFF, 4'b0100), expect_step(TABLE_ADDRESS + 20, 32'h12FF_2ABC),
        write_step(TABLE_ADDRESS + 20, 32'h0000_0000, 4'b0010), expect_step(TABLE_ADDRESS + 20, 32'h12FF_00BC),
        write_step(TABLE_ADDRESS + 20, 32'h5600_0000, 4'b1000), expect_step(TABLE_ADDRESS + 20, 32'h56FF_00BC),
        write_step(TABLE_ADDRESS + 20, default_table(5)),       expect_step(TABLE_ADDRESS + 20, default_table(5)),

        // Unmapped addresses answer SLVERR and change nothing
        error_step(12'h028), error_step(12'h02C), error_step(12'h038), error_step(12'h03C),
        error_step(12'h060), error_step(12'h07C), error_step(12'h100), error_step(12'hFFC),
        expect_step(CTRL_ADDRESS,  32'h0),
        expect_step(DELAY_ADDRESS, 32'h0000_0233),
        expect_step(SEED_ADDRESS,  32'h0011_2266),

        // Address bits 1:0 are ignored
        expect_step(DELAY_ADDRESS + 1, 32'h0000_0233),
        expect_step(DELAY_ADDRESS + 3, 32'h0000_0233),
        write_step(SEED_ADDRESS + 2, 32'h0000_0777),
        expect_step(SEED_ADDRESS, 32'h0000_0777)
    };

    // Two writes whose channels overlap: the first write's address, data
    // and response wait, then the second write's address and data after
    // the first write's own handshakes
    localparam int COLLISIONS = 5;
    localparam int COLLISION_TIMING [COLLISIONS][5] = '{
        '{0, 6, 0, 0, 0},
        '{0, 3, 8, 0, 2},
        '{4, 0, 0, 0, 0},
        '{5, 0, 6, 1, 0},
        '{0, 0, 10, 0, 4}
    };

    // A second address presented while the first write waits for its data
    // or its response. The AXI monitor checks that it is taken only after
    // that response, and each write must land at its own address.
    task automatic check_address_collision();
        axi_request_t first;
        axi_request_t second;
        axi_result_t  first_result;
        axi_result_t  second_result;
        string        text;
        for (int i = 0; i < COLLISIONS; i++) begin
            first  = write_request(i % 2 ? TABLE_ADDRESS + 12'(4 * i) : SEED_ADDRESS, 32'h00A1_0100 | 32'(i));
            second = write_request(i % 2 ? SEED_ADDRESS : TABLE_ADDRESS + 12'(4 * i), 32'h0052_0200 | 32'(i));
            first.address_at     = COLLISION_TIMING[i][0];
            first.data_at        = COLLISION_TIMING[i][1];
            first.response_wait  = COLLISION_TIMING[i][2];
            second.address_at    = COLLISION_TIMING[i][3];
            second.data_at       = COLLISION_TIMING[i][4];
            text = $sformatf("(overlapping writes %0d to %s and %s)", i, register_name(first.write_address),
                             register_name(second.write_address));
            write_register(first.write_address, 32'h0);
            write_register(second.write_address, 32'h0);
            axi_sync();
            axi_write_pair(first, second, first_result, second_result);
            note($sformatf("overlapping writes %0d: first address %0d, data %0d, response %0d; second address %0d, data %0d, response %0d",
                           i, first_result.address_cycle, first_result.data_cycle, first_result.response_cycle,
                           second_result.address_cycle, second_result.data_cycle, second_result.response_cycle));
            if (first_result.write_response !== OKAY || second_result.write_response !== OKAY)
                fail($sformatf("writes answered %02b and %02b %s", first_result.write_response, second_result.write_response, text));
            expect_register(first.write_address, first.write_data, 32'hFFFF_FFFF, text);
            expect_register(second.write_address, second.write_data, 32'hFFFF_FFFF, text);
        end
        for (int i = 0; i < COLLISIONS; i++)
            write_register(TABLE_ADDRESS + 12'(4 * i), default_table(i));
        write_register(SEED_ADDRESS, 32'h0);
    endtask

    // An NCO_SEED write served in cycle W is used by the NCO in cycle W + 1,
    // so the frequency register holds it from W + 2, its phasor mixes the
    // deskew word of W + 4 and the error changes in W + 14. Under a seed of
    // 0 the quarter-rate tone cancels, so the tone counts as absent and the
    // loop pauses. A seed of a quarter turn per sample leaves the tone phase
    // where it was, inside its table step, and gives e = -10. That error
    // moved by 1,146 from the 1,136 of the cancelled input, more than a
    // quarter turn, so the first present error is the one of W + 15. The
    // 48th present error in a row ends the pause in W + 62, and the integral
    // changes from W + 64. With KI 31 it then falls by exactly 1 in every
    // cycle, while KP 15 and the integral frequency move the phase by only
    // 6 per cycle. The reads run every 8 cycles up to two past the move.
    localparam int SEED_LATENCY = 63;

    task automatic check_seed_next_cycle();
        axi_result_t write;
        axi_result_t read;
        logic [31:0] status;
        logic [31:0] entry;
        longint      lag;
        longint      expected;
        void'(schedule_source(SOURCE_TONE, 0.25, 100.0, 0.0));
        wait_core(40);
        core_reset(16);
        entry = default_table(0);
        write_register(TABLE_ADDRESS, {entry[31:9], 5'd31, 4'd15});
        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear before the seed write", status);
        offset_tone_phase();
        wait_core(40);
        expect_register(INTEGRAL_ADDRESS, 32'h0, 32'hFFFF_FFFF, "with a quarter-rate tone and a zero seed");

        axi_sync();
        axi_transfer(write_request(SEED_ADDRESS, 32'h0040_0000), write);
        for (int i = 1; i <= SEED_LATENCY / 8 + 2; i++) begin
            while (cycle < write.start_cycle + 8 * i)
                @(posedge clk_core);
            axi_sync();
            axi_transfer(read_request(INTEGRAL_ADDRESS), read);
            lag      = read.start_cycle - write.start_cycle;
            expected = lag > SEED_LATENCY ? SEED_LATENCY - lag : 0;
            if (longint'($signed(read.read_data)) != expected)
                fail($sformatf("INTEGRAL %0d read %0d cycles after the NCO_SEED write, expected %0d with the seed used from the next cycle",
                               $signed(read.read_data), lag, expected));
        end
        note($sformatf("NCO_SEED write: INTEGRAL %0d, %0d cycles after it", $signed(read.read_data), lag));
        write_register(SEED_ADDRESS, 32'h0);
        write_register(TABLE_ADDRESS, entry);
    endtask

    task automatic test_axi();
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] original [6];
        axi_result_t result;
        axi_request_t request;
        logic [11:0] read_only [6];

        watchdog_cycles = 9000;
        randomize_lanes();
        set_skews(0, 2, -1, 0);
        load_case("latency");
        power_up();
        wait_core(100);

        // Reset values after a reset in which no access was made
        check_core_reset_state(1'b1);

        // Read-only registers ignore writes and answer OKAY
        read_only = '{ID_ADDRESS, STATUS_ADDRESS, TAPS_ADDRESS, VARIANCE_ADDRESS, INTEGRAL_ADDRESS, ADVANCE_ADDRESS};
        for (int i = 0; i < 6; i++)
            read_register(read_only[i], original[i]);
        for (int i = 0; i < 6; i++)
            write_register(read_only[i], 32'hFFFF_FFFF);
        for (int i = 0; i < 6; i++)
            if (read_only[i] != STATUS_ADDRESS)
                expect_register(read_only[i], original[i], 32'hFFFF_FFFF, "after a write to a read-only register");
        expect_register(STATUS_ADDRESS, original[1], 32'h0FFF_F07F, "after a write to STATUS");

        // Read-write fields, unlisted bits, limits, strobes and addresses
        for (int i = 0; i < $size(AXI_STEPS); i++)
            run_step(AXI_STEPS[i], $sformatf("(register step %0d)", i));
        for (int k = 0; k < 8; k++)
            write_register(TABLE_ADDRESS + 12'(4 * k), {16'hA500 | 16'(k), 2'b00, 5'(k + 8), 5'(k + 16), 4'(k)});
        for (int k = 0; k < 8; k++)
            expect_register(TABLE_ADDRESS + 12'(4 * k), {16'hA500 | 16'(k), 2'b00, 5'(k + 8), 5'(k + 16), 4'(k)});
        for (int k = 0; k < 8; k++)
            write_register(TABLE_ADDRESS + 12'(4 * k), default_table(k));
        for (int k = 0; k < 8; k++)
            expect_register(TABLE_ADDRESS + 12'(4 * k), default_table(k), 32'hFFFF_FFFF, "after the SLVERR writes");

        // Every table bit to its complement and back
        for (int k = 0; k < 8; k++) begin
            write_register(TABLE_ADDRESS + 12'(4 * k), ~default_table(k));
            expect_register(TABLE_ADDRESS + 12'(4 * k), ~default_table(k) & 32'hFFFF_3FFF);
            write_register(TABLE_ADDRESS + 12'(4 * k), default_table(k));
            expect_register(TABLE_ADDRESS + 12'(4 * k), default_table(k));
        end

        // Address before data, data before address, and both together
        for (int gap = -6; gap <= 6; gap += 3) begin
            request = write_request(SEED_ADDRESS, 32'h0000_1000 + 32'(gap + 6));
            request.address_at = gap > 0 ? 0 : -gap;
            request.data_at    = gap > 0 ? gap : 0;
            axi_sync();
            axi_transfer(request, result);
            if (result.write_response !== OKAY)
                fail($sformatf("write with data %0d cycles after the address answered %02b", gap, result.write_response));
            expect_register(SEED_ADDRESS, 32'h0000_1000 + 32'(gap + 6), 32'hFFFF_FFFF, $sformatf("data %0d cycles after the address", gap));
        end

        // Back-to-back transfers, each presented in the cycle after the last response
        axi_sync();
        for (int i = 0; i < 6; i++) begin
            axi_transfer(write_request(SEED_ADDRESS, 32'h0000_2000 + 32'(i)), result);
            if (result.write_response !== OKAY)
                fail("back-to-back write not OKAY");
            axi_transfer(read_request(SEED_ADDRESS), result);
            if (result.read_response !== OKAY || result.read_data !== 32'h0000_2000 + 32'(i))
                fail($sformatf("back-to-back read %0d returned %08h (%02b)", i, result.read_data, result.read_response));
            axi_transfer(read_request(ID_ADDRESS), result);
            if (result.read_response !== OKAY || result.read_data[31:8] !== ID_MAGIC)
                fail("back-to-back read of ID failed");
        end

        // A read and a write pending in the same cycle, of which the read
        // goes first and returns the old value
        write_register(SEED_ADDRESS, 32'h0000_3333);
        request               = write_request(SEED_ADDRESS, 32'h0000_4444);
        request.read          = 1'b1;
        request.read_address  = SEED_ADDRESS;
        axi_sync();
        axi_transfer(request, result);
        if (result.read_data !== 32'h0000_3333)
            fail($sformatf("read pending with a write returned %08h, expected the old value 00003333", result.read_data));
        if (!(result.read_cycle < result.address_cycle && result.read_data_cycle < result.address_cycle))
            fail("write address accepted before the read pending in the same cycle was answered");
        expect_register(SEED_ADDRESS, 32'h0000_4444);

        // A new address while a transfer is in progress waits until the
        // response has been taken
        request               = write_request(SEED_ADDRESS, 32'h0000_5555);
        request.response_wait = 10;
        request.read          = 1'b1;
        request.read_address  = SEED_ADDRESS;
        request.read_at       = 2;
        axi_sync();
        axi_transfer(request, result);
        if (result.read_cycle <= result.response_cycle)
            fail("read address accepted while a write response was waiting");
        if (result.read_data !== 32'h0000_5555)
            fail($sformatf("read after the write returned %08h", result.read_data));
        request               = read_request(SEED_ADDRESS);
        request.read_wait     = 10;
        request.write         = 1'b1;
        request.write_address = SEED_ADDRESS;
        request.write_data    = 32'h0000_6666;
        request.write_strobe  = 4'hF;
        request.address_at    = 2;
        request.data_at       = 2;
        axi_sync();
        axi_transfer(request, result);
        if (result.address_cycle <= result.read_data_cycle)
            fail("write address accepted while read data was waiting");
        if (result.read_data !== 32'h0000_5555)
            fail($sformatf("read before the write returned %08h", result.read_data));
        expect_register(SEED_ADDRESS, 32'h0000_6666);
        write_register(SEED_ADDRESS, 32'h0);

        // EVENTS is write-one-to-clear
        void'(schedule_source(SOURCE_PRBS));
        wait_core(40);
        write_register(CTRL_ADDRESS, CTRL_TRAIN);
        poll_status(32'h1, 32'h1, 1200, "TRAIN_DONE", status);
        write_register(CTRL_ADDRESS, 32'h0);
        expect_register(EVENTS_ADDRESS, EVENT_TRAINED);
        write_register(EVENTS_ADDRESS, EVENT_BW_CHANGED);
        expect_register(EVENTS_ADDRESS, EVENT_TRAINED, 32'hFFFF_FFFF, "after writing 1 to BW_CHANGED");
        write_register(EVENTS_ADDRESS, 32'h0);
        expect_register(EVENTS_ADDRESS, EVENT_TRAINED, 32'hFFFF_FFFF, "after writing 0");
        write_register(EVENTS_ADDRESS, 32'hFFFF_FFFF);
        expect_register(EVENTS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "after writing ones");

        check_address_collision();
        check_seed_next_cycle();
    endtask

    // ------------------------------------------------------------------
    // training
    // ------------------------------------------------------------------

    // Training from PRBS-7 on lane 0 and lanes 1 to 3 quiet but for a burst
    // of `length` pattern words on all of them
    task automatic train_burst(input int length, input logic [2:0] aligned, input string text);
        logic [31:0] status;
        longint      from;
        void'(schedule_source(SOURCE_PRBS_0));
        wait_core(40);
        write_register(CTRL_ADDRESS, 32'h0);
        write_register(CTRL_ADDRESS, CTRL_TRAIN);
        from = schedule_source(SOURCE_PRBS);
        void'(schedule_at(from + longint'(length), SOURCE_PRBS_0));
        wait_core(120);
        read_status(status);
        if (aligned_of(status) !== aligned || failed_of(status) !== 3'b000 || train_done_of(status) !== (aligned == 3'b111))
            fail($sformatf("%s: TRAIN_DONE %0b ALIGNED %03b FAILED %03b, expected ALIGNED %03b", text,
                           train_done_of(status), aligned_of(status), failed_of(status), aligned));
    endtask

    // Training in which lane k of 1 to 3 sends the pattern from offset[k]
    // lane 0 indices after the CTRL.TRAIN write was presented, and lane 0
    // throughout. Another transfer may follow at a fixed core cycle after
    // that write: a write of 1 to TRAIN_ENDED (1) or a read of EVENTS (2).
    task automatic train_from(input longint offset [4], input int follow_kind, input int follow_at,
                              output logic [31:0] status, output axi_result_t follow);
        axi_result_t result;
        longint      origin;
        void'(schedule_source(SOURCE_PRBS_0));
        wait_core(30);
        write_register(CTRL_ADDRESS, 32'h0);
        write_register(EVENTS_ADDRESS, EVENT_TRAINED);
        axi_sync();
        axi_transfer(write_request(CTRL_ADDRESS, CTRL_TRAIN), result);
        origin = result.start_cycle + (lane_count[0] - cycle) - longint'(lane_skew[0]);
        for (int k = 1; k < 4; k++)
            prbs_start[k] = origin + offset[k];
        void'(schedule_source(SOURCE_PRBS_FROM));
        if (follow_kind != 0) begin
            while (cycle < result.start_cycle + follow_at)
                @(posedge clk_core);
            axi_sync();
            axi_transfer(follow_kind == 1 ? write_request(EVENTS_ADDRESS, EVENT_TRAINED) : read_request(EVENTS_ADDRESS), follow);
        end
        poll_status(32'h1, 32'h1, 1300, "TRAIN_DONE", status);
    endtask

    // A lane whose eighth agreeing comparison is the last of the 1,024 is
    // aligned and not failed, one a cycle later is failed. The pattern's
    // start is moved until both neighbours have been trained.
    task automatic check_training_timeout_boundary();
        longint      offset [4];
        longint      aligned_most;
        longint      failed_least;
        longint      step;
        logic [31:0] status;
        axi_result_t unused;
        bit          is_aligned;
        bit          is_failed;
        int          trials;
        aligned_most = 980;
        failed_least = 1040;
        trials       = 0;
        while (failed_least - aligned_most > 1 && trials < 8) begin
            step = (failed_least - aligned_most) / 4;
            if (step < 1)
                step = 1;
            for (int k = 1; k < 4; k++)
                offset[k] = aligned_most + step * longint'(k);
            if (offset[3] >= failed_least)
                offset[3] = failed_least - 1;
            train_from(offset, 0, 0, status, unused);
            trials++;
            for (int k = 1; k < 4; k++) begin
                is_aligned = aligned_of(status)[k - 1];
                is_failed  = failed_of(status)[k - 1];
                if (is_aligned == is_failed)
                    fail($sformatf("pattern from offset %0d: lane %0d ALIGNED %0b FAILED %0b", offset[k], k, is_aligned, is_failed));
                else if (is_aligned && offset[k] >= failed_least || is_failed && offset[k] <= aligned_most)
                    fail($sformatf("pattern from offset %0d: lane %0d %s, against offsets %0d aligned and %0d failed",
                                   offset[k], k, is_aligned ? "aligned" : "failed", aligned_most, failed_least));
                else if (is_aligned)
                    aligned_most = offset[k];
                else if (offset[k] < failed_least)
                    failed_least = offset[k];
            end
        end
        note($sformatf("pattern from offset %0d aligns at the last comparison, from %0d fails (%0d trainings)",
                       aligned_most, failed_least, trials));
        if (failed_least - aligned_most != 1)
            fail($sformatf("the timeout boundary was not found: offsets %0d aligned and %0d failed", aligned_most, failed_least));

        // Every lane at the boundary, then every lane one past it
        for (int late = 0; late < 2; late++) begin
            offset = '{0, aligned_most + late, aligned_most + late, aligned_most + late};
            train_from(offset, 0, 0, status, unused);
            if (aligned_of(status) !== (late ? 3'b000 : 3'b111) || failed_of(status) !== (late ? 3'b111 : 3'b000))
                fail($sformatf("every lane's pattern from offset %0d: ALIGNED %03b FAILED %03b", offset[1],
                               aligned_of(status), failed_of(status)));
        end
        write_register(CTRL_ADDRESS, 32'h0);
    endtask

    // TRAIN_ENDED set by training in the cycle in which a write of 1 clears
    // it stays set. A read presented like the write is served in the same
    // core cycle, so the bit is cleared exactly when that read already saw
    // it set.
    task automatic check_events_collision();
        localparam int FOLLOW_AT = 80;
        longint      offset [4];
        logic [31:0] status;
        logic [31:0] events;
        axi_result_t follow;
        bit          seen [48];
        bit          kept;
        int          boundary;
        int          collisions;
        boundary = -1;
        for (int j = 0; j < 48 && boundary < 0; j++) begin
            offset = '{0, longint'(j + 24), longint'(j + 24), longint'(j + 24)};
            train_from(offset, 2, FOLLOW_AT, status, follow);
            seen[j] = follow.read_data[1];
            if (j > 0 && seen[j - 1] && !seen[j])
                boundary = j;
        end
        if (boundary < 0) begin
            fail("EVENTS read never passed from set to clear as training moved later");
            return;
        end
        collisions = 0;
        for (int j = boundary - 2; j <= boundary + 2; j++) begin
            offset = '{0, longint'(j + 24), longint'(j + 24), longint'(j + 24)};
            train_from(offset, 2, FOLLOW_AT, status, follow);
            seen[j] = follow.read_data[1];
            train_from(offset, 1, FOLLOW_AT, status, follow);
            read_register(EVENTS_ADDRESS, events);
            kept = events[1];
            if (kept == seen[j])
                fail($sformatf("pattern from offset %0d: the read saw TRAIN_ENDED %0b and the write of 1 left it %0b",
                               j + 24, seen[j], kept));
            if (kept && (j == boundary))
                collisions++;
        end
        if (collisions != 1)
            fail("no training set TRAIN_ENDED in the cycle of its clearing write");
        write_register(CTRL_ADDRESS, 32'h0);
        write_register(EVENTS_ADDRESS, EVENT_TRAINED);
    endtask

    task automatic test_training();
        logic [31:0] value;
        logic [31:0] status;
        longint      start;
        longint      done;
        watchdog_cycles = 24000;

        // The lanes start in one phase, so that the buffer starts add no
        // cycle and skews of -7 to 7 reach every tap
        for (int k = 0; k < 4; k++) begin
            lane_base[k]   = 0.2 * period_ns;
            lane_offset[k] = 0.0;
            lane_rising[k] = 1'b1;
            lane_rate[k]   = random_real(0.002, 0.004) * period_ns;
        end
        load_case("latency");
        power_up();

        // Every tap of every lane: lane k late by s selects tap 7 - s
        void'(schedule_source(SOURCE_PRBS));
        for (int i = 0; i < 15; i++) begin
            set_skews(0, i - 7, ((i + 5) % 15) - 7, ((i + 10) % 15) - 7);
            wait_core(30);
            write_register(CTRL_ADDRESS, 32'h0);
            write_register(CTRL_ADDRESS, CTRL_TRAIN);
            poll_status(32'h1, 32'h1, 400, "TRAIN_DONE in the tap sweep", status);
            if (aligned_of(status) !== 3'b111)
                fail($sformatf("tap sweep %0d: ALIGNED %03b", i, aligned_of(status)));
            check_taps(3'b111);
        end
        write_register(CTRL_ADDRESS, 32'h0);
        write_register(EVENTS_ADDRESS, EVENT_TRAINED);

        // A lane aligns after exactly one tap matched in 8 consecutive cycles
        set_skews(0, 1, -1, 2);
        train_burst(7, 3'b000, "after 7 matching cycles");
        train_burst(8, 3'b111, "after 8 matching cycles");
        check_taps(3'b111);
        write_register(CTRL_ADDRESS, 32'h0);

        // Training that times out for lane 3, which sends no pattern. A
        // second write of CTRL.TRAIN must not restart the timeout.
        void'(schedule_source(SOURCE_PRBS_NOT_3));
        wait_core(40);
        read_register(TAPS_ADDRESS, value);
        write_register(CTRL_ADDRESS, CTRL_TRAIN);
        start = cycle;
        read_status(status);
        if (train_done_of(status) || failed_of(status) !== 3'b000)
            fail($sformatf("STATUS %08h right after CTRL.TRAIN was set", status));
        wait_core(400);
        write_register(CTRL_ADDRESS, CTRL_TRAIN);
        poll_status(32'h1, 32'h1, 1300, "TRAIN_DONE after the timeout", status);
        done = cycle;
        if (done - start < 1000 || done - start > 1100)
            fail($sformatf("training ended %0d cycles after CTRL.TRAIN was set, expected the 1,024-cycle timeout", done - start));
        if (aligned_of(status) !== 3'b011 || failed_of(status) !== 3'b100)
            fail($sformatf("after the timeout ALIGNED %03b FAILED %03b, expected 011 and 100", aligned_of(status), failed_of(status)));
        check_taps(3'b011);
        expect_register(TAPS_ADDRESS, value, 32'hF000, "for the failed lane, which keeps its tap");

        expect_register(EVENTS_ADDRESS, EVENT_TRAINED);
        write_register(EVENTS_ADDRESS, EVENT_TRAINED);

        // Clearing CTRL.TRAIN during training stops it, and the lanes
        // already aligned keep their taps
        read_register(TAPS_ADDRESS, value);
        write_register(CTRL_ADDRESS, 32'h0);
        write_register(CTRL_ADDRESS, CTRL_TRAIN);
        start = cycle;
        read_status(status);
        if (train_done_of(status) || failed_of(status) !== 3'b000)
            fail($sformatf("STATUS %08h right after CTRL.TRAIN was set again", status));
        poll_status(32'hE, 32'h6, 300, "lanes 1 and 2 aligned", status);
        write_register(CTRL_ADDRESS, 32'h0);
        wait_core(1100 - (cycle - start));
        read_status(status);
        if (train_done_of(status) || aligned_of(status) !== 3'b011 || failed_of(status) !== 3'b000)
            fail($sformatf("after training was stopped: TRAIN_DONE %0b ALIGNED %03b FAILED %03b, expected 0, 011, 000",
                           train_done_of(status), aligned_of(status), failed_of(status)));
        expect_register(TAPS_ADDRESS, value, 32'hFFFF_FFFF, "after training was stopped");
        expect_register(EVENTS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "after training was stopped");

        // Lanes held in phase, so that a pattern index stays in one core cycle
        for (int k = 0; k < 4; k++) begin
            lane_targeted[k] = 1'b1;
            lane_target[k]   = lane_offset[k];
        end
        set_skews(0, 0, 0, 0);
        check_training_timeout_boundary();
        check_events_collision();
    endtask

    // ------------------------------------------------------------------
    // delay
    // ------------------------------------------------------------------

    // One DELAY write with eq_valid high. Returns the cycles from the data
    // handshake to the fall of eq_valid.
    task automatic check_delay_write(input int delay, output longint lag);
        axi_result_t result;
        int          falls;
        int          rises;
        longint      fall;
        wait_valid(1'b1, 1200, "before a DELAY write");
        falls = valid_falls;
        rises = valid_rises;
        axi_sync();
        axi_transfer(write_request(DELAY_ADDRESS, delay), result);
        if (result.write_response !== OKAY)
            fail("DELAY write not OKAY");
        while (valid_falls == falls && cycle < result.data_cycle + 40)
            @(posedge clk_core);
        if (valid_falls == falls) begin
            fail($sformatf("eq_valid did not fall after DELAY was written with %0d", delay));
            lag = 0;
            return;
        end
        fall = valid_fall;
        lag  = fall - result.data_cycle;
        if (fall <= result.data_cycle || fall > result.response_seen + 2)
            fail($sformatf("eq_valid fell at %0d, outside the write from %0d to its response at %0d",
                           fall, result.data_cycle, result.response_seen));
        while (valid_rises == rises && cycle < fall + delay + 100)
            @(posedge clk_core);
        if (valid_rises == rises)
            fail($sformatf("eq_valid did not rise after DELAY was written with %0d", delay));
        else if (valid_rise - fall != delay + 24)
            fail($sformatf("eq_valid low for %0d cycles after DELAY was written with %0d, expected %0d",
                           valid_rise - fall, delay, delay + 24));
        else
            note($sformatf("DELAY %0d: eq_valid fell %0d cycles after the data handshake and %0d before bvalid, low for %0d cycles",
                           delay, lag, result.response_seen - fall, valid_rise - fall));
        expect_register(DELAY_ADDRESS, delay);
    endtask

    task automatic test_delay();
        axi_result_t result;
        longint      lag;
        longint      lag_long;
        int          rises;
        watchdog_cycles = 16000;
        randomize_lanes();
        set_skews(1, 0, -1, 0);
        load_case("delay_short");
        power_up();
        bring_case_up(1'b0);
        run_payload();

        // The same value again, then the longest delay
        check_delay_write(8, lag);
        check_delay_write(1024, lag_long);
        if (lag_long != lag)
            fail($sformatf("DELAY writes reached eq_valid after %0d and %0d cycles", lag, lag_long));

        // A write during the refill restarts it at the new delay
        rises = valid_rises;
        write_register(DELAY_ADDRESS, 1024);
        wait_valid(1'b0, 40, "after DELAY was written with 1,024");
        wait_core(300);
        axi_sync();
        axi_transfer(write_request(DELAY_ADDRESS, 8), result);
        while (valid_rises == rises && cycle < result.data_cycle + 200)
            @(posedge clk_core);
        if (valid_rises == rises)
            fail("eq_valid did not rise after DELAY was rewritten during the refill");
        else if (valid_rise != result.data_cycle + lag + 32)
            fail($sformatf("eq_valid rose %0d cycles after the rewrite reached the line, expected 32",
                           valid_rise - result.data_cycle - lag));

        load_case("delay_long");
        core_reset(16);
        bring_case_up(1'b0);
        run_payload();
    endtask

    // ------------------------------------------------------------------
    // resets
    // ------------------------------------------------------------------

    // Outcome of a transfer that met a core reset. One whose first
    // handshake comes before edge L + 4 had it by edge 1, answers OKAY
    // exactly when its response is seen by edge 1 (the interface saw the
    // acknowledge at a clk_axi edge before edge 0), and leaves every
    // register at its reset value.
    task automatic judge_core_reset_transfer(input axi_result_t result, input bit write,
                                             input logic [31:0] value, input logic [31:0] written,
                                             input logic [31:0] reset_value, input string text);
        longint started;
        longint answered;
        longint length;
        logic [1:0] response;
        started  = write ? result.address_cycle : result.read_cycle;
        if (write && result.data_cycle >= 0 && (started < 0 || result.data_cycle < started))
            started = result.data_cycle;
        answered = (write ? result.response_seen : result.read_data_seen) - core_reset_first_low;
        response = write ? result.write_response : result.read_response;
        length   = core_reset_last_length;
        started -= core_reset_first_low;
        if (started >= length + 4) begin
            if (response !== OKAY)
                fail($sformatf("%s: started at edge %0d, after the core reset, but answered %02b", text, started, response));
            if (value !== written)
                fail($sformatf("%s: started after the core reset, value %08h, expected %08h", text, value, written));
            if (result.start_cycle - core_reset_first_low < length && started > length + 5)
                fail($sformatf("%s: held through the core reset of %0d cycles, taken at edge %0d, expected L + 4 or L + 5",
                               text, length, started));
        end else begin
            if (started > 1)
                fail($sformatf("%s: taken at edge %0d of a core reset of %0d cycles", text, started, length));
            if (answered <= 1 && response !== OKAY)
                fail($sformatf("%s: answered %02b, seen at edge %0d of the core reset, expected OKAY", text, response, answered));
            if (answered > 1 && response !== SLVERR)
                fail($sformatf("%s: answered %02b, seen at edge %0d of the core reset, expected SLVERR", text, response, answered));
            if (write && value !== reset_value)
                fail($sformatf("%s: value %08h after the core reset, expected %08h", text, value, reset_value));
            if (!write && response === OKAY && value !== written)
                fail($sformatf("%s: read %08h, expected %08h", text, value, written));
        end
    endtask

    // The last transfer of the AXI master, presented in the first clk_axi
    // cycle after a reset, has the timing of any other
    function automatic void check_first_access(input string text);
        longint taken;
        taken = job_result.read_cycle >= 0 ? job_result.read_cycle : job_result.address_cycle;
        if (taken - job_result.start_cycle != 6)
            fail($sformatf("first access %s taken %0d core cycles after it was presented, expected 6",
                           text, taken - job_result.start_cycle));
    endfunction

    // Waits for the first clk_axi edge at or after edge L of a core reset
    task automatic wait_core_reset_end();
        wait_resets();
        @(posedge clk_core);
        axi_sync();
    endtask

    task automatic core_reset_during_transfer(input bit write, input int offset, input int data_at = 0, input int address_at = 0);
        axi_request_t request;
        axi_result_t result;
        logic [31:0] value;
        logic [31:0] written;
        string       text;
        written = write ? 32'h00A5_0000 | 32'(offset) : {ID_MAGIC, 8'(case_width)};
        text    = $sformatf("%s with rst_core_n from core cycle %0d, address at %0d and data at %0d",
                            write ? "write" : "read", offset, address_at, data_at);
        request = write ? write_request(SEED_ADDRESS, written) : read_request(ID_ADDRESS);
        request.data_at    = data_at;
        request.address_at = address_at;
        axi_sync();
        request_core_reset(offset);
        axi_transfer(request, result);
        wait_core_reset_end();

        // First access in the first clk_axi cycle after the reset
        if (write)
            read_register(SEED_ADDRESS, value);
        else begin
            expect_register(DELAY_ADDRESS, RESET_DELAY, 32'hFFFF_FFFF, "in the first cycle after rst_core_n");
            value = result.read_data;
        end
        check_first_access(text);
        judge_core_reset_transfer(result, write, value, written, 32'h0, text);
    endtask

    task automatic axi_reset_during_transfer(input bit write, input int offset, inout logic [31:0] current, input int address_at = 0);
        axi_request_t request;
        axi_result_t result;
        logic [31:0] value;
        logic [31:0] written;
        written = write ? 32'h00C0_0000 | 32'(offset) : {ID_MAGIC, 8'(case_width)};
        request = write ? write_request(SEED_ADDRESS, written) : read_request(ID_ADDRESS);
        request.address_at = address_at;
        axi_sync();
        request_axi_reset(offset);
        axi_transfer(request, result);
        wait_resets();

        // The next access is presented with the reset release
        read_register(SEED_ADDRESS, value);
        if (write) begin
            if (!result.aborted && value !== written)
                fail($sformatf("write answered before axi_aresetn at cycle %0d, SEED %08h, expected %08h", offset, value, written));
            if (value !== written && value !== current)
                fail($sformatf("write interrupted by axi_aresetn at cycle %0d left SEED %08h, neither old nor new", offset, value));
            current = value;
        end else begin
            if (value !== current)
                fail($sformatf("read interrupted by axi_aresetn changed SEED to %08h", value));
            if (!result.aborted && (result.read_response !== OKAY || result.read_data !== written))
                fail($sformatf("read answered before axi_aresetn at cycle %0d returned %08h (%02b)",
                               offset, result.read_data, result.read_response));
        end
    endtask

    // The core reset returns the register whatever the AXI reset left of the
    // write, and the first access after both is served normally
    task automatic both_resets_during_write(input int offset);
        axi_result_t result;
        logic [31:0] written;
        longint      answered;
        string       text;
        written = 32'h00B0_0000 | 32'(offset);
        text    = $sformatf("write with rst_core_n from core cycle %0d and axi_aresetn from clk_axi cycle %0d", offset, offset / 2);
        write_register(DELAY_ADDRESS, 32'(100 + offset));
        axi_sync();
        request_core_reset(offset);
        request_axi_reset(offset / 2);
        axi_transfer(write_request(SEED_ADDRESS, written), result);
        wait_resets();
        @(posedge clk_core);
        axi_sync();
        expect_register(SEED_ADDRESS, 32'h0, 32'hFFFF_FFFF, text);
        check_first_access(text);
        expect_register(DELAY_ADDRESS, RESET_DELAY, 32'hFFFF_FFFF, text);
        answered = result.response_seen - core_reset_first_low;
        if (!result.aborted && result.write_response !== (answered > 1 ? SLVERR : OKAY))
            fail($sformatf("%s: answered %02b, seen at edge %0d of the core reset", text, result.write_response, answered));
    endtask

    // A random state: lane phases, traffic, configuration and a transfer in
    // flight, then one or both resets at their minimum length.
    task automatic reset_from_random_state(input int iteration, input int kind);
        int          offset;
        int          core_offset;
        int          axi_offset;
        logic [31:0] control;
        logic [31:0] delay;
        logic [31:0] seed_value;
        logic [31:0] entry;
        int          entry_index;
        axi_result_t result;
        bit          sustained;
        string       text;

        for (int k = 0; k < 4; k++) begin
            lane_targeted[k] = 1'b1;
            lane_target[k]   = random_real(0.0, 0.5) * period_ns;
        end
        case (random_range(0, 2))
            0:       void'(schedule_source(SOURCE_TONE, random_real(-3.0e-4, 3.0e-4), random_real(40.0, 120.0), random_real(0.0, 30.0)));
            1:       void'(schedule_source(SOURCE_PRBS));
            default: void'(schedule_source(SOURCE_RANDOM));
        endcase
        control     = (random_next() & 32'h72) | 32'(random_range(0, 3) == 0);
        delay       = 32'(random_range(8, 120));
        seed_value  = random_next() & 32'h00FF_FFFF;
        entry_index = random_range(0, 7);
        entry       = random_next() & 32'hFFFF_3FFF;
        write_register(DELAY_ADDRESS, delay);
        write_register(SEED_ADDRESS, seed_value);
        write_register(TABLE_ADDRESS + 12'(4 * entry_index), entry);
        write_register(CTRL_ADDRESS, control);
        wait_core(random_range(20, 260));

        offset      = random_range(0, 20);
        core_offset = kind == 1 ? -1 : offset;
        axi_offset  = kind == 0 ? -1 : (kind == 2 ? random_range(0, 10) : offset);
        text        = $sformatf("random state %0d (%s, seed %0d)", iteration,
                                kind == 0 ? "rst_core_n" : (kind == 1 ? "axi_aresetn" : "both"), seed);
        note(text);
        if (kind != 1)
            void'(schedule_source(SOURCE_QUIET));
        sustained      = kind == 1 && eq_valid === 1'b1 && cycle - valid_changed > 2;
        valid_required = sustained;

        axi_sync();
        if (core_offset >= 0)
            request_core_reset(2 * core_offset + random_range(0, 1));
        if (axi_offset >= 0)
            request_axi_reset(axi_offset);
        axi_transfer(read_request(ID_ADDRESS), result);
        wait_resets();
        valid_required = 1'b0;

        // Access in the first cycle after the reset
        if (kind == 1) begin
            expect_register(DELAY_ADDRESS, delay, 32'hFFFF_FFFF, text);
            expect_register(SEED_ADDRESS, seed_value, 32'hFFFF_FFFF, text);
            expect_register(CTRL_ADDRESS, control, 32'hFFFF_FFFF, text);
            expect_register(TABLE_ADDRESS + 12'(4 * entry_index), entry, 32'hFFFF_FFFF, text);
            write_register(TABLE_ADDRESS + 12'(4 * entry_index), default_table(entry_index));
            write_register(CTRL_ADDRESS, 32'h0);
        end else begin
            expect_register(DELAY_ADDRESS, RESET_DELAY, 32'hFFFF_FFFF, text);
            if (!result.aborted)
                judge_core_reset_transfer(result, 1'b0, result.read_data, {ID_MAGIC, 8'(case_width)}, 32'h0, text);
            wait_core(100);
            check_core_reset_state(1'b1);
            check_valid_after_reset();
        end
        for (int k = 0; k < 4; k++)
            lane_targeted[k] = 1'b0;
    endtask

    task automatic test_resets();
        int          first;
        axi_result_t result;
        logic [31:0] value;
        logic [31:0] current;
        logic [31:0] entry;
        watchdog_cycles = 24000;
        randomize_lanes();
        set_skews(random_range(-2, 2), random_range(-2, 2), random_range(-2, 2), random_range(-2, 2));
        load_case("latency");
        power_up();

        // rst_core_n alone in mid-traffic, with a read in flight
        write_register(DELAY_ADDRESS, 64);
        void'(schedule_source(SOURCE_TONE, 1.0e-4, 90.0, 5.0));
        wait_valid(1'b1, 300, "before the core reset");
        wait_core(50);
        axi_sync();
        void'(schedule_source(SOURCE_QUIET));
        request_core_reset(5);
        axi_transfer(read_request(STATUS_ADDRESS), result);
        wait_resets();
        expect_register(DELAY_ADDRESS, RESET_DELAY, 32'hFFFF_FFFF, "in the first cycle after rst_core_n");
        judge_core_reset_transfer(result, 1'b0, result.read_data, result.read_data, 32'h0, "STATUS read in flight");
        wait_core(100);
        check_core_reset_state(1'b1);
        check_valid_after_reset();

        // axi_aresetn alone in mid-traffic, while the core keeps its
        // configuration and eq_valid stays high
        write_register(DELAY_ADDRESS, 64);
        write_register(CTRL_ADDRESS, CTRL_BW_FIXED | 32'h30);
        write_register(SEED_ADDRESS, 32'h0000_0123);
        entry = 32'h0400_1A5B;
        write_register(TABLE_ADDRESS + 24, entry);
        void'(schedule_source(SOURCE_TONE, 1.0e-4, 90.0, 5.0));
        wait_valid(1'b1, 300, "before the AXI reset");
        valid_required = 1'b1;
        axi_sync();
        request_axi_reset(3);
        axi_transfer(write_request(TABLE_ADDRESS + 20, 32'h0800_1111), result);
        wait_resets();
        expect_register(DELAY_ADDRESS, 64, 32'hFFFF_FFFF, "in the first cycle after axi_aresetn");
        valid_required = 1'b0;
        expect_register(CTRL_ADDRESS, CTRL_BW_FIXED | 32'h30);
        expect_register(SEED_ADDRESS, 32'h0000_0123);
        expect_register(TABLE_ADDRESS + 24, entry);
        read_register(TABLE_ADDRESS + 20, value);
        if (value !== 32'h0800_1111 && value !== default_table(5))
            fail($sformatf("BW_TABLE[5] %08h after an interrupted write", value));
        read_register(STATUS_ADDRESS, value);
        if (setting_of(value) !== 3'd3)
            fail($sformatf("STATUS.BW_SETTING %0d after axi_aresetn, expected 3", setting_of(value)));
        write_register(TABLE_ADDRESS + 20, default_table(5));
        write_register(TABLE_ADDRESS + 24, default_table(6));
        write_register(CTRL_ADDRESS, 32'h0);

        // rst_core_n in each core cycle of a write and of a read, and of a
        // write whose data follows its address
        for (int offset = 0; offset < 26; offset++)
            core_reset_during_transfer(1'b1, offset);
        for (int offset = 0; offset < 30; offset++)
            core_reset_during_transfer(1'b1, offset, 6);
        for (int offset = 0; offset < 26; offset++)
            core_reset_during_transfer(1'b0, offset);
        for (int offset = 0; offset < 30; offset++)
            core_reset_during_transfer(1'b1, offset, 0, 6);

        // Both resets at their minimum length in each core cycle of a write
        for (int offset = 0; offset < 26; offset++)
            both_resets_during_write(offset);

        // axi_aresetn in each AXI cycle of a write and of a read, with the
        // stream running
        write_register(DELAY_ADDRESS, 8);
        void'(schedule_source(SOURCE_TONE, 1.0e-4, 90.0, 5.0));
        wait_valid(1'b1, 200, "before the AXI resets");
        valid_required = 1'b1;
        read_register(SEED_ADDRESS, current);
        for (int offset = 0; offset < 13; offset++)
            axi_reset_during_transfer(1'b1, offset, current);
        for (int offset = 0; offset < 13; offset++)
            axi_reset_during_transfer(1'b0, offset, current);
        for (int offset = 0; offset < 13; offset++)
            axi_reset_during_transfer(1'b1, offset, current, 3);
        valid_required = 1'b0;
        void'(schedule_source(SOURCE_QUIET));
        core_reset(16);
        wait_core(100);

        // Minimum-length resets from random states, each kind twice
        first = random_range(0, 2);
        for (int i = 0; i < 6; i++)
            reset_from_random_state(i, (first + i) % 3);

        // Both resets together, then a bit-exact case
        void'(schedule_source(SOURCE_QUIET));
        axi_sync();
        request_core_reset(0);
        request_axi_reset(0);
        wait_resets();
        bring_case_up(1'b0);
        run_payload();
    endtask

    // ------------------------------------------------------------------
    // stopped_clock
    // ------------------------------------------------------------------

    // An X-lane error drops eq_valid and holds the loop, whose integral
    // then keeps its value
    task automatic check_x_lane_error(input string text, input logic [3:0] overflow, input logic [3:0] underflow);
        logic [31:0] status;
        logic [31:0] first;
        wait_valid(1'b0, 200, text);
        wait_core(100);
        read_status(status);
        if (overflow_of(status) !== overflow || underflow_of(status) !== underflow)
            fail($sformatf("%s: OVERFLOW %04b UNDERFLOW %04b, expected %04b and %04b", text,
                           overflow_of(status), underflow_of(status), overflow, underflow));
        if (!loop_hold_of(status))
            fail($sformatf("%s: STATUS.LOOP_HOLD clear", text));
        read_register(INTEGRAL_ADDRESS, first);
        wait_core(200);
        expect_register(INTEGRAL_ADDRESS, first, 32'hFFFF_FFFF, {"while the loop is held after ", text});
        if (eq_valid === 1'b1)
            fail($sformatf("%s: eq_valid high", text));
    endtask

    task automatic test_stopped_clock();
        axi_result_t result;
        logic [31:0] status;
        longint      stop;
        int          rises;
        int          pointer;
        watchdog_cycles = 12000;
        randomize_lanes();
        set_skews(0, 1, -1, 0);
        load_case("latency");
        power_up();
        bring_case_up(1'b0);
        check_state = CHECK_IDLE;
        void'(schedule_source(SOURCE_TONE, 1.0e-4, 90.0, 5.0));
        wait_core(200);

        // Stop lane_clk2 at a random write pointer
        pointer = random_range(0, 7);
        while (lane_count[2] % 8 != pointer)
            @(posedge clk_core);
        lane_stopped[2] = 1'b1;
        stop = cycle;
        note($sformatf("lane_clk2 stopped after lane cycle %0d", lane_count[2]));

        // The divided lane clock last changed at most 8 cycles before the
        // stop, so CLK_PRESENT[2] clears 58 to 68 cycles after it
        while (cycle < stop + 90) begin
            axi_sync();
            axi_transfer(read_request(STATUS_ADDRESS), result);
            if (result.read_data_seen <= stop + 56 && present_of(result.read_data) !== 4'b1111)
                fail($sformatf("CLK_PRESENT %04b %0d cycles after lane_clk2 stopped, before the 64-cycle window ended",
                               present_of(result.read_data), result.read_data_seen - stop));
            if (result.read_cycle >= stop + 72 && present_of(result.read_data) !== 4'b1011)
                fail($sformatf("CLK_PRESENT %04b %0d cycles after lane_clk2 stopped",
                               present_of(result.read_data), result.read_cycle - stop));
        end
        if (valid_falls == 0 || valid_fall < stop || valid_fall > stop + 16)
            fail($sformatf("eq_valid did not fall within 16 cycles after lane_clk2 stopped"));
        else
            note($sformatf("eq_valid fell %0d cycles after lane_clk2 stopped", valid_fall - stop));
        rises = valid_rises;
        wait_core(150);
        read_status(status);
        if (underflow_of(status) !== 4'b0100 || overflow_of(status) !== 4'b0000)
            fail($sformatf("lane_clk2 stopped: UNDERFLOW %04b OVERFLOW %04b, expected 0100 and 0000",
                           underflow_of(status), overflow_of(status)));
        if (present_of(status) !== 4'b1011)
            fail($sformatf("lane_clk2 stopped: CLK_PRESENT %04b, expected 1011", present_of(status)));
        if (loop_hold_of(status))
            fail("lane_clk2 stopped: the loop is held, though lane 2 is not an X lane");

        // A core reset while the clock is stopped, after which lane 2 never starts
        void'(schedule_source(SOURCE_QUIET));
        core_reset(16);
        wait_core(400);
        read_status(status);
        if (started_of(status) !== 4'b1011 || underflow_of(status) !== 4'b0000 || overflow_of(status) !== 4'b0000)
            fail($sformatf("reset with lane_clk2 stopped: STARTED %04b UNDERFLOW %04b OVERFLOW %04b, expected 1011, 0000, 0000",
                           started_of(status), underflow_of(status), overflow_of(status)));
        if (present_of(status) !== 4'b1011)
            fail($sformatf("reset with lane_clk2 stopped: CLK_PRESENT %04b, expected 1011", present_of(status)));

        // The clock returns, but the lane missed the reset and stays idle
        lane_stopped[2] = 1'b0;
        wait_core(400);
        read_status(status);
        if (started_of(status) !== 4'b1011)
            fail($sformatf("lane_clk2 restarted without a reset: STARTED %04b, expected 1011", started_of(status)));
        if (present_of(status) !== 4'b1111)
            fail($sformatf("lane_clk2 restarted: CLK_PRESENT %04b, expected 1111", present_of(status)));
        if (valid_rises != rises)
            fail("eq_valid rose while lane 2 had not started");

        // A reset with every clock running recovers everything
        core_reset(16);
        wait_core(100);
        check_core_reset_state(1'b1);
        check_valid_after_reset();
        bring_case_up(1'b0);
        run_payload();

        // Underflow on lane 0, whose clock stops
        write_register(DELAY_ADDRESS, 8);
        void'(schedule_source(SOURCE_TONE, 1.0e-4, 90.0, 5.0));
        wait_valid(1'b1, 200, "before lane_clk0 stopped");
        wait_core(300);
        lane_stopped[0] = 1'b1;
        check_x_lane_error("lane_clk0 stopped", 4'b0000, 4'b0001);
        lane_stopped[0] = 1'b0;
        core_reset(16);
        write_register(DELAY_ADDRESS, 8);
        wait_valid(1'b1, 200, "after lane_clk0 restarted and a reset");
        expect_register(STATUS_ADDRESS, 32'h000F_F000, 32'h0FFF_F000, "after lane_clk0 restarted and a reset");

        // Overflow on lane 1, whose clock runs 5% fast
        wait_core(300);
        lane_targeted[1] = 1'b1;
        lane_target[1]   = lane_offset[1] - 20.0 * period_ns;
        lane_rate[1]     = 0.05 * period_ns;
        check_x_lane_error("lane_clk1 running fast", 4'b0010, 4'b0000);
        lane_target[1] = lane_offset[1];
        core_reset(16);
        wait_core(100);
        expect_register(STATUS_ADDRESS, 32'h000F_F000, 32'h0FFF_F000, "after lane_clk1 slowed and a reset");
    endtask

    // ------------------------------------------------------------------
    // residual
    // ------------------------------------------------------------------

    // Angle of the summed X samples of an output word, in 2^-12 turn
    function automatic real output_angle(logic [127:0] word);
        real in_phase;
        real quadrature;
        in_phase   = 0.0;
        quadrature = 0.0;
        for (int s = 0; s < 4; s++) begin
            in_phase   += real'($signed(word[8 * s +: 8]));
            quadrature += real'($signed(word[32 + 8 * s +: 8]));
        end
        return $atan2(quadrature, in_phase) / (2.0 * PI) * 4096.0;
    endfunction

    function automatic real wrap_turn(real value);
        while (value >= 2048.0)
            value -= 4096.0;
        while (value < -2048.0)
            value += 4096.0;
        return value;
    endfunction

    // The equalizer sees r0 plus the rotation left on eq_data, measured
    // against the X angle of the 256 words before the residual starts. The
    // residual input filters the step of r0, so over the case the residual
    // left falls towards r0 / 9 and follows the model's own equalizer.
    task automatic check_residual_split(input real r0, input int residual_start);
        logic [31:0] entry;
        real         sine;
        real         cosine;
        real         reference;
        real         angle;
        real         sum;
        real         left;
        real         model_left;
        real         predicted;
        int          first;
        int          last;
        sine   = 0.0;
        cosine = 0.0;
        for (int i = residual_start - 256; i < residual_start; i++) begin
            angle   = output_angle(case_seen[i + 1]) * 2.0 * PI / 4096.0;
            sine   += $sin(angle);
            cosine += $cos(angle);
        end
        reference = $atan2(sine, cosine) / (2.0 * PI) * 4096.0;
        last  = case_words - case_delay - 20;
        first = last - 2000;
        sum   = 0.0;
        for (int i = first; i < last; i++)
            sum += r0 + wrap_turn(output_angle(case_seen[i + 1]) - reference);
        left = sum / real'(last - first);
        sum  = 0.0;
        for (int i = first; i < last; i++)
            sum += real'($signed(case_residual[i][11:0]));
        model_left = sum / real'(last - first);
        entry      = default_table(case_setting);
        predicted  = r0 / (1.0 + 2.0 ** real'(int'(entry[8:4]) - int'(entry[13:9])));
        $display("FIGURE residual_left %0.2f", left);
        note($sformatf("residual left at the equalizer %0.2f of %0.0f, model %0.2f, settling towards %0.2f",
                       left, r0, model_left, predicted));
        if (left < model_left - 1.0 || left > model_left + 1.0)
            fail($sformatf("residual left at the equalizer %0.2f, expected the model's %0.2f within 1", left, model_left));
        if (left < predicted || left > r0)
            fail($sformatf("residual left at the equalizer %0.2f, expected between %0.2f and %0.0f", left, predicted, r0));
    endtask

    task automatic test_residual();
        logic [31:0] value;
        int          start;
        watchdog_cycles = 9000;
        randomize_lanes();
        set_skews(0, 0, 1, -1);
        load_case("residual");
        power_up();
        bring_case_up(1'b0);
        run_payload();
        start = 0;
        while (start < case_words && !case_residual[start][12])
            start++;
        if (start < 256 || start >= case_words - 2500)
            fail($sformatf("case residual: residual starts at payload word %0d", start));
        else
            check_residual_split(455.0, start);
        read_register(INTEGRAL_ADDRESS, value);
        note($sformatf("INTEGRAL %08h after the residual case", value));
    endtask

    // ------------------------------------------------------------------
    // residual_step
    // ------------------------------------------------------------------

    // Equalizer of the residual steps. In each cycle with eq_valid high it
    // measures the rotation of eq_data against its reference, and a jump of
    // the rotation by more than half a turn counts as a cycle slip. It
    // returns r0 plus that rotation, limited to 12 bits, 64 cycles later,
    // the latency that the interface allows, and returns no valid residual
    // for a cycle in which eq_valid was low or the X lanes of eq_data were
    // all zero, since it then sees no tone. residual_value is set with a
    // non-blocking assignment, since the residual driver reads it at the
    // same edge.
    localparam int EQUALIZER_LATENCY = 64;

    bit          equalizer_on;
    bit          equalizer_answers;
    longint      equalizer_step;
    bit          equalizer_tracking;
    int          equalizer_r0;
    real         equalizer_reference;
    real         equalizer_rotation;
    real         equalizer_peak;
    real         equalizer_sum;
    longint      equalizer_count;
    int          equalizer_slips;
    int          equalizer_gap;
    int          equalizer_longest;
    int          equalizer_index;
    logic [12:0] equalizer_line [EQUALIZER_LATENCY];

    function automatic int equalizer_residual(real rotation);
        real value;
        value = real'(equalizer_r0) + rotation;
        if (value > 2047.0)
            return 2047;
        if (value < -2048.0)
            return -2048;
        return $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    endfunction

    // A tone away from DC turns by equalizer_step (2^-24 turn) in every
    // cycle, which the equalizer takes off before it measures the rotation
    function automatic real tone_turned();
        return real'((equalizer_step * cycle) % 64'sh100_0000) / 4096.0;
    endfunction

    always @(posedge clk_core) begin
        real         rotation;
        int          residual;
        logic [12:0] answer;
        if (equalizer_on) begin
            answer = '0;
            if (eq_valid === 1'b1 && eq_data[63:0] != '0) begin
                rotation = wrap_turn(output_angle(eq_data) - tone_turned() - equalizer_reference);
                if (equalizer_tracking && (rotation - equalizer_rotation > 2048.0 || equalizer_rotation - rotation > 2048.0))
                    equalizer_slips++;
                if (rotation > equalizer_peak)
                    equalizer_peak = rotation;
                if (-rotation > equalizer_peak)
                    equalizer_peak = -rotation;
                equalizer_rotation = rotation;
                equalizer_tracking = 1'b1;
                residual           = equalizer_residual(rotation);
                answer             = {equalizer_answers, 12'(residual)};
                equalizer_sum     += real'(residual);
                equalizer_count++;
            end else
                equalizer_tracking = 1'b0;

            // delivered answers
            residual_value <= equalizer_line[equalizer_index];
            if (equalizer_line[equalizer_index][12])
                equalizer_gap = 0;
            else begin
                equalizer_gap++;
                if (equalizer_gap > equalizer_longest)
                    equalizer_longest = equalizer_gap;
            end
            equalizer_line[equalizer_index] = answer;
            equalizer_index = (equalizer_index + 1) % EQUALIZER_LATENCY;
        end
    end

    // Reference angle of the equalizer, the mean X angle of 256 words
    task automatic start_equalizer();
        real sine;
        real cosine;
        real angle;
        sine   = 0.0;
        cosine = 0.0;
        for (int i = 0; i < 256; i++) begin
            @(posedge clk_core);
            angle   = (output_angle(eq_data) - tone_turned()) * 2.0 * PI / 4096.0;
            sine   += $sin(angle);
            cosine += $cos(angle);
        end
        foreach (equalizer_line[i])
            equalizer_line[i] = '0;
        equalizer_index     = 0;
        equalizer_gap       = 0;
        equalizer_longest   = 0;
        equalizer_reference = $atan2(sine, cosine) / (2.0 * PI) * 4096.0;
        equalizer_rotation  = 0.0;
        equalizer_tracking  = 1'b0;
        equalizer_slips     = 0;
        equalizer_r0        = 0;
        equalizer_on        = 1'b1;
        residual_manual     = 1'b1;
    endtask

    // After a step of r0 that began `cycles` ago, no cycle may have slipped,
    // the rotation may not have passed `peak`, and the share of r0 that the
    // loop holds (r0 less the residual left over the last `window` cycles)
    // must lie from `low` to `high`
    task automatic check_step(input int r0, input int slips, input longint cycles, input longint window,
                              input real low, input real high, input real peak, input string text);
        real left;
        real share;
        wait_core(cycles - window);
        equalizer_sum   = 0.0;
        equalizer_count = 0;
        wait_core(window);
        left  = equalizer_count > 0 ? equalizer_sum / real'(equalizer_count) : 0.0;
        share = r0 < 0 ? left - real'(r0) : real'(r0) - left;
        note($sformatf("%s: residual left %0.2f, loop share %0.2f, peak rotation %0.0f, %0d cycle slips",
                       text, left, share, equalizer_peak, equalizer_slips - slips));
        if (equalizer_slips != slips)
            fail($sformatf("%s: %0d cycle slips", text, equalizer_slips - slips));
        if (equalizer_peak > peak)
            fail($sformatf("%s: peak rotation %0.0f, beyond %0.0f", text, equalizer_peak, peak));
        if (equalizer_count < window / 2 || share < low || share > high)
            fail($sformatf("%s: loop share %0.2f over %0d words, expected %0.1f to %0.1f",
                           text, share, equalizer_count, low, high));
    endtask

    // Full-range residual steps at d = 1,024. The limit of the applied
    // residual, 192 LSB, lets the loop hold at most 8 x 192 = 1,536 of r0
    // by default, plus one step of the integral input's error term (1 LSB
    // at setting 0, 256 at setting 7), and the rotation may pass that by
    // 150 for noise. At setting 0 the filter moves 2^-14 of its distance
    // per cycle and the loop holds about 1,070 of a full-scale r0 after
    // 24,000 cycles. At setting 7 it moves 2^-18 and holds about 830 after
    // 300,000. The lower bounds leave a quarter of that for the bench's
    // own noise, and the equalizer returns no residual while eq_valid is
    // low, as after the write of DELAY.
    task automatic test_residual_step();
        logic [31:0] control;
        logic [31:0] status;
        logic [31:0] entry;
        real         peak;
        int          slips;
        int          shift_settings [3] = '{3, 5, 6};
        int          shift_values [3]   = '{15, 16, 17};
        watchdog_cycles = 920000;
        randomize_lanes();
        set_skews(0, 1, -1, 0);
        load_case("latency");
        power_up();

        control = CTRL_BW_FIXED;
        train_lanes(control);
        void'(schedule_source(SOURCE_TONE, 0.0, 100.0, 4.0));
        wait_core(48);
        write_register(CTRL_ADDRESS, control);
        wait_valid(1'b1, RESET_DELAY + 200, "after training");
        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear", status);
        write_register(DELAY_ADDRESS, 32'd1024);
        wait_core(20);
        wait_valid(1'b1, 1024 + 200, "after DELAY 1024");
        valid_required = 1'b1;
        wait_core(400);
        start_equalizer();
        check_step(0, 0, 1500, 1024, -10.0, 10.0, 150.0, "setting 0 without a residual");

        // 0 to 2047 while the loop is held, which the residual input ignores
        slips          = equalizer_slips;
        equalizer_peak = 0.0;
        valid_required = 1'b0;
        write_register(CTRL_ADDRESS, control | CTRL_TRAIN);
        poll_status(32'h80, 32'h80, 100, "LOOP_HOLD set by CTRL.TRAIN", status);
        equalizer_r0 = 2047;
        poll_status(32'h1, 32'h1, 1300, "TRAIN_DONE", status);
        write_register(CTRL_ADDRESS, control);
        wait_valid(1'b1, 1024 + 200, "after the hold");
        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear after the hold", status);
        valid_required = 1'b1;
        check_step(2047, slips, 24000, 4096, 800.0, 1547.0, 1687.0, "setting 0, step from 0 to 2047 during hold");

        // 300 more, past the balance that the limit allows
        slips        = equalizer_slips;
        equalizer_r0 = 2347;
        check_step(2347, slips, 24000, 4096, 1100.0, 1547.0, 1687.0, "setting 0, r0 from 2047 to 2347");

        // 2347 to -2048
        slips          = equalizer_slips;
        equalizer_peak = 0.0;
        equalizer_r0   = -2048;
        check_step(-2048, slips, 36000, 4096, 900.0, 1547.0, 1687.0, "setting 0, step from 2347 to -2048");

        // No valid residual while the line refills at d = 1,024
        slips             = equalizer_slips;
        equalizer_longest = 0;
        valid_required    = 1'b0;
        write_register(DELAY_ADDRESS, 32'd1024);
        wait_core(20);
        wait_valid(1'b1, 1024 + 200, "after DELAY rewritten");
        valid_required = 1'b1;
        check_step(-2048, slips, 12000, 4096, 900.0, 1547.0, 1687.0, "setting 0, residual gap at -2048");
        note($sformatf("longest run of cycles without a valid residual %0d", equalizer_longest));
        if (equalizer_longest < 1000)
            fail($sformatf("the residual gap lasted %0d cycles, expected at least 1,000", equalizer_longest));

        // Back to 0
        slips          = equalizer_slips;
        equalizer_peak = 0.0;
        equalizer_r0   = 0;
        check_step(0, slips, 24000, 4096, -10.0, 10.0, 1687.0, "setting 0, step from -2048 to 0");

        // One step for each filter shift between those of settings 0 and 7.
        // After 2^g cycles the model holds 905 to 939 of r0, against 1,250
        // and more with a shift one smaller and 610 and less with one
        // larger. Each setting is entered from setting 0 without a residual,
        // and left for setting 0 after 2^(g - 1) cycles without one, since
        // a narrower setting taken with a standing error slips.
        foreach (shift_settings[i]) begin
            entry   = default_table(shift_settings[i]);
            peak    = 1536.0 + (int'(entry[8:4]) > 18 ? 2.0 ** real'(int'(entry[8:4]) - 18) : 1.0) + 150.0;
            control = CTRL_BW_FIXED | (32'(shift_settings[i]) << 4);
            write_register(CTRL_ADDRESS, control);
            expect_register(STATUS_ADDRESS, 32'(shift_settings[i]) << 9, 32'h7 << 9, "with BW_SELECT fixed");
            wait_core(2000);
            slips          = equalizer_slips;
            equalizer_peak = 0.0;
            equalizer_r0   = 2047;
            check_step(2047, slips, longint'(1) << shift_values[i], 4096, 750.0, 1100.0, peak,
                       $sformatf("setting %0d, step from 0 to 2047", shift_settings[i]));
            equalizer_r0 = 0;
            wait_core(longint'(1) << (shift_values[i] - 1));
            control = CTRL_BW_FIXED;
            write_register(CTRL_ADDRESS, control);
            slips          = equalizer_slips;
            equalizer_peak = 0.0;
            check_step(0, slips, 24000, 4096, -10.0, 10.0, 1687.0,
                       $sformatf("setting 0 after setting %0d", shift_settings[i]));
        end

        // 0 to 2047 at setting 7
        control = CTRL_BW_FIXED | (32'd7 << 4);
        write_register(CTRL_ADDRESS, control);
        expect_register(STATUS_ADDRESS, 32'h7 << 9, 32'h7 << 9, "with BW_SELECT 7 fixed");
        wait_core(2000);
        slips          = equalizer_slips;
        equalizer_peak = 0.0;
        equalizer_r0   = 2047;
        check_step(2047, slips, 300000, 32768, 600.0, 1802.0, 1942.0, "setting 7, step from 0 to 2047");
        valid_required = 1'b0;

        $display("FIGURE residual_step_slips %0d", equalizer_slips);
        equalizer_on    = 1'b0;
        residual_manual = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // bandwidth
    // ------------------------------------------------------------------

    function automatic int candidate_for(int variance);
        int limited;
        limited = variance > 65535 ? 65535 : variance;
        for (int k = 0; k < 8; k++)
            if (int'(default_table(k) >> 16) >= limited)
                return k;
        return 7;
    endfunction

    task automatic test_bandwidth();
        localparam int WINDOWS = 8;
        real         sigma [WINDOWS + 1];
        logic [31:0] value;
        logic [31:0] previous;
        logic [31:0] status;
        logic [31:0] events;
        longint      boundary;
        longint      last_seen;
        longint      window_end;
        longint      from;
        axi_result_t result;
        int          setting;
        int          candidate;
        int          previous_candidate;
        int          since;
        int          expected;
        int          changes;
        int          blocked;

        watchdog_cycles = 14000;
        randomize_lanes();
        set_skews(0, 1, 0, -1);
        load_case("latency");
        power_up();
        write_register(DELAY_ADDRESS, 64);

        // CTRL.BW_FIXED selects BW_SELECT, and clearing it returns to the
        // automatic setting
        write_register(CTRL_ADDRESS, CTRL_BW_FIXED | 32'h60);
        expect_register(STATUS_ADDRESS, 32'h6 << 9, 32'h7 << 9, "with BW_SELECT 6 fixed");
        write_register(CTRL_ADDRESS, 32'h0);
        expect_register(STATUS_ADDRESS, 32'h0, 32'h7 << 9, "with BW_FIXED cleared");

        train_lanes(32'h0);
        void'(schedule_source(SOURCE_QUIET));
        wait_core(48);
        write_register(CTRL_ADDRESS, 32'h0);
        void'(schedule_source(SOURCE_TONE, 0.0, 100.0, 4.0));
        wait_valid(1'b1, 300, "after training");
        valid_required = 1'b1;

        // Find the end of a variance window
        axi_sync();
        axi_transfer(read_request(VARIANCE_ADDRESS), result);
        previous  = result.read_data;
        last_seen = result.read_data_seen;
        boundary  = -1;
        while (boundary < 0 && cycle < last_seen + 2300) begin
            axi_transfer(read_request(VARIANCE_ADDRESS), result);
            if (result.read_data !== previous)
                boundary = (last_seen + result.read_data_seen) / 2;
            last_seen = result.read_data_seen;
        end
        if (boundary < 0) begin
            fail("VARIANCE never changed: no variance window ended");
            return;
        end
        check_read_value(VARIANCE_ADDRESS, result.read_data);
        read_status(status);
        read_register(EVENTS_ADDRESS, events);
        setting            = int'(setting_of(status));
        previous_candidate = int'(result.read_data[26:24]);
        note($sformatf("variance window ended near core cycle %0d, setting %0d, candidate %0d", boundary, setting, previous_candidate));
        if (setting != 0 || events[0])
            fail($sformatf("automatic setting %0d and BW_CHANGED %0b before the noise steps", setting, events[0]));

        // Phase noise for each window: low, then high for two windows, then
        // medium for four, which the four-window hold must delay
        sigma = '{4.0, 4.0, 4.0, 38.0, 38.0, 19.0, 19.0, 19.0, 19.0};
        for (int n = 1; n <= WINDOWS; n++) begin
            from = lane_index_now() + (boundary + 1024 * longint'(n - 1) - cycle) - 24;
            void'(schedule_at(from, SOURCE_TONE, 0.0, 100.0, sigma[n]));
        end

        since   = 4;
        changes = 0;
        blocked = 0;
        for (int n = 1; n <= WINDOWS; n++) begin
            window_end = boundary + 1024 * longint'(n);
            while (cycle < window_end + 300)
                @(posedge clk_core);
            read_register(VARIANCE_ADDRESS, value);
            read_status(status);
            read_register(EVENTS_ADDRESS, events);
            candidate = int'(value[26:24]);
            since++;
            expected = setting;
            if (candidate != setting && candidate == previous_candidate) begin
                if (since >= 4)
                    expected = candidate;
                else
                    blocked++;
            end
            note($sformatf("window %0d: variance %0d, candidate %0d, setting %0d (expected %0d), BW_CHANGED %0b",
                           n, value[21:0], candidate, setting_of(status), expected, events[0]));
            if (candidate != candidate_for(int'(value[21:0])))
                fail($sformatf("window %0d: candidate %0d for variance %0d, expected %0d",
                               n, candidate, value[21:0], candidate_for(int'(value[21:0]))));
            if (int'(setting_of(status)) != expected)
                fail($sformatf("window %0d: automatic setting %0d, expected %0d", n, setting_of(status), expected));
            if (events[0] != (expected != setting))
                fail($sformatf("window %0d: EVENTS.BW_CHANGED %0b with the setting going from %0d to %0d",
                               n, events[0], setting, expected));
            if (events[0])
                write_register(EVENTS_ADDRESS, EVENT_BW_CHANGED);
            if (expected != setting) begin
                changes++;
                since = 0;
            end
            setting            = int'(setting_of(status));
            previous_candidate = candidate;
        end
        valid_required = 1'b0;
        if (changes < 2 || blocked < 1)
            fail($sformatf("the noise steps gave %0d setting changes and %0d held candidates, expected 2 and at least 1",
                           changes, blocked));
    endtask

    // ------------------------------------------------------------------
    // restart
    // ------------------------------------------------------------------

    // Core resets at their minimum length in random traffic, at random lane
    // phases, each followed by an access in its first clk_axi cycle and a
    // restart of every lane
    task automatic test_restart();
        logic [31:0] status;
        string       text;
        watchdog_cycles = 6000;
        randomize_lanes();
        set_skews(random_range(-3, 3), random_range(-3, 3), random_range(-3, 3), random_range(-3, 3));
        load_case("latency");
        void'(schedule_at(-100, SOURCE_RANDOM));
        power_up();
        for (int i = 0; i < 5; i++) begin
            text = $sformatf("core reset %0d in random traffic", i);
            write_register(DELAY_ADDRESS, 32'(random_range(8, 40)));
            write_register(SEED_ADDRESS, random_next() & 32'h00FF_FFFF);
            wait_core(random_range(60, 200));
            request_core_reset(random_range(0, 3));
            wait_core_reset_end();
            expect_register(DELAY_ADDRESS, RESET_DELAY, 32'hFFFF_FFFF, text);
            check_first_access(text);
            expect_register(SEED_ADDRESS, 32'h0, 32'hFFFF_FFFF, text);
            poll_status(32'h000F_0000, 32'h000F_0000, 100, "every buffer started", status);
            if (overflow_of(status) !== 4'h0 || underflow_of(status) !== 4'h0 || status[6:0] !== 7'h0)
                fail($sformatf("%s: STATUS %08h", text, status));
            check_valid_after_reset();
        end
    endtask


    // ------------------------------------------------------------------
    // axi_turns
    // ------------------------------------------------------------------

    // Service order of the last streams. The transfers follow each other
    // three clk_axi cycles apart, the first two cycles after it was
    // presented. A request that waits while the interface serves the other
    // kind is taken after at most one transfer of that kind, and a read of
    // NCO_SEED returns the value of the last write served before it.
    function automatic void check_streams(input logic [31:0] seed_value, input bit read_first, input string text);
        int          read_index;
        int          write_index;
        int          previous;
        int          taken;
        int          shown;
        int          waited;
        bit          read_next;
        string       kind;
        logic [31:0] expected;
        read_index  = 0;
        write_index = 0;
        previous    = -1;
        expected    = seed_value;
        while (read_index < stream_reads || write_index < stream_writes) begin
            read_next = write_index >= stream_writes
                        || (read_index < stream_reads && stream_read_taken[read_index] < stream_write_taken[write_index]);
            taken = read_next ? stream_read_taken[read_index] : stream_write_taken[write_index];
            shown = read_next ? stream_read_shown[read_index] : stream_write_shown[write_index];
            kind  = read_next ? "read" : "write";
            if (previous < 0) begin
                if (read_next != read_first)
                    fail($sformatf("%s: the %s was served first, expected the other", text, kind));
                if (taken - shown != 2)
                    fail($sformatf("%s: first ready %0d clk_axi cycles after the request, expected 2", text, taken - shown));
            end else if (taken - previous != 3)
                fail($sformatf("%s: %s %0d taken %0d clk_axi cycles after the transfer before it, expected 3", text,
                               kind, read_next ? read_index : write_index, taken - previous));
            previous = taken;

            waited = 0;
            if (read_next) begin
                for (int j = 0; j < stream_writes; j++)
                    if (stream_write_taken[j] >= shown + 2 && stream_write_taken[j] < taken)
                        waited++;
                if (waited > 1)
                    fail($sformatf("%s: read %0d of %s waited behind %0d writes", text, read_index,
                                   register_name(stream_read_address[read_index]), waited));
                if (stream_read_response[read_index] !== OKAY)
                    fail($sformatf("%s: read %0d answered %02b", text, read_index, stream_read_response[read_index]));
                else begin
                    check_read_value(stream_read_address[read_index], stream_read_data[read_index]);
                    if (stream_read_address[read_index] == SEED_ADDRESS && stream_read_data[read_index] !== expected)
                        fail($sformatf("%s: read %0d of NCO_SEED returned %08h, expected %08h from the write served before it",
                                       text, read_index, stream_read_data[read_index], expected));
                end
                read_index++;
            end else begin
                for (int j = 0; j < stream_reads; j++)
                    if (stream_read_taken[j] >= shown + 2 && stream_read_taken[j] < taken)
                        waited++;
                if (waited > 1)
                    fail($sformatf("%s: write %0d to %s waited behind %0d reads", text, write_index,
                                   register_name(stream_write_address), waited));
                if (stream_write_response[write_index] !== OKAY)
                    fail($sformatf("%s: write %0d answered %02b", text, write_index, stream_write_response[write_index]));
                expected = stream_write_data[write_index];
                write_index++;
            end
        end
    endfunction

    // Writes of NCO_SEED from value and reads that alternate between
    // NCO_SEED and STATUS, the first presented write_at and read_at clk_axi
    // cycles from the start
    task automatic run_turns(input int writes, input int reads, input int write_at, input int read_at,
                             input logic [31:0] value, input logic [31:0] seed_value, input bit read_first, input string text);
        stream_writes        = writes;
        stream_reads         = reads;
        stream_write_at      = write_at;
        stream_read_at       = read_at;
        stream_write_address = SEED_ADDRESS;
        for (int i = 0; i < writes; i++)
            stream_write_data[i] = value + 32'(i);
        for (int i = 0; i < reads; i++)
            stream_read_address[i] = i % 2 ? STATUS_ADDRESS : SEED_ADDRESS;
        axi_streams();
        check_streams(seed_value, read_first, text);
        expect_register(SEED_ADDRESS, writes > 0 ? value + 32'(writes - 1) : seed_value, 32'hFFFF_FFFF, text);
    endtask

    // A read and a write that meet with the interface free are served in
    // turn: the read first after axi_aresetn or a write, the write first
    // after a read.
    task automatic test_axi_turns();
        logic [31:0] value;
        watchdog_cycles = 8000;
        randomize_lanes();
        set_skews(0, 1, 0, -1);
        load_case("latency");
        power_up();

        // A write behind 100 back-to-back reads, from the first cycle after
        // axi_aresetn
        write_register(SEED_ADDRESS, 32'h0011_1111);
        request_axi_reset(0);
        wait_resets();
        run_turns(1, 100, 0, 0, 32'h00A5_0000, 32'h0011_1111, 1'b1, "write beside 100 reads after axi_aresetn");

        // Meeting after a read, then after a write
        read_register(ID_ADDRESS, value);
        run_turns(1, 1, 0, 0, 32'h00A5_1000, 32'h00A5_0000, 1'b0, "read and write after a read");
        write_register(SEED_ADDRESS, 32'h0022_2222);
        run_turns(1, 1, 0, 0, 32'h00A5_2000, 32'h0022_2222, 1'b1, "read and write after a write");

        // A read beside 20 back-to-back writes, after a read, after a write,
        // and presented while the writes run
        read_register(ID_ADDRESS, value);
        run_turns(20, 1, 0, 0, 32'h00A5_3000, 32'h00A5_2000, 1'b0, "read beside 20 writes after a read");
        write_register(SEED_ADDRESS, 32'h0033_3333);
        run_turns(20, 1, 0, 0, 32'h00A5_4000, 32'h0033_3333, 1'b1, "read beside 20 writes after a write");
        read_register(ID_ADDRESS, value);
        run_turns(20, 1, 0, 7, 32'h00A5_5000, 32'h00A5_4013, 1'b0, "read presented during 20 writes");

        // Both streams at once alternate
        write_register(SEED_ADDRESS, 32'h0044_4444);
        run_turns(40, 40, 0, 0, 32'h00A5_6000, 32'h0044_4444, 1'b1, "40 writes and 40 reads");

        // The read before axi_aresetn gives the write the turn, and the
        // reset must hand it back to the read
        read_register(ID_ADDRESS, value);
        request_axi_reset(0);
        wait_resets();
        run_turns(1, 1, 0, 0, 32'h00A5_7000, 32'h00A5_6027, 1'b1, "read and write after a read and axi_aresetn");
        write_register(SEED_ADDRESS, 32'h0);
    endtask

    // ------------------------------------------------------------------
    // setting_change
    // ------------------------------------------------------------------

    // After a change of the gains in use, no cycle may slip within `cycles`
    // and the rotation may not pass PEAK_AFTER_CHANGE
    localparam real PEAK_AFTER_CHANGE = 512.0;

    task automatic check_change(input longint cycles, input string text);
        int slips;
        slips           = equalizer_slips;
        equalizer_peak  = 0.0;
        equalizer_sum   = 0.0;
        equalizer_count = 0;
        wait_core(cycles);
        note($sformatf("%s: mean rotation %0.2f, peak rotation %0.0f, %0d cycle slips", text,
                       equalizer_count > 0 ? equalizer_sum / real'(equalizer_count) - real'(equalizer_r0) : 0.0,
                       equalizer_peak, equalizer_slips - slips));
        if (equalizer_slips != slips)
            fail($sformatf("%s: %0d cycle slips", text, equalizer_slips - slips));
        if (equalizer_peak > PEAK_AFTER_CHANGE)
            fail($sformatf("%s: peak rotation %0.0f, beyond %0.0f", text, equalizer_peak, PEAK_AFTER_CHANGE));
    endtask

    // CTRL from setting 0 to 7 while the tone is absent and the loop
    // pauses. INTEGRAL must hold through the write. The change is
    // compensated once, in the first cycle after the pause, by 8,128 times
    // the kept balance (kp 5 to 12). The balance is -8 times the filtered
    // residual, which settles at r0 / 9, and is expected within 1 LSB of
    // the filter's value. The mean answer of a window is not used, because
    // it lags the filter for several thousand cycles after a change. Beside
    // the step, the integral input at setting 7 moves INTEGRAL by at most
    // 14 per cycle (8 for the error, 6 for the residual). The pause zeroes
    // the proportional term of the standing error, so the phase runs off by
    // about 1.4 LSB per cycle and is re-acquired as a phase step.
    localparam longint STEP_PER_BALANCE = 8128;
    localparam longint INPUT_PER_CYCLE  = 14;

    task automatic check_paused_change(input logic [31:0] control);
        logic [31:0] held;
        logic [31:0] value;
        logic [31:0] again;
        longint      held_at;
        longint      read_from;
        longint      returned;
        longint      step;
        longint      balance;
        longint      drift;
        logic [31:0] entry;
        real         ratio;
        real         expected;

        entry    = default_table(0);
        ratio    = 2.0 ** real'(int'(entry[8:4]) - int'(entry[13:9]));
        expected = -ratio * real'(equalizer_r0) / (1.0 + ratio);

        // Tone absent and the setting changed
        void'(schedule_source(SOURCE_ZERO_X));
        wait_core(64);
        read_register(INTEGRAL_ADDRESS, held);
        write_register(CTRL_ADDRESS, CTRL_BW_FIXED | (32'd7 << 4));
        expect_register(STATUS_ADDRESS, 32'h7 << 9, 32'h0000_0E80, "with the tone absent and BW_SELECT 7 fixed");
        for (int i = 0; i < 3; i++) begin
            held_at = cycle;
            expect_register(INTEGRAL_ADDRESS, held, 32'hFFFF_FFFF, "while the tone is absent, after the CTRL write");
        end

        // Tone back and the single step
        void'(schedule_source(SOURCE_NOISY_TONE, 0.0, 100.0, 2.0));
        returned = cycle;
        value    = held;
        while (value == held && cycle - returned < 400) begin
            read_from = cycle;
            read_register(INTEGRAL_ADDRESS, value);
            if (value == held)
                held_at = read_from;
        end
        step    = longint'($signed(value)) - longint'($signed(held));
        balance = (step >= 0 ? step + STEP_PER_BALANCE / 2 : step - STEP_PER_BALANCE / 2) / STEP_PER_BALANCE;
        drift   = step - STEP_PER_BALANCE * balance;
        note($sformatf("INTEGRAL %08h while the tone was absent and %08h after its return, a step of %0d x %0d and %0d, balance expected near %0.1f",
                       held, value, balance, STEP_PER_BALANCE, drift, expected));
        if (value == held)
            fail($sformatf("INTEGRAL still %08h %0d cycles after the tone returned", held, cycle - returned));
        else if (drift > INPUT_PER_CYCLE * (cycle - held_at) || -drift > INPUT_PER_CYCLE * (cycle - held_at))
            fail($sformatf("INTEGRAL moved by %0d after the tone returned, not one step of %0d times a balance and %0d cycles of input",
                           step, STEP_PER_BALANCE, cycle - held_at));
        else if (real'(balance) < expected - ratio || real'(balance) > expected + ratio)
            fail($sformatf("compensation after the tone returned for a balance of %0d, expected %0.1f within %0.0f",
                           balance, expected, ratio));

        // No second step
        read_from = cycle;
        read_register(INTEGRAL_ADDRESS, again);
        drift = longint'($signed(again)) - longint'($signed(value));
        if (drift > INPUT_PER_CYCLE * (cycle - read_from) || -drift > INPUT_PER_CYCLE * (cycle - read_from))
            fail($sformatf("INTEGRAL moved by %0d in the %0d cycles after the compensation", drift, cycle - read_from));

        check_change(8192, "CTRL write from setting 0 to 7 while the tone was absent");
        write_register(CTRL_ADDRESS, control);
        check_change(8192, "CTRL write back to setting 0");
    endtask

    // Changes of the gains in use while the loop holds a residual. The
    // equalizer answers r0 = 50 plus the rotation that it sees, so at
    // setting 0 the loop holds 8/9 of it as a standing error near -44. At
    // setting 7 the proportional term of that error drops from 2^-5 to
    // 2^-12 of it per cycle. Unless the integral takes up the difference at
    // once, the phase runs off by about 1.4 LSB per cycle and the narrow
    // loop slips a few thousand cycles later.
    //
    // The compensation is exact for an error equal to the balance that the
    // loop filter keeps, -8 times the filtered residual. Setting 7 holds
    // any difference as 2^7 times as much rotation, and its integral input
    // ignores errors below 256 LSB, so transients of some tens of LSB are
    // expected. PEAK_AFTER_CHANGE, an eighth of a turn, leaves three
    // quarters of the way to a slip.
    task automatic test_setting_change();
        logic [31:0] control;
        logic [31:0] status;
        logic [31:0] entry;
        watchdog_cycles = 64000;
        randomize_lanes();
        set_skews(0, 1, -1, 0);
        load_case("latency");
        power_up();

        control = CTRL_BW_FIXED;
        train_lanes(control);
        void'(schedule_source(SOURCE_NOISY_TONE, 0.0, 100.0, 2.0));
        wait_core(48);
        write_register(CTRL_ADDRESS, control);
        wait_valid(1'b1, RESET_DELAY + 200, "after training");
        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear", status);
        write_register(DELAY_ADDRESS, 32'd1024);
        wait_core(20);
        wait_valid(1'b1, 1024 + 200, "after DELAY 1024");
        valid_required = 1'b1;
        wait_core(400);
        start_equalizer();
        equalizer_r0 = 50;
        check_step(50, 0, 10000, 4096, 40.0, 48.0, 150.0, "setting 0 under r0 of 50");

        // CTRL from setting 0 to 7 and back
        write_register(CTRL_ADDRESS, CTRL_BW_FIXED | (32'd7 << 4));
        expect_register(STATUS_ADDRESS, 32'h7 << 9, 32'h7 << 9, "with BW_SELECT 7 fixed");
        check_change(8192, "CTRL write from setting 0 to 7 under r0 of 50");
        write_register(CTRL_ADDRESS, control);
        check_change(8192, "CTRL write from setting 7 to 0 under r0 of 50");
        check_paused_change(control);

        // BW_TABLE write of entry 0 from KP 5 to KP 11, with KI and KR of
        // setting 6
        entry = default_table(0);
        write_register(TABLE_ADDRESS, {entry[31:14], 5'd21, 5'd24, 4'd11});
        check_change(8192, "BW_TABLE[0] write from KP 5 to 11 under r0 of 50");
        write_register(TABLE_ADDRESS, entry);
        valid_required = 1'b0;

        $display("FIGURE setting_change_slips %0d", equalizer_slips);
        equalizer_on    = 1'b0;
        residual_manual = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // tone_loss
    // ------------------------------------------------------------------

    // The tone leaves the X lanes for ABSENT cycles, for zeros and then for
    // noise alone, and returns. While it is absent the loop pauses: the
    // integral keeps its value, no variance window ends and the setting
    // stays. Within RELOCK cycles of its return the loop must have taken it
    // up again, with no slip from then on, the rotation back at its old
    // angle and INTEGRAL within 16,384 (a tracked frequency of 64 x 2^-24
    // turn per sample) of its value before.
    localparam int TONE_SEED = 16777;
    localparam int ABSENT    = 4000;
    localparam int RELOCK    = 2000;

    task automatic check_relock(input logic [31:0] held, input string text);
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] variance;
        logic [31:0] integral;
        logic [31:0] events;
        longint      drift;
        int          slips;
        int          setting;
        read_status(status);
        setting = int'(setting_of(status));
        wait_core(2200);
        read_register(VARIANCE_ADDRESS, variance);
        read_register(INTEGRAL_ADDRESS, integral);
        wait_core(ABSENT - 2200);
        read_status(status);
        if (loop_hold_of(status) || int'(setting_of(status)) != setting)
            fail($sformatf("%s: LOOP_HOLD %0b and setting %0d at the end, expected 0 and %0d",
                           text, loop_hold_of(status), setting_of(status), setting));
        expect_register(INTEGRAL_ADDRESS, integral, 32'hFFFF_FFFF, {text, ", while the loop pauses"});
        expect_register(VARIANCE_ADDRESS, variance, 32'hFFFF_FFFF, {text, ", where no variance window may end"});
        read_register(EVENTS_ADDRESS, events);
        if (events[0])
            fail($sformatf("%s: EVENTS.BW_CHANGED set", text));

        void'(schedule_source(SOURCE_NOISY_TONE, real'(TONE_SEED) / 16777216.0, 100.0, 2.0));
        wait_core(RELOCK);
        equalizer_tracking = 1'b0;
        equalizer_peak     = 0.0;
        equalizer_on       = 1'b1;
        slips              = equalizer_slips;
        check_step(0, slips, 4096, 4096, -64.0, 64.0, 150.0, {text, ", after the tone returned"});
        read_register(INTEGRAL_ADDRESS, value);
        drift = longint'($signed(value)) - longint'($signed(held));
        note($sformatf("%s: INTEGRAL %08h, %0d from before the loss", text, value, drift));
        if (drift > 16384 || drift < -16384)
            fail($sformatf("%s: INTEGRAL %08h after the tone returned, %08h before the loss", text, value, held));
    endtask

    task automatic test_tone_loss();
        logic [31:0] status;
        logic [31:0] held;
        watchdog_cycles = 40000;
        randomize_lanes();
        set_skews(0, -1, 1, 0);
        load_case("latency");
        power_up();
        write_register(SEED_ADDRESS, TONE_SEED);

        train_lanes(32'h0);
        void'(schedule_source(SOURCE_NOISY_TONE, real'(TONE_SEED) / 16777216.0, 100.0, 2.0));
        wait_core(48);
        write_register(CTRL_ADDRESS, 32'h0);
        wait_valid(1'b1, RESET_DELAY + 200, "after training");
        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear", status);
        valid_required = 1'b1;
        wait_core(3000);
        equalizer_answers = 1'b0;
        equalizer_step    = 4 * TONE_SEED;
        start_equalizer();
        check_step(0, 0, 4096, 4096, -64.0, 64.0, 150.0, "locked before the loss");
        read_register(INTEGRAL_ADDRESS, held);
        note($sformatf("INTEGRAL %08h before the loss", held));

        // Zeros on the X lanes
        equalizer_on = 1'b0;
        void'(schedule_source(SOURCE_ZERO_X));
        check_relock(held, "tone replaced by zeros");

        // Noise of 20 LSB rms on the X lanes
        read_register(INTEGRAL_ADDRESS, held);
        equalizer_on = 1'b0;
        void'(schedule_source(SOURCE_NOISY_TONE, 0.0, 0.0, 20.0));
        check_relock(held, "tone replaced by noise");
        valid_required = 1'b0;

        $display("FIGURE tone_loss_slips %0d", equalizer_slips);
        equalizer_on    = 1'b0;
        residual_manual = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // weak_tone
    // ------------------------------------------------------------------

    // A weak tone, 2e-5 turn per sample off the seed, with 2 LSB rms of
    // noise on each X lane and a random-walk phase noise of 2e-5 turn rms
    // per sample, which the Y symbol of 80 LSB carries as well. The loop
    // must lock and hold the derotated symbol still. An unlocked loop
    // leaves the symbol turning by 8e-5 turn per cycle, about 580 degrees
    // over the measurement.
    //
    // The derotation at d = 256 takes d times the filtered advance off the
    // tracked phase, and that filter settles with a time constant of 1,024
    // cycles. After the loop locks, the symbol therefore still turns by up
    // to 256 x 8e-5 turn (7.4 degrees), decaying with that time constant,
    // and WEAK_SETTLE of eight time constants leaves under 0.01 degree.
    //
    // With a tone of 100 LSB the spread is about 2 degrees, set by the
    // rounding of the output samples, the derotation phasor steps of 0.35
    // degree and the phase walk across the delay line. The detector noise
    // at 25 LSB adds about 0.3 degree rms of tracked phase, at most 3
    // degrees peak to peak over the measurement. WEAK_SPREAD leaves about
    // twice that sum and is under a thirtieth of a turn, so a slip, a loop
    // that stays paused or one left at the seed fails.
    localparam real WEAK_OFFSET  = 2.0e-5;
    localparam real WEAK_WALK    = 2.0e-5;
    localparam real WEAK_NOISE   = 2.0;
    localparam real WEAK_SYMBOL  = 80.0;
    localparam int  WEAK_DELAY   = 256;
    localparam int  WEAK_SETTLE  = 8192;
    localparam int  WEAK_WORDS   = 20000;
    localparam real WEAK_SPREAD  = 10.0;

    // Angle of the summed Y samples of an output word, in degrees
    function automatic real symbol_angle(logic [127:0] word);
        real in_phase;
        real quadrature;
        in_phase   = 0.0;
        quadrature = 0.0;
        for (int s = 0; s < 4; s++) begin
            in_phase   += real'($signed(word[64 + 8 * s +: 8]));
            quadrature += real'($signed(word[96 + 8 * s +: 8]));
        end
        return $atan2(quadrature, in_phase) * 180.0 / PI;
    endfunction

    // Bring-up as in the Orbetello-TRU integration notes, section 9, with a
    // tone of `amplitude` LSB, then the spread of the unwrapped symbol
    // angle over WEAK_WORDS words
    task automatic run_weak_tone(input real amplitude, output real spread);
        logic [31:0] status;
        logic [31:0] integral;
        real         angle;
        real         last;
        real         unwrapped;
        real         step;
        real         low;
        real         high;
        real         sum;
        real         square;
        real         mean;
        real         expected;
        longint      settled;

        // Clocks and buffers
        poll_status(32'h000F_F000, 32'h000F_F000, 100, "CLK_PRESENT and STARTED on every lane", status);

        // Training, then seed, setting and delay while CTRL.TRAIN is set
        train_lanes(CTRL_BW_FIXED);
        write_register(SEED_ADDRESS, TONE_SEED);
        write_register(DELAY_ADDRESS, WEAK_DELAY);

        // Pattern stopped, then CTRL.TRAIN cleared
        void'(schedule_wander(real'(TONE_SEED) / 16777216.0 + WEAK_OFFSET, amplitude, WEAK_NOISE, WEAK_OFFSET, WEAK_WALK,
                              WEAK_SYMBOL));
        wait_core(48);
        write_register(CTRL_ADDRESS, CTRL_BW_FIXED);
        wait_valid(1'b1, WEAK_DELAY + 200, "after training");
        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear", status);
        valid_required = 1'b1;
        settled = cycle + WEAK_SETTLE;
        wait_core(WEAK_SETTLE);

        // Unwrapped symbol angle
        low       = 0.0;
        high      = 0.0;
        sum       = 0.0;
        square    = 0.0;
        unwrapped = 0.0;
        last      = 0.0;
        for (int i = 0; i < WEAK_WORDS; ) begin
            @(posedge clk_core);
            if (eq_valid === 1'b1) begin
                angle = symbol_angle(eq_data);
                if (i == 0)
                    unwrapped = angle;
                else begin
                    step = angle - last;
                    while (step >= 180.0)
                        step -= 360.0;
                    while (step < -180.0)
                        step += 360.0;
                    unwrapped += step;
                end
                last = angle;
                if (i == 0 || unwrapped < low)
                    low = unwrapped;
                if (i == 0 || unwrapped > high)
                    high = unwrapped;
                sum    += unwrapped;
                square += unwrapped * unwrapped;
                i++;
            end
        end
        valid_required = 1'b0;
        spread = high - low;
        mean   = sum / real'(WEAK_WORDS);
        read_register(INTEGRAL_ADDRESS, integral);
        expected = WEAK_OFFSET * 16777216.0 * 256.0;
        note($sformatf("tone of %0.0f LSB: symbol angle from %0.2f to %0.2f degrees (mean %0.2f, rms %0.3f) over %0d words from cycle %0d, INTEGRAL %0d against %0.0f for the offset",
                       amplitude, low, high, mean, $sqrt(square / real'(WEAK_WORDS) - mean * mean), WEAK_WORDS, settled,
                       $signed(integral), expected));
        read_status(status);
        if (loop_hold_of(status) || overflow_of(status) !== 4'h0 || underflow_of(status) !== 4'h0)
            fail($sformatf("tone of %0.0f LSB: STATUS %08h after the measurement", amplitude, status));
        if (spread > WEAK_SPREAD)
            fail($sformatf("tone of %0.0f LSB: derotated symbol spread over %0.2f degrees, beyond %0.1f", amplitude, spread,
                           WEAK_SPREAD));

        // The walk's frequency noise moves the integral by about a tenth of
        // the offset rms, so half of it is allowed
        if (real'($signed(integral)) < 0.5 * expected || real'($signed(integral)) > 1.5 * expected)
            fail($sformatf("tone of %0.0f LSB: INTEGRAL %0d, expected %0.0f within half", amplitude, $signed(integral), expected));
    endtask

    task automatic test_weak_tone();
        real spread;
        watchdog_cycles = 80000;
        randomize_lanes();
        set_skews(0, 1, -1, 0);
        power_up();
        run_weak_tone(32.0, spread);
        $display("FIGURE weak_tone_spread_deg %0.2f", spread);

        // Both resets again, and the bring-up at 25 LSB
        request_core_reset(0);
        request_axi_reset(0);
        wait_resets();
        run_weak_tone(25.0, spread);
        $display("FIGURE weak_tone_25_spread_deg %0.2f", spread);
    endtask
