// Core time, its Gray tick bus and the clk_ctx sample time.
// core_time steps 32 tu per clk_core tick. After each clk_ctx reset the core
// side sends core_time once through a handshake, and the clk_ctx side loads
// it plus the handshake latency, then steps 20 tu per cycle.
module time_base
    import fh_pkg::*;
#(
    parameter logic [TIME_BITS-1:0] TIME_INIT = '0,
    parameter int TIME_ALIGN_OFFSET = 102
) (
    input  logic                 clk_core,
    input  logic                 rst_core_n,
    output logic [TIME_BITS-1:0] core_time,
    output logic [TICK_BITS-1:0] time_gray,

    input  logic                 clk_ctx,
    input  logic                 rst_ctx_n,
    output logic [TIME_BITS-1:0] sample_time,
    output logic                 sample_time_valid
);

    // core time and Gray ticks
    logic [TIME_BITS-1:0] core_time_next;

    assign core_time_next = core_time + TIME_BITS'(UNITS_PER_TICK);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_time <= TIME_INIT;
            time_gray <= gray_encode(TIME_INIT[TIME_BITS-1:5]);
        end else begin
            core_time <= core_time_next;
            time_gray <= gray_encode(core_time_next[TIME_BITS-1:5]);
        end
    end

    // Send core_time once after either side leaves reset. The flag sits on
    // the same combined reset as the handshake, so a clk_ctx reset alone
    // makes the core side send again.
    logic align_core_rst_n;
    logic align_sent;
    logic align_ready;
    logic core_copy_n;

    reset_copy core_copy (.clk(clk_core), .rst_n(rst_core_n), .copy_n(core_copy_n));

    reset_sync align_core_reset (.clk(clk_core), .arst_n(core_copy_n & rst_ctx_n), .rst_n(align_core_rst_n));

    always_ff @(posedge clk_core or negedge align_core_rst_n) begin
        if (!align_core_rst_n)  align_sent <= 1'b0;
        else if (align_ready)   align_sent <= 1'b1;
    end

    logic                 align_valid;
    logic [TIME_BITS-1:0] align_time;

    cdc_handshake #(.WIDTH(TIME_BITS), .SRC_RESET_NETWORK(1'b1)) align_handshake (
        .src_clk   (clk_core),
        .src_rst_n (rst_core_n),
        .src_valid (!align_sent),
        .src_data  (core_time),
        .src_ready (align_ready),
        .dst_clk   (clk_ctx),
        .dst_rst_n (rst_ctx_n),
        .dst_valid (align_valid),
        .dst_data  (align_time)
    );

    // sample time
    logic align_ctx_rst_n;

    reset_sync align_ctx_reset (.clk(clk_ctx), .arst_n(core_copy_n & rst_ctx_n), .rst_n(align_ctx_rst_n));

    always_ff @(posedge clk_ctx or negedge align_ctx_rst_n) begin
        if (!align_ctx_rst_n) begin
            sample_time       <= '0;
            sample_time_valid <= 1'b0;
        end else if (align_valid) begin
            sample_time       <= align_time + TIME_BITS'(TIME_ALIGN_OFFSET);
            sample_time_valid <= 1'b1;
        end else begin
            sample_time       <= sample_time + TIME_BITS'(UNITS_PER_CYCLE);
        end
    end

endmodule
