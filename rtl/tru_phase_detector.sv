// ----------------------------------------------------------------------
// tru_phase_detector.sv    Vectoring CORDIC phase detector, six cycles
// ----------------------------------------------------------------------

module tru_phase_detector (
    input  logic        clk,
    input  logic [18:0] sum_real,
    input  logic [18:0] sum_imag,
    output logic [11:0] error,
    output logic        tone_present
);

    // atan(2^-i) in units of 2^-14 turn
    function automatic logic [13:0] angle(input int i);
        case (i)
            0:       return 14'd2048;
            1:       return 14'd1209;
            2:       return 14'd639;
            3:       return 14'd324;
            4:       return 14'd163;
            5:       return 14'd81;
            6:       return 14'd41;
            7:       return 14'd20;
            8:       return 14'd10;
            9:       return 14'd5;
            default: return 14'd3;
        endcase
    endfunction

    localparam logic [13:0] QUARTER_TURN = 14'd4096;

    // The error of a rounded angle less the last error, 12 bits, is -1024
    // to 1024
    function automatic logic quarter_or_less(input logic [13:0] rounded, input logic [11:0] last);
        logic [13:0] move;
        move = rounded - {last, 2'b00};
        return move[13] == move[12] || move[13:2] == 12'h400;
    endfunction

    // One iteration on the vector {x, y, z} (21, 21 and 14 bits), in two
    // forms. When the sign of y comes from a register it chooses add or
    // subtract through an inverted operand and a carry in. When it comes
    // late from the previous iteration, both results are formed and the sign
    // only selects, so that its fanout does not sit in front of the adders.
    function automatic logic [55:0] rotate_early(input logic [55:0] vector, input int i);
        logic signed [20:0] x;
        logic signed [20:0] y;
        logic        [13:0] z;
        logic               negative;
        logic signed [20:0] x_shifted;
        logic signed [20:0] y_shifted;
        logic        [20:0] x_next;
        logic        [20:0] y_next;
        logic        [13:0] z_next;

        x         = vector[55:35];
        y         = vector[34:14];
        z         = vector[13:0];
        negative  = y < 0;
        x_shifted = x >>> i;
        y_shifted = y >>> i;
        x_next    = x + (y_shifted ^ {21{negative}}) + 21'(negative);
        y_next    = y + (x_shifted ^ {21{!negative}}) + 21'(!negative);
        z_next    = z + (angle(i) ^ {14{negative}}) + 14'(negative);
        return {x_next, y_next, z_next};
    endfunction

    function automatic logic [55:0] rotate_late(input logic [55:0] vector, input int i);
        logic signed [20:0] x;
        logic signed [20:0] y;
        logic        [13:0] z;
        logic signed [20:0] x_shifted;
        logic signed [20:0] y_shifted;
        logic        [55:0] positive_result;
        logic        [55:0] negative_result;

        x               = vector[55:35];
        y               = vector[34:14];
        z               = vector[13:0];
        x_shifted       = x >>> i;
        y_shifted       = y >>> i;
        positive_result = {x + y_shifted, y - x_shifted, z + angle(i)};
        negative_result = {x - y_shifted, y + x_shifted, z - angle(i)};
        return y < 0 ? negative_result : positive_result;
    endfunction

    // ------------------------------------------------------------------
    // Quadrant step and iteration 0
    // ------------------------------------------------------------------

    // The quadrant step and iteration 0 are merged into one selection from
    // the four sums of +-x and +-y, to keep one adder level out of the
    // first stage. The inputs have 19 significant bits, so no sum overflows.
    logic signed [20:0] input_x;
    logic signed [20:0] input_y;
    logic signed [20:0] sum_xy;
    logic signed [20:0] difference_xy;
    logic signed [20:0] difference_yx;
    logic signed [20:0] negative_sum_xy;
    logic        [55:0] first;

    always_comb begin
        input_x         = 21'(signed'(sum_real));
        input_y         = 21'(signed'(sum_imag));
        sum_xy          = input_x + input_y;
        difference_xy   = input_x - input_y;
        difference_yx   = input_y - input_x;
        negative_sum_xy = -input_x - input_y;
        case ({input_x < 0, input_y < 0})
            2'b00:   first = {sum_xy, difference_yx, angle(0)};
            2'b01:   first = {difference_xy, sum_xy, -angle(0)};
            2'b10:   first = {difference_yx, negative_sum_xy, QUARTER_TURN + angle(0)};
            default: first = {negative_sum_xy, difference_xy, -QUARTER_TURN - angle(0)};
        endcase
    end

    // ------------------------------------------------------------------
    // Iterations 2k and 2k + 1 in stage k
    // ------------------------------------------------------------------

    logic [55:0] stage [5];

    for (genvar k = 0; k < 4; k++) begin : g_stage
        logic [55:0] middle;

        if (k == 0) begin : g_first
            assign middle = first;
        end else begin : g_next
            assign middle = rotate_early(stage[k-1], 2 * k);
        end

        always_ff @(posedge clk) begin
            stage[k] <= rotate_late(middle, 2 * k + 1);
        end
    end

    // ------------------------------------------------------------------
    // Iteration 8
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        stage[4] <= rotate_early(stage[3], 8);
    end

    // ------------------------------------------------------------------
    // Iterations 9 and 10 and the rounding
    // ------------------------------------------------------------------

    logic signed [20:0] last_x;
    logic signed [20:0] last_y;
    logic        [13:0] last_z;
    logic signed [20:0] final_y;
    logic        [13:0] angle_up_up;
    logic        [13:0] angle_up_down;
    logic        [13:0] angle_down_up;
    logic        [13:0] angle_down_down;
    logic        [13:0] final_z;
    logic        [3:0]  steady;
    logic               final_steady;

    // Only the angle leaves the last stage. The four angles that iterations
    // 9 and 10 can reach, with the rounding half, are formed beside the adder
    // for y, and the signs of y before and after iteration 9 only select one.
    // Whether each is steady against the last error is formed the same way.
    always_comb begin
        last_x          = stage[4][55:35];
        last_y          = stage[4][34:14];
        last_z          = stage[4][13:0];
        final_y         = last_y >= 0 ? last_y - (last_x >>> 9) : last_y + (last_x >>> 9);
        angle_up_up     = last_z + angle(9) + angle(10) + 14'd2;
        angle_up_down   = last_z + angle(9) - angle(10) + 14'd2;
        angle_down_up   = last_z - angle(9) + angle(10) + 14'd2;
        angle_down_down = last_z - angle(9) - angle(10) + 14'd2;
        steady[0]       = quarter_or_less(angle_up_up, error);
        steady[1]       = quarter_or_less(angle_up_down, error);
        steady[2]       = quarter_or_less(angle_down_up, error);
        steady[3]       = quarter_or_less(angle_down_down, error);
        case ({last_y < 0, final_y < 0})
            2'b00:   begin final_z = angle_up_up;     final_steady = steady[0]; end
            2'b01:   begin final_z = angle_up_down;   final_steady = steady[1]; end
            2'b10:   begin final_z = angle_down_up;   final_steady = steady[2]; end
            default: begin final_z = angle_down_down; final_steady = steady[3]; end
        endcase
    end

    // The tone is taken as present when the phase moved by a quarter turn or
    // less since the last error, which noise alone does in half the cycles,
    // and x after iteration 8 is at least 2^13 (a tone of about 10 LSB),
    // which a zero or near-zero input never reaches.
    always_ff @(posedge clk) begin
        error        <= 12'(final_z >> 2);
        tone_present <= last_x >= 21'sd8192 && final_steady;
    end

endmodule
