// ----------------------------------------------------------------------
// tru_decimator.sv    Sum of the four mixed samples
// ----------------------------------------------------------------------

module tru_decimator (
    input  logic        clk,
    input  logic [67:0] mixed_real,
    input  logic [67:0] mixed_imag,
    output logic [18:0] sum_real,
    output logic [18:0] sum_imag
);

    logic signed [16:0] sample_real [4];
    logic signed [16:0] sample_imag [4];
    logic signed [17:0] pair_real   [2];
    logic signed [17:0] pair_imag   [2];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            sample_real[s] = mixed_real[17*s +: 17];
            sample_imag[s] = mixed_imag[17*s +: 17];
        end
    end

    // pair sums
    always_ff @(posedge clk) begin
        pair_real[0] <= 18'(sample_real[0]) + 18'(sample_real[1]);
        pair_real[1] <= 18'(sample_real[2]) + 18'(sample_real[3]);
        pair_imag[0] <= 18'(sample_imag[0]) + 18'(sample_imag[1]);
        pair_imag[1] <= 18'(sample_imag[2]) + 18'(sample_imag[3]);
    end

    // total
    always_ff @(posedge clk) begin
        sum_real <= 19'(pair_real[0]) + 19'(pair_real[1]);
        sum_imag <= 19'(pair_imag[0]) + 19'(pair_imag[1]);
    end

endmodule
