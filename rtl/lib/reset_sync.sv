// Reset bridge: asserts at once, releases on the third clock edge
module reset_sync #(
    // release flops, one for each group of loads
    parameter int OUTPUTS = 1
) (
    input  logic               clk,
    input  logic               arst_n,
    output logic [OUTPUTS-1:0] rst_n
);

    logic [1:0] stages;

    // Kept, so that bridges placed as local copies of one reset are not
    // merged back into one by synthesis
    (* keep *)
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) stages <= '0;
        else         stages <= {stages[0], 1'b1};
    end

    // The third stage is repeated once per output, and every copy is cleared
    // by the bridge's own input, so all outputs assert at once and release on
    // the third edge. Keep on the register and its process stops synthesis
    // from merging the copies, so each can be placed beside its own loads.
    for (genvar g = 0; g < OUTPUTS; g++) begin : release_stage
        (* keep *) logic stage;

        (* keep *)
        always_ff @(posedge clk or negedge arst_n) begin
            if (!arst_n) stage <= 1'b0;
            else         stage <= stages[1];
        end

        assign rst_n[g] = stage;
    end

endmodule
