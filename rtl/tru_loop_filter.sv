// ----------------------------------------------------------------------
// tru_loop_filter.sv    Proportional and integral loop filter
// ----------------------------------------------------------------------

module tru_loop_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        loop_ok,
    input  logic [11:0] error,
    input  logic        tone_present,
    input  logic [27:0] applied,
    input  logic [27:0] filtered,
    input  logic [3:0]  kp_shift,
    input  logic [4:0]  ki_shift,
    input  logic [4:0]  kr_shift,
    input  logic [3:0]  balance_shift,
    output logic        hold,
    output logic        pause,
    output logic [23:0] proportional,
    output logic [31:0] integral
);

    // ------------------------------------------------------------------
    // Loop hold
    // ------------------------------------------------------------------

    // ok_count saturates at 31, so hold falls after 32 good cycles
    logic [4:0] ok_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ok_count <= '0;
            hold     <= 1'b1;
        end else begin
            if (!loop_ok) begin
                ok_count <= '0;
            end else if (ok_count != 5'd31) begin
                ok_count <= ok_count + 5'd1;
            end
            hold <= !(loop_ok && ok_count == 5'd31);
        end
    end

    // ------------------------------------------------------------------
    // Tone absent
    // ------------------------------------------------------------------

    // The tone counts only after 48 errors in a row have carried it,
    // because noise alone carries it in half the errors. The loop pauses
    // while the tone is absent as it does during hold.
    logic [5:0] present_run;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            present_run <= '0;
        end else if (!tone_present) begin
            present_run <= '0;
        end else if (present_run != 6'd47) begin
            present_run <= present_run + 6'd1;
        end
    end

    assign pause = hold || !(tone_present && present_run == 6'd47);

    // ------------------------------------------------------------------
    // Stage 1: scaled error and integral input
    // ------------------------------------------------------------------

    logic signed [23:0] error_proportional;
    logic signed [31:0] error_integral;
    logic signed [31:0] residual_wide;
    logic signed [23:0] proportional_1;
    logic signed [31:0] error_term_1;
    logic signed [31:0] residual_term_1;

    always_comb begin
        error_proportional = pause ? '0 : {error, 12'b0};
        error_integral     = pause ? '0 : {{2{error[11]}}, error, 18'b0};
        residual_wide      = pause ? '0 : 32'(signed'(applied) >>> 1);
    end

    // The two integral terms are added in stage 2, because the gains arrive
    // late from the register file and leave no room for an add here.
    always_ff @(posedge clk) begin
        proportional_1  <= error_proportional >>> kp_shift;
        error_term_1    <= error_integral >>> ki_shift;
        residual_term_1 <= residual_wide >>> kr_shift;
    end

    // ------------------------------------------------------------------
    // Change of proportional gain
    // ------------------------------------------------------------------

    // With a residual in force the error balances away from zero, and a
    // new kp would step its proportional term at once. The integral takes
    // that step over, so that the tracked advance stays the same. The
    // balance comes from the filtered residual, -f * 2^(ki - kr) with f in
    // LSB, which carries less of the equalizer's noise than the applied
    // residual. It is kept negated, as level, with kp from the last cycle
    // that was not paused, and negated back after the register, out of the
    // way of the late gains. Entries within the table rules have ki - kr of
    // 3 at most, and f stays within 192 LSB, so the balance fits 12 bits.
    logic signed [11:0] level;
    logic signed [11:0] level_kept;
    logic        [3:0]  kp_kept;

    always_comb begin
        level = 12'(signed'(filtered) >>> 16) >>> balance_shift;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            level_kept <= '0;
            kp_kept    <= '0;
        end else if (!pause) begin
            level_kept <= level;
            kp_kept    <= kp_shift;
        end
    end

    logic signed [23:0] balance_proportional;
    logic signed [24:0] proportional_step;
    logic signed [31:0] compensation_1;

    always_comb begin
        balance_proportional = {-level_kept, 12'b0};
        proportional_step    = 25'(balance_proportional >>> kp_kept) - 25'(balance_proportional >>> kp_shift);
    end

    always_ff @(posedge clk) begin
        if (!pause && kp_shift != kp_kept) begin
            compensation_1 <= 32'(proportional_step) <<< 6;
        end else begin
            compensation_1 <= '0;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: saturating integral
    // ------------------------------------------------------------------

    logic signed [33:0] integral_sum;
    logic               integral_high;
    logic               integral_low;

    always_comb begin
        integral_sum  = 34'(signed'(integral)) + 34'(error_term_1) + 34'(residual_term_1)
                        + 34'(compensation_1);
        integral_high = integral_sum > 34'sh0_7fff_ffff;
        integral_low  = integral_sum < -34'sh0_8000_0000;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            integral <= '0;
        end else if (integral_high) begin
            integral <= 32'h7fff_ffff;
        end else if (integral_low) begin
            integral <= 32'h8000_0000;
        end else begin
            integral <= integral_sum[31:0];
        end
    end

    always_ff @(posedge clk) begin
        proportional <= proportional_1;
    end

endmodule
