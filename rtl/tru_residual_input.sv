// ----------------------------------------------------------------------
// tru_residual_input.sv    Equalizer residual into the integral path
// ----------------------------------------------------------------------

module tru_residual_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] eq_phase_err,
    input  logic        eq_phase_err_valid,
    input  logic        hold,
    input  logic [4:0]  kr_shift,
    output logic [31:0] residual_term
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
    // Scaling
    // ------------------------------------------------------------------

    logic signed [31:0] residual_wide;
    logic signed [31:0] residual_scaled;

    always_comb begin
        residual_wide   = {{2{residual[11]}}, residual, 18'b0};
        residual_scaled = residual_wide >>> kr_shift;
    end

    always_ff @(posedge clk) begin
        residual_term <= (residual_valid && !hold) ? residual_scaled : '0;
    end

endmodule
