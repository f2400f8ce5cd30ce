// ----------------------------------------------------------------------
// kit_cells_lint.sv    Kit cell stand-ins for lint and formal
// ----------------------------------------------------------------------

// Simulation and sign-off take these cells from the kit's Liberty. Lint and
// the formal proofs have no Liberty reader, so they take the cells' ports and
// function from here.

module INVx2_ASAP7_75t_L (
    input  logic A,
    output logic Y
);
    assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_L (
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2,
    output logic Y
);
    assign Y = (A1 && A2) || (B1 && B2);
endmodule

module ICGx2_ASAP7_75t_L (
    input  logic ENA,
    input  logic SE,
    input  logic CLK,
    output logic GCLK
);
    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_latched;
endmodule
