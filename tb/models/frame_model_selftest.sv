`timescale 1ns/1fs
// Self-test of the frame model: known answers, round trips and faults
module frame_model_selftest;
    import frame_model::*;

    localparam realtime UNIT_INTERVAL = 1000.0 / 480.0;

    typedef enum int {
        FAULT_NONE,
        FAULT_PAYLOAD,
        FAULT_OVERHEAD,
        FAULT_MARKER,
        FAULT_STUFF_HEADER,
        FAULT_BAD_HEADER,
        FAULT_STUFF_PAYLOAD,
        FAULT_GARBAGE
    } fault_t;

    int failures = 0;
    int checks = 0;
    longint bits_received = 0;

    function automatic void expect_true(bit ok, string what);
        checks++;
        if (ok) begin
            $display("PASS  %s", what);
        end else begin
            failures++;
            $display("FAIL  %s", what);
        end
    endfunction

    function automatic bit [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    function automatic void random_frame(frame_data frame, bit [15:0] fn);
        int client;
        frame.fn = fn;
        for (int c = 0; c < CLIENTS; c++) begin
            case ($urandom % 8)
                0: frame.cn[c] = 4'($urandom % 12);
                1, 2, 3: frame.cn[c] = 4'd10;
                default: frame.cn[c] = 4'd11;
            endcase
            for (int j = 0; j < SLOTS_PER_CLIENT; j++) frame.words[c][j] = random_word();
        end
        client = int'(fn % 16'(CLIENTS));
        frame.rec = '0;
        if ($urandom % 4 != 0) begin
            frame.rec.valid = 1'b1;
            frame.rec.client = 3'(client);
            frame.rec.seq = 16'($urandom) & 16'hFFE0;
            frame.rec.offset = 5'($urandom);
            frame.rec.time_in = $urandom & 32'hFFFF_FFE0;
            frame.rec.first_seq = 16'($urandom);
        end
    endfunction

    // fixed frame for the cross-check against the runner's own encoder
    function automatic void fixed_frame(frame_data frame, bit [15:0] fn);
        bit [3:0] counts[CLIENTS] = '{4'd10, 4'd11, 4'd0, 4'd5, 4'd10, 4'd11, 4'd10, 4'd3};
        frame.fn = fn;
        frame.cn = counts;
        for (int c = 0; c < CLIENTS; c++)
            for (int j = 0; j < SLOTS_PER_CLIENT; j++)
                frame.words[c][j] = {8'(c), 8'(j), 16'(fn), 32'h0123_4567 ^ 32'(c * 977 + j * 131)};
        frame.rec.valid = 1'b1;
        frame.rec.client = 3'(fn % 16'(CLIENTS));
        frame.rec.seq = 16'h0260;
        frame.rec.offset = 5'd13;
        frame.rec.time_in = 32'hDEAD_BEE0;
        frame.rec.first_seq = 16'h0271;
    endfunction

    function automatic bit same_frame(decoded_frame got, frame_data sent, output string why);
        record_s expected_rec;
        expected_rec = sent.rec.valid ? sent.rec : record_s'(0);
        why = "";
        if (got.fn != sent.fn) why = "FN";
        else if (!got.overhead_ok) why = "overhead";
        else if (!got.crc_ok) why = "CRC";
        else if (got.bip_error != '0) why = "BIP";
        else if (got.bad_headers != 0 || got.fill_errors != 0 || got.idle_header_errors != 0) why = "slots";
        else if (got.rec != expected_rec) why = "record";
        else if (got.reserved != '0) why = "reserved";
        if (why != "") return 1'b0;
        for (int c = 0; c < CLIENTS; c++) begin
            if (got.cn[c] != sent.cn[c] || got.slot_mismatch[c] != 0) begin
                why = $sformatf("Cn of client %0d", c);
                return 1'b0;
            end
            if (got.word_total[c] != int'(sent.cn[c])) begin
                why = $sformatf("word count of client %0d", c);
                return 1'b0;
            end
            for (int j = 0; j < got.word_total[c]; j++)
                if (got.words[c][j] != sent.words[c][j]) begin
                    why = $sformatf("word %0d of client %0d", j, c);
                    return 1'b0;
                end
        end
        return 1'b1;
    endfunction

    class bit_queue;
        bit values[$];
    endclass

    // Builds frames, spoils one of them as the fault says, sends them
    // through the receiver with a per-lane skew and checks what comes out.
    task automatic round_trip(fault_t fault, int frame_total, int max_skew, bit verbose);
        frame_builder  builder;
        frame_receiver receiver;
        frame_data     sent[bit [15:0]];
        bit_queue      lane_bits[LANES];
        bit_queue      bits;
        bit [LANE_FRAME_BITS-1:0] stream;
        bit [15:0]     first_fn;
        bit [15:0]     fault_fn;
        int            longest;
        int            decoded;
        int            mismatched;
        int            unexpected;
        string         why;
        string         name;
        decoded_frame  got;
        bit            spoiled;

        name = fault.name();
        builder = new();
        receiver = new();
        first_fn = 16'($urandom);
        fault_fn = first_fn + 16'(frame_total / 2);

        // random lead-in and skew per lane
        for (int l = 0; l < LANES; l++) begin
            int lead;
            lane_bits[l] = new();
            bits = lane_bits[l];
            lead = int'($urandom % 66) + (max_skew > 0 ? int'($urandom % max_skew) : 0);
            for (int i = 0; i < lead; i++) bits.values.push_back(1'($urandom));
        end

        for (int f = 0; f < frame_total; f++) begin
            frame_data frame;
            bit [15:0] fn;
            frame = new();
            fn = first_fn + 16'(f);
            random_frame(frame, fn);
            if (fn == fault_fn) begin
                frame.cn[2] = 4'd5;
                frame.cn[3] = 4'd4;
                frame.cn[5] = 4'd0;
            end
            builder.build(frame);

            if (fn == fault_fn) begin
                case (fault)
                    FAULT_PAYLOAD:       frame.blocks[7][20] ^= 1'b1;       // lane 2, client 2 word 0
                    FAULT_OVERHEAD:      frame.blocks[1][5] ^= 1'b1;        // S_1
                    FAULT_MARKER:        frame.blocks[3][60] ^= 1'b1;       // lane 3 marker
                    FAULT_STUFF_HEADER:  frame.blocks[88][65:64] = HDR_DATA; // client 3 slot 10
                    FAULT_BAD_HEADER:    frame.blocks[50][65:64] = 2'b00;
                    FAULT_STUFF_PAYLOAD: frame.blocks[10][33] ^= 1'b1;      // client 5 slot 0, stuff
                    default: ;
                endcase
            end
            sent[fn] = frame;

            for (int l = 0; l < LANES; l++) begin
                stream = lane_stream(frame, l);
                bits = lane_bits[l];
                for (int i = LANE_FRAME_BITS - 1; i >= 0; i--) begin
                    if (fault == FAULT_GARBAGE && l == 4 && fn >= fault_fn && fn < fault_fn + 16'd4)
                        bits.values.push_back(1'($urandom));
                    else
                        bits.values.push_back(stream[i]);
                end
            end
        end

        longest = 0;
        for (int l = 0; l < LANES; l++) begin
            bits = lane_bits[l];
            if (bits.values.size() > longest) longest = bits.values.size();
        end
        for (int i = 0; i < longest; i++)
            for (int l = 0; l < LANES; l++) begin
                bits = lane_bits[l];
                if (i < bits.values.size()) begin
                    receiver.push_bit(l, bits.values[i], i * UNIT_INTERVAL);
                    bits_received++;
                end
            end

        // compare
        decoded = 0;
        mismatched = 0;
        unexpected = 0;
        spoiled = 1'b0;
        while (receiver.frames.size() != 0) begin
            got = receiver.frames.pop_front();
            decoded++;
            if (!sent.exists(got.fn)) begin
                unexpected++;
                continue;
            end
            if (!same_frame(got, sent[got.fn], why)) begin
                if (got.fn == fault_fn || got.fn == fault_fn + 16'd1) begin
                    spoiled = 1'b1;
                    case (fault)
                        FAULT_PAYLOAD:
                            if (got.fn == fault_fn) expect_true(why == "word 0 of client 2",
                                $sformatf("%s: spoiled word found (%s)", name, why));
                            else expect_true(got.bip_checked && got.bip_error == 5'b00100,
                                $sformatf("%s: BIP-8 error on lane 2 only (0b%05b)", name, got.bip_error));
                        FAULT_STUFF_PAYLOAD:
                            if (got.fn == fault_fn) expect_true(got.fill_errors == 1,
                                $sformatf("%s: stuff not zero found (%s)", name, why));
                            else expect_true(got.bip_checked && got.bip_error == 5'b00001,
                                $sformatf("%s: BIP-8 error on lane 0 only (0b%05b)", name, got.bip_error));
                        FAULT_OVERHEAD, FAULT_MARKER:
                            expect_true(got.fn == fault_fn && !got.crc_ok,
                                $sformatf("%s: CRC fails (%s)", name, why));
                        FAULT_STUFF_HEADER:
                            expect_true(got.slot_mismatch[3] == 1 && got.word_total[3] == 5,
                                $sformatf("%s: header against Cn found (%s)", name, why));
                        FAULT_BAD_HEADER:
                            expect_true(got.bad_headers == 1 && receiver.locked_bad_headers[0] == 1,
                                $sformatf("%s: invalid header counted (%s)", name, why));
                        FAULT_GARBAGE: ;
                        default: begin
                            mismatched++;
                            if (verbose) $display("      FN %0d differs: %s", got.fn, why);
                        end
                    endcase
                end else if (fault == FAULT_GARBAGE && got.fn >= fault_fn && got.fn < fault_fn + 16'd5) begin
                    // lane 4 holds block lock for a while on garbage
                    spoiled = 1'b1;
                end else begin
                    mismatched++;
                    if (verbose) $display("      FN %0d differs: %s (fault in FN %0d)", got.fn, why, fault_fn);
                end
            end
        end

        if (fault == FAULT_GARBAGE) begin
            expect_true(receiver.block_lock_losses[4] >= 1 && receiver.block_lock_gains[4] >= 2 &&
                        receiver.frame_lock_losses[4] >= 1 && receiver.frame_lock_gains[4] >= 2,
                        $sformatf("%s: lane 4 lost and regained block and frame lock", name));
            expect_true(mismatched == 0 && decoded >= frame_total - 32 && decoded <= frame_total - 8,
                        $sformatf("%s: %0d frames decoded, %0d differ", name, decoded, mismatched));
        end else begin
            // hunting one bit position at a time can take some 12 frames
            expect_true(mismatched == 0 && unexpected == 0 && decoded >= frame_total - 16,
                        $sformatf("%s: %0d of %0d frames decoded, %0d differ", name, decoded,
                                  frame_total, mismatched));
            if (fault != FAULT_NONE) expect_true(spoiled, $sformatf("%s: fault seen", name));
            for (int l = 0; l < LANES; l++)
                expect_true(receiver.block_lock_gains[l] == 1 && receiver.block_lock_losses[l] == 0 &&
                            receiver.frame_lock_gains[l] == 1 && receiver.frame_lock_losses[l] == 0,
                            $sformatf("%s: lane %0d locked once and stayed locked", name, l));
        end
    endtask

    initial begin
        frame_builder builder;
        frame_data    frame;
        bit [30:0]    history;
        bit           serial[$];
        bit           ok;

        void'($urandom(12345));

        // known answers
        expect_true(crc16_text("123456789") == 16'h29B1, "CRC-16/CCITT-FALSE of \"123456789\" is 0x29B1");
        expect_true(crc16_text("") == 16'hFFFF, "CRC-16/CCITT-FALSE of nothing is 0xFFFF");
        expect_true(keystream(0)[63:36] == '0 && keystream(0)[35:33] == 3'b111,
                    "PRBS31 from all ones starts with 28 zeros and 3 ones");

        // keystream obeys its recurrence across slot boundaries
        for (int s = 0; s < SLOTS; s++)
            for (int i = 63; i >= 0; i--) serial.push_back(keystream(s)[i]);
        ok = 1'b1;
        for (int t = 31; t < serial.size(); t++)
            if (serial[t] != (serial[t-31] ^ serial[t-28])) ok = 1'b0;
        expect_true(ok, "keystream follows x[t] = x[t-31] ^ x[t-28] over the frame");
        history = '1;
        ok = 1'b1;
        for (int t = 0; t < 31; t++) if (prbs31_next(history) != serial[t]) ok = 1'b0;
        expect_true(ok, "keystream restarts every frame");
        expect_true(bip8(64'h0102_0408_1020_4080) == 8'hFF && bip8(64'hFFFF_FFFF_FFFF_FFFF) == 8'h00,
                    "BIP-8 of two known payloads");
        $display("KAT keystream %016h %016h %016h", keystream(0), keystream(1), keystream(94));

        // two fixed frames for the runner's own encoder
        builder = new();
        for (int f = 0; f < 2; f++) begin
            frame = new();
            fixed_frame(frame, 16'h1234 + 16'(f));
            builder.build(frame);
            for (int k = 0; k < FRAME_BLOCKS; k++)
                $display("KAT block %0d %0d %017h", f, k, frame.blocks[k]);
        end

        // round trips
        round_trip(FAULT_NONE, 60, 0, 1'b1);
        round_trip(FAULT_NONE, 200, 400, 1'b1);
        round_trip(FAULT_PAYLOAD, 40, 300, 1'b1);
        round_trip(FAULT_OVERHEAD, 40, 300, 1'b1);
        round_trip(FAULT_MARKER, 40, 300, 1'b1);
        round_trip(FAULT_STUFF_HEADER, 40, 300, 1'b1);
        round_trip(FAULT_BAD_HEADER, 40, 300, 1'b1);
        round_trip(FAULT_STUFF_PAYLOAD, 40, 300, 1'b1);
        round_trip(FAULT_GARBAGE, 80, 300, 1'b1);

        $display("bits received %0d", bits_received);
        if (failures == 0) $display("SELFTEST PASS %0d checks", checks);
        else $display("SELFTEST FAIL %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule

// Self-test of the far end, channel and transmit checker in a chain
module agg_model_selftest;
    import tb_pkg::*;

    logic       far_clk;
    logic [4:0] far_data;
    logic       line_clk;
    logic [4:0] line_data;

    far_end far (.arx_clk(far_clk), .arx_data(far_data));
    agg_channel channel (.atx_clk(far_clk), .atx_data(far_data), .arx_clk(line_clk), .arx_data(line_data));
    agg_tx_checker atx_check (.atx_clk(line_clk), .atx_data(line_data));

    int unsigned errors_before;
    int          failures = 0;

    function automatic void expect_true(bit ok, string what);
        if (ok) $display("PASS  %s", what);
        else begin
            failures++;
            $display("FAIL  %s", what);
        end
    endfunction

    initial begin
        realtime run_ns;
        run_ns = plus_real("run_us", 400.0) * 1000.0;
        #1;
        atx_check.set_core_epoch(0.0, real'(far.epoch), far.tick);
        atx_check.check_lane_alignment = 1'b0;

        // Without +mode=farend the checker reads the radios' logs, but the
        // sources here are the far end's, which log into far_log.
        for (int i = 0; i < LINKS; i++) atx_check.tx_log[i] = far_log[i];

        // clean traffic with skew, wander and drifting sources
        #(run_ns);
        expect_true(tb_errors == 0, $sformatf("clean traffic, %0d errors", tb_errors));

        // a link restarts while the atx_check is told
        atx_check.expect_restart(3, 200000.0);
        far.set_link_enable(3, 1'b0);
        #(20000.0);
        far.set_link_enable(3, 1'b1);
        #(150000.0);
        expect_true(tb_errors == 0, $sformatf("announced link restart, %0d errors", tb_errors));

        // an announced cut of the aggregate
        atx_check.allow_outage(1'b1);
        channel.cut(1'b1);
        #(30000.0);
        channel.cut(1'b0);
        #(50000.0);
        atx_check.allow_outage(1'b0);
        #(150000.0);
        expect_true(tb_errors == 0, $sformatf("announced cut, %0d errors", tb_errors));
        atx_check.report();
        expect_true(tb_errors == 0, $sformatf("atx_check report, %0d errors", tb_errors));

        // faults the atx_check must see
        errors_before = tb_errors;
        channel.inject_error(2);
        #(20000.0);
        expect_true(tb_errors > errors_before,
                    $sformatf("one bit error on lane 2 found, %0d errors", tb_errors - errors_before));
        errors_before = tb_errors;
        far.spoil_word(5);
        #(20000.0);
        expect_true(tb_errors > errors_before,
                    $sformatf("one spoiled word of link 5 found, %0d errors", tb_errors - errors_before));
        errors_before = tb_errors;
        far.stamp_bias = 32'd320;
        #(100000.0);
        far.stamp_bias = 32'd0;
        expect_true(tb_errors > errors_before,
                    $sformatf("stamps 10 ticks late found, %0d errors", tb_errors - errors_before));
        errors_before = tb_errors;
        channel.cut(1'b1);
        #(20000.0);
        channel.cut(1'b0);
        #(60000.0);
        expect_true(tb_errors > errors_before,
                    $sformatf("unannounced cut found, %0d errors", tb_errors - errors_before));

        if (failures == 0) $display("SELFTEST PASS");
        else $display("SELFTEST FAIL %0d", failures);
        $finish;
    end

endmodule
