// Local copy of a synchronized reset for a gate that joins two resets
module reset_copy (
    input  logic clk,
    input  logic rst_n,
    output logic copy_n
);

    // rst_core_n is on a primary network, which reaches LSR pins but no LUT
    // input, so a gate never takes it directly. The copy asserts with the
    // reset and releases one edge after it. Keep stops synthesis from
    // merging the copies into one flop far from its gates.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) copy_n <= 1'b0;
        else        copy_n <= 1'b1;
    end

endmodule
