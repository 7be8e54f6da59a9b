// Aggregate framer. At each frame start we latch every mapper's Cn and the
// record of client FN mod 8, run the overhead CRC in five registered steps,
// then emit the 100 blocks in order, one per clk_core cycle at most, into the
// lane FIFO of k mod 5, stalling while that FIFO is full. In clk_atx the five
// 66-to-4 gearboxes start in the same cycle once every lane FIFO holds two
// blocks, and all stop together if any lane runs dry.
// For card loopback we put out a copy of each frame's plan and data blocks
// in the form of the deframer's bus, and switch_source tells when a link's
// block source may change for network loopback.
module agg_framer
    import agg_frame_pkg::*;
#(
    parameter bit LOOPBACK = 1'b1
) (
    input  logic                    clk_core,
    input  logic                    rst_core_n,
    input  logic                    enable,
    output logic                    frame_start,
    output logic [15:0]             frame_number,
    input  logic [7:0][3:0]         plan_cn,
    input  fh_pkg::record_t [7:0]   plan_record,
    output logic [7:0]              blk_pop,
    input  logic [7:0][63:0]        blk_data,

    output logic                    switch_source,
    output fh_pkg::frame_bus_t      copy,
    output logic                    frames_flowing,

    input  logic                    clk_atx,
    input  logic                    rst_atx_n,
    input  logic                    rst_atx_fifo_n,
    output logic [4:0][3:0]         lane_tx_bits
);

    localparam int LANES = fh_pkg::LANES;
    localparam logic [15:0] CRC16_INIT  = 16'hFFFF;
    localparam logic [15:0][79:0] CRC_STEP64 = crc16_matrix(64);
    localparam logic [15:0][79:0] CRC_STEP48 = crc16_matrix(48);
    localparam logic [30:0] PRBS31_SEED = '1;

    typedef enum logic [1:0] {
        PHASE_PLAN,
        PHASE_CRC,
        PHASE_EMIT
    } phase_t;

    typedef enum logic [1:0] {
        KIND_OVERHEAD,
        KIND_DATA,
        KIND_STUFF,
        KIND_IDLE
    } kind_t;

    // transmit domain seen from the core
    // The bridge output asserts as soon as the clk_atx reset does, like the
    // lane FIFOs' own write-side reset, so a frame cut by a clk_atx reset is
    // always caught and dropped instead of resuming on the wrong lane. The
    // lane FIFOs and this bridge take their clk_atx reset from one release
    // flop and the gearboxes from another, so each sits by its own loads.
    logic atx_alive;
    logic core_copy_n;

    reset_copy core_copy (.clk(clk_core), .rst_n(rst_core_n), .copy_n(core_copy_n));

    reset_sync atx_alive_sync (.clk(clk_core), .arst_n(core_copy_n & rst_atx_fifo_n), .rst_n(atx_alive));

    // frame plan
    phase_t                 phase;
    logic [15:0]            fn;
    logic [7:0][3:0]        cn_frame;
    fh_pkg::record_t        rec_frame;
    logic [LANES-1:0][7:0]  bip_prev;
    logic [LANES-1:0][7:0]  bip_acc;
    logic [15:0]            crc;
    logic                   discard;

    // block position
    logic [6:0]             k;
    logic [2:0]             lane;
    logic [2:0]             client;
    logic [3:0]             slot_j;
    kind_t                  kind;
    logic [30:0]            prbs;

    // block register in front of the lane FIFOs
    logic                   out_valid;
    logic [2:0]             out_lane;
    logic                   out_slot;
    logic [65:0]            out_blk;
    logic                   out_accept;
    logic                   take;

    logic [LANES-1:0]       fifo_wr_valid;
    logic [LANES-1:0]       fifo_wr_ready;

    assign frame_number = fn;

    // overhead payloads
    logic [144:0]           shared_field;
    logic [LANES-1:0][63:0] oh_payload;
    logic [63:0]            oh_lane;

    // Client 0's Cn goes in the top nibble, where a plain {cn_frame} would
    // put client 7's.
    always_comb begin
        shared_field = {32'd0, rec_frame, 24'd0, crc};
        for (int c = 0; c < 8; c++) shared_field[144 - 4*c -: 4] = cn_frame[c];
        for (int l = 0; l < LANES; l++) begin
            oh_payload[l] = {fh_pkg::OH_MARKER, 3'(l), fn, bip_prev[l], shared_field[144 - 29*l -: 29]};
        end
        oh_lane = oh_payload[lane];
    end

    // record of client FN mod 8, all zeros when not valid
    fh_pkg::record_t        rec_sel;

    always_comb begin
        rec_sel = plan_record[fn[2:0]];
        rec_sel.client = fn[2:0];
        if (!rec_sel.valid) rec_sel = '0;
    end

    // block position after this one
    logic [6:0]             k_next;
    logic [2:0]             lane_next;
    logic [2:0]             client_next;
    logic [3:0]             slot_j_next;
    kind_t                  kind_next;

    always_comb begin
        k_next      = k + 7'd1;
        lane_next   = (lane == 3'd4) ? 3'd0 : lane + 3'd1;
        client_next = client;
        slot_j_next = slot_j;
        kind_next   = KIND_OVERHEAD;

        if (k == 7'd4) begin
            client_next = 3'd0;
            slot_j_next = 4'd0;
        end else if (k > 7'd4) begin
            client_next = client + 3'd1;
            slot_j_next = slot_j + 4'((client == 3'd7) ? 1 : 0);
        end

        if (k >= 7'd4) begin
            if (slot_j_next == 4'(fh_pkg::SLOTS_PER_CLIENT)) kind_next = KIND_IDLE;
            else if (slot_j_next < cn_frame[client_next])    kind_next = KIND_DATA;
            else                                              kind_next = KIND_STUFF;
        end
    end

    // emission and stall
    assign out_accept  = discard || fifo_wr_ready[out_lane];
    assign take        = (phase == PHASE_EMIT) && (!out_valid || out_accept);
    assign frame_start = (phase == PHASE_PLAN) && enable && atx_alive && !out_valid;

    always_comb begin
        blk_pop = '0;
        if (take && kind == KIND_DATA) blk_pop[client] = 1'b1;
    end

    // the word of a data block, unscrambled
    logic [63:0] take_word;

    assign take_word = blk_data[client];

    // A link's source may change after the last block of a frame is taken,
    // because the next frame start is at least two cycles later, or while
    // no frame is being built and none can start.
    assign switch_source = LOOPBACK && ((take && k == 7'(fh_pkg::FRAME_BLOCKS - 1)) ||
                                        (phase == PHASE_PLAN && !enable));

    logic [63:0] keystream;

    assign keystream = prbs31_keystream(prbs);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            phase     <= PHASE_PLAN;
            fn        <= '0;
            cn_frame  <= '0;
            rec_frame <= '0;
            bip_prev  <= '0;
            crc       <= CRC16_INIT;
            discard   <= 1'b0;
            k         <= '0;
            lane      <= '0;
            client    <= '0;
            slot_j    <= '0;
            kind      <= KIND_OVERHEAD;
            prbs      <= PRBS31_SEED;
        end else begin
            if (!atx_alive) discard <= 1'b1;

            case (phase)
                PHASE_PLAN: begin
                    if (frame_start) begin
                        cn_frame   <= plan_cn;
                        rec_frame  <= rec_sel;
                        bip_prev  <= discard ? '0 : bip_acc;
                        discard   <= 1'b0;
                        crc       <= CRC16_INIT;
                        lane      <= '0;
                        phase     <= PHASE_CRC;
                    end
                end

                // the lane counter steps through the five overhead payloads
                PHASE_CRC: begin
                    if (lane == 3'd4) begin
                        crc   <= crc16_apply(CRC_STEP48, crc, {oh_lane[63:16], 16'd0});
                        lane  <= '0;
                        phase <= PHASE_EMIT;
                    end else begin
                        crc  <= crc16_apply(CRC_STEP64, crc, oh_lane);
                        lane <= lane + 3'd1;
                    end
                    k      <= '0;
                    client <= '0;
                    slot_j <= '0;
                    kind   <= KIND_OVERHEAD;
                    prbs   <= PRBS31_SEED;
                end

                default: begin
                    if (take) begin
                        k      <= k_next;
                        lane   <= lane_next;
                        client <= client_next;
                        slot_j <= slot_j_next;
                        kind   <= kind_next;
                        if (kind != KIND_OVERHEAD) prbs <= prbs31_advance(prbs);
                        if (k == 7'(fh_pkg::FRAME_BLOCKS - 1)) begin
                            fn    <= fn + 16'd1;
                            phase <= PHASE_PLAN;
                        end
                    end
                end
            endcase
        end
    end

    // block register
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            out_valid <= 1'b0;
            out_lane  <= '0;
            out_slot  <= 1'b0;
        end else begin
            if (take) begin
                out_valid <= 1'b1;
                out_lane  <= lane;
                out_slot  <= (kind != KIND_OVERHEAD);
            end else if (out_accept) begin
                out_valid <= 1'b0;
            end
        end
    end

    // the block is read only while out_valid is set
    always_ff @(posedge clk_core) begin
        if (take) begin
            case (kind)
                KIND_OVERHEAD: out_blk <= {fh_pkg::HDR_CONTROL, oh_lane};
                KIND_DATA:     out_blk <= {fh_pkg::HDR_DATA, take_word ^ keystream};
                default:       out_blk <= {fh_pkg::HDR_CONTROL, keystream};
            endcase
        end
    end

    // copy for card loopback
    // A frame event goes out the cycle after its frame start, with the Cn
    // and record just latched, and the frame's first data block is taken
    // ten cycles later at the earliest.
    logic        copy_frame;
    logic        copy_slot;
    logic [2:0]  copy_client;
    logic [3:0]  copy_number;
    logic [63:0] copy_data;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            copy_frame <= 1'b0;
            copy_slot  <= 1'b0;
        end else begin
            copy_frame <= LOOPBACK && frame_start;
            copy_slot  <= LOOPBACK && take && kind == KIND_DATA;
        end
    end

    // loaded every cycle, so that take does not reach their enables
    always_ff @(posedge clk_core) begin
        copy_client <= client;
        copy_number <= slot_j;
        copy_data   <= take_word;
    end

    always_comb begin
        copy              = '0;
        copy.frame_valid  = copy_frame;
        copy.frame_ok     = 1'b1;
        copy.frame_cn     = cn_frame;
        copy.frame_record = rec_frame;
        copy.slot_valid   = copy_slot;
        copy.slot_client  = copy_client;
        copy.slot_number  = copy_number;
        copy.slot_header  = fh_pkg::HDR_DATA;
        copy.slot_data    = copy_data;
    end

    // transmit frames flowing
    // A frame starts about every 206 cycles, so 512 without one means the
    // frames have stopped.
    logic [8:0] since_start;
    logic       started_recently;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            since_start      <= '0;
            started_recently <= 1'b0;
            frames_flowing   <= 1'b0;
        end else begin
            if (frame_start) begin
                since_start      <= '0;
                started_recently <= 1'b1;
            end else if (started_recently) begin
                since_start <= since_start + 9'd1;
                if (&since_start) started_recently <= 1'b0;
            end
            frames_flowing <= LOOPBACK && enable && atx_alive && (frame_start || started_recently);
        end
    end

    // lane BIP-8 over the sent slot payloads
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bip_acc <= '0;
        end else if (frame_start) begin
            bip_acc <= '0;
        end else if (out_valid && out_accept && out_slot) begin
            bip_acc[out_lane] <= bip_acc[out_lane] ^ bip8_fold(out_blk[63:0]);
        end
    end

    // lane FIFOs and gearboxes
    logic [LANES-1:0]       head_valid;
    logic [LANES-1:0][65:0] head;
    logic [LANES-1:0][4:0]  head_fill;
    logic                   gear_pop;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign fifo_wr_valid[l] = out_valid && !discard && (out_lane == 3'(l));

        /* verilator lint_off PINCONNECTEMPTY */
        async_fifo #(.WIDTH(66), .ADDR_BITS(4), .WR_RESET_NETWORK(1'b1)) lane_fifo (
            .wr_clk   (clk_core),
            .wr_rst_n (rst_core_n),
            .wr_valid (fifo_wr_valid[l]),
            .wr_data  (out_blk),
            .wr_ready (fifo_wr_ready[l]),
            .wr_fill  (),
            .rd_clk   (clk_atx),
            .rd_rst_n (rst_atx_fifo_n),
            .rd_valid (head_valid[l]),
            .rd_data  (head[l]),
            .rd_ready (gear_pop),
            .rd_fill  (head_fill[l])
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // Every lane holds a whole number of 66-bit blocks, so the bit count left
    // in the shift registers is always even and a new block is needed with 0
    // or 2 bits left.
    logic                   running;
    logic                   all_two;
    logic [6:0]             have;
    logic [LANES-1:0][67:0] shift;
    logic                   need;       // have < 4

    // Heads that were valid a cycle ago without a pop are still valid, and
    // a pop is never followed by another need within 15 cycles, so the pop
    // can use last cycle's valid flags. The pop itself is decided a cycle
    // early from the next-state values and comes straight from a flop, to
    // keep logic out of the broadcast to the five FIFOs.
    logic                   heads_ready;
    logic                   running_next;
    logic                   need_next;

    always_comb begin
        running_next = running;
        need_next    = need;
        if (!running) begin
            running_next = all_two && (&head_valid);
        end else if (need && !heads_ready) begin
            running_next = 1'b0;
        end else if (need) begin
            need_next = 1'b0;
        end else begin
            need_next = (have < 7'd8);
        end
    end

    always_ff @(posedge clk_atx or negedge rst_atx_n) begin
        if (!rst_atx_n) begin
            all_two      <= 1'b0;
            running      <= 1'b0;
            have         <= '0;
            need         <= 1'b1;
            heads_ready  <= 1'b0;
            gear_pop     <= 1'b0;
            shift        <= '0;
            lane_tx_bits <= '0;
        end else begin
            heads_ready <= &head_valid;
            gear_pop    <= running_next && need_next && (&head_valid);
            running     <= running_next;
            need        <= need_next;
            all_two     <= 1'b1;
            for (int l = 0; l < LANES; l++) begin
                if (head_fill[l] < 5'd2) all_two <= 1'b0;
            end

            if (!running) begin
                lane_tx_bits <= '0;
            end else if (gear_pop) begin
                for (int l = 0; l < LANES; l++) begin
                    if (have[1]) begin
                        lane_tx_bits[l] <= {shift[l][67:66], head[l][65:64]};
                        shift[l]        <= {head[l][63:0], 4'd0};
                    end else begin
                        lane_tx_bits[l] <= head[l][65:62];
                        shift[l]        <= {head[l][61:0], 6'd0};
                    end
                end
                have <= have[1] ? 7'd64 : 7'd62;
            end else if (need) begin
                // underrun: flush what is left and wait for two blocks again
                for (int l = 0; l < LANES; l++) lane_tx_bits[l] <= shift[l][67:64];
                have <= '0;
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    lane_tx_bits[l] <= shift[l][67:64];
                    shift[l]        <= {shift[l][63:0], 4'd0};
                end
                have <= have - 7'd4;
            end
        end
    end

endmodule
