// ----------------------------------------------------------------------
// residual_reference.sv    Residual input as the specification's table
// ----------------------------------------------------------------------

// Each register takes its next value as written in specification 4.6, with
// no regard to timing. The proof compares the unit with it.
module residual_reference (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] eq_phase_err,
    input  logic        eq_phase_err_valid,
    input  logic        pause,
    input  logic [4:0]  kr_shift,
    output logic [27:0] applied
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
    // Target and step
    // ------------------------------------------------------------------

    // Residuals are carried in units of 2^-31 turn, 19 bits below the LSB
    // of eq_phase_err. The target is limited to 192 LSB, so that the
    // balance of the integral path stays inside the range of the error.
    localparam logic signed [27:0] LIMIT = 28'sd192 <<< 19;

    logic signed [27:0] filtered;
    logic signed [27:0] target;
    logic               step_valid;
    logic signed [27:0] step;

    logic signed [11:0] residual_signed;
    logic signed [27:0] source;
    logic        [4:0]  filter_shift;
    logic signed [28:0] difference;

    // filter shift from KR
    always_comb begin
        if (kr_shift <= 5'd11) begin
            filter_shift = 5'd14;
        end else if (kr_shift <= 5'd15) begin
            filter_shift = 5'd15;
        end else if (kr_shift <= 5'd19) begin
            filter_shift = 5'd16;
        end else if (kr_shift <= 5'd21) begin
            filter_shift = 5'd17;
        end else begin
            filter_shift = 5'd18;
        end
    end

    // A cycle without a valid residual, or with pause high, keeps the last
    // target, so that the applied residual stays as it was.
    logic moving;

    always_comb begin
        moving          = residual_valid && !pause;
        residual_signed = residual;
        if (!moving) begin
            source = target;
        end else if (residual_signed > 12'sd192) begin
            source = LIMIT;
        end else if (residual_signed < -12'sd192) begin
            source = -LIMIT;
        end else begin
            source = 28'(residual_signed) <<< 19;
        end
    end

    // Both operands are within the limit, so 29 bits hold the difference
    // without wrapping.
    always_comb begin
        difference = 29'(source) - 29'(filtered);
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
            target     <= source;
            applied    <= filtered + 28'(difference >>> 4);
        end
    end

    always_ff @(posedge clk) begin
        step <= 28'(difference >>> filter_shift);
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
