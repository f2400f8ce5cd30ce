// ----------------------------------------------------------------------
// tru_nco.sv    Tone and tracked-phase accumulators
// ----------------------------------------------------------------------

module tru_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] seed,
    input  logic [31:0] integral,
    input  logic [23:0] proportional,
    input  logic [10:0] delay,
    output logic [23:0] tone_phase,
    output logic [23:0] frequency,
    output logic [23:0] advance,
    output logic [23:0] derotation_phase,
    output logic [23:0] derotation_step
);

    // ------------------------------------------------------------------
    // Tone, frequency and tracked phase
    // ------------------------------------------------------------------

    logic [23:0] integral_word;
    logic [23:0] tracked_phase;

    assign integral_word = integral[31:8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frequency     <= '0;
            tone_phase    <= '0;
            tracked_phase <= '0;
        end else begin
            frequency     <= seed + integral_word;
            tone_phase    <= tone_phase + (seed << 2) + (integral_word << 2) + proportional;
            tracked_phase <= tracked_phase + (integral_word << 2) + proportional;
        end
    end

    // ------------------------------------------------------------------
    // Filtered advance
    // ------------------------------------------------------------------

    // The difference (a << 8) - f can need 33 bits, and the new value always
    // fits in 32. The step ((a << 8) - f) >>> 10 equals
    // a[23:2] - f[31:10] - borrow, with borrow set when {a[1:0], 8'b0} < f[9:0].
    // One multi-operand sum gives the low 22 bits and the carry into bit 22,
    // and a second one in parallel gives the carry of a[23:2] in offset
    // binary, so the upper 10 bits are f[31:22] plus -1, 0 or +1 and no adder
    // waits on another.
    logic signed [31:0] advance_filtered;
    logic        [21:0] filtered_high_inverted;
    logic               no_borrow;
    logic        [23:0] offset_sum;
    logic        [23:0] low_sum;
    logic signed [3:0]  high_carry;
    logic        [9:0]  upper_next;
    logic        [31:0] filtered_next;

    always_comb begin
        filtered_high_inverted = ~advance_filtered[31:10];
        no_borrow              = {proportional[1:0], 8'b0} >= advance_filtered[9:0];

        offset_sum = 24'(integral_word[21:0]) + 24'(proportional[23:2]) + 24'h20_0000;
        low_sum    = 24'(advance_filtered[21:0]) + 24'(integral_word[21:0]) + 24'(proportional[23:2]) + 24'(filtered_high_inverted) + 24'(no_borrow);

        // carry into bit 22, corrected for the offsets of both signed terms
        high_carry = 4'(low_sum[23:22]) + 4'(advance_filtered[31]) - 4'(offset_sum[23:22]) - 4'sd1;

        case (high_carry)
            4'sd1:   upper_next = advance_filtered[31:22] + 10'd1;
            -4'sd1:  upper_next = advance_filtered[31:22] - 10'd1;
            default: upper_next = advance_filtered[31:22];
        endcase

        filtered_next = {upper_next, low_sum[21:0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            advance_filtered <= '0;
        end else begin
            advance_filtered <= filtered_next;
        end
    end

    assign advance = advance_filtered[31:8];

    // ------------------------------------------------------------------
    // Derotation phase
    // ------------------------------------------------------------------

    // d * A modulo 2^24 as three partial products of 4, 4 and 3 bits of d
    logic [23:0] tracked_1;
    logic [10:0] delay_a;
    logic [23:0] advance_a;
    logic [23:0] partial_0;
    logic [19:0] partial_1;
    logic [15:0] partial_2;
    logic [23:0] correction;
    logic [23:0] step_a;
    logic [23:0] step_b;
    logic [23:0] step_c;

    always_ff @(posedge clk) begin
        delay_a          <= delay;
        advance_a        <= advance;
        partial_0        <= advance_a * delay_a[3:0];
        partial_1        <= advance_a[19:0] * delay_a[7:4];
        partial_2        <= advance_a[15:0] * delay_a[10:8];
        correction       <= partial_0 + {partial_1, 4'b0} + {partial_2, 8'b0};
        tracked_1        <= tracked_phase;
        derotation_phase <= tracked_1 - correction;
    end

    always_ff @(posedge clk) begin
        step_a          <= 24'(signed'(advance) >>> 2);
        step_b          <= step_a;
        step_c          <= step_b;
        derotation_step <= step_c;
    end

endmodule
