// ----------------------------------------------------------------------
// tru_elastic_buffer.sv    Eight-word lane-to-core elastic buffer
// ----------------------------------------------------------------------

module tru_elastic_buffer (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [31:0] write_data,
    input  logic        lane_in_reset,
    input  logic        lane_toggle,
    input  logic        clk,
    input  logic        rst_n,
    output logic [31:0] read_data,
    output logic        started,
    output logic        overflow,
    output logic        underflow,
    output logic        clock_present
);

    logic [31:0] storage [8];

    logic [3:0]  write_binary;
    logic [3:0]  write_next;
    logic [3:0]  write_gray;
    logic [3:0]  read_binary;
    logic [3:0]  read_next;
    logic [3:0]  read_gray;

    function automatic logic [3:0] to_gray(input logic [3:0] count);
        return count ^ (count >> 1);
    endfunction

    function automatic logic [3:0] to_binary(input logic [3:0] gray);
        logic [3:0] count;
        for (int i = 0; i < 4; i++) begin
            count[i] = ^(gray >> i);
        end
        return count;
    endfunction

    // The binary pointers run eight ahead of their Gray counts. Without the
    // offset, synthesis merges the top binary bit with the Gray launch
    // register, which must drive its synchronizer and nothing else.
    localparam logic [3:0] OFFSET = 4'd8;

    // ------------------------------------------------------------------
    // Write pointer and storage, lane clock
    // ------------------------------------------------------------------

    assign write_next = write_binary + 4'd1;

    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            write_binary <= OFFSET;
            write_gray   <= '0;
        end
        else begin
            write_binary <= write_next;
            write_gray   <= to_gray(write_next - OFFSET);
        end
    end

    always_ff @(posedge lane_clk) begin
        if (lane_rst_n) begin
            storage[write_binary[2:0]] <= write_data;
        end
    end

    // ------------------------------------------------------------------
    // Read pointer seen by the lane
    // ------------------------------------------------------------------

    logic [3:0] read_gray_lane;
    logic [3:0] read_lane;

    for (genvar i = 0; i < 4; i++) begin : g_read_gray
        tru_sync u_sync (
            .clk      (lane_clk),
            .data_in  (read_gray[i]),
            .data_out (read_gray_lane[i])
        );
    end

    assign read_lane = to_binary(read_gray_lane) + OFFSET;

    // ------------------------------------------------------------------
    // Overflow, lane clock
    // ------------------------------------------------------------------

    logic [3:0] lane_fill;
    logic       lane_overflow;

    assign lane_fill = write_binary - read_lane;

    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            lane_overflow <= 1'b0;
        end
        else if (lane_fill == 4'd8) begin
            lane_overflow <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Synchronizers into the core
    // ------------------------------------------------------------------

    logic [3:0] write_gray_core;
    logic       acknowledge;
    logic       toggle;
    logic       overflow_lane;

    for (genvar i = 0; i < 4; i++) begin : g_write_gray
        tru_sync u_sync (
            .clk      (clk),
            .data_in  (write_gray[i]),
            .data_out (write_gray_core[i])
        );
    end

    tru_sync u_acknowledge_sync (
        .clk      (clk),
        .data_in  (lane_in_reset),
        .data_out (acknowledge)
    );

    tru_sync u_toggle_sync (
        .clk      (clk),
        .data_in  (lane_toggle),
        .data_out (toggle)
    );

    tru_sync u_overflow_sync (
        .clk      (clk),
        .data_in  (lane_overflow),
        .data_out (overflow_lane)
    );

    // ------------------------------------------------------------------
    // Fill seen by the core
    // ------------------------------------------------------------------

    logic [3:0] write_core;
    logic [3:0] fill;

    assign write_core = to_binary(write_gray_core) + OFFSET;
    assign fill = write_core - read_binary;

    // ------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------

    logic acknowledge_seen;
    logic start_now;
    logic read_enable;

    // Loaded in every reset cycle. After reset it holds the acknowledge of the last reset cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge_seen <= acknowledge;
        end
    end

    assign start_now   = !started && acknowledge_seen && !acknowledge && fill >= 4'd2;
    assign read_enable = started || start_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b0;
        end
        else if (start_now) begin
            started <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Read pointer and read register
    // ------------------------------------------------------------------

    assign read_next = read_binary + 4'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_binary <= OFFSET;
            read_gray   <= '0;
        end
        else if (read_enable) begin
            read_binary <= read_next;
            read_gray   <= to_gray(read_next - OFFSET);
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_data <= storage[read_binary[2:0]];
        end
    end

    // ------------------------------------------------------------------
    // Sticky errors
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            overflow  <= 1'b0;
            underflow <= 1'b0;
        end
        else begin
            if (overflow_lane) begin
                overflow <= 1'b1;
            end
            if (read_enable && fill == 4'd0) begin
                underflow <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Lane clock present
    // ------------------------------------------------------------------

    logic       toggle_previous;
    logic [5:0] quiet_count;

    always_ff @(posedge clk) begin
        toggle_previous <= toggle;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_count   <= 6'd63;
            clock_present <= 1'b0;
        end
        else if (toggle != toggle_previous) begin
            quiet_count   <= '0;
            clock_present <= 1'b1;
        end
        else if (quiet_count != 6'd63) begin
            quiet_count <= quiet_count + 6'd1;
        end
        else begin
            clock_present <= 1'b0;
        end
    end

endmodule
