`timescale 1ns/1fs
// Aggregate transmit checker, built on the frame model.
// The five lanes are sampled half a bit after every edge of the forwarded
// clock and taken apart by the model's receiver. Every frame's overhead,
// headers and scrambling are checked, every client word is compared with the
// source log, and every stamp is compared with the true arrival time of its
// bit. A link that relays the far end's stream (network loopback) is checked
// against the far end's log and time base instead.
module agg_tx_checker (
    input logic       atx_clk,
    input logic [4:0] atx_data
);
    import tb_pkg::*;
    import frame_model::*;

    localparam longint  SEARCH_BITS  = 1 << 17;
    localparam realtime FRAME_NS     = LANE_FRAME_BITS * SAMPLE_NS;

    frame_receiver receiver;
    bit            enabled;

    // limits, from plusargs
    int      print_limit;
    real     latency_limit_ns;
    real     stamp_limit_ticks;
    real     stamp_spread_limit_ticks;

    // core time base: core_time(t) = epoch_value + 32 (t - epoch_time) / tick_ns
    bit      epoch_known = 1'b0;
    realtime epoch_time = 0.0;
    real     epoch_value = 0.0;
    realtime tick_ns = CORE_NS;

    // cleared where the lanes are skewed on purpose ahead of the checker
    bit      check_lane_alignment = 1'b1;

    // disturbances announced by the testbench
    bit      outage = 1'b0;
    realtime outage_until = 0.0;
    realtime restart_until[LINKS];

    // frame sequence
    bit        have_fn = 1'b0;
    bit [15:0] last_fn = '0;
    longint    frames_checked = 0;
    longint    bits_sampled = 0;
    int unsigned lock_events_seen = 0;

    // per link
    bit        aligned[LINKS];
    longint    base_bit[LINKS];
    longint    word_count[LINKS];
    bit        seq_known[LINKS];
    bit [15:0] seq_offset[LINKS];
    int        steady_frames[LINKS];
    longint    words_checked[LINKS];
    longint    word_errors[LINKS];
    longint    realignments[LINKS];
    int        search_failures[LINKS];
    longint    records_checked[LINKS];
    int        cn_histogram[LINKS][16];

    longint    latency_count[LINKS];
    real       latency_min[LINKS];
    real       latency_max[LINKS];
    real       latency_sum[LINKS];

    longint    stamp_count[LINKS];
    real       stamp_sum[LINKS];
    real       stamp_square_sum[LINKS];
    real       stamp_min[LINKS];
    real       stamp_max[LINKS];
    bit [31:0] offsets_seen[LINKS];

    // Log and time base of each link. In far-end mode only the links that
    // the testbench names are checked.
    stream_log      tx_log[LINKS];
    bit [LINKS-1:0] checked_links = '1;
    bit             far_time[LINKS];
    real            far_epoch_value = 0.0;
    realtime        far_tick_ns = CORE_NS;
    longint         words_skipped[LINKS];
    longint         next_bit[LINKS];
    longint         first_seq_errors[LINKS];

    // Round trip of a relayed link as the far end would see it: transit is
    // the far end's time at the record's arrival less the time its first
    // word entered the far end. The far end centres on the first
    // trip_window records after each alignment, and its fill in words
    // follows as setpoint + (centre - transit) / 640.
    int      trip_window;
    int      trip_setpoint;
    longint  trip_count[LINKS];
    real     trip_center_sum[LINKS];
    real     trip_fill_min[LINKS];
    real     trip_fill_max[LINKS];
    real     trip_transit_last[LINKS];
    longint  trip_fills[LINKS];

    // Receive reset of a link. From the DOMAIN_RESET write on, the link's
    // words run on from the old stream, turn to data blocks of zeros for the
    // rest of the frame whose FIFO was emptied, and the restarted stream
    // begins with its word 0 as the first word of a later frame and sends
    // every word once. Zeros or a frame with Cn 0 end the old stream.
    localparam int WATCH_OLD   = 0;
    localparam int WATCH_ZEROS = 1;
    localparam int WATCH_GAP   = 2;
    localparam int WATCH_NEW   = 3;
    localparam int WATCH_WORDS = 256;

    bit        watching[LINKS];
    int        watch_stage[LINKS];
    longint    watch_first_bit[LINKS];
    int        watch_old_words[LINKS];
    int        watch_zeros[LINKS];
    bit [15:0] watch_cut_fn[LINKS];
    bit [15:0] watch_new_fn[LINKS];
    longint    watch_new_words[LINKS];
    int        watch_early_words[LINKS];
    int        watch_faults[LINKS];
    int        watch_holds[LINKS];
    int        watch_restarts[LINKS];
    int        watch_fault_total[LINKS];

    // frames as sent, for the performance monitor's Cn counts
    bit [15:0] sent_fn[$];
    bit [31:0] sent_cn[$];
    bit        sent_good[$];

    // Frames whose blocks straddle a stop of the forwarded clock. The
    // receiver keeps its lock while no edge comes, so it can complete such a
    // frame with bits sent after the restart. Its words after the stop were
    // lost with the lane FIFOs, and words_cut counts them by its Cn.
    longint    frames_interrupted = 0;
    longint    words_cut[LINKS];

    // error printing, throttled per kind
    int        kind_count[string];
    longint    suppressed = 0;

    function automatic bit disturbed();
        return outage || $realtime < outage_until;
    endfunction

    // Errors inside an announced outage are counted apart and not failed.
    function automatic void fail(string kind, string text);
        if (disturbed()) begin
            suppressed++;
            return;
        end
        if (!kind_count.exists(kind)) kind_count[kind] = 0;
        kind_count[kind]++;
        if (kind_count[kind] <= print_limit) tb_error({"atx ", kind, ": ", text});
        else tb_errors++;
    endfunction

    function automatic bit restart_allowed(int link);
        return disturbed() || $realtime < restart_until[link];
    endfunction

    // testbench controls

    // The core time had the given value at the given time and advances by
    // 32 tu per tick of tick_length.
    function automatic void set_core_epoch(realtime when, real value = 0.0,
                                           realtime tick_length = CORE_NS);
        epoch_known = 1'b1;
        epoch_time = when;
        epoch_value = value;
        tick_ns = tick_length;
    endfunction

    // Lock losses, frame gaps and word realignment are accepted while on
    // and for 100 us after.
    function automatic void allow_outage(bit on);
        outage = on;
        if (!on) outage_until = $realtime + 100000.0;
    endfunction

    // the link's receive side is about to restart its words and sequence
    function automatic void expect_restart(int link, realtime window_ns = 100000.0);
        restart_until[link] = $realtime + window_ns;
    endfunction

    // Armed before a receive reset of the link is written. A relayed link
    // keeps sending the far end's words, so it is not watched.
    function automatic void watch_rx_reset(int link);
        watching[link] = checked_links[link] && !far_time[link];
        watch_stage[link] = WATCH_OLD;
        watch_first_bit[link] = -1;
        watch_old_words[link] = 0;
        watch_zeros[link] = 0;
        watch_new_words[link] = 0;
        watch_early_words[link] = 0;
        watch_faults[link] = 0;
        if (watching[link]) watch_holds[link]++;
    endfunction

    // source bit of word 0, known from the release on
    function automatic void rx_reset_released(int link, longint first_bit);
        watch_first_bit[link] = first_bit;
    endfunction

    function automatic bit watch_restarted(int link, int words);
        return watch_stage[link] == WATCH_NEW && watch_new_words[link] >= longint'(words);
    endfunction

    // Link checked from its next word on, against the given log and, for a
    // relayed link, the far end's time base
    function automatic void set_link(int link, bit on, stream_log log, bit relayed);
        checked_links[link] = on;
        tx_log[link] = log;
        far_time[link] = relayed;
        aligned[link] = 1'b0;
        seq_known[link] = 1'b0;
        search_failures[link] = 0;
        steady_frames[link] = 0;
        trip_count[link] = 0;
        next_bit[link] = -1;
        expect_restart(link);
    endfunction

    function automatic void set_far_epoch(real value, realtime tick_length);
        far_epoch_value = value;
        far_tick_ns = tick_length;
    endfunction

    // source log access

    function automatic bit [63:0] source_word(int link, longint first);
        bit [63:0] word;
        for (int i = 0; i < 64; i++) word[63 - i] = tx_log[link].value(first + longint'(i));
        return word;
    endfunction

    // Latest place in the log that holds the word and had ended before the
    // block was seen on the lane.
    function automatic longint find_word(int link, bit [63:0] word, realtime seen);
        longint    start;
        longint    stop;
        longint    found;
        bit [63:0] window;
        start = tx_log[link].first_index;
        stop = tx_log[link].size();
        if (stop - start > SEARCH_BITS) start = stop - SEARCH_BITS;
        found = -1;
        window = '0;
        for (longint i = start; i < stop; i++) begin
            window = {window[62:0], tx_log[link].value(i)};
            if (i - start >= 63 && window == word && tx_log[link].time_of(i) + BIT_NS <= seen)
                found = i - 63;
        end
        return found;
    endfunction

    // A search costs 2^17 log reads, so a link that keeps failing stops
    // searching until the testbench announces a restart or an outage.
    function automatic void align(int link, longint first, bit [63:0] word, realtime seen);
        longint found;
        if (search_failures[link] >= 16 && !restart_allowed(link)) begin
            aligned[link] = 1'b0;
            return;
        end
        found = find_word(link, word, seen);
        if (found < 0) begin
            search_failures[link]++;
            aligned[link] = 1'b0;
            return;
        end
        search_failures[link] = 0;
        if (aligned[link]) realignments[link]++;
        trip_count[link] = 0;
        if (next_bit[link] >= 0 && found > next_bit[link] && (found - next_bit[link]) % 64 == 0) begin
            words_skipped[link] += (found - next_bit[link]) / 64;
            tb_note($sformatf("atx link %0d skips %0d words", link, (found - next_bit[link]) / 64));
        end
        aligned[link] = 1'b1;
        base_bit[link] = found - 64 * first;
        seq_known[link] = 1'b0;
    endfunction

    // one data word of a link, first is its index since alignment
    function automatic void check_word(int link, bit [63:0] word, realtime seen);
        longint    first;
        bit [63:0] expected;
        bit        was_aligned;

        was_aligned = aligned[link];
        if (!aligned[link]) begin
            word_count[link] = 0;
            align(link, 0, word, seen);
            if (!aligned[link]) begin
                // Blocks promised before a receive reset ended are sent as
                // zeros, so they need not be in the log.
                if (restart_allowed(link)) return;
                fail("word", $sformatf("link %0d word %016h not found in the source log", link, word));
                word_errors[link]++;
                return;
            end
            tb_note($sformatf("atx link %0d word alignment found at source bit %0d", link, base_bit[link]));
        end

        first = base_bit[link] + 64 * word_count[link];
        expected = source_word(link, first);
        if (!tx_log[link].holds(first + 63) || expected != word) begin
            if (restart_allowed(link)) begin
                tb_note($sformatf("atx link %0d words restart", link));
            end else begin
                fail("word", $sformatf("link %0d word %0d is %016h, source has %016h",
                                       link, word_count[link], word, expected));
                word_errors[link]++;
            end
            word_count[link] = 0;
            align(link, 0, word, seen);
            if (!aligned[link]) begin
                if (was_aligned && !restart_allowed(link))
                    fail("word", $sformatf("link %0d lost: word %016h not in the source log", link, word));
                return;
            end
            first = base_bit[link];
        end

        count_word(link, first, seen);
    endfunction

    // word at source bit first taken as the next one of the link
    function automatic void count_word(int link, longint first, realtime seen);
        real latency;
        latency = seen - (tx_log[link].time_of(first + 63) + BIT_NS);
        next_bit[link] = first + 64;
        words_checked[link]++;
        word_count[link]++;

        // statistics leave out announced outages, where the time base may restart
        if (disturbed()) return;
        latency_count[link]++;
        if (latency_count[link] == 1) begin
            latency_min[link] = latency;
            latency_max[link] = latency;
        end
        if (latency < latency_min[link]) latency_min[link] = latency;
        if (latency > latency_max[link]) latency_max[link] = latency;
        latency_sum[link] += latency;
        if (latency < 0.0 || latency > latency_limit_ns)
            fail("latency", $sformatf("link %0d word %0d left %.1f ns after its last bit arrived",
                                      link, word_count[link] - 1, latency));
    endfunction

    function automatic void watch_fault(int link, string text);
        watch_faults[link]++;
        watch_fault_total[link]++;
        word_errors[link]++;
        fail("reset", $sformatf("link %0d: %s", link, text));
    endfunction

    // The restarted stream must begin with word 0 as the first word of a frame
    function automatic void watch_start(int link, decoded_frame frame, int slot, bit [63:0] word, realtime seen);
        longint found;
        if (watch_stage[link] == WATCH_OLD) watch_cut_fn[link] = frame.fn;
        watch_stage[link] = WATCH_NEW;
        watch_new_fn[link] = frame.fn;
        watch_restarts[link]++;
        if (slot != 0) watch_early_words[link]++;
        if (slot != 0)
            watch_fault(link, $sformatf("FN %0d slot %0d carries a word of the restarted stream after %0d old words and %0d zeros",
                                        frame.fn, slot, watch_old_words[link], watch_zeros[link]));
        if (watch_first_bit[link] >= 0 && word == source_word(link, watch_first_bit[link])) begin
            found = watch_first_bit[link];
        end else begin
            found = find_word(link, word, seen);
            watch_fault(link, $sformatf("FN %0d slot %0d: the restarted stream begins at source bit %0d, word 0 is at %0d",
                                        frame.fn, slot, found, watch_first_bit[link]));
        end
        aligned[link] = found >= 0;
        base_bit[link] = found;
        word_count[link] = 0;
        seq_known[link] = 1'b0;
        realignments[link]++;
        if (aligned[link]) begin
            watch_new_words[link]++;
            count_word(link, found, seen);
        end
    endfunction

    function automatic void watch_words(int link, decoded_frame frame);
        for (int i = 0; i < frame.word_total[link]; i++) begin
            bit [63:0] word = frame.words[link][i];
            realtime   seen = frame.word_time[link][i];
            longint    first = base_bit[link] + 64 * word_count[link];
            bit        next = aligned[link] && tx_log[link].holds(first + 63) && source_word(link, first) == word;
            longint    found;
            case (watch_stage[link])
                WATCH_OLD: begin
                    if (next) begin
                        count_word(link, first, seen);
                        continue;
                    end
                    if (word == '0) begin
                        watch_stage[link] = WATCH_ZEROS;
                        watch_cut_fn[link] = frame.fn;
                        watch_old_words[link] = i;
                        watch_zeros[link] = 1;
                        aligned[link] = 1'b0;
                        continue;
                    end
                    found = find_word(link, word, seen);
                    if (found >= 0 && (watch_first_bit[link] < 0 || found < watch_first_bit[link])) begin
                        if (aligned[link]) realignments[link]++;
                        aligned[link] = 1'b1;
                        base_bit[link] = found;
                        word_count[link] = 0;
                        seq_known[link] = 1'b0;
                        count_word(link, found, seen);
                        continue;
                    end
                    watch_start(link, frame, i, word, seen);
                end
                WATCH_ZEROS: begin
                    if (word == '0) watch_zeros[link]++;
                    else watch_start(link, frame, i, word, seen);
                end
                WATCH_GAP: begin
                    if (word == '0)
                        watch_fault(link, $sformatf("FN %0d slot %0d is a block of zeros, after FN %0d took the reset",
                                                    frame.fn, i, watch_cut_fn[link]));
                    else watch_start(link, frame, i, word, seen);
                end
                default: begin
                    if (frame.fn == watch_cut_fn[link]) watch_early_words[link]++;
                    if (next) begin
                        watch_new_words[link]++;
                        count_word(link, first, seen);
                        continue;
                    end
                    found = find_word(link, word, seen);
                    watch_fault(link, $sformatf("FN %0d slot %0d carries restarted word %0d where word %0d is due",
                                                frame.fn, i, found < 0 || !aligned[link] ? -1 : (found - base_bit[link]) / 64,
                                                word_count[link]));
                    aligned[link] = found >= 0;
                    if (found >= 0) begin
                        base_bit[link] += found - first;
                        count_word(link, found, seen);
                    end
                end
            endcase
        end

        // the old stream ends with the frame that took the reset, or with Cn 0
        if (watch_stage[link] == WATCH_ZEROS ||
            (watch_stage[link] == WATCH_OLD && frame.crc_ok && frame.cn[link] == 4'd0)) begin
            if (watch_stage[link] == WATCH_OLD) watch_cut_fn[link] = frame.fn;
            watch_stage[link] = WATCH_GAP;
            aligned[link] = 1'b0;
        end
        if (watch_stage[link] == WATCH_NEW && watch_new_words[link] >= longint'(WATCH_WORDS)) watching[link] = 1'b0;
    endfunction

    function automatic real wrap_difference(real difference);
        real modulus;
        modulus = 4294967296.0;
        while (difference >= modulus / 2.0) difference -= modulus;
        while (difference < -modulus / 2.0) difference += modulus;
        return difference;
    endfunction

    function automatic void check_stamp(int link, record_s rec, longint first_of_frame);
        bit [15:0] distance;
        longint    word_index;
        longint    bit_index;
        realtime   arrival;
        real       core_time;
        real       error_ticks;

        if (rec.seq[4:0] != '0)
            fail("stamp", $sformatf("link %0d stamp word %0d is not a multiple of 32", link, rec.seq));
        if (rec.time_in[4:0] != '0)
            fail("stamp", $sformatf("link %0d stamp time 0x%08h has low bits set", link, rec.time_in));

        // word index of the stamped word, nearest to this frame's first word
        distance = rec.seq - seq_offset[link] - 16'(first_of_frame);
        word_index = first_of_frame + longint'($signed(distance));
        bit_index = base_bit[link] + 64 * word_index + 2 * rec.offset;
        if (!tx_log[link].holds(bit_index)) begin
            fail("stamp", $sformatf("link %0d stamp word %0d bit %0d is not in the source log",
                                    link, rec.seq, 2 * rec.offset));
            return;
        end
        arrival = tx_log[link].time_of(bit_index);
        if (arrival > $realtime)
            fail("stamp", $sformatf("link %0d stamp word %0d names a bit that has not arrived", link, rec.seq));

        if (disturbed()) return;
        if (far_time[link]) core_time = far_epoch_value + 32.0 * arrival / far_tick_ns;
        else if (epoch_known) core_time = epoch_value + 32.0 * (arrival - epoch_time) / tick_ns;
        else core_time = 32.0 * arrival / CORE_NS;
        error_ticks = wrap_difference(real'(rec.time_in) - core_time) / 32.0;

        if (stamp_count[link] == 0) begin
            stamp_min[link] = error_ticks;
            stamp_max[link] = error_ticks;
        end
        if (error_ticks < stamp_min[link]) stamp_min[link] = error_ticks;
        if (error_ticks > stamp_max[link]) stamp_max[link] = error_ticks;
        stamp_sum[link] += error_ticks;
        stamp_square_sum[link] += error_ticks * error_ticks;
        stamp_count[link]++;
        offsets_seen[link][rec.offset] = 1'b1;
        if (epoch_known && (error_ticks > stamp_limit_ticks || error_ticks < -stamp_limit_ticks))
            fail("stamp", $sformatf("link %0d stamp word %0d bit %0d is %.2f ticks off its arrival",
                                    link, rec.seq, 2 * rec.offset, error_ticks));
    endfunction

    function automatic void check_record(decoded_frame frame, longint first_of_frame[LINKS],
                                         bit realigned[LINKS]);
        record_s rec;
        int      link;
        bit [15:0] expected_seq;

        rec = frame.rec;
        link = int'(frame.fn[2:0]);
        if (!rec.valid) begin
            if (rec != '0)
                fail("record", $sformatf("FN %0d invalid record carries non-zero fields", frame.fn));
            if (aligned[link] && words_checked[link] > 256 && source_running(link) && !restart_allowed(link))
                fail("record", $sformatf("FN %0d record of link %0d not valid while the link carries data",
                                         frame.fn, link));
            return;
        end
        if (int'(rec.client) != link) begin
            fail("record", $sformatf("FN %0d record client %0d, expected %0d", frame.fn, rec.client, link));
            return;
        end
        if (!aligned[link] || realigned[link]) return;
        records_checked[link]++;

        // first_seq against the word count
        if (!seq_known[link]) begin
            seq_offset[link] = rec.first_seq - 16'(first_of_frame[link]);
            seq_known[link] = 1'b1;
        end else begin
            expected_seq = 16'(first_of_frame[link]) + seq_offset[link];
            if (rec.first_seq != expected_seq) begin
                if (!restart_allowed(link))
                    fail("record", $sformatf("FN %0d link %0d first_seq %0d, word count gives %0d",
                                             frame.fn, link, rec.first_seq, expected_seq));
                seq_offset[link] = rec.first_seq - 16'(first_of_frame[link]);
            end
        end
        // a relayed word keeps the far end's number, which counts words from
        // bit 0 of its log
        if (far_time[link] && !restart_allowed(link) &&
            rec.first_seq != 16'((base_bit[link] + 64 * first_of_frame[link]) / 64)) begin
            first_seq_errors[link]++;
            fail("record", $sformatf("FN %0d link %0d first_seq %0d, the far end numbered that word %0d",
                                     frame.fn, link, rec.first_seq,
                                     16'((base_bit[link] + 64 * first_of_frame[link]) / 64)));
        end
        check_stamp(link, rec, first_of_frame[link]);
        if (far_time[link] && !disturbed()) round_trip(link, rec);
    endfunction

    function automatic void round_trip(int link, record_s rec);
        real entered;
        real transit;
        real fill;
        entered = real'(rec.time_in) - 20.0 * real'(rec.offset) + 640.0 * real'($signed(16'(rec.first_seq - rec.seq)));
        transit = wrap_difference(far_epoch_value + 32.0 * $realtime / far_tick_ns - entered);
        trip_transit_last[link] = transit;
        trip_count[link]++;
        if (trip_count[link] <= longint'(trip_window)) begin
            trip_center_sum[link] = trip_count[link] == 1 ? transit : trip_center_sum[link] + transit;
            return;
        end
        fill = real'(trip_setpoint) + (trip_center_sum[link] / real'(trip_window) - transit) / 640.0;
        if (trip_fills[link] == 0 || fill < trip_fill_min[link]) trip_fill_min[link] = fill;
        if (trip_fills[link] == 0 || fill > trip_fill_max[link]) trip_fill_max[link] = fill;
        trip_fills[link]++;
    endfunction

    function automatic bit source_running(int link);
        longint last;
        last = tx_log[link].size() - 1;
        return last >= 0 && tx_log[link].time_of(last) > $realtime - 100.0;
    endfunction

    function automatic void check_cn(decoded_frame frame, int link);
        int  cn;

        cn = int'(frame.cn[link]);
        cn_histogram[link][cn]++;
        if (cn > SLOTS_PER_CLIENT)
            fail("cn", $sformatf("FN %0d link %0d Cn %0d above 11", frame.fn, link, cn));
        if (frame.slot_mismatch[link] != 0)
            fail("cn", $sformatf("FN %0d link %0d has %0d slot headers that disagree with Cn %0d (%0d data blocks)",
                                 frame.fn, link, frame.slot_mismatch[link], cn, frame.word_total[link]));

        // 10 or 11 while the source runs and nothing was restarted
        if (cn == 10 || cn == 11) begin
            steady_frames[link]++;
            return;
        end
        if (cn == 0) restart_until[link] = $realtime + 4.0 * FRAME_NS;
        // a relayed link's Cn follows the words it receives, not a radio
        if (steady_frames[link] >= 16 && cn != 0 && source_running(link) && !restart_allowed(link) && !far_time[link])
            fail("cn", $sformatf("FN %0d link %0d Cn %0d in steady state", frame.fn, link, cn));
        steady_frames[link] = 0;
    endfunction

    function automatic realtime frame_span(decoded_frame frame);
        realtime first;
        realtime last;
        first = frame.block_time[0];
        last = frame.block_time[0];
        foreach (frame.block_time[k]) begin
            if (frame.block_time[k] < first) first = frame.block_time[k];
            if (frame.block_time[k] > last) last = frame.block_time[k];
        end
        return last - first;
    endfunction

    // A frame's blocks normally arrive within one frame time
    function automatic bit interrupted(decoded_frame frame);
        return frame_span(frame) > 1.5 * FRAME_NS;
    endfunction

    function automatic void check_frame(decoded_frame frame);
        longint first_of_frame[LINKS];
        bit     realigned[LINKS];
        longint realignments_before;
        longint checked_before;
        bit     cut;

        frames_checked++;
        cut = interrupted(frame);
        if (cut) begin
            frames_interrupted++;
            tb_note($sformatf("atx FN %0d interrupted: its blocks span %.1f us, %0d invalid sync headers",
                              frame.fn, frame_span(frame) / 1000.0, frame.bad_headers));
        end
        sent_fn.push_back(frame.fn);
        sent_good.push_back(frame.crc_ok && frame.overhead_ok);
        sent_cn.push_back('0);
        for (int c = 0; c < LINKS; c++) sent_cn[sent_cn.size() - 1][4 * c +: 4] = frame.cn[c];

        // lanes leave aligned
        for (int l = 1; l < LANES; l++)
            if (check_lane_alignment && frame.block_time[l] - frame.block_time[0] > 0.5 * SAMPLE_NS ||
                frame.block_time[0] - frame.block_time[l] > 0.5 * SAMPLE_NS)
                fail("skew", $sformatf("FN %0d lane %0d overhead %.3f ns from lane 0", frame.fn, l,
                                       frame.block_time[l] - frame.block_time[0]));

        // overhead
        if (!frame.overhead_ok) fail("overhead", $sformatf("FN %0d marker, lane or FN wrong", frame.fn));
        if (!frame.crc_ok)
            fail("crc", $sformatf("FN %0d CRC 0x%04h, computed 0x%04h", frame.fn,
                                  frame.crc_received, frame.crc_computed));
        if (frame.bip_checked)
            for (int l = 0; l < LANES; l++)
                if (frame.bip_error[l])
                    fail("bip", $sformatf("FN %0d lane %0d BIP-8 0x%02h, previous frame gives 0x%02h",
                                          frame.fn, l, frame.bip_received[l], receiver.previous_bip[l]));
        if (frame.reserved != '0)
            fail("overhead", $sformatf("FN %0d reserved bits 0x%06h", frame.fn, frame.reserved));
        if (have_fn && frame.fn != last_fn + 16'd1 && !disturbed())
            fail("fn", $sformatf("FN %0d follows FN %0d", frame.fn, last_fn));
        have_fn = 1'b1;
        last_fn = frame.fn;

        // headers and scrambling
        if (frame.bad_headers != 0)
            fail("header", $sformatf("FN %0d has %0d invalid sync headers", frame.fn, frame.bad_headers));
        if (frame.idle_header_errors != 0)
            fail("header", $sformatf("FN %0d has %0d idle slots with a data header", frame.fn,
                                     frame.idle_header_errors));
        if (frame.fill_errors != 0)
            fail("scrambler", $sformatf("FN %0d has %0d stuff or idle slots not zero after descrambling",
                                        frame.fn, frame.fill_errors));

        // client words
        for (int c = 0; c < LINKS; c++) begin
            realigned[c] = 1'b0;
            first_of_frame[c] = 0;
            if (!checked_links[c]) continue;
            realignments_before = realignments[c];
            first_of_frame[c] = aligned[c] ? word_count[c] : 0;
            checked_before = words_checked[c];
            if (watching[c] && disturbed()) watching[c] = 1'b0;
            if (watching[c]) watch_words(c, frame);
            else for (int i = 0; i < frame.word_total[c]; i++) check_word(c, frame.words[c][i], frame.word_time[c][i]);
            if (cut) begin
                longint sent = words_checked[c] - checked_before;
                longint promised = frame.crc_ok ? longint'(frame.cn[c]) : longint'(SLOTS_PER_CLIENT);
                if (promised > sent) words_cut[c] += promised - sent;
                if (far_time[c])
                    tb_note($sformatf("atx FN %0d link %0d: %0d of its %0d words sent before the stop",
                                      frame.fn, c, sent, promised));
            end
            realigned[c] = realignments[c] != realignments_before;
            if (realigned[c] && frame.word_total[c] != 0 && word_count[c] == longint'(frame.word_total[c])) begin
                // realigned on the frame's first word
                first_of_frame[c] = 0;
                realigned[c] = 1'b0;
            end
            if (frame.crc_ok) check_cn(frame, c);
        end
        if (frame.crc_ok && checked_links[frame.fn[2:0]]) check_record(frame, first_of_frame, realigned);
    endfunction

    function automatic void check_locks();
        int unsigned events;
        events = receiver.dropped_frames;
        for (int l = 0; l < LANES; l++)
            events += receiver.block_lock_losses[l] + receiver.frame_lock_losses[l] + receiver.overhead_misses[l];
        if (events != lock_events_seen && !disturbed())
            fail("lock", $sformatf("lane lock lost or overhead missed (block lock lost %0d %0d %0d %0d %0d, frames dropped %0d)",
                                   receiver.block_lock_losses[0], receiver.block_lock_losses[1],
                                   receiver.block_lock_losses[2], receiver.block_lock_losses[3],
                                   receiver.block_lock_losses[4], receiver.dropped_frames));
        lock_events_seen = events;
    endfunction

    initial begin
        receiver = new();
        make_logs();
        for (int c = 0; c < LINKS; c++) begin
            restart_until[c] = 0.0;
            aligned[c] = 1'b0;
            base_bit[c] = 0;
            word_count[c] = 0;
            seq_known[c] = 1'b0;
            seq_offset[c] = '0;
            steady_frames[c] = 0;
            words_checked[c] = 0;
            word_errors[c] = 0;
            realignments[c] = 0;
            search_failures[c] = 0;
            records_checked[c] = 0;
            latency_count[c] = 0;
            latency_min[c] = 0.0;
            latency_max[c] = 0.0;
            latency_sum[c] = 0.0;
            stamp_count[c] = 0;
            stamp_sum[c] = 0.0;
            stamp_square_sum[c] = 0.0;
            stamp_min[c] = 0.0;
            stamp_max[c] = 0.0;
            offsets_seen[c] = '0;
            foreach (cn_histogram[c][i]) cn_histogram[c][i] = 0;
            tx_log[c] = source_log[c];
            far_time[c] = 1'b0;
            words_skipped[c] = 0;
            words_cut[c] = 0;
            next_bit[c] = -1;
            first_seq_errors[c] = 0;
            trip_count[c] = 0;
            trip_fills[c] = 0;
            trip_fill_min[c] = 0.0;
            trip_fill_max[c] = 0.0;
            trip_transit_last[c] = 0.0;
            trip_center_sum[c] = 0.0;
            watching[c] = 1'b0;
            watch_stage[c] = WATCH_OLD;
            watch_holds[c] = 0;
            watch_restarts[c] = 0;
            watch_fault_total[c] = 0;
        end
        trip_window = int'(plus_int("fe_center_records", 16));
        trip_setpoint = int'(plus_int("fe_setpoint", 1024));
        // In far-end mode the source logs belong to the far end's sources, so
        // only links named by the testbench are checked (+atx_loop_check).
        enabled = !plus_flag("no_atx_check") &&
                  (plus_string("mode", "loopback") != "farend" || plus_flag("atx_loop_check"));
        if (plus_string("mode", "loopback") == "farend") checked_links = '0;
        print_limit = int'(plus_int("atx_print_limit", 10));
        latency_limit_ns = plus_real("atx_latency_limit_ns", 10000.0);
        stamp_limit_ticks = plus_real("atx_stamp_limit_ticks", 4.0);
        stamp_spread_limit_ticks = plus_real("atx_stamp_spread_ticks", 2.5);
    end

    // sampling, half a bit after each edge of the forwarded clock
    initial begin : sample
        realtime edge_time;
        #0;
        if (enabled) forever begin
            @(posedge atx_clk or negedge atx_clk);
            edge_time = $realtime;
            #(SAMPLE_NS / 2.0);
            for (int l = 0; l < LANES; l++) receiver.push_bit(l, atx_data[l], edge_time);
            bits_sampled++;
            while (receiver.frames.size() != 0) check_frame(receiver.frames.pop_front());
            if (bits_sampled % longint'(LANE_FRAME_BITS) == 0) check_locks();
        end
    end

    bit reported = 1'b0;

    // Called by the testbench before it decides pass or fail.
    function automatic void report();
        real mean;
        real spread;
        int  offsets;
        if (reported) return;
        reported = 1'b1;
        if (!enabled) begin
            tb_note("aggregate transmit not checked (far-end mode or +no_atx_check)");
            return;
        end
        check_locks();
        tb_check(frames_checked > 0, "atx frames",
                 $sformatf("%0d frames checked, %0d findings inside announced outages", frames_checked, suppressed));
        for (int c = 0; c < LINKS; c++) begin
            if (words_checked[c] == 0) begin
                tb_note($sformatf("atx link %0d carried no data", c));
                continue;
            end
            tb_check(word_errors[c] == 0, $sformatf("atx link %0d words", c),
                     $sformatf("%0d words, %0d mismatches, %0d realignments, Cn 10/11 %0d/%0d",
                               words_checked[c], word_errors[c], realignments[c],
                               cn_histogram[c][10], cn_histogram[c][11]));
            if (watch_holds[c] > 0)
                tb_check(watch_fault_total[c] == 0, $sformatf("atx link %0d receive resets", c),
                         $sformatf("%0d resets, %0d restarts seen, %0d faults", watch_holds[c], watch_restarts[c],
                                   watch_fault_total[c]));
            tb_note($sformatf("atx link %0d latency from last bit to lane min %.1f mean %.1f max %.1f ns",
                              c, latency_min[c], latency_sum[c] / real'(latency_count[c] > 0 ? latency_count[c] : 1),
                              latency_max[c]));
            if (stamp_count[c] == 0) begin
                tb_check(words_checked[c] < 2048, $sformatf("atx link %0d stamps", c), "no stamp checked");
                continue;
            end
            mean = stamp_sum[c] / real'(stamp_count[c]);
            spread = $sqrt(stamp_square_sum[c] / real'(stamp_count[c]) - mean * mean + 1.0e-12);
            offsets = $countones(offsets_seen[c]);
            tb_check(epoch_known && stamp_max[c] - stamp_min[c] <= stamp_spread_limit_ticks &&
                     (stamp_count[c] < 64 || offsets >= 8),
                     $sformatf("atx link %0d stamps", c),
                     $sformatf("%0d stamps, error in ticks mean %.3f sd %.3f min %.3f max %.3f, %0d offsets%s",
                               stamp_count[c], mean, spread, stamp_min[c], stamp_max[c], offsets,
                               epoch_known ? "" : ", core time epoch not set"));
        end
    endfunction

    final report();

endmodule
