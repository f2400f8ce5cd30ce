// ----------------------------------------------------------------------
// tru_phasor.sv    Per-sample phasors from a quarter-wave table
// ----------------------------------------------------------------------

module tru_phasor #(
    parameter int WIDTH      = 10,
    parameter int INDEX_BITS = 8
) (
    input  logic               clk,
    input  logic [23:0]        phase,
    input  logic [23:0]        step,
    output logic [4*WIDTH-1:0] cosine,
    output logic [4*WIDTH-1:0] sine
);

    localparam int ENTRIES    = 2 ** INDEX_BITS;
    localparam int PHASE_BITS = INDEX_BITS + 2;
    localparam int MAGNITUDE  = WIDTH - 1;

    // ------------------------------------------------------------------
    // Quarter-wave table
    // ------------------------------------------------------------------

    // The table is computed at elaboration in 60-bit fixed point by a
    // Taylor series, since $cos is not available to synthesis. The error
    // stays below 1e-13 of an output step, and the nearest exact value
    // lies 1.2e-5 of a step from a rounding boundary for WIDTH 8 to 12.
    localparam int           FRACTION = 60;
    localparam logic [127:0] ONE      = 128'd1 << FRACTION;
    localparam logic [127:0] PI_FIXED = 128'd3622009729038561421;
    localparam int           TERMS    = 14;

    function automatic logic [MAGNITUDE-1:0] quarter_wave(input int index);
        logic [127:0] angle;
        logic [127:0] angle_squared;
        logic [127:0] term;
        logic [127:0] even_sum;
        logic [127:0] odd_sum;
        logic [127:0] scaled;

        angle         = (PI_FIXED * (2 * index + 1)) >> (INDEX_BITS + 2);
        angle_squared = (angle * angle) >> FRACTION;

        // cos as 1 - x^2/2! + x^4/4! - ..., odd terms summed apart
        term     = ONE;
        even_sum = ONE;
        odd_sum  = '0;
        for (int k = 1; k <= TERMS; k++) begin
            term = ((term * angle_squared) >> FRACTION) / ((2 * k - 1) * (2 * k));
            if (k % 2 == 1) begin
                odd_sum = odd_sum + term;
            end else begin
                even_sum = even_sum + term;
            end
        end

        // round to the nearest step of the output
        scaled = ((128'd1 << MAGNITUDE) - 1) * (even_sum - odd_sum) + (ONE >> 1);
        return scaled[FRACTION +: MAGNITUDE];
    endfunction

    logic [MAGNITUDE-1:0] table_entry [ENTRIES];

    for (genvar i = 0; i < ENTRIES; i++) begin : g_table
        localparam logic [MAGNITUDE-1:0] VALUE = quarter_wave(i);

        assign table_entry[i] = VALUE;
    end

    // ------------------------------------------------------------------
    // Stage 1: sample phases
    // ------------------------------------------------------------------

    logic [23:0]           double_step;
    logic [23:0]           sample_phase [4];
    logic [PHASE_BITS-1:0] phase_1      [4];

    always_comb begin
        double_step     = step << 1;
        sample_phase[0] = phase;
        sample_phase[1] = phase + step;
        sample_phase[2] = phase + double_step;
        sample_phase[3] = phase + step + double_step;
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            phase_1[s] <= sample_phase[s][23 -: PHASE_BITS];
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: table lookup and quadrant
    // ------------------------------------------------------------------

    for (genvar s = 0; s < 4; s++) begin : g_sample
        logic [1:0]            quadrant;
        logic [INDEX_BITS-1:0] cosine_index;
        logic [INDEX_BITS-1:0] sine_index;
        logic [WIDTH-1:0]      cosine_magnitude;
        logic [WIDTH-1:0]      sine_magnitude;
        logic                  cosine_negative;
        logic                  sine_negative;

        // odd quadrants read the mirrored entry j = ENTRIES - 1 - i
        always_comb begin
            quadrant         = phase_1[s][PHASE_BITS-1 -: 2];
            cosine_index     = phase_1[s][INDEX_BITS-1:0] ^ {INDEX_BITS{quadrant[0]}};
            sine_index       = ~cosine_index;
            cosine_magnitude = {1'b0, table_entry[cosine_index]};
            sine_magnitude   = {1'b0, table_entry[sine_index]};
            cosine_negative  = quadrant[1] ^ quadrant[0];
            sine_negative    = quadrant[1];
        end

        always_ff @(posedge clk) begin
            cosine[WIDTH*s +: WIDTH] <= cosine_negative ? -cosine_magnitude : cosine_magnitude;
            sine[WIDTH*s +: WIDTH]   <= sine_negative ? -sine_magnitude : sine_magnitude;
        end
    end

endmodule
