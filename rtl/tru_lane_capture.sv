// ----------------------------------------------------------------------
// tru_lane_capture.sv    Lane input register and lane reset
// ----------------------------------------------------------------------

module tru_lane_capture (
    input  logic        lane_clk,
    input  logic        rst_core_n,
    input  logic [31:0] lane_data,
    output logic [31:0] capture_data,
    output logic        lane_rst_n,
    output logic        lane_in_reset,
    output logic        lane_toggle
);

    // ------------------------------------------------------------------
    // Lane reset
    // ------------------------------------------------------------------

    tru_sync u_reset_sync (
        .clk      (lane_clk),
        .data_in  (rst_core_n),
        .data_out (lane_rst_n)
    );

    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            lane_in_reset <= 1'b1;
        end
        else begin
            lane_in_reset <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------

    always_ff @(posedge lane_clk) begin
        capture_data <= lane_data;
    end

    // ------------------------------------------------------------------
    // Clock-present toggle
    // ------------------------------------------------------------------

    logic [3:0] lane_count;

    // The count is reset with the lane so that the toggle is known after reset
    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            lane_count <= '0;
        end
        else begin
            lane_count <= lane_count + 4'd1;
        end
    end

    assign lane_toggle = lane_count[3];

endmodule
