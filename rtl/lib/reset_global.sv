// Reset bridge whose output runs on a primary clock network
module reset_global (
    input  logic clk,
    input  logic arst_n,
    output logic rst_n
);

    // The flop after the first two stages holds the reset active high, as
    // the slices' LSR pins take it, so that the buffer drives them with no
    // gate between. It releases on the third clock edge, as reset_sync does.
    logic [1:0] stages;
    logic       reset;
    logic       reset_network;

    (* keep *)
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stages <= '0;
            reset  <= 1'b1;
        end else begin
            stages <= {stages[0], 1'b1};
            reset  <= !stages[1];
        end
    end

    // The networks that a slice's LSR mux reaches (14 and 15) reach no LUT
    // input, so flow/reset_loads.py moves the gates that combine this reset
    // with another onto the buffer's input after synthesis
    DCCA network (.CLKI(reset), .CE(1'b1), .CLKO(reset_network));

    assign rst_n = !reset_network;

endmodule
