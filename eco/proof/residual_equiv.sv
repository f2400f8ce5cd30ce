// ----------------------------------------------------------------------
// residual_equiv.sv    Patched residual input against its reference
// ----------------------------------------------------------------------

module residual_equiv (
    input logic        clk,
    input logic        rst_n,
    input logic [11:0] eq_phase_err,
    input logic        eq_phase_err_valid,
    input logic        hold,
    input logic [4:0]  kr_shift
);

    logic [31:0] reference_term;
    logic [31:0] unit_term;

    residual_reference reference (
        .clk, .rst_n, .eq_phase_err, .eq_phase_err_valid, .hold, .kr_shift,
        .residual_term (reference_term)
    );

    tru_residual_input unit (
        .clk, .rst_n, .eq_phase_err, .eq_phase_err_valid, .hold, .kr_shift,
        .residual_term (unit_term)
    );

    // Reset in the first cycle, then any inputs. The step and the term have
    // no reset and agree one cycle after it.
    logic [1:0] age = '0;

    always_ff @(posedge clk) begin
        if (age != 2'd3) begin
            age <= age + 2'd1;
        end
    end

    always_comb begin
        if (age == 2'd0) begin
            assume (!rst_n);
        end
        if (age == 2'd3) begin
            assert (unit_term == reference_term);
            assert (unit.target == reference.target);
            assert (unit.step_valid == reference.step_valid);
            assert (unit.step == reference.step);
            assert (unit.applied == reference.applied);
            assert (unit.filtered == reference.filtered);
        end
    end

endmodule
