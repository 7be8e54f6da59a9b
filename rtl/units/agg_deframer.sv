// Aggregate deframer. The five overhead blocks of a frame feed the CRC in
// registered steps and their shared fields are kept, so the frame's Cn and
// record go out with frame_valid one cycle before its first slot can. Slots
// are descrambled and broadcast with their client and slot number. Every
// lane's BIP-8 is summed over the scrambled slot payloads and checked against
// the next frame's overhead.
module agg_deframer
    import agg_frame_pkg::*;
(
    input  logic                clk_core,
    input  logic                rst_core_n,
    input  logic                blk_valid,
    input  logic [65:0]         blk,
    input  logic [6:0]          blk_index,
    input  logic                aligned,

    output logic                frame_valid,
    output logic                frame_ok,
    output logic [15:0]         frame_number,
    output logic [7:0][3:0]     frame_cn,
    output fh_pkg::record_t     frame_record,

    output logic                slot_valid,
    output logic [2:0]          slot_client,
    output logic [3:0]          slot_number,
    output logic [1:0]          slot_header,
    output logic [63:0]         slot_data,

    output logic                agg_up,
    output logic                crc_error,
    output logic [4:0]          bip_error
);

    localparam int LANES = fh_pkg::LANES;
    localparam logic [15:0] CRC16_INIT  = 16'hFFFF;
    localparam logic [15:0][79:0] CRC_STEP64 = crc16_matrix(64);
    localparam logic [15:0][79:0] CRC_STEP48 = crc16_matrix(48);
    localparam logic [30:0] PRBS31_SEED = '1;
    localparam int LOSE_FRAMES = 8;

    // A frame normally completes every 206 clk_core cycles. With none for
    // 256 cycles while aligned we count a missing frame, to avoid keeping
    // the aggregate up on a stalled stream.
    localparam int FRAME_TIMEOUT = 256;

    // input register
    logic               in_valid;
    logic [65:0]        in_blk;
    logic [6:0]         in_k;
    logic [2:0]         in_lane;
    logic [LANES-1:0]   in_lane_hot;
    logic               in_overhead;
    logic [63:0]        in_payload;

    // The lane of block k is counted rather than worked out as k mod 5, whose
    // divider behind deskew's index register was the longest clk_core path.
    // Deskew sends k in steps of one from 0, and 100 blocks are 20 turns of
    // the lanes, so the count restarts only at k = 0.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_valid    <= 1'b0;
            in_k        <= '0;
            in_lane     <= '0;
            in_lane_hot <= '0;
            in_overhead <= 1'b0;
        end else begin
            in_valid <= blk_valid && aligned;
            if (blk_valid) begin
                in_k        <= blk_index;
                in_overhead <= (blk_index < 7'(fh_pkg::OH_BLOCKS));
                if (blk_index == '0 || in_lane_hot[LANES-1]) begin
                    in_lane     <= '0;
                    in_lane_hot <= LANES'(1);
                end else begin
                    in_lane     <= in_lane + 3'd1;
                    in_lane_hot <= in_lane_hot << 1;
                end
            end
        end
    end

    // the block is read only behind in_valid
    always_ff @(posedge clk_core) begin
        if (blk_valid) in_blk <= blk;
    end

    assign in_payload = in_blk[63:0];

    // overhead and CRC
    logic [15:0]            crc;
    logic [15:0]            crc_final;
    logic [15:0]            crc_received;
    logic                   overhead_ok;
    logic                   overhead_done;
    logic [144:40]          shared_field;   // Cn and record, CRC kept apart
    logic [15:0]            fn;
    logic                   bip_armed;
    logic [LANES-1:0][7:0]  bip_acc;
    logic                   lane_overhead_ok;

    assign lane_overhead_ok = (in_blk[65:64] == fh_pkg::HDR_CONTROL)
                           && (in_payload[63:56] == fh_pkg::OH_MARKER)
                           && (in_payload[55:53] == in_lane);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            crc           <= CRC16_INIT;
            crc_final     <= '0;
            crc_received  <= '0;
            overhead_ok   <= 1'b0;
            overhead_done <= 1'b0;
            shared_field  <= '0;
            fn            <= '0;
            bip_armed     <= 1'b0;
            bip_acc       <= '0;
            bip_error     <= '0;
        end else begin
            overhead_done <= 1'b0;
            bip_error     <= '0;

            if (in_valid && in_overhead) begin
                case (in_lane)
                    3'd0:    shared_field[144:116] <= in_payload[28:0];
                    3'd1:    shared_field[115:87]  <= in_payload[28:0];
                    3'd2:    shared_field[86:58]   <= in_payload[28:0];
                    3'd3:    shared_field[57:40]   <= in_payload[28:11];
                    default: ;
                endcase
                // one-hot lane select keeps the lane mux off the BIP compare
                for (int lane = 0; lane < LANES; lane++) begin
                    if (in_lane_hot[lane]) begin
                        bip_acc[lane] <= '0;
                        if (bip_armed && bip_acc[lane] != in_payload[36:29]) bip_error[lane] <= 1'b1;
                    end
                end

                if (in_k == 7'd0) begin
                    crc         <= crc16_apply(CRC_STEP64, CRC16_INIT, in_payload);
                    overhead_ok <= lane_overhead_ok;
                    fn          <= in_payload[52:37];
                end else begin
                    crc         <= crc16_apply(CRC_STEP64, crc, in_payload);
                    overhead_ok <= overhead_ok && lane_overhead_ok;
                end

                if (in_k == 7'd4) begin
                    crc_final     <= crc16_apply(CRC_STEP48, crc, {in_payload[63:16], 16'd0});
                    crc_received  <= in_payload[15:0];
                    overhead_done <= 1'b1;
                    bip_armed     <= 1'b1;
                end
            end else if (in_valid) begin
                for (int lane = 0; lane < LANES; lane++)
                    if (in_lane_hot[lane]) bip_acc[lane] <= bip_acc[lane] ^ bip8_fold(in_payload);
            end

            // the first BIP after alignment covers a frame we never saw
            if (!aligned) bip_armed <= 1'b0;
        end
    end

    // frame information
    // Only the record's valid flag is reset. Its fields are written with
    // frame_valid and read only with it.
    logic                                 crc_good;
    logic                                 record_valid;
    logic [$bits(fh_pkg::record_t)-2:0]   record_fields;

    assign crc_good     = (crc_final == crc_received);
    assign frame_record = {record_valid, record_fields};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            frame_valid  <= 1'b0;
            frame_ok     <= 1'b0;
            frame_number <= '0;
            frame_cn     <= '0;
            record_valid <= 1'b0;
            crc_error    <= 1'b0;
        end else begin
            frame_valid <= overhead_done;
            crc_error   <= overhead_done && !crc_good;
            if (overhead_done) begin
                frame_ok     <= crc_good && overhead_ok;
                frame_number <= fn;
                for (int c = 0; c < 8; c++) frame_cn[c] <= shared_field[144 - 4*c -: 4];
                record_valid <= shared_field[112] && crc_good && overhead_ok;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (overhead_done) record_fields <= shared_field[111:40];
    end

    // slots, descrambled one stage after the input register
    logic [30:0]    prbs;
    logic           desc_valid;
    logic [2:0]     desc_client;
    logic [3:0]     desc_number;
    logic [1:0]     desc_header;
    logic [63:0]    desc_data;
    logic [6:0]     in_slot;

    assign in_slot = in_k - 7'(fh_pkg::OH_BLOCKS);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            prbs        <= PRBS31_SEED;
            desc_valid  <= 1'b0;
            desc_client <= '0;
            desc_number <= '0;
            desc_header <= '0;
            slot_valid  <= 1'b0;
            slot_client <= '0;
            slot_number <= '0;
            slot_header <= '0;
        end else begin
            desc_valid <= in_valid && !in_overhead && (in_slot < 7'(fh_pkg::CLIENT_SLOTS));
            if (in_valid && in_overhead) begin
                prbs <= PRBS31_SEED;
            end else if (in_valid) begin
                prbs        <= prbs31_advance(prbs);
                desc_client <= in_slot[2:0];
                desc_number <= in_slot[6:3];
                desc_header <= in_blk[65:64];
            end

            slot_valid <= desc_valid;
            if (desc_valid) begin
                slot_client <= desc_client;
                slot_number <= desc_number;
                slot_header <= desc_header;
            end
        end
    end

    // slot payloads, read only behind desc_valid and slot_valid
    always_ff @(posedge clk_core) begin
        if (in_valid && !in_overhead) desc_data <= in_payload ^ prbs31_keystream(prbs);
        if (desc_valid)               slot_data <= desc_data;
    end

    // aggregate up
    logic [3:0]     bad_frames;
    logic [8:0]     idle_cycles;
    logic           frame_missing;

    assign frame_missing = (idle_cycles == 9'(FRAME_TIMEOUT - 1));

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bad_frames  <= '0;
            idle_cycles <= '0;
            agg_up      <= 1'b0;
        end else begin
            if (!aligned) begin
                bad_frames  <= '0;
                idle_cycles <= '0;
            end else if (frame_valid) begin
                bad_frames  <= frame_ok ? 4'd0 : bad_frames + 4'(bad_frames < 4'(LOSE_FRAMES));
                idle_cycles <= '0;
            end else if (frame_missing) begin
                bad_frames  <= bad_frames + 4'(bad_frames < 4'(LOSE_FRAMES));
                idle_cycles <= '0;
            end else begin
                idle_cycles <= idle_cycles + 9'd1;
            end

            agg_up <= aligned && (bad_frames < 4'(LOSE_FRAMES));
        end
    end

endmodule
