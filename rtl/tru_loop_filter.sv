// ----------------------------------------------------------------------
// tru_loop_filter.sv    Proportional and integral loop filter
// ----------------------------------------------------------------------

module tru_loop_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        loop_ok,
    input  logic [11:0] error,
    input  logic [31:0] residual_term,
    input  logic [3:0]  kp_shift,
    input  logic [4:0]  ki_shift,
    output logic        hold,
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
    // Stage 1: scaled error and integral input
    // ------------------------------------------------------------------

    logic signed [23:0] error_proportional;
    logic signed [31:0] error_integral;
    logic signed [31:0] residual_masked;
    logic signed [23:0] proportional_1;
    logic signed [31:0] delta_1;

    always_comb begin
        error_proportional = hold ? '0 : {error, 12'b0};
        error_integral     = hold ? '0 : {{2{error[11]}}, error, 18'b0};
        residual_masked    = hold ? '0 : residual_term;
    end

    always_ff @(posedge clk) begin
        proportional_1 <= error_proportional >>> kp_shift;
        delta_1        <= (error_integral >>> ki_shift) + residual_masked;
    end

    // ------------------------------------------------------------------
    // Stage 2: saturating integral
    // ------------------------------------------------------------------

    logic signed [32:0] integral_sum;
    logic               integral_over;

    always_comb begin
        integral_sum  = 33'(signed'(integral)) + 33'(delta_1);
        integral_over = integral_sum[32] != integral_sum[31];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            integral <= '0;
        end else if (integral_over) begin
            integral <= integral_sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
        end else begin
            integral <= integral_sum[31:0];
        end
    end

    always_ff @(posedge clk) begin
        proportional <= proportional_1;
    end

endmodule
