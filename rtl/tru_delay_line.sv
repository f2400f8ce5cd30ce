// ----------------------------------------------------------------------
// tru_delay_line.sv    SRAM delay line of 8 to 1,024 cycles
// ----------------------------------------------------------------------

module tru_delay_line (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] word_in,
    input  logic         stream_ok,
    input  logic [10:0]  delay,
    input  logic         delay_written,
    output logic [127:0] word_out,
    output logic         valid_out
);

    // ------------------------------------------------------------------
    // Access schedule
    // ------------------------------------------------------------------

    // A pair written in cycle c (write_cycle high) is read in cycle
    // c + 2*read_back + 1, with read_back = (d - 5) / 2 rounded down. Its
    // first word reaches the output register from the read register and its
    // second from the hold register, so an even delay, read one cycle
    // earlier, takes the first word in the read register's second cycle.
    // At d = 1,024 a pair is read five cycles before its row is rewritten.

    logic       write_cycle;
    logic [8:0] pair;
    logic [8:0] read_back;
    logic       odd_delay;
    logic [8:0] access_pair;
    logic [7:0] sram_address;
    logic [1:0] sram_enable;
    logic       sram_write;
    logic       read_bank;

    always_comb begin
        if (write_cycle) begin
            access_pair = pair - read_back;
        end
        else begin
            access_pair = pair + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_cycle <= 1'b0;
            pair        <= '0;
            sram_enable <= '0;
            sram_write  <= 1'b0;
        end
        else begin
            write_cycle <= !write_cycle;
            if (!write_cycle) begin
                pair <= access_pair;
            end
            sram_enable[0] <= !access_pair[0];
            sram_enable[1] <= access_pair[0];
            sram_write     <= !write_cycle;
        end
    end

    always_ff @(posedge clk) begin
        read_back    <= 9'((delay - 11'd5) >> 1);
        odd_delay    <= delay[0];
        sram_address <= access_pair[8:1];
        read_bank    <= sram_enable[1];
    end

    // ------------------------------------------------------------------
    // Lane channels
    // ------------------------------------------------------------------

    logic [63:0] write_data [4];
    logic [63:0] read_data  [2][4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_channel
        logic [31:0] input_word;
        logic [31:0] staged_word;
        logic [63:0] read_pair;
        logic [31:0] held_word;
        logic [31:0] output_word;

        // Write staging
        always_ff @(posedge clk) begin
            input_word  <= word_in[32*lane +: 32];
            staged_word <= input_word;
        end

        assign write_data[lane] = {input_word, staged_word};

        // Read register, loaded only in the cycle after a read
        always_ff @(posedge clk) begin
            if (write_cycle) begin
                if (read_bank) begin
                    read_pair <= read_data[1][lane];
                end
                else begin
                    read_pair <= read_data[0][lane];
                end
            end
            held_word <= read_pair[63:32];
        end

        // Output register
        always_ff @(posedge clk) begin
            if (write_cycle ^ odd_delay) begin
                output_word <= read_pair[31:0];
            end
            else begin
                output_word <= held_word;
            end
        end

        assign word_out[32*lane +: 32] = output_word;
    end

    // ------------------------------------------------------------------
    // SRAM banks
    // ------------------------------------------------------------------

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            tru_sram_256x64 u_sram (
                .clk          (clk),
                .chip_enable  (sram_enable[bank]),
                .write_enable (sram_write),
                .address      (sram_address),
                .write_data   (write_data[lane]),
                .read_data    (read_data[bank][lane])
            );
        end
    end

    // ------------------------------------------------------------------
    // Output valid
    // ------------------------------------------------------------------

    // valid_out is high when the stream was valid and DELAY unwritten in
    // each of the last d + 20 cycles. The derotator's four stages extend
    // this to the d + 24 cycles of eq_valid. Reset counts as an invalid cycle.

    logic [10:0] refill_length;
    logic [10:0] remaining;

    assign refill_length = delay + 11'd19;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            remaining <= refill_length;
            valid_out <= 1'b0;
        end
        else if (!stream_ok || delay_written) begin
            remaining <= refill_length;
            valid_out <= 1'b0;
        end
        else begin
            if (remaining != 11'd0) begin
                remaining <= remaining - 11'd1;
            end
            valid_out <= (remaining == 11'd0);
        end
    end

endmodule
