// Network loopback of one link. Every word the demapper writes into the
// elastic buffer is also written into a 512 x 64 FIFO in two block RAMs, and
// in network loopback the framer takes the link's blocks from here with the
// mapper's Cn rule. The words in the FIFO are consecutive, so we keep only
// the oldest one's sequence number, and a word that does not follow the
// newest one empties the FIFO before it is written.
module network_loop
    import fh_pkg::*;
#(
    parameter int LINK = 0
) (
    input  logic                clk_core,
    input  logic                rst_core_n,
    input  logic                on,
    input  logic                word_valid,
    input  logic [SEQ_BITS-1:0] word_seq,
    input  logic [63:0]         word_data,
    input  logic                rec_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  record_t             rec,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                frame_start,
    output logic [3:0]          plan_cn,
    output record_t             plan_record,
    input  logic                blk_pop,
    output logic [63:0]         blk_data,
    output logic [9:0]          fill,
    output logic                drop_valid,
    output logic [9:0]          drop_words
);

    localparam int ADDR_BITS = 9;
    localparam int FILL_BITS = ADDR_BITS + 1;

    // input register
    logic                in_valid;
    logic [SEQ_BITS-1:0] in_seq;
    logic [63:0]         in_data;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) in_valid <= 1'b0;
        else             in_valid <= word_valid && on;
    end

    always_ff @(posedge clk_core) begin
        in_seq  <= word_seq;
        in_data <= word_data;
    end

    // write decision
    logic                 started;
    logic [SEQ_BITS-1:0]  next_seq;
    logic [FILL_BITS-1:0] wr_ptr;
    logic [FILL_BITS-1:0] rd_ptr;
    logic [FILL_BITS-1:0] count;
    logic                 pop;
    logic                 jump;
    logic                 full;
    logic                 write;
    logic                 drop_full;

    assign count     = wr_ptr - rd_ptr;
    assign jump      = in_valid && (!started || in_seq != next_seq);
    // a pop leaving on this edge frees the slot the write would take
    assign full      = count[ADDR_BITS] && !pop;
    assign write     = in_valid && (jump || !full);
    assign drop_full = in_valid && !jump && full;

    // Pops. The framer takes blk_data in the blk_pop cycle and the word
    // leaves on the next edge, which keeps blk_pop off the pointers and the
    // RAM address. A pop is taken only against a promised block, so pops
    // left over from a frame planned before a mode change touch nothing.
    logic       head_valid;
    logic [4:0] outstanding;
    logic       request;
    logic       request_last;
    logic       take;

    assign request = on && blk_pop && outstanding != '0 && !request_last;
    assign take    = request && head_valid;

    // pointers
    logic [FILL_BITS-1:0] rd_next;
    logic [FILL_BITS-1:0] wr_next;
    logic                 head_next;

    always_comb begin
        if (!on) begin
            rd_next = '0;
            wr_next = '0;
        end else begin
            rd_next = jump ? wr_ptr : rd_ptr + FILL_BITS'(pop);
            wr_next = wr_ptr + FILL_BITS'(write);
        end
    end

    assign head_next = on && rd_next != wr_ptr;

    // The head is valid once its RAM read started after the word was
    // written, so a word can leave from the third cycle after word_valid.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            wr_ptr       <= '0;
            rd_ptr       <= '0;
            head_valid   <= 1'b0;
            started      <= 1'b0;
            pop          <= 1'b0;
            request_last <= 1'b0;
        end else begin
            wr_ptr       <= wr_next;
            rd_ptr       <= rd_next;
            head_valid   <= head_next;
            started      <= on && (started || in_valid);
            pop          <= on && take && !jump;
            request_last <= request;
        end
    end

    // Loop FIFO, two block RAMs of 512 x 36. The output register is cleared
    // in the RAMs while the head is not valid, so a pop that finds the FIFO
    // empty sends zeros. A read therefore never meets a write at one
    // address, and Yosys is told to leave out its collision logic (64 LUTs
    // and flip-flops).
    (* no_rw_check *)
    logic [63:0] ram [1 << ADDR_BITS];
    logic [63:0] ram_q;

    always_ff @(posedge clk_core) begin
        if (write) ram[wr_ptr[ADDR_BITS-1:0]] <= in_data;

        if (head_next) ram_q <= ram[rd_next[ADDR_BITS-1:0]];
        else           ram_q <= '0;
    end

    assign blk_data = ram_q;

    // Sequence numbers. head_seq is the oldest word's number, or the next
    // word's when the FIFO is empty. Before the first word after on, a record
    // gives it, because the demapper writes from the record's first_seq.
    logic [SEQ_BITS-1:0] head_seq;
    logic [SEQ_BITS-1:0] head_seq_1;

    assign head_seq_1 = head_seq + 1'b1;

    always_ff @(posedge clk_core) begin
        if (write) next_seq <= in_seq + 1'b1;

        if (jump)                             head_seq <= in_seq;
        else if (pop)                         head_seq <= head_seq_1;
        else if (rec_valid && on && !started) head_seq <= rec.first_seq;
    end

    // Drops. Words taken by the framer, this cycle or the one before, are
    // on their way out and not counted when a jump empties the FIFO.
    logic [FILL_BITS-1:0] emptied;

    assign emptied = count - FILL_BITS'(pop) - FILL_BITS'(take);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            drop_valid <= 1'b0;
            drop_words <= '0;
            fill       <= '0;
        end else begin
            drop_valid <= on && (drop_full || (jump && emptied != '0));
            drop_words <= drop_full ? FILL_BITS'(1) : emptied;
            fill       <= on ? count : '0;
        end
    end

    // Justification count, as in client_mapper. outstanding counts the
    // blocks promised and not yet asked for, so it returns to zero at the
    // end of every frame, also when a jump has emptied the FIFO under a
    // promise and some pops found nothing.
    logic [3:0]         promised;
    logic [FILL_BITS:0] available;
    logic [3:0]         cn_rule;

    always_comb begin
        if (available[FILL_BITS])                    cn_rule = 4'd0;
        else if (available >= (FILL_BITS + 1)'(12))  cn_rule = 4'd11;
        else if (available >= (FILL_BITS + 1)'(10))  cn_rule = 4'd10;
        else                                         cn_rule = available[3:0];
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            promised    <= '0;
            outstanding <= '0;
            available   <= '0;
            plan_cn     <= '0;
        end else if (!on) begin
            promised    <= '0;
            outstanding <= '0;
            available   <= '0;
            plan_cn     <= '0;
        end else begin
            promised    <= frame_start ? plan_cn : 4'd0;
            outstanding <= outstanding + 5'(promised) - 5'(request_last);
            available   <= {1'b0, count} - (FILL_BITS + 1)'(outstanding);
            plan_cn     <= cn_rule;
        end
    end

    // Frame record. The demapper holds rec after rec_valid, so its fields
    // are read from there. first_seq counts a pop still on its way out.
    logic                       have_record;
    logic                       plan_valid;
    logic [$bits(record_t)-2:0] plan_fields;
    logic [SEQ_BITS-1:0]        first_seq;

    assign first_seq = (take || pop) ? head_seq_1 : head_seq;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            have_record <= 1'b0;
            plan_valid  <= 1'b0;
        end else begin
            have_record <= on && (have_record || rec_valid);
            plan_valid  <= on && have_record;
        end
    end

    always_ff @(posedge clk_core) begin
        if (on && have_record) plan_fields <= {3'(LINK), rec.seq, rec.offset, rec.time_in, first_seq};
        else                   plan_fields <= '0;
    end

    assign plan_record = {plan_valid, plan_fields};

endmodule
