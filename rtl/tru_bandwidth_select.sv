// ----------------------------------------------------------------------
// tru_bandwidth_select.sv    Phase-error variance and bandwidth setting
// ----------------------------------------------------------------------

module tru_bandwidth_select (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [11:0]  error,
    input  logic         pause,
    input  logic [255:0] bandwidth_table,
    input  logic         bandwidth_fixed,
    input  logic [2:0]   bandwidth_select,
    output logic [2:0]   setting,
    output logic [3:0]   kp_shift,
    output logic [4:0]   ki_shift,
    output logic [4:0]   kr_shift,
    output logic [3:0]   balance_shift,
    output logic [21:0]  variance,
    output logic [2:0]   candidate,
    output logic         changed
);

    // ------------------------------------------------------------------
    // Window count
    // ------------------------------------------------------------------

    // Cycle L holds the last error of a window. The sums are complete in
    // L + 2 and variance and candidate in L + 5. A change pulses changed in
    // L + 7 and reaches the automatic setting in L + 8, the first cycle whose
    // error the loop filter takes with the new gains.
    logic [9:0] error_count;
    logic       counted_1;
    logic       first_1;
    logic       last_1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_count <= '0;
            counted_1   <= 1'b0;
            first_1     <= 1'b0;
            last_1      <= 1'b0;
        end else begin
            if (!pause) begin
                error_count <= error_count + 10'd1;
            end
            counted_1 <= !pause;
            first_1   <= !pause && error_count == 10'd0;
            last_1    <= !pause && error_count == 10'd1023;
        end
    end

    // ------------------------------------------------------------------
    // Square of the error
    // ------------------------------------------------------------------

    logic signed [11:0] error_1;
    logic        [22:0] square_1;

    always_ff @(posedge clk) begin
        error_1  <= error;
        square_1 <= 23'(signed'(error) * signed'(error));
    end

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    logic               accumulate_clock;
    logic signed [21:0] sum_error;
    logic        [32:0] sum_square;

    tru_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (counted_1 || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (accumulate_clock)
    );

    // the first error of a window restarts both sums
    always_ff @(posedge accumulate_clock) begin
        if (!rst_n) begin
            sum_error  <= '0;
            sum_square <= '0;
        end else if (first_1) begin
            sum_error  <= 22'(error_1);
            sum_square <= 33'(square_1);
        end else begin
            sum_error  <= sum_error + 22'(error_1);
            sum_square <= sum_square + 33'(square_1);
        end
    end

    logic window_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_done <= 1'b0;
        end else begin
            window_done <= last_1;
        end
    end

    // ------------------------------------------------------------------
    // Variance
    // ------------------------------------------------------------------

    logic signed [11:0] mean;
    logic        [22:0] mean_squared;
    logic        [22:0] mean_square;
    logic signed [23:0] spread;
    logic               done_3;
    logic               done_4;

    assign mean = sum_error[21:10];

    always_ff @(posedge clk) begin
        mean_squared <= 23'(mean * mean);
        mean_square  <= sum_square[32:10];
        spread       <= 24'(mean_square) - 24'(mean_squared);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_3 <= 1'b0;
            done_4 <= 1'b0;
        end else begin
            done_3 <= window_done;
            done_4 <= done_3;
        end
    end

    // ------------------------------------------------------------------
    // Candidate
    // ------------------------------------------------------------------

    // spread never exceeds 2^22 - 1, so clipping at zero gives 22 bits
    logic [15:0] limited;
    logic [7:0]  within_limit;
    logic [2:0]  lowest;

    always_comb begin
        if (spread[23]) begin
            limited = '0;
        end else if (spread[22:16] != '0) begin
            limited = 16'hffff;
        end else begin
            limited = spread[15:0];
        end

        for (int k = 0; k < 8; k++) begin
            within_limit[k] = bandwidth_table[32*k+16 +: 16] >= limited;
        end

        lowest = 3'd7;
        for (int k = 6; k >= 0; k--) begin
            if (within_limit[k]) begin
                lowest = 3'(k);
            end
        end
    end

    logic done_5;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            variance  <= '0;
            candidate <= '0;
            done_5    <= 1'b0;
        end else begin
            if (done_4) begin
                variance  <= spread[23] ? '0 : spread[21:0];
                candidate <= lowest;
            end
            done_5 <= done_4;
        end
    end

    // ------------------------------------------------------------------
    // Automatic setting
    // ------------------------------------------------------------------

    // windows_ended saturates at 3 and counts the windows since the last
    // change, so the window being decided makes the fourth. Its reset value
    // of 2 allows a change after the first two windows agree.
    logic [2:0] automatic_setting;
    logic [2:0] previous_candidate;
    logic [1:0] windows_ended;
    logic       change_due;
    logic       change_1;

    assign change_due = candidate != automatic_setting && candidate == previous_candidate && windows_ended == 2'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            previous_candidate <= '0;
            windows_ended      <= 2'd2;
            change_1           <= 1'b0;
            changed            <= 1'b0;
            automatic_setting  <= '0;
        end else begin
            if (done_5) begin
                previous_candidate <= candidate;
                if (change_due) begin
                    windows_ended <= '0;
                end else if (windows_ended != 2'd3) begin
                    windows_ended <= windows_ended + 2'd1;
                end
            end
            change_1 <= done_5 && change_due;
            changed  <= change_1;
            if (changed) begin
                automatic_setting <= candidate;
            end
        end
    end

    // ------------------------------------------------------------------
    // Gains of the setting in use
    // ------------------------------------------------------------------

    logic [13:0] entry;

    // The loop filter's balance shifts by 3 + kr - ki, limited to 0 to 15.
    // The table holds still between writes, so the shift is formed for
    // each entry and selected with the gains, which arrive late.
    logic signed [6:0] shift_wide [8];
    logic        [3:0] shifts     [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            shift_wide[k] = 7'sd3 + 7'(bandwidth_table[32*k+9 +: 5]) - 7'(bandwidth_table[32*k+4 +: 5]);
            if (shift_wide[k] < 0) begin
                shifts[k] = '0;
            end else if (shift_wide[k] > 7'sd15) begin
                shifts[k] = 4'd15;
            end else begin
                shifts[k] = 4'(shift_wide[k]);
            end
        end
    end

    always_comb begin
        setting       = bandwidth_fixed ? bandwidth_select : automatic_setting;
        entry         = bandwidth_table[32*setting +: 14];
        kp_shift      = entry[3:0];
        ki_shift      = entry[8:4];
        kr_shift      = entry[13:9];
        balance_shift = shifts[setting];
    end

endmodule
