// ----------------------------------------------------------------------
// tru_tb_cases.svh    Bit-exact cases, output checker and bring-up
// ----------------------------------------------------------------------

    localparam int CASE_WORDS = 8192;

    logic [31:0]  case_params   [8];
    logic [127:0] case_input    [CASE_WORDS];
    logic [127:0] case_expected [CASE_WORDS];
    logic [12:0]  case_residual [CASE_WORDS];
    logic [127:0] case_seen     [CASE_WORDS];
    string        case_name;
    int           case_delay;
    int           case_setting;
    int           case_words;
    int           case_width;
    int           case_step;
    bit           case_uses_residual;
    int           case_first_line;

    // ------------------------------------------------------------------
    // Loading
    // ------------------------------------------------------------------

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    // The ECO's copy of the project keeps its own cases, named by +cases
    task automatic load_case(input string name);
        string directory;
        string root;
        if (!$value$plusargs("cases=%s", root))
            root = "tests/cases/";
        directory = {root, name, "/"};
        foreach (case_params[i])
            case_params[i] = '0;
        for (int i = 0; i < CASE_WORDS; i++) begin
            case_input[i]    = '0;
            case_expected[i] = '0;
            case_residual[i] = '0;
            case_seen[i]     = '0;
        end
        if (!file_exists({directory, "params.hex"}) || !file_exists({directory, "input.hex"})
                || !file_exists({directory, "expected.hex"})) begin
            fail($sformatf("case %s is missing under tests/cases", name));
            finish_run();
        end
        $readmemh({directory, "params.hex"}, case_params);
        $readmemh({directory, "input.hex"}, case_input);
        $readmemh({directory, "expected.hex"}, case_expected);
        case_name          = name;
        case_delay         = int'(case_params[0]);
        case_setting       = int'(case_params[1]);
        case_words         = int'(case_params[2]);
        case_uses_residual = case_params[3] != 0;
        case_width         = int'(case_params[4]);
        case_step          = int'(case_params[5]);
        if (file_exists({directory, "residual.hex"}))
            $readmemh({directory, "residual.hex"}, case_residual);
        else if (case_uses_residual) begin
            fail($sformatf("case %s uses a residual but has no residual.hex", name));
            finish_run();
        end
        if (case_words < 1 || case_words > CASE_WORDS - 1 || case_delay < 8 || case_delay > 1024 || case_setting > 7) begin
            fail($sformatf("case %s has unusable parameters: d %0d, k %0d, N %0d", name, case_delay, case_setting, case_words));
            finish_run();
        end

        // The first output that differs from the quiet word's output is the
        // start of the alignment search
        case_first_line = 1;
        while (case_first_line <= case_words && case_expected[case_first_line] === case_expected[0])
            case_first_line++;
        if (case_first_line > case_words) begin
            fail($sformatf("case %s: no output differs from the quiet output", name));
            finish_run();
        end
        note($sformatf("case %s: d %0d, k %0d, N %0d, residual %0b, width %0d, step %0d",
                       name, case_delay, case_setting, case_words, case_uses_residual, case_width, case_step));
    endtask

    // ------------------------------------------------------------------
    // Output checker and residual driver
    // ------------------------------------------------------------------

    // The bench can't know the cycle in which payload word 0 leaves deskew,
    // and with d above the loop latency the loop already rotates quiet words
    // still in the delay line. So eq_data is captured from d cycles after
    // the payload is scheduled, and the case's first distinct outputs are
    // looked for within SEARCH_SPAN cycles. Everything else follows from
    // that alignment.
    localparam int CHECK_IDLE    = 0;
    localparam int CHECK_QUIET   = 1;
    localparam int CHECK_PAYLOAD = 2;
    localparam int CHECK_DONE    = 3;
    localparam int SEARCH_SPAN   = 96;
    localparam int SEARCH_WORDS  = 16;
    localparam int CAPTURE_WORDS = CASE_WORDS + SEARCH_SPAN;

    int           check_state;
    int           check_mismatches;
    int           check_compared;
    longint       check_first_cycle;
    longint       capture_start;
    int           capture_count;
    int           alignment;
    logic [127:0] capture_data  [CAPTURE_WORDS];
    bit           capture_valid [CAPTURE_WORDS];
    bit           residual_manual;
    logic [12:0]  residual_value;

    function automatic void initialize_checker();
        check_state        = CHECK_IDLE;
        check_mismatches   = 0;
        check_compared     = 0;
        check_first_cycle  = -1;
        capture_start      = 0;
        capture_count      = 0;
        alignment          = -1;
        residual_manual    = 1'b0;
        residual_value     = '0;
        eq_phase_err       = '0;
        eq_phase_err_valid = 1'b0;
        case_name          = "";
        case_words         = 0;
        case_first_line    = 1;
        for (int i = 0; i < 8; i++)
            case_params[i] = '0;
        case_input[0]      = '0;
    endfunction

    function automatic int find_alignment();
        int best;
        int best_count;
        int count;
        best         = 0;
        best_count = -1;
        for (int offset = 0; offset <= SEARCH_SPAN; offset++) begin
            count = 0;
            for (int line = case_first_line; line < case_first_line + SEARCH_WORDS && line <= case_words; line++)
                if (capture_valid[offset + line - 1] && capture_data[offset + line - 1] === case_expected[line])
                    count++;
            if (count == SEARCH_WORDS || (case_first_line + count > case_words && count > 0))
                return offset;
            if (count > best_count) begin
                best         = offset;
                best_count = count;
            end
        end
        fail($sformatf("%s: payload words %0d to %0d not found in eq_data; best offset %0d matches %0d of them",
                       case_name, case_first_line - 1, case_first_line + SEARCH_WORDS - 2, best, best_count));
        for (int line = case_first_line; line < case_first_line + 4 && line <= case_words; line++)
            fail($sformatf("%s payload word %0d at best offset: eq_data %032h (valid %0b), expected %032h", case_name, line - 1,
                           capture_data[best + line - 1], capture_valid[best + line - 1], case_expected[line]));
        return -1;
    endfunction

    function automatic void compare_capture(int index);
        int line;
        line = index - alignment + 1;
        if (line < 1 || line > case_words)
            return;
        case_seen[line] = capture_data[index];
        check_compared++;
        if (!capture_valid[index] || capture_data[index] !== case_expected[line]) begin
            check_mismatches++;
            if (check_mismatches <= 6)
                fail($sformatf("%s payload word %0d at core cycle %0d: eq_data %032h (valid %0b), expected %032h", case_name, line - 1,
                               capture_start + longint'(index), capture_data[index], capture_valid[index], case_expected[line]));
        end
    endfunction

    // The residual of payload word i is driven in the cycle in which eq_data
    // carries that word, so it is set at the edge that samples word i - 1.
    always @(posedge clk_core) begin
        logic [12:0] residual_next;
        int          word;
        residual_next = '0;
        case (check_state)
            CHECK_QUIET: begin
                if (eq_valid === 1'b1 && eq_data !== case_expected[0]) begin
                    check_mismatches++;
                    if (check_mismatches <= 6)
                        fail($sformatf("%s quiet output: eq_data %032h, expected %032h", case_name, eq_data, case_expected[0]));
                end
            end
            CHECK_PAYLOAD: if (cycle >= capture_start) begin
                if (capture_count < CAPTURE_WORDS) begin
                    capture_data[capture_count]  = eq_data;
                    capture_valid[capture_count] = eq_valid === 1'b1;
                    capture_count++;
                end
                if (alignment < 0) begin
                    if (capture_count == SEARCH_SPAN + case_first_line + SEARCH_WORDS || capture_count == CAPTURE_WORDS) begin
                        alignment = find_alignment();
                        if (alignment < 0)
                            check_state = CHECK_DONE;
                        else begin
                            check_first_cycle = capture_start + longint'(alignment);
                            for (int i = 0; i < capture_count; i++)
                                compare_capture(i);
                            for (int i = 0; i <= capture_count - alignment; i++)
                                if (i < case_words && case_residual[i][12])
                                    fail($sformatf("%s: residual of payload word %0d falls before the output was located", case_name, i));
                        end
                    end
                end else
                    compare_capture(capture_count - 1);
                if (alignment >= 0) begin
                    word = capture_count - alignment;
                    if (word >= case_words)
                        check_state = CHECK_DONE;
                    else
                        residual_next = case_residual[word];
                end
            end
            default: ;
        endcase
        if (residual_manual)
            residual_next = residual_value;
        eq_phase_err       <= residual_next[11:0];
        eq_phase_err_valid <= residual_next[12];
    end

    // ------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------

    task automatic wait_core(input longint count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_valid(input bit level, input longint timeout, input string text);
        longint start;
        start = cycle;
        while ((eq_valid === 1'b1) != level) begin
            @(posedge clk_core);
            if (cycle - start > timeout) begin
                fail($sformatf("eq_valid not %0b within %0d cycles %s", level, timeout, text));
                return;
            end
        end
    endtask

    task automatic poll_status(input logic [31:0] mask, input logic [31:0] expected, input longint timeout,
                               input string text, output logic [31:0] status);
        longint start;
        start = cycle;
        forever begin
            read_status(status);
            if ((status & mask) === (expected & mask))
                return;
            if (cycle - start > timeout) begin
                fail($sformatf("STATUS %08h after %0d cycles, waiting for %s", status, cycle - start, text));
                return;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // A reset starting `after` edges from the next one
    function automatic void request_core_reset(int after, int length = 16);
        core_reset_cycles = length;
        core_reset_start  = cycle + 1 + after;
    endfunction

    function automatic void request_axi_reset(int after, int length = 16);
        axi_reset_cycles = length;
        axi_reset_start  = axi_cycle + 1 + after;
    endfunction

    // Returns at the edge after which the later reset is released
    task automatic wait_resets();
        while (cycle < core_reset_start + core_reset_cycles || axi_cycle < axi_reset_start + axi_reset_cycles)
            @(posedge clk_core);
    endtask

    task automatic core_reset(input int length = 16);
        request_core_reset(0, length);
        wait_resets();
    endtask

    // Both resets at their minimum from the start of the run. Nothing is
    // accessed during them, so every clock gate stays closed.
    task automatic power_up();
        configured = 1'b1;
        wait_resets();
        expect_register(ID_ADDRESS, {ID_MAGIC, 8'h0}, 32'hFFFF_FF00);
        expect_register(CTRL_ADDRESS, 32'h0);
        expect_register(DELAY_ADDRESS, RESET_DELAY);
        expect_register(SEED_ADDRESS, 32'h0);
        expect_register(TABLE_ADDRESS, default_table(0));
        expect_register(TABLE_ADDRESS + 28, default_table(7));
    endtask

    // ------------------------------------------------------------------
    // Training
    // ------------------------------------------------------------------

    // Tap of lane k for the lanes' skews and their phases at the last core
    // reset. Where a lane edge sat close to a core edge, one cycle either way.
    function automatic bit tap_expected(int k, int tap, output string text);
        int nominal;
        int shift;
        nominal = 7 + lane_skew[0] - lane_skew[k];
        shift   = int'(start_offset[0] - start_offset[k]);
        if (start_exact[0] && start_exact[k]) begin
            text = $sformatf("%0d", nominal + shift);
            return tap == nominal + shift;
        end
        text = $sformatf("%0d to %0d", nominal - 1, nominal + 1);
        return tap >= nominal - 1 && tap <= nominal + 1;
    endfunction

    task automatic check_taps(input logic [2:0] lanes);
        logic [31:0] taps;
        string       text;
        read_register(TAPS_ADDRESS, taps);
        note($sformatf("TAPS %04h for skews %0d %0d %0d %0d", taps[15:0], lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]));
        for (int k = 1; k < 4; k++)
            if (lanes[k - 1] && !tap_expected(k, int'(taps[4 * k +: 4]), text))
                fail($sformatf("TAPS lane %0d reads %0d, expected %s", k, taps[4 * k +: 4], text));
    endtask

    // Training with PRBS-7 on every lane, while the loop is held
    task automatic train_lanes(input logic [31:0] control);
        logic [31:0] status;
        logic [31:0] events;
        write_register(CTRL_ADDRESS, control | CTRL_TRAIN);
        void'(schedule_source(SOURCE_PRBS));
        poll_status(32'h1, 32'h1, 1200, "TRAIN_DONE", status);
        if (aligned_of(status) !== 3'b111 || failed_of(status) !== 3'b000)
            fail($sformatf("training ended with ALIGNED %03b FAILED %03b", aligned_of(status), failed_of(status)));
        if (!loop_hold_of(status))
            fail("STATUS.LOOP_HOLD clear during training");
        check_taps(3'b111);
        read_register(EVENTS_ADDRESS, events);
        if (!events[1])
            fail("EVENTS.TRAIN_ENDED not set after training");
        write_register(EVENTS_ADDRESS, EVENT_TRAINED);
        expect_register(EVENTS_ADDRESS, 32'h0, EVENT_TRAINED, "after clearing TRAIN_ENDED");
    endtask

    // Quiet word back on the lanes, then the loop and eq_valid are released
    task automatic end_training(input logic [31:0] control);
        void'(schedule_source(SOURCE_QUIET));
        wait_core(48);
        write_register(CTRL_ADDRESS, control);
    endtask

    // ------------------------------------------------------------------
    // Bit-exact payload
    // ------------------------------------------------------------------

    task automatic run_payload();
        longint      limit;
        logic [31:0] status;
        check_mismatches = 0;
        check_compared   = 0;
        capture_count    = 0;
        alignment        = -1;
        void'(schedule_source(SOURCE_PAYLOAD));
        capture_start    = cycle + case_delay;
        check_state      = CHECK_PAYLOAD;
        limit            = cycle + case_delay + SEARCH_SPAN + case_words + 64;
        while (check_state != CHECK_DONE && cycle < limit)
            @(posedge clk_core);
        if (check_state != CHECK_DONE)
            fail($sformatf("%s: payload output stopped after %0d words", case_name, check_compared));
        check_state = CHECK_IDLE;
        if (check_mismatches != 0 || check_compared != case_words)
            fail($sformatf("%s: %0d of %0d payload words differ, %0d compared", case_name, check_mismatches, case_words, check_compared));
        else
            note($sformatf("%s: %0d payload words bit-exact, word 0 at eq_data in core cycle %0d",
                           case_name, case_words, check_first_cycle));
        read_status(status);
        if (started_of(status) !== 4'hF || overflow_of(status) !== 4'h0 || underflow_of(status) !== 4'h0)
            fail($sformatf("after %s: STARTED %04b OVERFLOW %04b UNDERFLOW %04b", case_name,
                           started_of(status), overflow_of(status), underflow_of(status)));
    endtask

    // ------------------------------------------------------------------
    // Throughput
    // ------------------------------------------------------------------

    task automatic start_throughput();
        throughput_cycles = 0;
        throughput_words  = 0;
        throughput_on     = 1'b0;
        throughput_armed  = 1'b1;
    endtask

    // Extends the window to 4,096 cycles where the payload was shorter
    task automatic report_throughput();
        real ratio;
        while (throughput_cycles < 4096)
            @(posedge clk_core);
        throughput_armed = 1'b0;
        throughput_on    = 1'b0;
        ratio = real'(throughput_words) / real'(throughput_cycles);
        $display("FIGURE words_per_cycle %0.4f", ratio);
        note($sformatf("%0d words in %0d core cycles", throughput_words, throughput_cycles));
        if (throughput_words != throughput_cycles)
            fail($sformatf("throughput %0.4f words per cycle, expected 1", ratio));
    endtask
