// Client demapper and elastic buffer of one link.
// The link's data blocks are written into a 2,048-word buffer at their
// sequence number modulo 2,048, tagged with the sequence number's upper bits
// and even parity. After a reset and whenever the link is enabled, every entry
// is first written as unwritten. The first good record after that sweep or an
// aggregate loss sets the write sequence number, later records check it.
// line_tx reads by sequence number in clk_ctx and gets the word and a hit flag
// four cycles later.

module client_demapper
    import fh_pkg::*;
#(
    parameter int LINK = 0
) (
    input  logic                          clk_core,
    input  logic                          rst_core_n,
    input  logic                          enable,
    input  logic                          agg_up,

    input  logic                          frame_valid,
    input  logic                          frame_ok,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [FRAME_NUM_BITS-1:0]     frame_number,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [LINKS-1:0][3:0]         frame_cn,
    input  record_t                       frame_record,
    input  logic                          slot_valid,
    input  logic [2:0]                    slot_client,
    input  logic [3:0]                    slot_number,
    input  logic [1:0]                    slot_header,
    input  logic [63:0]                   slot_data,

    output logic                          rec_valid,
    output record_t                       rec,
    output logic                          aligned,
    output logic [SEQ_BITS-1:0]           wr_seq,
    output logic [15:0]                   fill,
    output logic                          seq_slip,
    output logic                          header_error,
    output logic                          client_idle,

    input  logic                          clk_ctx,
    input  logic                          rst_ctx_n,
    input  logic                          rd_en,
    input  logic [SEQ_BITS-1:0]           rd_seq,
    output logic                          rd_valid,
    output logic [63:0]                   rd_data,
    output logic                          rd_hit
);

    localparam logic [2:0] CLIENT = 3'(LINK);
    localparam int         LAP_BITS = SEQ_BITS - EB_ADDR_BITS;

    function automatic logic [SEQ_BITS-1:0] seq_to_gray(input logic [SEQ_BITS-1:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [SEQ_BITS-1:0] seq_from_gray(input logic [SEQ_BITS-1:0] g);
        logic [SEQ_BITS-1:0] b;
        b[SEQ_BITS-1] = g[SEQ_BITS-1];
        for (int i = SEQ_BITS - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
        return b;
    endfunction

    // bus capture
    logic                 in_frame;
    logic                 in_frame_ok;
    logic                 in_rec;
    logic                 in_slot;
    logic [3:0]           in_cn;
    record_t              in_record;
    logic [3:0]           in_slot_number;
    logic [1:0]           in_header;
    logic [63:0]          in_data;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_frame    <= 1'b0;
            in_frame_ok <= 1'b0;
            in_rec      <= 1'b0;
            in_slot     <= 1'b0;
        end else begin
            in_frame    <= frame_valid;
            in_frame_ok <= frame_valid && frame_ok;
            in_rec      <= frame_valid && frame_ok && frame_record.valid
                           && frame_record.client == CLIENT;
            in_slot     <= slot_valid && slot_client == CLIENT;
        end
    end

    always_ff @(posedge clk_core) begin
        if (frame_valid) begin
            in_cn     <= frame_cn[LINK];
            in_record <= frame_record;
        end
        if (slot_valid) begin
            in_slot_number <= slot_number;
            in_header      <= slot_header;
            in_data        <= slot_data;
        end
    end

    // clearing sweep
    // Block RAM keeps its contents through a board reset, and an old entry
    // whose lap tag matches would read as a hit. We write every entry as
    // unwritten, one per cycle, before the write side takes its first record.
    // The enable and the aggregate state come from across the die, so they
    // are registered here, with the frame bus, before they reach the sweep
    // and the record adoption in front of the seq_base carry chain. The unit
    // therefore sees both a cycle late, as it sees the frame bus.
    logic                    clearing;
    logic [EB_ADDR_BITS-1:0] clear_addr;
    logic                    enable_in;
    logic                    agg_up_in;
    logic                    enable_last;
    logic                    enable_rise;
    logic                    cleared;

    assign enable_rise = enable_in && !enable_last;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            clearing    <= 1'b1;
            clear_addr  <= '0;
            enable_in   <= 1'b0;
            agg_up_in   <= 1'b0;
            enable_last <= 1'b0;
            cleared     <= 1'b0;
        end else begin
            enable_in   <= enable;
            agg_up_in   <= agg_up;
            enable_last <= enable_in;
            if (enable_rise) begin
                clearing   <= 1'b1;
                clear_addr <= '0;
            end else if (clearing) begin
                clear_addr <= clear_addr + 1'b1;
                if (clear_addr == '1) clearing <= 1'b0;
            end

            // high once the last cleared entry is in the RAM
            cleared <= !clearing;
        end
    end

    // write alignment and header checks
    // A frame event and its first slot may share a cycle, so the slot sees
    // the sequence number and Cn that the frame event sets.
    logic                 active;
    logic                 adopt;
    logic [SEQ_BITS-1:0]  seq_base;
    logic                 aligned_now;
    logic                 is_data;
    logic                 write;
    logic [3:0]           cn;
    logic                 cn_known;
    logic [3:0]           cn_now;
    logic                 cn_known_now;
    logic                 header_bad;

    assign active       = enable_in && agg_up_in;
    assign adopt        = in_rec && active && !clearing && !enable_rise;
    assign seq_base     = adopt ? in_record.first_seq : wr_seq;
    assign aligned_now  = aligned || adopt;
    // A header hit to 00 or 11 is judged by a good frame's Cn, and a valid
    // header by itself, so one hit never loses a data word.
    assign is_data      = in_header == HDR_DATA ||
                          (in_header != HDR_CONTROL && cn_known_now && in_slot_number < cn_now);
    assign write        = in_slot && is_data && aligned_now && active;
    assign cn_now       = in_frame ? in_cn : cn;
    assign cn_known_now = in_frame ? in_frame_ok : cn_known;

    always_comb begin
        case (in_header)
            HDR_DATA:    header_bad = in_slot_number >= cn_now;
            HDR_CONTROL: header_bad = in_slot_number < cn_now;
            default:     header_bad = 1'b1;
        endcase
    end

    logic                 mem_we;
    logic [EB_ADDR_BITS-1:0] mem_addr;
    logic [LAP_BITS-1:0]  mem_lap;
    logic [63:0]          mem_data;
    logic                 mem_mark;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            aligned      <= 1'b0;
            wr_seq       <= '0;
            cn           <= '0;
            cn_known     <= 1'b0;
            rec_valid    <= 1'b0;
            seq_slip     <= 1'b0;
            header_error <= 1'b0;
            client_idle  <= 1'b0;
            mem_we       <= 1'b0;
        end else begin
            rec_valid    <= adopt;
            // a good frame in which the far mapper sends no data for us
            client_idle  <= in_frame_ok && in_cn == 4'd0;
            seq_slip     <= adopt && aligned && in_record.first_seq != wr_seq;
            header_error <= in_slot && active && cn_known_now && header_bad;
            mem_we       <= write || clearing;

            if (!active)
                aligned <= 1'b0;
            else if (adopt)
                aligned <= 1'b1;

            if (write)
                wr_seq <= seq_base + 1'b1;
            else if (adopt)
                wr_seq <= seq_base;

            if (in_frame) begin
                cn       <= in_cn;
                cn_known <= in_frame_ok;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (adopt) rec <= in_record;
        if (clearing) begin
            mem_addr <= clear_addr;
            mem_lap  <= '0;
            mem_data <= '0;
            mem_mark <= 1'b0;
        end else if (write) begin
            mem_addr <= seq_base[EB_ADDR_BITS-1:0];
            mem_lap  <= seq_base[SEQ_BITS-1:EB_ADDR_BITS];
            mem_data <= in_data;
            mem_mark <= 1'b1;
        end
    end

    // elastic buffer, eight DP16KD
    logic [71:0]             wr_word;
    logic [71:0]             bank_out [2];
    logic [1:0]              bank_at;

    // Bit 70 marks a written entry, so an entry not written since the last
    // sweep misses instead of matching its lap tag.
    assign wr_word = {^{mem_mark, mem_lap, mem_data}, mem_mark, 1'b0, mem_lap, mem_data};

    // Each bank is inferred as its own 1024 x 72 memory, four DP16KD of
    // 1024 x 18, so that both banks are read in the same cycle without a
    // second read port. The bank outputs are registered once more in fabric
    // because the RAM's clock-to-out takes most of a clk_ctx cycle.
    logic [71:0] ram_q [2];

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        logic [71:0] buffer [1 << (EB_ADDR_BITS - 1)];

        always_ff @(posedge clk_core) begin
            if (mem_we && mem_addr[EB_ADDR_BITS-1] == 1'(bank))
                buffer[mem_addr[EB_ADDR_BITS-2:0]] <= wr_word;
        end

        always_ff @(posedge clk_ctx) begin
            if (rd_en) ram_q[bank] <= buffer[rd_seq[EB_ADDR_BITS-2:0]];
        end
    end

    always_ff @(posedge clk_ctx) bank_out <= ram_q;

    // read check
    // The parity of a word is checked a cycle after the word is registered,
    // to keep the check off the RAM output path, so rd_valid comes four
    // cycles after rd_en.
    logic [2:0]           rd_pending;
    logic [LAP_BITS-1:0]  rd_lap [3];
    logic [2:0]           rd_allowed;
    logic [71:0]          rd_word;
    logic                 cleared_ctx;

    always_ff @(posedge clk_ctx or negedge rst_ctx_n) begin
        if (!rst_ctx_n) begin
            rd_pending <= '0;
            rd_valid   <= 1'b0;
        end else begin
            rd_pending <= {rd_pending[1:0], rd_en};
            rd_valid   <= rd_pending[2];
        end
    end

    always_ff @(posedge clk_ctx) begin
        if (rd_en) begin
            rd_lap[0]     <= rd_seq[SEQ_BITS-1:EB_ADDR_BITS];
            rd_allowed[0] <= cleared_ctx;
            bank_at[0]    <= rd_seq[EB_ADDR_BITS-1];
        end
        rd_lap[1]     <= rd_lap[0];
        rd_allowed[1] <= rd_allowed[0];
        bank_at[1]    <= bank_at[0];
        if (rd_pending[1]) begin
            rd_word       <= bank_out[bank_at[1]];
            rd_lap[2]     <= rd_lap[1];
            rd_allowed[2] <= rd_allowed[1];
        end
        if (rd_pending[2])
            rd_hit <= rd_allowed[2] && rd_word[70] && rd_word[68:64] == rd_lap[2] && !(^rd_word);
    end

    assign rd_data = rd_word[63:0];

    // read sequence number to clk_core
    logic                 cross_ctx_rst_n;
    logic                 cross_core_rst_n;
    logic [SEQ_BITS-1:0]  rd_next_gray;
    logic [SEQ_BITS-1:0]  rd_gray_core;
    logic [SEQ_BITS-1:0]  rd_seen;
    logic [SEQ_BITS-1:0]  rd_seen_last;
    logic [SEQ_BITS-1:0]  rd_stable;
    logic                 rd_known;

    logic                 core_copy_n;

    reset_copy core_copy (.clk(clk_core), .rst_n(rst_core_n), .copy_n(core_copy_n));

    reset_sync ctx_cross_reset (.clk(clk_ctx), .arst_n(core_copy_n & rst_ctx_n), .rst_n(cross_ctx_rst_n));
    reset_sync core_cross_reset (.clk(clk_core), .arst_n(core_copy_n & rst_ctx_n), .rst_n(cross_core_rst_n));

    // a read misses until the sweep has ended
    sync_bit cleared_sync (.clk(clk_ctx), .rst_n(cross_ctx_rst_n), .d(cleared), .q(cleared_ctx));

    always_ff @(posedge clk_ctx or negedge cross_ctx_rst_n) begin
        if (!cross_ctx_rst_n)
            rd_next_gray <= '0;
        else if (rd_en)
            rd_next_gray <= seq_to_gray(rd_seq + 1'b1);
    end

    sync_bit #(.WIDTH(SEQ_BITS)) rd_seq_sync (
        .clk(clk_core), .rst_n(cross_core_rst_n), .d(rd_next_gray), .q(rd_gray_core)
    );

    // A start makes the read sequence number jump, which a Gray code does not
    // cover, so a value is taken only after two equal samples.
    assign rd_seen = seq_from_gray(rd_gray_core);

    always_ff @(posedge clk_core or negedge cross_core_rst_n) begin
        if (!cross_core_rst_n) begin
            rd_seen_last <= '0;
            rd_stable    <= '0;
            rd_known     <= 1'b0;
        end else begin
            rd_seen_last <= rd_seen;
            if (rd_seen == rd_seen_last) begin
                rd_stable <= rd_seen;
                if (rd_seen != '0) rd_known <= 1'b1;
            end
        end
    end

    // The fill holds from a clk_ctx reset until line_tx reads again, so
    // the loop never sees the read side's reset value as a fill.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)   fill <= '0;
        else if (rd_known) fill <= wr_seq - rd_stable;
    end

endmodule
