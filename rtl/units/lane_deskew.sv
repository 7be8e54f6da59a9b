// Lane deskew. Each lane's blocks cross into clk_core through its own FIFO,
// where a per-lane state machine finds the overhead blocks and keeps frame
// lock. Once every lane is locked we park each lane with its next overhead
// block at the head, move any lane whose frame number is behind another's on
// by a whole frame, and when all heads carry the same frame number we read
// the lanes in turn, lane 0 first, so the blocks come out in frame order.
module lane_deskew (
    input  logic                    clk_arx,
    input  logic                    rst_arx_n,
    input  logic [4:0]              lane_blk_valid,
    input  logic [4:0][65:0]        lane_blk,
    input  logic [4:0]              lane_block_lock,

    input  logic                    clk_core,
    input  logic                    rst_core_n,
    output logic                    blk_valid,
    output logic [65:0]             blk,
    output logic [6:0]              blk_index,
    output logic                    aligned,
    output logic [4:0]              lane_frame_lock,
    output logic [4:0]              lane_block_lock_core,
    output logic [4:0]              lane_rehunt
);

    localparam int LANES       = fh_pkg::LANES;
    localparam int LANE_BLOCKS = fh_pkg::FRAME_BLOCKS / LANES;
    localparam int LOSE_MISSES = 4;
    localparam int REHUNT_CYCLES = 2048;

    typedef enum logic [1:0] {
        DESKEW_SEARCH,
        DESKEW_PARK,
        DESKEW_COMPARE,
        DESKEW_ALIGNED
    } deskew_t;

    deskew_t                state;

    // The receive lanes sit at the right edge next to their I/O cells and the
    // FIFO RAMs can be anywhere on the die, so each lane's block is registered
    // once here to keep that route apart from the FIFO's write pointer logic.
    logic [LANES-1:0]       in_valid;
    logic [LANES-1:0][65:0] in_blk;

    always_ff @(posedge clk_arx or negedge rst_arx_n) begin
        if (!rst_arx_n) in_valid <= '0;
        else            in_valid <= lane_blk_valid;
    end

    always_ff @(posedge clk_arx) in_blk <= lane_blk;

    // lane FIFOs
    logic [LANES-1:0]       head_valid;
    logic [LANES-1:0][65:0] head;
    logic [LANES-1:0]       pop;

    for (genvar l = 0; l < LANES; l++) begin : g_fifo
        // Each FIFO gets its own copy of the receive reset. Fed from one net,
        // the five FIFOs' reset synchronizers are merged into one flop by
        // Yosys, and its output then crosses the die to RAMs that are far
        // apart (3.8 ns of route in the write path of the full run). The keep
        // on the process stops that merge.
        (* keep *) logic fifo_rst_arx_n;

        (* keep *)
        always_ff @(posedge clk_arx or negedge rst_arx_n) begin
            if (!rst_arx_n) fifo_rst_arx_n <= 1'b0;
            else            fifo_rst_arx_n <= 1'b1;
        end

        /* verilator lint_off PINCONNECTEMPTY */
        async_fifo #(.WIDTH(66), .ADDR_BITS(9), .RD_RESET_NETWORK(1'b1)) lane_fifo (
            .wr_clk   (clk_arx),
            .wr_rst_n (fifo_rst_arx_n),
            .wr_valid (in_valid[l]),
            .wr_data  (in_blk[l]),
            .wr_ready (),
            .wr_fill  (),
            .rd_clk   (clk_core),
            .rd_rst_n (rst_core_n),
            .rd_valid (head_valid[l]),
            .rd_data  (head[l]),
            .rd_ready (pop[l]),
            .rd_fill  ()
        );
        /* verilator lint_on PINCONNECTEMPTY */

        sync_bit lock_sync (
            .clk   (clk_core),
            .rst_n (rst_core_n),
            .d     (lane_block_lock[l]),
            .q     (lane_block_lock_core[l])
        );
    end

    // per-lane frame lock
    // pos is the place of the head block in its lane's 20-block frame, and
    // next_fn the frame number expected in the next overhead block.
    logic [LANES-1:0]       is_overhead;
    logic [LANES-1:0][15:0] head_fn;
    logic [LANES-1:0]       candidate;
    logic [LANES-1:0][4:0]  pos;
    logic [LANES-1:0][15:0] next_fn;
    logic [LANES-1:0][1:0]  misses;

    for (genvar l = 0; l < LANES; l++) begin : g_lock
        assign is_overhead[l] = (head[l][65:64] == fh_pkg::HDR_CONTROL)
                             && (head[l][63:56] == fh_pkg::OH_MARKER)
                             && (head[l][55:53] == 3'(l));
        assign head_fn[l] = head[l][52:37];

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                lane_frame_lock[l] <= 1'b0;
                candidate[l]       <= 1'b0;
                pos[l]             <= '0;
                next_fn[l]         <= '0;
                misses[l]          <= '0;
            end else if (!lane_block_lock_core[l]) begin
                lane_frame_lock[l] <= 1'b0;
                candidate[l]       <= 1'b0;
            end else if (pop[l]) begin
                pos[l] <= (pos[l] == 5'(LANE_BLOCKS - 1)) ? 5'd0 : pos[l] + 5'd1;

                if (lane_frame_lock[l]) begin
                    if (pos[l] == 5'd0) begin
                        next_fn[l] <= next_fn[l] + 16'd1;
                        if (is_overhead[l] && head_fn[l] == next_fn[l]) begin
                            misses[l] <= '0;
                        end else if (misses[l] == 2'(LOSE_MISSES - 1)) begin
                            lane_frame_lock[l] <= 1'b0;
                            candidate[l]       <= 1'b0;
                        end else begin
                            misses[l] <= misses[l] + 2'd1;
                        end
                    end
                end else if (candidate[l] && pos[l] == 5'd0 && is_overhead[l]
                             && head_fn[l] == next_fn[l]) begin
                    lane_frame_lock[l] <= 1'b1;
                    misses[l]          <= '0;
                    next_fn[l]         <= head_fn[l] + 16'd1;
                end else if (is_overhead[l] && (!candidate[l] || pos[l] == 5'd0)) begin
                    // a new candidate, or the one 20 blocks back was false
                    candidate[l] <= 1'b1;
                    pos[l]       <= 5'd1;
                    next_fn[l]   <= head_fn[l] + 16'd1;
                end else if (candidate[l] && pos[l] == 5'd0) begin
                    candidate[l] <= 1'b0;
                end
            end
        end
    end

    // false block lock
    // A lane with block lock and no frame lock for 2,048 cycles (27 us, ten
    // frames) is told to hunt again, and the request stays up until the
    // lane has dropped its lock.
    logic [LANES-1:0][10:0] unframed;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            unframed    <= '0;
            lane_rehunt <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (!lane_block_lock_core[l]) begin
                    unframed[l]    <= '0;
                    lane_rehunt[l] <= 1'b0;
                end else if (lane_frame_lock[l]) begin
                    unframed[l] <= '0;
                end else if (unframed[l] == 11'(REHUNT_CYCLES - 1)) begin
                    lane_rehunt[l] <= 1'b1;
                end else begin
                    unframed[l] <= unframed[l] + 11'd1;
                end
            end
        end
    end

    // alignment
    logic [LANES-1:0]       parked;
    logic [LANES-1:0]       behind;
    logic [LANES-1:0]       skip;
    logic [LANES-1:0]       turn;       // one-hot
    logic                   take;
    logic [65:0]            turn_blk;
    logic [6:0]             index;

    always_comb begin
        for (int l = 0; l < LANES; l++) parked[l] = head_valid[l] && (pos[l] == 5'd0);
    end

    // The frame number compares are registered. next_fn moves only when its
    // lane pops, and no lane pops in the last PARK cycle or in the COMPARE
    // cycle that reads behind, so the registered copy is current there.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            behind <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                behind[l] <= 1'b0;
                for (int m = 0; m < LANES; m++)
                    if ($signed(next_fn[m] - next_fn[l]) > 0) behind[l] <= 1'b1;
            end
        end
    end

    assign take = (state == DESKEW_ALIGNED) && ((turn & head_valid) != '0);

    always_comb begin
        turn_blk = '0;
        for (int l = 0; l < LANES; l++) begin
            if (turn[l]) turn_blk |= head[l];
        end
    end

    always_comb begin
        case (state)
            DESKEW_SEARCH:  pop = head_valid;
            DESKEW_PARK:    pop = head_valid & ~parked;
            DESKEW_COMPARE: pop = skip;
            default:        pop = turn & head_valid;
        endcase
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state     <= DESKEW_SEARCH;
            skip      <= '0;
            turn      <= LANES'(1);
            index     <= '0;
            aligned   <= 1'b0;
            blk_valid <= 1'b0;
            blk_index <= '0;
        end else begin
            blk_valid <= 1'b0;
            skip      <= '0;

            case (state)
                DESKEW_SEARCH: begin
                    if (&lane_frame_lock) state <= DESKEW_PARK;
                end

                DESKEW_PARK: begin
                    if (&parked) state <= DESKEW_COMPARE;
                end

                DESKEW_COMPARE: begin
                    // skip is set for one cycle when leaving this state, so
                    // every lane that was behind pops its overhead block and
                    // parks again at the next one
                    if (skip != '0) begin
                        state <= DESKEW_PARK;
                    end else if (behind != '0) begin
                        skip <= behind;
                    end else begin
                        state   <= DESKEW_ALIGNED;
                        aligned <= 1'b1;
                        turn    <= LANES'(1);
                        index   <= '0;
                    end
                end

                default: begin
                    if (take) begin
                        blk_valid <= 1'b1;
                        blk_index <= index;
                        turn      <= {turn[LANES-2:0], turn[LANES-1]};
                        index     <= (index == 7'(fh_pkg::FRAME_BLOCKS - 1)) ? 7'd0 : index + 7'd1;
                    end
                end
            endcase

            if (!(&lane_frame_lock)) begin
                state   <= DESKEW_SEARCH;
                aligned <= 1'b0;
            end
        end
    end

    // the block goes out with blk_valid
    always_ff @(posedge clk_core) begin
        if (take) blk <= turn_blk;
    end

endmodule
