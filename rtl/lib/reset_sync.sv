// Reset bridge: asserts at once, releases on the third clock edge
module reset_sync #(
    // release flops, one for each group of loads
    parameter int OUTPUTS = 1,
    parameter bit ACTIVE_LOW = 1'b0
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
    // A copy holds the reset active high, as the LSR pins take it, so it
    // drives them with no inverter between. An inverter LUT drew the placer
    // to the middle of the loads and left the flop by the first two stages.
    // ACTIVE_LOW keeps the flop active low for a reset that a synchronizer
    // also samples as data, because the crossing check allows no logic in
    // front of a synchronizer.
    for (genvar g = 0; g < OUTPUTS; g++) begin : release_stage
        if (ACTIVE_LOW) begin : low
            (* keep *) logic reset_n;

            (* keep *)
            always_ff @(posedge clk or negedge arst_n) begin
                if (!arst_n) reset_n <= 1'b0;
                else         reset_n <= stages[1];
            end

            assign rst_n[g] = reset_n;
        end else begin : high
            (* keep *) logic reset;

            (* keep *)
            always_ff @(posedge clk or negedge arst_n) begin
                if (!arst_n) reset <= 1'b1;
                else         reset <= !stages[1];
            end

            assign rst_n[g] = !reset;
        end
    end

endmodule
