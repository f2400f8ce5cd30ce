// ----------------------------------------------------------------------
// kit_cells.v    Four-state models of the wrapped ASAP7 clock cells
// ----------------------------------------------------------------------

// Low-transparent enable latch and AND, as in the kit's ICG. While the
// latched enable is unknown the gated clock is unknown at both clock
// levels, so that an unknown enable gives no edge that a register could
// take for a clock.
module ICGx2_ASAP7_75t_L (
    input  ENA,
    input  SE,
    input  CLK,
    output GCLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = (enable_latched === 1'b0 || enable_latched === 1'b1) ? CLK & enable_latched : 1'bx;

endmodule

module AO22x2_ASAP7_75t_L (
    input  A1,
    input  A2,
    input  B1,
    input  B2,
    output Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx2_ASAP7_75t_L (
    input  A,
    output Y
);

    assign Y = ~A;

endmodule
