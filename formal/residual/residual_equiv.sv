// ----------------------------------------------------------------------
// residual_equiv.sv    Residual input against its reference
// ----------------------------------------------------------------------

module residual_equiv (
    input logic        clk,
    input logic        rst_n,
    input logic [11:0] eq_phase_err,
    input logic        eq_phase_err_valid,
    input logic        pause,
    input logic [4:0]  kr_shift
);

    logic [27:0] reference_applied;
    logic [27:0] unit_applied;

    residual_reference reference (
        .clk, .rst_n, .eq_phase_err, .eq_phase_err_valid, .pause, .kr_shift,
        .applied (reference_applied)
    );

    tru_residual_input unit (
        .clk, .rst_n, .eq_phase_err, .eq_phase_err_valid, .pause, .kr_shift,
        .applied (unit_applied)
    );

    // Reset in the first cycle, then any inputs. The step has no reset and
    // agrees one cycle after it.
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
            assert (unit_applied == reference_applied);
            assert (unit.target == reference.target);
            assert (unit.step_valid == reference.step_valid);
            assert (unit.step == reference.step);
            assert (unit.filtered == reference.filtered);
        end
    end

endmodule
