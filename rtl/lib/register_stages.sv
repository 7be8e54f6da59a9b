// Plain register stages for a long route, with no logic between them
module register_stages #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage [STAGES];

    // No reset, so that no reset route follows the stages across the die.
    // Whatever they hold after a reset is flushed within STAGES edges, and
    // the receiver ignores it until its own request has come back.
    (* keep *)
    always_ff @(posedge clk) begin
        stage[0] <= d;
        for (int s = 1; s < STAGES; s++) stage[s] <= stage[s - 1];
    end

    assign q = stage[STAGES - 1];

endmodule
