// ----------------------------------------------------------------------
// tru_derotator.sv    Derotation of both polarizations by one phasor
// ----------------------------------------------------------------------

module tru_derotator #(
    parameter int WIDTH = 10
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [127:0]       word_in,
    input  logic               valid_in,
    input  logic               stream_ok,
    input  logic [4*WIDTH-1:0] cosine,
    input  logic [4*WIDTH-1:0] sine,
    output logic [127:0]       word_out,
    output logic               valid_out
);

    localparam int SUM_WIDTH = WIDTH + 9;
    localparam int HALF      = 1 << (WIDTH - 2);
    localparam int ROWS      = 17;
    localparam int LEVELS    = 6;

    // Constant rows of the two sums, with the rounding half folded in
    localparam logic [SUM_WIDTH-1:0] CONSTANT_REAL = constant_row(1'b0);
    localparam logic [SUM_WIDTH-1:0] CONSTANT_IMAG = constant_row(1'b1);

    // ------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------

    // stream_ok enters every stage to drop valid_out in the cycle after the
    // stream fails.

    logic valid_input;
    logic valid_product;
    logic valid_sum;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_input   <= 1'b0;
            valid_product <= 1'b0;
            valid_sum     <= 1'b0;
            valid_out     <= 1'b0;
        end
        else begin
            valid_input   <= valid_in & stream_ok;
            valid_product <= valid_input & stream_ok;
            valid_sum     <= valid_product & stream_ok;
            valid_out     <= valid_sum & stream_ok;
        end
    end

    // The gate opens for every stage that holds a valid word
    logic pipeline_enable;

    assign pipeline_enable = !rst_n | valid_in | valid_input | valid_product | valid_sum;

    // ------------------------------------------------------------------
    // Phasor of each sample
    // ------------------------------------------------------------------

    logic [WIDTH-1:0] cosine_sample [4];
    logic [WIDTH-1:0] sine_sample   [4];

    for (genvar sample = 0; sample < 4; sample++) begin : g_phasor
        assign cosine_sample[sample] = cosine[WIDTH*sample +: WIDTH];
        assign sine_sample[sample]   = sine[WIDTH*sample +: WIDTH];
    end

    // ------------------------------------------------------------------
    // Polarizations X (lanes 0, 1) and Y (lanes 2, 3)
    // ------------------------------------------------------------------

    // The product stage reduces the partial products of each sum to two
    // carry-save rows, because a full multiply and add does not fit one
    // cycle. The sum registers hold the sum plus the rounding half.

    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
        logic                 gated_clk;
        logic [7:0]           in_phase     [4];
        logic [7:0]           quadrature   [4];
        logic [SUM_WIDTH-1:0] partial_real [4];
        logic [SUM_WIDTH-1:0] carry_real   [4];
        logic [SUM_WIDTH-1:0] partial_imag [4];
        logic [SUM_WIDTH-1:0] carry_imag   [4];
        logic [SUM_WIDTH-1:0] sum_real     [4];
        logic [SUM_WIDTH-1:0] sum_imag     [4];
        logic [31:0]          output_real;
        logic [31:0]          output_imag;

        tru_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (pipeline_enable),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        for (genvar sample = 0; sample < 4; sample++) begin : g_sample
            logic [ROWS-1:0][SUM_WIDTH-1:0] rows_real;
            logic [ROWS-1:0][SUM_WIDTH-1:0] rows_imag;
            logic [1:0][SUM_WIDTH-1:0]      reduced_real;
            logic [1:0][SUM_WIDTH-1:0]      reduced_imag;

            // Input register
            always_ff @(posedge gated_clk) begin
                in_phase[sample]   <= word_in[64*polarization + 8*sample +: 8];
                quadrature[sample] <= word_in[64*polarization + 32 + 8*sample +: 8];
            end

            // Partial products of I*c + Q*s and Q*c - I*s
            always_comb begin
                for (int i = 0; i < 8; i++) begin
                    rows_real[i]     = product_row(in_phase[sample], cosine_sample[sample], i, 1'b0);
                    rows_real[8 + i] = product_row(quadrature[sample], sine_sample[sample], i, 1'b0);
                    rows_imag[i]     = product_row(quadrature[sample], cosine_sample[sample], i, 1'b0);
                    rows_imag[8 + i] = product_row(in_phase[sample], sine_sample[sample], i, 1'b1);
                end
                rows_real[16] = CONSTANT_REAL;
                rows_imag[16] = CONSTANT_IMAG;
            end

            assign reduced_real = compress(rows_real);
            assign reduced_imag = compress(rows_imag);

            // Products in carry-save form
            always_ff @(posedge gated_clk) begin
                partial_real[sample] <= reduced_real[0];
                carry_real[sample]   <= reduced_real[1];
                partial_imag[sample] <= reduced_imag[0];
                carry_imag[sample]   <= reduced_imag[1];
            end

            // Sums
            always_ff @(posedge gated_clk) begin
                sum_real[sample] <= partial_real[sample] + carry_real[sample];
                sum_imag[sample] <= partial_imag[sample] + carry_imag[sample];
            end

            // Round and saturate
            always_ff @(posedge gated_clk) begin
                output_real[8*sample +: 8] <= saturate(sum_real[sample][SUM_WIDTH-1 -: 10]);
                output_imag[8*sample +: 8] <= saturate(sum_imag[sample][SUM_WIDTH-1 -: 10]);
            end
        end

        assign word_out[64*polarization +: 32]      = output_real;
        assign word_out[64*polarization + 32 +: 32] = output_imag;
    end

    // ------------------------------------------------------------------
    // Partial products and compression
    // ------------------------------------------------------------------

    // Baugh-Wooley signs: a bit of negative weight enters the row inverted,
    // and its weight is subtracted in the constant row.
    function automatic logic negative_weight(input int i, input int j, input logic negate);
        return ((i == 7) ^ (j == WIDTH - 1)) ^ negate;
    endfunction

    function automatic logic [SUM_WIDTH-1:0] product_row(
        input logic [7:0]       sample,
        input logic [WIDTH-1:0] phasor,
        input int               i,
        input logic             negate
    );
        logic [SUM_WIDTH-1:0] row;

        row = '0;
        for (int j = 0; j < WIDTH; j++) begin
            row[i + j] = (sample[i] & phasor[j]) ^ negative_weight(i, j, negate);
        end
        return row;
    endfunction

    function automatic logic [SUM_WIDTH-1:0] constant_row(input logic negate);
        logic [SUM_WIDTH-1:0] row;

        row = SUM_WIDTH'(HALF);
        for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < WIDTH; j++) begin
                if (negative_weight(i, j, 1'b0)) begin
                    row = row - (SUM_WIDTH'(1) << (i + j));
                end
                if (negative_weight(i, j, negate)) begin
                    row = row - (SUM_WIDTH'(1) << (i + j));
                end
            end
        end
        return row;
    endfunction

    // Rows of 3:2 compression, 17, 12, 8, 6, 4, 3 and 2 after each level
    function automatic logic [1:0][SUM_WIDTH-1:0] compress(input logic [ROWS-1:0][SUM_WIDTH-1:0] rows);
        logic [ROWS-1:0][SUM_WIDTH-1:0] current;
        logic [ROWS-1:0][SUM_WIDTH-1:0] next;
        int                             count;
        int                             groups;

        current = rows;
        count   = ROWS;
        for (int level = 0; level < LEVELS; level++) begin
            groups = count / 3;
            next   = current;
            for (int group = 0; group < ROWS / 3; group++) begin
                if (group < groups) begin
                    next[2*group]     = current[3*group] ^ current[3*group + 1] ^ current[3*group + 2];
                    next[2*group + 1] = ((current[3*group] & current[3*group + 1])
                                       | (current[3*group] & current[3*group + 2])
                                       | (current[3*group + 1] & current[3*group + 2])) << 1;
                end
            end
            for (int rest = 0; rest < 2; rest++) begin
                if (rest < count % 3) begin
                    next[2*groups + rest] = current[3*groups + rest];
                end
            end
            current = next;
            count   = 2*groups + count % 3;
        end
        return current[1:0];
    endfunction

    // ------------------------------------------------------------------
    // Saturation to 8 bits
    // ------------------------------------------------------------------

    // Rounded sum shifted right by WIDTH - 1
    function automatic logic [7:0] saturate(input logic [9:0] value);
        if (value[9:7] == 3'b000 || value[9:7] == 3'b111) begin
            return value[7:0];
        end
        else if (value[9]) begin
            return 8'h80;
        end
        else begin
            return 8'h7F;
        end
    endfunction

endmodule
