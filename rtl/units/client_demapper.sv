// Client demapper and elastic buffer of one link.
// The link's data blocks are written into a 2,048-word buffer at their
// sequence number modulo 2,048, tagged with the sequence number's upper bits
// and even parity. After a reset and whenever the link is enabled, every entry
// is first written as unwritten. The first good record after that sweep or an
// aggregate loss sets the write sequence number, later records check it.
// line_tx reads by sequence number in clk_ctx, through register stages in
// both directions, and the demapper answers with the word and a hit flag
// four cycles after the request reaches it.
// In card loopback the link takes its frames and slots from the framer's
// copy of its own transmit frames, and "aggregate up" becomes "transmit
// frames flowing". Every data word written is also offered to the network
// loopback on the write tap.

module client_demapper
    import fh_pkg::*;
#(
    parameter int LINK = 0,
    parameter bit LOOPBACK = 1'b1
) (
    input  logic                          clk_core,
    input  logic                          rst_core_n,
    input  logic                          enable,
    input  logic                          agg_up,

    input  logic                          card_loop,
    input  logic                          frames_flowing,
    input  frame_bus_t                    copy,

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

    output logic                          tap_valid,
    output logic [SEQ_BITS-1:0]           tap_seq,
    output logic [63:0]                   tap_data,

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

    // The loopback select sits in these registers, so a link that is not
    // looped sees the deframer's bus with no added cycle.
    logic                 looped;
    frame_bus_t           bus;

    assign looped = LOOPBACK && card_loop;

    always_comb begin
        bus.frame_valid  = frame_valid;
        bus.frame_ok     = frame_ok;
        bus.frame_cn     = frame_cn;
        bus.frame_record = frame_record;
        bus.slot_valid   = slot_valid;
        bus.slot_client  = slot_client;
        bus.slot_number  = slot_number;
        bus.slot_header  = slot_header;
        bus.slot_data    = slot_data;
        if (looped) bus = copy;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_frame    <= 1'b0;
            in_frame_ok <= 1'b0;
            in_rec      <= 1'b0;
            in_slot     <= 1'b0;
        end else begin
            in_frame    <= bus.frame_valid;
            in_frame_ok <= bus.frame_valid && bus.frame_ok;
            in_rec      <= bus.frame_valid && bus.frame_ok && bus.frame_record.valid
                           && bus.frame_record.client == CLIENT;
            in_slot     <= bus.slot_valid && bus.slot_client == CLIENT;
        end
    end

    always_ff @(posedge clk_core) begin
        if (bus.frame_valid) begin
            in_cn     <= bus.frame_cn[LINK];
            in_record <= bus.frame_record;
        end
        if (bus.slot_valid) begin
            in_slot_number <= bus.slot_number;
            in_header      <= bus.slot_header;
            in_data        <= bus.slot_data;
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
            agg_up_in   <= looped ? frames_flowing : agg_up;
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
            tap_valid    <= 1'b0;
        end else begin
            rec_valid    <= adopt;
            // a good frame in which the far mapper sends no data for us
            client_idle  <= in_frame_ok && in_cn == 4'd0;
            seq_slip     <= adopt && aligned && in_record.first_seq != wr_seq;
            header_error <= in_slot && active && cn_known_now && header_bad;
            mem_we       <= write || clearing;
            tap_valid    <= LOOPBACK && write && !clearing;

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

        // The write port's registers load every cycle and only mem_we says
        // whether the RAMs take them, so the write decision reaches one
        // register instead of the enables of 81 beside the RAMs.
        if (clearing) begin
            mem_addr <= clear_addr;
            mem_lap  <= '0;
            mem_data <= '0;
            mem_mark <= 1'b0;
        end else begin
            mem_addr <= seq_base[EB_ADDR_BITS-1:0];
            mem_lap  <= seq_base[SEQ_BITS-1:EB_ADDR_BITS];
            mem_data <= in_data;
            mem_mark <= 1'b1;
        end
    end

    // the write port's registers hold the tapped word
    assign tap_seq  = {mem_lap, mem_addr};
    assign tap_data = mem_data;

    // elastic buffer, eight DP16KD
    // Each block holds nine bits of every word, 2,048 x 9, so all eight are
    // read at the same address and no bank multiplexer follows them. The
    // read takes the block's own output register (REGMODE_B OUTREG), whose
    // clock-to-output is 0.84 ns against 5.05 ns without it, so the route to
    // the fabric register behind it can be long. Port B reads every cycle,
    // and rd_pending says which of its words were asked for.
    logic [71:0] wr_word;
    logic [71:0] ram_q;

    // Bit 70 marks a written entry, so an entry not written since the last
    // sweep misses instead of matching its lap tag.
    assign wr_word = {^{mem_mark, mem_lap, mem_data}, mem_mark, 1'b0, mem_lap, mem_data};

    for (genvar block = 0; block < 8; block++) begin : gen_block
        logic [17:0] block_out;

        DP16KD #(
            .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
            .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
            .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
            .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
            .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
            .CLKAMUX("CLKA"), .CLKBMUX("CLKB"),
            .GSR("DISABLED")
        ) buffer (
            .CLKA(clk_core), .CEA(1'b1), .OCEA(1'b1), .WEA(mem_we), .RSTA(1'b0),
            .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .ADA13(mem_addr[10]), .ADA12(mem_addr[9]), .ADA11(mem_addr[8]), .ADA10(mem_addr[7]),
            .ADA9(mem_addr[6]), .ADA8(mem_addr[5]), .ADA7(mem_addr[4]), .ADA6(mem_addr[3]),
            .ADA5(mem_addr[2]), .ADA4(mem_addr[1]), .ADA3(mem_addr[0]),
            .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
            .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0),
            .DIA12(1'b0), .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
            .DIA8(wr_word[9 * block + 8]), .DIA7(wr_word[9 * block + 7]), .DIA6(wr_word[9 * block + 6]),
            .DIA5(wr_word[9 * block + 5]), .DIA4(wr_word[9 * block + 4]), .DIA3(wr_word[9 * block + 3]),
            .DIA2(wr_word[9 * block + 2]), .DIA1(wr_word[9 * block + 1]), .DIA0(wr_word[9 * block]),
            .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
            .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
            .CLKB(clk_ctx), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .ADB13(rd_seq[10]), .ADB12(rd_seq[9]), .ADB11(rd_seq[8]), .ADB10(rd_seq[7]),
            .ADB9(rd_seq[6]), .ADB8(rd_seq[5]), .ADB7(rd_seq[4]), .ADB6(rd_seq[3]),
            .ADB5(rd_seq[2]), .ADB4(rd_seq[1]), .ADB3(rd_seq[0]),
            .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
            .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
            .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),
            .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
            .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
            .DOB17(block_out[17]), .DOB16(block_out[16]), .DOB15(block_out[15]), .DOB14(block_out[14]),
            .DOB13(block_out[13]), .DOB12(block_out[12]), .DOB11(block_out[11]), .DOB10(block_out[10]),
            .DOB9(block_out[9]), .DOB8(block_out[8]), .DOB7(block_out[7]), .DOB6(block_out[6]),
            .DOB5(block_out[5]), .DOB4(block_out[4]), .DOB3(block_out[3]), .DOB2(block_out[2]),
            .DOB1(block_out[1]), .DOB0(block_out[0])
        );

        assign ram_q[9 * block +: 9] = block_out[8:0];
    end

    // read check
    // The block latches the address at the end of the rd_en cycle and its
    // output register holds the word a cycle later. The word is registered
    // once more in fabric, with the parity of each block's nine bits beside
    // it, and the entry is checked in a cycle of its own, so rd_valid comes
    // four cycles after rd_en. The check then reads eight parity bits and
    // the tag instead of all 72 bits, which span the eight blocks.
    logic [2:0]           rd_pending;
    logic [LAP_BITS-1:0]  rd_lap [3];
    logic [2:0]           rd_allowed;
    logic [63:0]          rd_word;
    logic                 rd_mark;
    logic [LAP_BITS-1:0]  rd_tag;
    logic [7:0]           rd_parity;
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
        end
        rd_lap[1]     <= rd_lap[0];
        rd_allowed[1] <= rd_allowed[0];
        if (rd_pending[1]) begin
            rd_word       <= ram_q[63:0];
            rd_tag        <= ram_q[68:64];
            rd_mark       <= ram_q[70];
            for (int block = 0; block < 8; block++) rd_parity[block] <= ^ram_q[9 * block +: 9];
            rd_lap[2]     <= rd_lap[1];
            rd_allowed[2] <= rd_allowed[1];
        end
        if (rd_pending[2])
            rd_hit <= rd_allowed[2] && rd_mark && rd_tag == rd_lap[2] && !(^rd_parity);
    end

    assign rd_data = rd_word;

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
