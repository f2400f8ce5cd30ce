// ----------------------------------------------------------------------
// tru_residual_input.sv    Equalizer residual into the integral path
// ----------------------------------------------------------------------

module tru_residual_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] eq_phase_err,
    input  logic        eq_phase_err_valid,
    input  logic        pause,
    input  logic [4:0]  kr_shift,
    output logic signed [27:0] applied,
    output logic signed [27:0] filtered
);

    // ------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------

    logic [11:0] residual;
    logic        residual_valid;

    always_ff @(posedge clk) begin
        residual <= eq_phase_err;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            residual_valid <= 1'b0;
        end else begin
            residual_valid <= eq_phase_err_valid;
        end
    end

    // ------------------------------------------------------------------
    // Target, step and applied residual
    // ------------------------------------------------------------------

    // Residuals are carried in units of 2^-31 turn, 19 bits below the LSB
    // of eq_phase_err. The target is limited to 192 LSB, so that the
    // balance of the integral path stays inside the range of the error.
    logic signed [27:0] target;
    logic               step_valid;
    logic signed [27:0] step;

    // Filter shift from KR, one select line for each shift from 14 to 18.
    // KR comes late through the bandwidth select, so it picks among shifted
    // copies at the end of the step's logic.
    logic [4:0] shift_select;

    always_comb begin
        shift_select = '0;
        if (kr_shift <= 5'd11) begin
            shift_select[0] = 1'b1;
        end else if (kr_shift <= 5'd15) begin
            shift_select[1] = 1'b1;
        end else if (kr_shift <= 5'd19) begin
            shift_select[2] = 1'b1;
        end else if (kr_shift <= 5'd21) begin
            shift_select[3] = 1'b1;
        end else begin
            shift_select[4] = 1'b1;
        end
    end

    // limited residual and held target, in LSB
    logic signed [11:0] residual_signed;
    logic signed [9:0]  limited;
    logic signed [9:0]  held;

    always_comb begin
        residual_signed = residual;
        if (residual_signed > 12'sd192) begin
            limited = 10'sd192;
        end else if (residual_signed < -12'sd192) begin
            limited = -10'sd192;
        end else begin
            limited = 10'(residual_signed);
        end
        held = 10'(target >>> 19);
    end

    // The target has no bits below the LSB, so the distance to it and the
    // share of 1/16 are formed from the filtered residual alone, and only
    // the upper bits add the target. Both targets are summed, and the late
    // pause and valid select between them at the registers.
    logic signed [28:0] negated;
    logic signed [28:0] distance_limited;
    logic signed [28:0] distance_held;
    logic signed [27:0] sixteenth;
    logic        [27:0] filtered_rest;
    logic signed [27:0] applied_limited;
    logic signed [27:0] applied_held;

    always_comb begin
        negated          = -29'(filtered);
        distance_limited = {limited + negated[28:19], negated[18:0]};
        distance_held    = {held + negated[28:19], negated[18:0]};
        sixteenth        = filtered >>> 4;
        filtered_rest    = filtered + ~sixteenth + 28'(filtered[3:0] == 4'd0);
        applied_limited  = {filtered_rest[27:15] + 13'(limited), filtered_rest[14:0]};
        applied_held     = {filtered_rest[27:15] + 13'(held), filtered_rest[14:0]};
    end

    // A cycle without a valid residual, or with pause high, keeps the last
    // target, so that the applied residual stays as it was.
    logic moving;

    always_comb begin
        moving = residual_valid && !pause;
    end

    // The applied residual adds 1/16 of the distance to the target at
    // once. That share gives the loop a proportional path, which keeps it
    // from hunting at the narrow settings, where the error enters the
    // integral in coarse steps.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            target     <= '0;
            applied    <= '0;
        end else begin
            step_valid <= moving;
            target     <= moving ? 28'(limited) <<< 19 : target;
            applied    <= moving ? applied_limited : applied_held;
        end
    end

    logic signed [27:0] step_limited;
    logic signed [27:0] step_held;

    always_comb begin
        step_limited = '0;
        step_held    = '0;
        for (int shift = 0; shift < 5; shift++) begin
            if (shift_select[shift]) begin
                step_limited = step_limited | 28'(distance_limited >>> (14 + shift));
                step_held    = step_held | 28'(distance_held >>> (14 + shift));
            end
        end
    end

    always_ff @(posedge clk) begin
        step <= moving ? step_limited : step_held;
    end

    // ------------------------------------------------------------------
    // Filtered residual
    // ------------------------------------------------------------------

    // The step was formed from the value of the cycle before. Where it is
    // 0 or -1 the filter lands on the target, so that it reaches a
    // constant residual exactly.
    logic step_near;

    always_comb begin
        step_near = step == '0 || step == '1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filtered <= '0;
        end else if (step_valid && !pause) begin
            filtered <= step_near ? target : filtered + step;
        end
    end

endmodule
