// ----------------------------------------------------------------------
// tru_clock_mux.sv    Functional or test clock select
// ----------------------------------------------------------------------

module tru_clock_mux (
    input  logic clk_in,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic functional_mode;

    INVx2_ASAP7_75t_L u_invert (
        .A (test_mode),
        .Y (functional_mode)
    );

    // test_mode is constant within each mode, which makes a glitch-free mux unnecessary
    AO22x2_ASAP7_75t_L u_select (
        .A1 (clk_in),
        .A2 (functional_mode),
        .B1 (test_clk),
        .B2 (test_mode),
        .Y  (clk_out)
    );

endmodule
