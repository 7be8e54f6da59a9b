// Bus crossing by toggle request and toggle acknowledge.
// The source holds the bus stable from the request until the acknowledge
// comes back, so the destination can take it without a second sample. Only
// one word is in flight at a time, and src_ready says when the next may go.
// A reset on either side resets both, so a stale toggle is never taken as a
// new request.
module cdc_handshake #(
    parameter int WIDTH = 32,
    parameter bit SRC_RESET_NETWORK = 1'b0,
    parameter bit DST_RESET_NETWORK = 1'b0
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_valid,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_ready,

    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic             dst_valid,
    output logic [WIDTH-1:0] dst_data
);

    logic             src_rst_all_n;
    logic             dst_rst_all_n;
    logic             hold_rst_n;
    logic             dst_data_rst_n;
    logic             req_toggle;
    logic             ack_toggle;
    logic             ack_seen;
    logic             req_seen;
    logic             req_last;
    logic [WIDTH-1:0] hold;

    // A side whose reset is on a primary network (the core reset) reaches
    // the gate through a copy in its own clock, so the gate and both bridges
    // are placed by the registers they release rather than by the network's
    // buffer.
    logic src_gate_n;
    logic dst_gate_n;

    if (SRC_RESET_NETWORK) begin : src_copy
        reset_copy copy (.clk(src_clk), .rst_n(src_rst_n), .copy_n(src_gate_n));
    end else begin : src_direct
        assign src_gate_n = src_rst_n;
    end

    if (DST_RESET_NETWORK) begin : dst_copy
        reset_copy copy (.clk(dst_clk), .rst_n(dst_rst_n), .copy_n(dst_gate_n));
    end else begin : dst_direct
        assign dst_gate_n = dst_rst_n;
    end

    // The bus registers are placed by the logic that loads or reads them,
    // often in another unit, so each is released by a flop of its own
    reset_sync #(.OUTPUTS(2)) src_reset (
        .clk(src_clk), .arst_n(src_gate_n & dst_gate_n), .rst_n({hold_rst_n, src_rst_all_n})
    );
    reset_sync #(.OUTPUTS(2)) dst_reset (
        .clk(dst_clk), .arst_n(src_gate_n & dst_gate_n), .rst_n({dst_data_rst_n, dst_rst_all_n})
    );

    // source side
    sync_bit ack_sync (.clk(src_clk), .rst_n(src_rst_all_n), .d(ack_toggle), .q(ack_seen));

    assign src_ready = src_rst_all_n && (req_toggle == ack_seen);

    always_ff @(posedge src_clk or negedge src_rst_all_n) begin
        if (!src_rst_all_n)               req_toggle <= 1'b0;
        else if (src_valid && src_ready) req_toggle <= ~req_toggle;
    end

    always_ff @(posedge src_clk or negedge hold_rst_n) begin
        if (!hold_rst_n)                  hold <= '0;
        else if (src_valid && src_ready) hold <= src_data;
    end

    // destination side
    sync_bit req_sync (.clk(dst_clk), .rst_n(dst_rst_all_n), .d(req_toggle), .q(req_seen));

    always_ff @(posedge dst_clk or negedge dst_rst_all_n) begin
        if (!dst_rst_all_n) begin
            req_last   <= 1'b0;
            ack_toggle <= 1'b0;
            dst_valid  <= 1'b0;
        end else begin
            dst_valid <= 1'b0;
            if (req_seen != req_last) begin
                req_last   <= req_seen;
                ack_toggle <= req_seen;
                dst_valid  <= 1'b1;
            end
        end
    end

    always_ff @(posedge dst_clk or negedge dst_data_rst_n) begin
        if (!dst_data_rst_n)          dst_data <= '0;
        else if (req_seen != req_last) dst_data <= hold;
    end

endmodule
