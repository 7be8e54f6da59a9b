// Planted fault for the crossing check: two handshakes of one module between
// the same two clocks. crossings-check hides the names of the first one's bus
// registers after synthesis, and the check must then fail, since either
// handshake's toggle could be the one that loads them.
module held_bus_pair (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       rst_n,
    input  logic [7:0] data_a,
    input  logic [7:0] data_c,
    output logic [7:0] data_b,
    output logic [7:0] data_d
);

    logic rst_a_n;
    logic rst_b_n;

    reset_sync reset_a (.clk(clk_a), .arst_n(rst_n), .rst_n(rst_a_n));
    reset_sync reset_b (.clk(clk_b), .arst_n(rst_n), .rst_n(rst_b_n));

    cdc_handshake #(.WIDTH(8)) first (
        .src_clk(clk_a), .src_rst_n(rst_a_n), .src_valid(1'b1), .src_data(data_a), .src_ready(),
        .dst_clk(clk_b), .dst_rst_n(rst_b_n), .dst_valid(), .dst_data(data_b)
    );

    cdc_handshake #(.WIDTH(8)) second (
        .src_clk(clk_a), .src_rst_n(rst_a_n), .src_valid(1'b1), .src_data(data_c), .src_ready(),
        .dst_clk(clk_b), .dst_rst_n(rst_b_n), .dst_valid(), .dst_data(data_d)
    );

endmodule
