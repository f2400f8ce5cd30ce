// ----------------------------------------------------------------------
// kit_icg.sv    Formal model of the kit's clock gate
// ----------------------------------------------------------------------

// Low-transparent enable latch and AND, as in the kit's ICGx2 cell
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
