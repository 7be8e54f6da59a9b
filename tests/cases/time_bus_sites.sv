// Time bus of the card in miniature: eight copies and their synchronizers,
// with the card's names, for the fixed site and route scripts
module time_bus_sites_rx (
    input  logic        clk_rx,
    input  logic        rst_rx_n,
    input  logic [26:0] time_gray,
    output logic        parity
);

    logic [26:0] time_gray_rx;

    sync_bit #(.WIDTH(27)) time_sync (.clk(clk_rx), .rst_n(rst_rx_n), .d(time_gray), .q(time_gray_rx));

    always_ff @(posedge clk_rx) parity <= ^time_gray_rx;

endmodule

module time_bus_sites (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [26:0] time_gray,
    input  logic [7:0]  clk_rx,
    input  logic [7:0]  rst_rx_n,
    output logic [7:0]  parity
);

    for (genvar i = 0; i < 8; i++) begin : link
        (* keep *) logic [26:0] time_gray_copy;

        (* keep *)
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) time_gray_copy <= '0;
            else             time_gray_copy <= time_gray;
        end

        time_bus_sites_rx line_rx (
            .clk_rx(clk_rx[i]), .rst_rx_n(rst_rx_n[i]), .time_gray(time_gray_copy), .parity(parity[i])
        );
    end

endmodule
