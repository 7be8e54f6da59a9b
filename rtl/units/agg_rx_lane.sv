// Receive lane block lock. Bits enter a shift window four at a time and a
// 66-bit block is cut whenever 66 or more bits are held. The lock state
// machine checks each block's sync header, and a slip drops one bit so that
// the next block is cut one bit later in the stream.
module agg_rx_lane #(
    /* verilator lint_off UNUSEDPARAM */
    parameter int LANE = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic        clk_arx,
    input  logic        rst_arx_n,
    input  logic [3:0]  rx_bits,
    input  logic        rehunt_core,
    output logic        blk_valid,
    output logic [65:0] blk,
    output logic        block_lock
);

    localparam int LOCK_GOOD   = 64;
    localparam int LOSE_BAD    = 16;
    localparam int LOSE_WINDOW = 64;


    // block cutting
    // The window holds `have` bits with the newest in bit 0, so a block is
    // window[have-1 -: 66] and `have` is 66 to 69 when one is cut.
    logic [68:0] window;
    logic [6:0]  have;
    logic        cut;
    logic        slip;
    logic [65:0] cut_blk;

    assign cut = (have >= 7'd66);

    always_comb begin
        case (have[1:0])
            2'd2:    cut_blk = window[65:0];
            2'd3:    cut_blk = window[66:1];
            2'd0:    cut_blk = window[67:2];
            default: cut_blk = window[68:3];
        endcase
    end

    // A block is cut only from bits counted in `have` since the release, so
    // the window needs no reset.
    always_ff @(posedge clk_arx) window <= {window[64:0], rx_bits};

    always_ff @(posedge clk_arx or negedge rst_arx_n) begin
        if (!rst_arx_n) have <= '0;
        else            have <= have + 7'd4 - 7'(slip) - (cut ? 7'd66 : 7'd0);
    end

    // header check
    logic        strobe;
    logic        header_ok;

    always_ff @(posedge clk_arx or negedge rst_arx_n) begin
        if (!rst_arx_n) begin
            strobe    <= 1'b0;
            blk_valid <= 1'b0;
        end else begin
            strobe    <= cut;
            blk_valid <= cut && block_lock;
        end
    end

    always_ff @(posedge clk_arx) begin
        if (cut) blk <= cut_blk;
    end

    assign header_ok = blk[65] ^ blk[64];

    // lock state machine
    // The last 64 header results are kept so that the bad count covers any 64
    // blocks in a row, not only fixed windows. The history shifts in the
    // search too, so it is all good when lock is reached after 64 good
    // headers, and it needs no reset because only lock reads it.
    logic [6:0]  good_count;
    logic [LOSE_WINDOW-1:0] history;
    logic [4:0]  bad_count;
    logic        header_bad;
    logic        rehunt;

    assign header_bad = !header_ok;

    // Deskew asks for a new hunt when the lane holds block lock without
    // frame lock. Stuff and idle slots repeat every frame, so a lane cut one
    // bit off can see fewer bad headers than the loss limit and keep lock.
    sync_bit rehunt_sync (.clk(clk_arx), .rst_n(rst_arx_n), .d(rehunt_core), .q(rehunt));

    always_ff @(posedge clk_arx) begin
        if (strobe) history <= {history[LOSE_WINDOW-2:0], header_bad};
    end

    always_ff @(posedge clk_arx or negedge rst_arx_n) begin
        if (!rst_arx_n) begin
            block_lock <= 1'b0;
            slip       <= 1'b0;
            good_count <= '0;
            bad_count  <= '0;
        end else begin
            slip <= 1'b0;

            if (strobe && !block_lock) begin
                if (header_bad) begin
                    good_count <= '0;
                    slip       <= 1'b1;
                end else if (good_count == 7'(LOCK_GOOD - 1)) begin
                    good_count <= '0;
                    bad_count  <= '0;
                    block_lock <= 1'b1;
                end else begin
                    good_count <= good_count + 7'd1;
                end
            end else if (strobe) begin
                if (rehunt || (header_bad && !history[LOSE_WINDOW-1] && bad_count == 5'(LOSE_BAD - 1))) begin
                    block_lock <= 1'b0;
                    slip       <= 1'b1;
                end else begin
                    bad_count <= bad_count + 5'(header_bad) - 5'(history[LOSE_WINDOW-1]);
                end
            end
        end
    end

endmodule
