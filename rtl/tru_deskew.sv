// ----------------------------------------------------------------------
// tru_deskew.sv    Lane tap chains and PRBS-7 training
// ----------------------------------------------------------------------

module tru_deskew (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [127:0] words_in,
    input  logic         train,
    output logic [127:0] word_out,
    output logic [15:0]  taps,
    output logic [3:1]   aligned,
    output logic [3:1]   failed,
    output logic         train_done,
    output logic         train_ended
);

    localparam int TAPS           = 15;
    localparam int REFERENCE_TAP  = 7;
    localparam int AGREE_CYCLES   = 8;
    localparam int TIMEOUT_CYCLES = 1024;

    // ------------------------------------------------------------------
    // Training control
    // ------------------------------------------------------------------

    logic       train_previous;
    logic       start_training;
    logic       active;
    logic       evaluate;
    logic       evaluate_last;
    logic [9:0] timeout_count;
    logic       timeout_end;
    logic [3:1] aligned_next;
    logic [3:1] failed_next;
    logic       done_now;

    // The comparisons of an active cycle are registered and judged in the
    // next cycle (evaluate). Status and taps therefore change two cycles
    // after the eighth agreeing comparison.
    assign start_training = train && !train_previous;
    assign timeout_end    = timeout_count == 10'(TIMEOUT_CYCLES - 1);
    assign done_now       = evaluate && train && &(aligned_next | failed_next);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            train_previous <= 1'b0;
        end
        else begin
            train_previous <= train;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active        <= 1'b0;
            evaluate      <= 1'b0;
            evaluate_last <= 1'b0;
            timeout_count <= '0;
        end
        else if (start_training) begin
            active        <= 1'b1;
            evaluate      <= 1'b0;
            evaluate_last <= 1'b0;
            timeout_count <= '0;
        end
        else begin
            active        <= active && train && !done_now && !timeout_end;
            evaluate      <= active && train && !done_now;
            evaluate_last <= active && train && !done_now && timeout_end;
            if (active) begin
                timeout_count <= timeout_count + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned     <= '0;
            failed      <= '0;
            train_done  <= 1'b0;
            train_ended <= 1'b0;
        end
        else if (start_training) begin
            aligned     <= '0;
            failed      <= '0;
            train_done  <= 1'b0;
            train_ended <= 1'b0;
        end
        else begin
            aligned     <= aligned_next;
            failed      <= failed_next;
            train_done  <= train_done || done_now;
            train_ended <= done_now && !train_done;
        end
    end

    // ------------------------------------------------------------------
    // Comparator clock gate
    // ------------------------------------------------------------------

    logic match_enable;
    logic match_clock;

    assign match_enable = active || !rst_n;

    tru_clock_gate u_match_gate (
        .clk       (clk),
        .enable    (match_enable),
        .scan_en   (scan_en),
        .gated_clk (match_clock)
    );

    // ------------------------------------------------------------------
    // Reference lane
    // ------------------------------------------------------------------

    logic [31:0] reference_delay [1:REFERENCE_TAP];
    logic [31:0] reference_word;

    always_ff @(posedge clk) begin
        reference_delay[1] <= words_in[31:0];
        for (int k = 2; k <= REFERENCE_TAP; k++) begin
            reference_delay[k] <= reference_delay[k - 1];
        end
    end

    assign reference_word = reference_delay[REFERENCE_TAP];

    always_ff @(posedge clk) begin
        word_out[31:0] <= reference_word;
    end

    assign taps[3:0] = 4'(REFERENCE_TAP);

    // ------------------------------------------------------------------
    // Lanes 1 to 3
    // ------------------------------------------------------------------

    for (genvar lane = 1; lane < 4; lane++) begin : g_lane
        logic [31:0]     tap_word [TAPS];
        logic [31:0]     delay_word [1:TAPS-1];
        logic [TAPS-1:0] match_now;
        logic [TAPS-1:0] match_held;
        logic            match_found;
        logic            match_multiple;
        logic [3:0]      match_tap;
        logic            single_match;
        logic            agrees;
        logic [3:0]      candidate;
        logic [2:0]      agree_count;
        logic [3:0]      tap_select;
        logic            pending;
        logic            align_now;
        logic            fail_now;

        // Tap chain
        always_ff @(posedge clk) begin
            delay_word[1] <= words_in[32*lane +: 32];
            for (int k = 2; k < TAPS; k++) begin
                delay_word[k] <= delay_word[k - 1];
            end
        end

        always_comb begin
            tap_word[0] = words_in[32*lane +: 32];
            for (int k = 1; k < TAPS; k++) begin
                tap_word[k] = delay_word[k];
            end
        end

        always_ff @(posedge clk) begin
            word_out[32*lane +: 32] <= tap_word[tap_select];
        end

        // Comparators, registered on the gated clock
        always_comb begin
            for (int k = 0; k < TAPS; k++) begin
                match_now[k] = tap_word[k] == reference_word;
            end
        end

        always_ff @(posedge match_clock) begin
            if (!rst_n) begin
                match_held <= '0;
            end
            else begin
                match_held <= match_now;
            end
        end

        // Single match and its tap
        always_comb begin
            match_found    = 1'b0;
            match_multiple = 1'b0;
            match_tap      = '0;
            for (int k = 0; k < TAPS; k++) begin
                if (match_held[k]) begin
                    match_multiple = match_multiple || match_found;
                    match_found    = 1'b1;
                    match_tap      = 4'(k);
                end
            end
        end

        assign single_match = match_found && !match_multiple;
        assign agrees       = single_match && match_tap == candidate && agree_count != 3'd0;
        assign pending      = !aligned[lane] && !failed[lane];
        assign align_now    = evaluate && train && pending && agrees && agree_count == 3'(AGREE_CYCLES - 1);
        assign fail_now     = evaluate && train && evaluate_last && pending && !align_now;

        assign aligned_next[lane] = aligned[lane] || align_now;
        assign failed_next[lane]  = failed[lane] || fail_now;

        // Agreement count
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                candidate   <= '0;
                agree_count <= '0;
            end
            else if (start_training) begin
                candidate   <= '0;
                agree_count <= '0;
            end
            else if (evaluate && train && pending) begin
                if (agrees) begin
                    agree_count <= agree_count + 3'd1;
                end
                else if (single_match) begin
                    candidate   <= match_tap;
                    agree_count <= 3'd1;
                end
                else begin
                    agree_count <= '0;
                end
            end
        end

        // Selected tap
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                tap_select <= 4'(REFERENCE_TAP);
            end
            else if (align_now) begin
                tap_select <= candidate;
            end
        end

        assign taps[4*lane +: 4] = tap_select;
    end

endmodule
