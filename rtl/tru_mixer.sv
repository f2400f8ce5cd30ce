// ----------------------------------------------------------------------
// tru_mixer.sv    X samples times the conjugate tone phasor
// ----------------------------------------------------------------------

module tru_mixer (
    input  logic        clk,
    input  logic [63:0] word_in,
    input  logic [23:0] tone_phase,
    input  logic [23:0] frequency,
    output logic [67:0] mixed_real,
    output logic [67:0] mixed_imag
);

    // ------------------------------------------------------------------
    // Tone phasor table
    // ------------------------------------------------------------------

    logic [31:0] phasor_cos;
    logic [31:0] phasor_sin;

    tru_phasor #(
        .WIDTH      (8),
        .INDEX_BITS (6)
    ) u_phasor (
        .clk    (clk),
        .phase  (tone_phase),
        .step   (frequency),
        .cosine (phasor_cos),
        .sine   (phasor_sin)
    );

    // ------------------------------------------------------------------
    // Products and complex sums
    // ------------------------------------------------------------------

    for (genvar s = 0; s < 4; s++) begin : g_sample
        logic signed [7:0]  sample_i;
        logic signed [7:0]  sample_q;
        logic signed [7:0]  cosine;
        logic signed [7:0]  sine;
        logic signed [15:0] product_ic;
        logic signed [15:0] product_qs;
        logic signed [15:0] product_qc;
        logic signed [15:0] product_is;

        always_comb begin
            sample_i = word_in[8*s +: 8];
            sample_q = word_in[32 + 8*s +: 8];
            cosine   = phasor_cos[8*s +: 8];
            sine     = phasor_sin[8*s +: 8];
        end

        always_ff @(posedge clk) begin
            product_ic <= sample_i * cosine;
            product_qs <= sample_q * sine;
            product_qc <= sample_q * cosine;
            product_is <= sample_i * sine;
        end

        always_ff @(posedge clk) begin
            mixed_real[17*s +: 17] <= 17'(product_ic) + 17'(product_qs);
            mixed_imag[17*s +: 17] <= 17'(product_qc) - 17'(product_is);
        end
    end

endmodule
