// Client mapper: word FIFO into clk_core, justification count and record.
// Words and the low byte of their sequence numbers cross in a 512 x 72
// dual-clock FIFO. Cn and the record are registers, worked out every cycle
// from the read-side fill and the FIFO head, so the framer only latches them
// at its frame start. A block taken by the framer leaves the FIFO a cycle
// later, and the record already counts it.
module client_mapper
    import fh_pkg::*;
#(
    parameter int LINK = 0
) (
    input  logic                clk_rx,
    input  logic                rst_rx_n,
    input  logic                word_valid,
    input  logic [63:0]         word_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SEQ_BITS-1:0] word_seq,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                stamp_toggle,
    input  stamp_t              stamp,

    input  logic                clk_core,
    input  logic                rst_core_n,
    input  logic                enable,
    input  logic                frame_start,
    output logic [3:0]          plan_cn,
    output record_t             plan_record,
    input  logic                blk_pop,
    output logic [63:0]         blk_data,
    output logic [9:0]          fifo_fill,
    output logic                overflow
);

    localparam int ADDR_BITS = 9;
    localparam int FILL_BITS = ADDR_BITS + 1;

    // Anchors are not taken above this read-side fill, because the stamped
    // word may then have been dropped on a full FIFO.
    localparam int ANCHOR_FILL_LIMIT = 480;

    // crossing resets, either side
    logic rx_link_rst_n;
    logic core_link_rst_n;

    logic core_copy_n;

    // the same gate as the word FIFO's own bridges
    reset_copy core_copy (.clk(clk_core), .rst_n(rst_core_n), .copy_n(core_copy_n));

    reset_sync rx_reset (.clk(clk_rx), .arst_n(rst_rx_n & core_copy_n), .rst_n(rx_link_rst_n));
    reset_sync core_reset (.clk(clk_core), .arst_n(rst_rx_n & core_copy_n), .rst_n(core_link_rst_n));

    // The write is registered here, next to the FIFO, so that the FIFO's
    // pointer and full logic never waits on a net from line_rx. word_data
    // and word_seq hold for 32 cycles after word_valid, so they need no copy.
    logic word_write;

    always_ff @(posedge clk_rx or negedge rx_link_rst_n) begin
        if (!rx_link_rst_n) word_write <= 1'b0;
        else                word_write <= word_valid;
    end

    // word FIFO
    logic                 wr_ready;
    logic [FILL_BITS-1:0] rd_fill;
    logic                 head_valid;
    logic [71:0]          head;
    logic                 pop;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(72), .ADDR_BITS(ADDR_BITS), .RD_RESET_NETWORK(1'b1)) word_fifo (
        .wr_clk   (clk_rx),
        .wr_rst_n (rst_rx_n),
        .wr_valid (word_write),
        .wr_data  ({word_seq[7:0], word_data}),
        .wr_ready (wr_ready),
        .wr_fill  (),
        .rd_clk   (clk_core),
        .rd_rst_n (rst_core_n),
        .rd_valid (head_valid),
        .rd_data  (head),
        .rd_ready (pop),
        .rd_fill  (rd_fill)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // A receive reset empties the FIFO. Blocks promised at a frame start
    // before the reset ended are sent as zeros and take no word, so the
    // restarted stream begins in the first frame whose Cn was worked out
    // after the reset.
    logic promise_void;

    always_ff @(posedge clk_core or negedge core_link_rst_n) begin
        if (!core_link_rst_n) promise_void <= 1'b1;
        else if (frame_start) promise_void <= 1'b0;
    end

    assign blk_data = promise_void ? 64'd0 : head[63:0];

    // overflow toggle, clk_rx
    logic overflow_toggle;

    always_ff @(posedge clk_rx or negedge rx_link_rst_n) begin
        if (!rx_link_rst_n)              overflow_toggle <= 1'b0;
        else if (word_write && !wr_ready) overflow_toggle <= ~overflow_toggle;
    end

    // overflow pulse, clk_core
    logic overflow_seen;
    logic overflow_last;

    sync_bit overflow_sync (.clk(clk_core), .rst_n(core_link_rst_n), .d(overflow_toggle), .q(overflow_seen));

    always_ff @(posedge clk_core or negedge core_link_rst_n) begin
        if (!core_link_rst_n) begin
            overflow_last <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            overflow_last <= overflow_seen;
            overflow      <= overflow_seen != overflow_last;
        end
    end

    // Take the stamp once its toggle is through the synchronizer. The stamp
    // bus has then been stable for at least a clk_core cycle and stays so for
    // 8.5 us.
    logic   stamp_seen;
    logic   stamp_last;
    logic   stamp_new;
    stamp_t stamp_core;
    logic   have_stamp;
    logic [3:0] anchor_delay;

    sync_bit stamp_sync (.clk(clk_core), .rst_n(core_link_rst_n), .d(stamp_toggle), .q(stamp_seen));

    assign stamp_new = stamp_seen != stamp_last;

    always_ff @(posedge clk_core or negedge core_link_rst_n) begin
        if (!core_link_rst_n) begin
            stamp_last   <= 1'b0;
            have_stamp   <= 1'b0;
            anchor_delay <= '0;
        end else begin
            stamp_last   <= stamp_seen;
            anchor_delay <= {anchor_delay[2:0], stamp_new};
            if (stamp_new) have_stamp <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (stamp_new) stamp_core <= stamp;
    end

    // Pops. The framer takes the head in the blk_pop cycle and the FIFO lets
    // it go on the next edge, which keeps blk_pop off the FIFO's read
    // pointer logic. Pops come at least 8 cycles apart, so the head is still
    // the same word when it leaves.
    logic take;
    logic pop_last;

    assign take = blk_pop && head_valid && !promise_void;

    always_ff @(posedge clk_core or negedge core_link_rst_n) begin
        if (!core_link_rst_n) begin
            pop      <= 1'b0;
            pop_last <= 1'b0;
        end else begin
            pop      <= take;
            pop_last <= pop;
        end
    end

    // Head sequence number. The FIFO carries only bits 7:0, so the head takes
    // the first number at or above next_seq (one past the last word popped)
    // with its low byte, which is exact for up to 255 dropped words. Longer
    // overflows are repaired by anchors: a few cycles after a stamp arrives,
    // its word is the newest in the FIFO, so we note its position and give
    // the head the stamp's full number when that word gets there.
    logic [SEQ_BITS-1:0]  next_seq;
    logic [7:0]           next_high;
    logic                 anchor_armed;
    logic [ADDR_BITS-1:0] anchor_pos;
    logic                 anchor_at_head;
    logic [SEQ_BITS-1:0]  anchor_seq;
    logic [SEQ_BITS-1:0]  anchor_seq_1;
    logic                 at_anchor;
    logic [7:0]           head_low;
    logic                 high_wrap;
    logic                 low_carry;
    logic [SEQ_BITS-1:0]  head_seq;
    logic [SEQ_BITS-1:0]  head_seq_1;
    logic [FILL_BITS-1:0] words_left;
    logic                 anchor_take;

    assign head_low  = head[71:64];
    assign at_anchor = anchor_armed && anchor_at_head && head_low == anchor_seq[7:0];
    assign high_wrap = head_low < next_seq[7:0];
    assign low_carry = head_low == 8'hFF;

    // The head's number and the one after it take their high byte from
    // next_seq or from a copy kept one ahead, so no adder sits behind the
    // comparison. A low byte of 0xFF never wraps, so the two never add up.
    always_comb begin
        if (at_anchor) begin
            head_seq   = anchor_seq;
            head_seq_1 = anchor_seq_1;
        end else begin
            head_seq   = {high_wrap ? next_high : next_seq[15:8], head_low};
            head_seq_1 = {(high_wrap || low_carry) ? next_high : next_seq[15:8], head_low + 8'd1};
        end
    end

    // rd_fill still counts the pops of this cycle and the one before
    assign words_left  = rd_fill - FILL_BITS'(pop_last) - FILL_BITS'(pop);
    assign anchor_take = anchor_delay[3] && !anchor_armed && words_left != '0
                         && rd_fill < FILL_BITS'(ANCHOR_FILL_LIMIT);

    always_ff @(posedge clk_core or negedge core_link_rst_n) begin
        if (!core_link_rst_n) begin
            next_seq       <= '0;
            next_high      <= 8'd1;
            anchor_armed   <= 1'b0;
            anchor_pos     <= '0;
            anchor_at_head <= 1'b0;
        end else begin
            if (pop) begin
                next_seq  <= head_seq_1;
                next_high <= head_seq_1[15:8] + 8'd1;
            end

            if (anchor_armed && pop) begin
                if (anchor_at_head) anchor_armed <= 1'b0;
                anchor_pos     <= anchor_pos - 1'b1;
                anchor_at_head <= anchor_pos == ADDR_BITS'(1);
            end

            if (anchor_take) begin
                anchor_armed   <= 1'b1;
                anchor_pos     <= ADDR_BITS'(words_left - 1'b1);
                anchor_at_head <= words_left == FILL_BITS'(1);
            end
        end
    end

    // an anchor's numbers are read only while it is armed
    always_ff @(posedge clk_core) begin
        if (anchor_take) begin
            anchor_seq   <= stamp_core.seq;
            anchor_seq_1 <= stamp_core.seq + 1'b1;
        end
    end

    // Justification count. The words promised at a frame start stay counted
    // until they leave the FIFO, and outstanding drops a cycle after each pop
    // so that it matches rd_fill, which shows the FIFO as it was two cycles
    // ago. Cn is then the rule applied to rd_fill two cycles before the frame
    // start, less the words promised by then. A promise only reaches
    // outstanding two cycles after its frame start, which is why frame starts
    // must be at least four cycles apart (a frame takes a hundred).
    logic [3:0]         promised;
    logic [4:0]         outstanding;
    logic [4:0]         outstanding_next;
    logic [FILL_BITS:0] available;
    logic [3:0]         cn_rule;

    assign outstanding_next = outstanding + 5'(promised) - 5'(pop_last);

    always_comb begin
        if (available[FILL_BITS])                    cn_rule = 4'd0;
        else if (available >= (FILL_BITS + 1)'(12))  cn_rule = 4'd11;
        else if (available >= (FILL_BITS + 1)'(10))  cn_rule = 4'd10;
        else                                         cn_rule = available[3:0];
    end

    always_ff @(posedge clk_core or negedge core_link_rst_n) begin
        if (!core_link_rst_n) begin
            promised    <= '0;
            outstanding <= '0;
            available   <= '0;
            plan_cn     <= '0;
            fifo_fill   <= '0;
        end else begin
            promised  <= frame_start ? plan_cn : 4'd0;
            available <= {1'b0, rd_fill} - (FILL_BITS + 1)'(outstanding);
            plan_cn   <= enable ? cn_rule : 4'd0;
            fifo_fill <= rd_fill;

            // a pop after a receive reset may find nothing promised
            if (pop_last && outstanding == '0 && promised == '0) outstanding <= '0;
            else                                                  outstanding <= outstanding_next;
        end
    end

    // Frame record. first_seq is the head after every pop the framer has
    // made, so a pop still on its way to the FIFO counts one word on.
    logic [SEQ_BITS-1:0] first_seq;

    always_comb begin
        if (take || pop)     first_seq = head_seq_1;
        else if (head_valid) first_seq = head_seq;
        else                 first_seq = next_seq;
    end

    // Only the valid flag is reset. The fields are written every cycle, also
    // while the reset is held, because have_stamp is low then.
    logic                         plan_valid;
    logic [$bits(record_t)-2:0]   plan_fields;

    always_ff @(posedge clk_core or negedge core_link_rst_n) begin
        if (!core_link_rst_n) plan_valid <= 1'b0;
        else                  plan_valid <= enable && have_stamp;
    end

    always_ff @(posedge clk_core) begin
        if (enable && have_stamp)
            plan_fields <= {3'(LINK), stamp_core.seq, stamp_core.offset, stamp_core.time_in, first_seq};
        else
            plan_fields <= '0;
    end

    assign plan_record = {plan_valid, plan_fields};

endmodule
