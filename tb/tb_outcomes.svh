// Line error outcomes, included in tb_top

`ifndef NO_INCLUDES

    localparam logic [15:0] LINK_UNDERRUNS = 16'h20;

    // Switches that spoil a case on purpose, to see its checks fail:
    // +line_expect_offset=<n> adds n to every expected count, and
    // +line_skip_expect gives the sinks no list of expected wrong bits.
    // +agg_random_dry in the channel keeps the hits off the card.
    longint line_offset;
    bit     line_skip_expect;

    initial begin
        line_offset = plus_int("line_expect_offset", 0);
        line_skip_expect = plus_flag("line_skip_expect");
    end

    function automatic bit valid_header(bit [1:0] header);
        return header == 2'b01 || header == 2'b10;
    endfunction

    function automatic bit payload_field(int field);
        return field == ch.FIELD_DATA_PAYLOAD || field == ch.FIELD_STUFF_PAYLOAD || field == ch.FIELD_IDLE_PAYLOAD;
    endfunction

    // A data block is lost when its received header marks it as stuff, or
    // when its frame failed and the header is not 01. A stuff block whose
    // header became 01 is written as an extra word, an outcome the checks
    // below do not model, so its link is left out of the exact counts.
    function automatic bit data_lost(int hit);
        bit [1:0] header = ch.random_hit_header[hit];
        return header == 2'b10 || (!ch.random_hit_frame_good[hit] && header != 2'b01);
    endfunction

    // Forwarding of resolved hits to the sinks. A data payload hit is one
    // expected wrong bit at the owning link. A lost data block breaks the
    // link's sink from the model's decoding of its frame until the link's
    // next good record has been decoded and played out.
    bit             line_forwarding = 1'b0;
    int             line_next_hit = 0;
    int             line_forwarded_client[$];
    realtime        line_forwarded_at[$];
    bit [LINKS-1:0] line_break = '0;
    longint         line_break_records[LINKS];
    realtime        line_break_end[LINKS];
    realtime        line_break_first[LINKS];
    realtime        line_break_last[LINKS];
    bit [LINKS-1:0] line_unmodelled = '0;
    realtime        line_break_hold;

    initial line_break_hold = plus_real("line_break_hold_us", 100.0) * 1000.0;

    function automatic void line_start_break(int client);
        if (!line_break[client]) begin
            line_break[client] = 1'b1;
            sink_break[client] = 1'b1;
            if (line_break_first[client] < 0.0) line_break_first[client] = $realtime;
            tb_note($sformatf("line: link %0d lost a word, its sink is not checked until the next good record has played",
                              client));
        end
        line_break_records[client] = ch.model_good_records[client];
        line_break_end[client] = -1.0;
    endfunction

    function automatic void line_forward();
        int    hit;
        int    client;
        int    field;

        while (line_next_hit < ch.random_hit_state.size() &&
               ch.random_hit_state[line_next_hit] != ch.RANDOM_WAITING) begin
            hit = line_next_hit;
            line_next_hit++;
            if (ch.random_hit_state[hit] != ch.RANDOM_RESOLVED) continue;
            client = ch.random_hit_client[hit];
            field = ch.random_hit_field[hit];
            if (client < 0 || !link_on(client)) continue;
            if (field == ch.FIELD_DATA_PAYLOAD && !data_lost(hit)) begin
                if (!line_skip_expect)
                    sink_expect_error(client, ch.random_hit_word[hit], 65 - ch.random_hit_bit[hit]);
                line_forwarded_client.push_back(client);
                line_forwarded_at.push_back(ch.random_hit_decoded[hit]);
            end
            if (field == ch.FIELD_DATA_HEADER && data_lost(hit)) line_start_break(client);
            if (field == ch.FIELD_STUFF_HEADER && ch.random_hit_header[hit] == 2'b01) begin
                line_unmodelled[client] = 1'b1;
                line_start_break(client);
            end
        end

        for (int c = 0; c < LINKS; c++) begin
            if (!line_break[c]) continue;
            if (line_break_end[c] < 0.0 && ch.model_good_records[c] > line_break_records[c])
                line_break_end[c] = $realtime + line_break_hold;
            if (line_break_end[c] >= 0.0 && $realtime >= line_break_end[c]) begin
                line_break[c] = 1'b0;
                sink_break[c] = 1'b0;
                line_break_last[c] = $realtime;
            end
        end
    endfunction

    always begin
        #(1000.0);
        if (line_forwarding) line_forward();
    end

    // Expected outcome of hits [first, last), from the channel's record alone
    longint line_expect_crc;
    longint line_expect_failed;
    longint line_expect_bip[LANES];
    longint line_expect_header[LINKS];
    longint line_expect_slips[LINKS];
    longint line_expect_lost[LINKS];
    longint line_disagreements;

    function automatic void line_expect(int first, int last);
        bit       failed[int];
        bit       crc_bad[int];
        bit [7:0] parity[int];
        bit [7:0] bip_flips[int];
        bit       candidates[int];
        int       header_slot[int];
        int       lost_slot[int];
        bit       slip[int];
        int       fn;
        int       key;
        int       lane;
        int       payload_bit;
        int       field;
        bit [7:0] preceding;
        bit [7:0] carried;
        bit [15:0] record_fn;

        line_expect_crc = 0;
        line_expect_failed = 0;
        line_disagreements = 0;
        foreach (line_expect_bip[l]) line_expect_bip[l] = 0;
        for (int c = 0; c < LINKS; c++) begin
            line_expect_header[c] = 0;
            line_expect_slips[c] = 0;
            line_expect_lost[c] = 0;
        end

        // frames and BIP-8 flips
        for (int h = first; h < last; h++) begin
            if (ch.random_hit_state[h] != ch.RANDOM_RESOLVED) continue;
            fn = int'(ch.random_hit_fn[h]);
            lane = ch.random_hit_lane[h];
            field = ch.random_hit_field[h];
            payload_bit = 65 - ch.random_hit_bit[h];
            if (ch.overhead_field(field)) failed[fn] = 1'b1;
            if (field >= ch.FIELD_MARKER && field <= ch.FIELD_SHARED) crc_bad[fn] = 1'b1;
            if (field == ch.FIELD_BIP) begin
                key = fn * 8 + lane;
                if (!bip_flips.exists(key)) bip_flips[key] = 8'd0;
                bip_flips[key][payload_bit - 29] ^= 1'b1;
                candidates[key] = 1'b1;
            end
            if (payload_field(field)) begin
                key = fn * 8 + lane;
                if (!parity.exists(key)) parity[key] = 8'd0;
                parity[key][payload_bit % 8] ^= 1'b1;
                candidates[int'(16'(fn + 1)) * 8 + lane] = 1'b1;
            end
        end

        // the model's decoding must agree that these frames failed
        for (int h = first; h < last; h++)
            if (ch.random_hit_state[h] == ch.RANDOM_RESOLVED &&
                ch.random_hit_frame_good[h] == failed.exists(int'(ch.random_hit_fn[h])))
                line_disagreements++;

        // slots: header errors in good frames, lost data blocks
        for (int h = first; h < last; h++) begin
            if (ch.random_hit_state[h] != ch.RANDOM_RESOLVED || ch.random_hit_client[h] < 0) continue;
            field = ch.random_hit_field[h];
            if (field != ch.FIELD_DATA_HEADER && field != ch.FIELD_STUFF_HEADER) continue;
            fn = int'(ch.random_hit_fn[h]);
            key = fn * 128 + ch.random_hit_block[h];
            if (!failed.exists(fn)) header_slot[key] = ch.random_hit_client[h];
            if (field == ch.FIELD_DATA_HEADER && data_lost(h)) lost_slot[key] = ch.random_hit_client[h];
        end
        foreach (header_slot[k]) line_expect_header[header_slot[k]]++;
        foreach (lost_slot[k]) begin
            line_expect_lost[lost_slot[k]]++;
            // the next good frame whose record client is this link
            record_fn = 16'(k / 128);
            do record_fn++; while (record_fn[2:0] != 3'(lost_slot[k]) || failed.exists(int'(record_fn)));
            slip[lost_slot[k] * 65536 + int'(record_fn)] = 1'b1;
        end
        foreach (slip[k]) line_expect_slips[k / 65536]++;

        line_expect_crc = longint'(crc_bad.num());
        line_expect_failed = longint'(failed.num());
        foreach (candidates[k]) begin
            key = int'(16'(k / 8 - 1)) * 8 + k % 8;
            preceding = parity.exists(key) ? parity[key] : 8'd0;
            carried = bip_flips.exists(k) ? bip_flips[k] : 8'd0;
            if (preceding != carried) line_expect_bip[k % 8]++;
        end
    endfunction

    // Counts before and after, from the registers and the record of age 0
    logic [31:0] line_crc_register[2];
    logic [31:0] line_bip_register[2];
    logic [31:0] line_header_errors[2][LINKS];
    logic [31:0] line_seq_slips[2][LINKS];
    logic [31:0] line_underruns[2][LINKS];
    logic [31:0] line_words[2][PM_WORDS];
    longint      line_model_crc[2];
    longint      line_model_failed[2];
    longint      line_model_bip[2][LANES];
    longint      line_model_losses[2][LANES];
    longint      line_added[2][LINKS];
    longint      line_found[2][LINKS];
    int          line_words_read[$];
    int          line_link_words[$] = '{PM_UNDERRUNS, PM_SEQ_SLIPS, PM_HEADER_ERRORS};

    initial begin
        for (int l = 0; l < LANES; l++) begin
            line_words_read.push_back(PM_LANE_BIP + 4 * l);
            line_words_read.push_back(PM_LANE_LOCK_LOSSES + 4 * l);
        end
        line_words_read.push_back(PM_CRC);
        line_words_read.push_back(PM_FAILED);
        line_words_read.push_back(PM_AGG_LOSSES);
    end

    realtime     line_counts_time = -1.0e9;

    // The counts read after one line event serve as the counts before the
    // next when nothing else ran in between, to save some 40 register reads.
    task automatic line_counts(int index);
        if (index == 0 && $realtime - line_counts_time < 150000.0) begin
            line_crc_register[0] = line_crc_register[1];
            line_bip_register[0] = line_bip_register[1];
            line_header_errors[0] = line_header_errors[1];
            line_seq_slips[0] = line_seq_slips[1];
            line_underruns[0] = line_underruns[1];
            line_words[0] = line_words[1];
        end else begin
            line_read_registers(index);
        end
        line_counts_time = $realtime;
        line_model_crc[index] = ch.model_crc_frames;
        line_model_failed[index] = ch.model_failed_frames;
        for (int l = 0; l < LANES; l++) begin
            line_model_bip[index][l] = ch.model_bip[l];
            line_model_losses[index][l] = ch.model_lock_losses[l];
        end
        for (int i = 0; i < LINKS; i++) sink_expected(i, line_added[index][i], line_found[index][i]);
    endtask

    task automatic line_read_registers(int index);
        mon_read(REG_CRC_ERRORS, line_crc_register[index]);
        mon_read(REG_BIP_ERRORS, line_bip_register[index]);
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            mon_read(link_reg(i, LINK_HEADER_ERRORS), line_header_errors[index][i]);
            mon_read(link_reg(i, LINK_SEQ_SLIPS), line_seq_slips[index][i]);
            mon_read(link_reg(i, LINK_UNDERRUNS), line_underruns[index][i]);
            foreach (line_link_words[k])
                mon_read(REG_PM_RECORD + 16'(4 * (16 * i + line_link_words[k])),
                         line_words[index][16 * i + line_link_words[k]]);
        end
        foreach (line_words_read[k])
            mon_read(REG_PM_RECORD + 16'(4 * line_words_read[k]), line_words[index][line_words_read[k]]);
    endtask

    function automatic longint register_moved(logic [31:0] earlier, logic [31:0] later);
        return longint'(16'(later - earlier));
    endfunction

    function automatic longint word_moved(int word);
        return longint'(line_words[1][word]) - longint'(line_words[0][word]);
    endfunction

    // Random hits on the fields of +events=line_hits:<fields>@<rate> for
    // +line_us, then every count and every output bit
    int line_events = 0;

    task automatic line_hits_event(string argument);
        string   fields = argument;
        real     rate = 1.0e-3;
        realtime length = plus_real("line_us", 150.0) * 1000.0;
        realtime drain = plus_real("line_drain_us", 80.0) * 1000.0;
        realtime limit;
        string   label;
        int      first;
        int      last;
        int      field_before[$];
        int      field_count[$];
        longint  expected;
        longint  at_risk;
        longint  added;
        longint  found;
        longint  bip_total = 0;
        longint  hits = 0;
        string   summary = "";
        logic [31:0] value;

        for (int i = 0; i < argument.len(); i++)
            if (argument[i] == "@") begin
                fields = argument.substr(0, i - 1);
                rate = argument.substr(i + 1, argument.len() - 1).atoreal();
            end
        line_events++;
        label = $sformatf("line%0d", line_events);
        tb_note($sformatf("event: %s, random hits on %s at %.2e for %.0f us", label, fields, rate, length / 1000.0));

        for (int c = 0; c < LINKS; c++) begin
            line_break_first[c] = -1.0;
            line_break_last[c] = -1.0;
        end
        line_unmodelled = '0;
        line_forwarded_client.delete();
        line_forwarded_at.delete();
        line_counts(0);
        first = ch.random_hit_time.size();
        line_next_hit = first;
        foreach (ch.field_hits[f]) field_before.push_back(ch.field_hits[f]);

        line_forwarding = 1'b1;
        ch.set_random_errors(rate, fields);
        #(length);
        ch.set_random_errors(0.0, "");
        last = ch.random_hit_time.size();

        // the last frame's BIP-8 comes with the next one, the last hit word
        // plays after the setpoint, and a broken sink waits for its record
        #(drain);
        limit = $realtime + 500000.0;
        while (line_break != '0 && $realtime < limit) #(1000.0);
        line_forward();
        line_forwarding = 1'b0;
        line_counts(1);

        // hits
        foreach (field_before[f]) begin
            field_count.push_back(ch.field_hits[f] - field_before[f]);
            hits += longint'(field_count[f]);
            if (field_count[f] != 0) summary = {summary, $sformatf(" %s %0d", ch.field_name(f), field_count[f])};
        end
        tb_note($sformatf("%s: %0d hits:%s", label, hits, summary));
        begin
            int waiting = 0;
            int lost = 0;
            for (int h = first; h < last; h++) begin
                if (ch.random_hit_state[h] == ch.RANDOM_WAITING) waiting++;
                if (ch.random_hit_state[h] == ch.RANDOM_LOST) lost++;
            end
            tb_check(hits > 0 && field_count[ch.FIELD_UNFRAMED] == 0 && waiting == 0 && lost == 0,
                     {label, ".hits"}, $sformatf("%0d hits, %0d on a lane without frame lock, %0d waiting, %0d in frames never decoded",
                                                 hits, field_count[ch.FIELD_UNFRAMED], waiting, lost));
        end
        for (int i = 0; i + 19 <= fields.len(); i++)
            if (fields.substr(i, i + 18) == "data_header_spoiled") begin
                longint lost = 0;
                line_expect(first, last);
                foreach (line_expect_lost[c]) lost += line_expect_lost[c];
                tb_check(lost > 0, {label, ".hits.data_header_spoiled"}, $sformatf("%0d data blocks lost", lost));
            end
        if (fields == "all")
            foreach (field_count[f])
                if (f != ch.FIELD_UNFRAMED)
                    tb_check(field_count[f] > 0, {label, ".hits.", ch.field_name(f)}, $sformatf("%0d hits", field_count[f]));
        foreach (field_before[f]) begin
            string name = ch.field_name(f);
            for (int i = 0; i + name.len() <= fields.len(); i++)
                if (fields.substr(i, i + name.len() - 1) == name &&
                    (i + name.len() == fields.len() || fields[i + name.len()] == "/"))
                    tb_check(field_count[f] > 0, {label, ".hits.", name}, $sformatf("%0d hits", field_count[f]));
        end

        // the record, and the channel's model on the same bits
        line_expect(first, last);
        tb_check(line_disagreements == 0 &&
                 line_model_crc[1] - line_model_crc[0] == line_expect_crc &&
                 line_model_failed[1] - line_model_failed[0] == line_expect_failed,
                 {label, ".model_agrees"},
                 $sformatf("%0d hits where the model's frame outcome differs, model %0d CRC and %0d failed frames, record %0d and %0d",
                           line_disagreements, line_model_crc[1] - line_model_crc[0],
                           line_model_failed[1] - line_model_failed[0], line_expect_crc, line_expect_failed));
        for (int l = 0; l < LANES; l++)
            tb_check(line_model_bip[1][l] - line_model_bip[0][l] == line_expect_bip[l],
                     $sformatf("%s.lane%0d.model_bip", label, l),
                     $sformatf("model %0d BIP-8 mismatches, record %0d", line_model_bip[1][l] - line_model_bip[0][l],
                               line_expect_bip[l]));

        // frame counts
        expected = line_expect_crc + line_offset;
        tb_check(register_moved(line_crc_register[0], line_crc_register[1]) == longint'(16'(expected)) &&
                 line_crc_register[1] < 32'hFFFF, {label, ".crc_register"},
                 $sformatf("CRC_ERRORS %0d to %0d, %0d expected", line_crc_register[0], line_crc_register[1], expected));
        tb_check(word_moved(PM_CRC) == expected, {label, ".record.crc"},
                 $sformatf("record counted %0d, %0d expected", word_moved(PM_CRC), expected));
        expected = line_expect_failed + line_offset;
        tb_check(word_moved(PM_FAILED) == expected, {label, ".record.failed"},
                 $sformatf("record counted %0d, %0d expected", word_moved(PM_FAILED), expected));
        for (int l = 0; l < LANES; l++) begin
            expected = line_expect_bip[l] + line_offset;
            bip_total += line_expect_bip[l];
            tb_check(word_moved(PM_LANE_BIP + 4 * l) == expected, $sformatf("%s.lane%0d.bip", label, l),
                     $sformatf("record counted %0d, %0d expected", word_moved(PM_LANE_BIP + 4 * l), expected));
            expected = line_model_losses[1][l] - line_model_losses[0][l] + line_offset;
            tb_check(word_moved(PM_LANE_LOCK_LOSSES + 4 * l) == expected && expected == line_offset,
                     $sformatf("%s.lane%0d.lock_losses", label, l),
                     $sformatf("record counted %0d, model %0d", word_moved(PM_LANE_LOCK_LOSSES + 4 * l),
                               expected - line_offset));
        end
        expected = bip_total + line_offset;
        tb_check(register_moved(line_bip_register[0], line_bip_register[1]) == longint'(16'(expected)) &&
                 line_bip_register[1] < 32'hFFFF, {label, ".bip_register"},
                 $sformatf("BIP_ERRORS %0d to %0d, %0d expected", line_bip_register[0], line_bip_register[1], expected));
        tb_check(word_moved(PM_AGG_LOSSES) == line_offset, {label, ".aggregate_losses"},
                 $sformatf("record counted %0d", word_moved(PM_AGG_LOSSES)));
        mon_read(REG_STATUS, value);
        tb_check(value[3] == 1'b1, {label, ".aggregate_up"}, $sformatf("STATUS 0x%08h", value));
        tb_note($sformatf("%s: %0d CRC failures, %0d failed frames, %0d BIP-8 mismatches expected", label,
                          line_expect_crc, line_expect_failed, bip_total));

        // links
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            if (line_unmodelled[i]) begin
                tb_note($sformatf("%s: link %0d had a stuff header turned into 01, its slips, underruns and output are not compared",
                                  label, i));
                expected = line_expect_header[i] + line_offset;
                tb_check(register_moved(line_header_errors[0][i], line_header_errors[1][i]) == expected,
                         $sformatf("%s.link%0d.header_errors", label, i),
                         $sformatf("HEADER_ERRORS moved by %0d, %0d expected",
                                   register_moved(line_header_errors[0][i], line_header_errors[1][i]), expected));
                tb_check(word_moved(16 * i + PM_HEADER_ERRORS) == expected, $sformatf("%s.link%0d.record.header_errors", label, i),
                         $sformatf("record counted %0d, %0d expected", word_moved(16 * i + PM_HEADER_ERRORS), expected));
                continue;
            end
            expected = line_expect_header[i] + line_offset;
            tb_check(register_moved(line_header_errors[0][i], line_header_errors[1][i]) == expected,
                     $sformatf("%s.link%0d.header_errors", label, i),
                     $sformatf("HEADER_ERRORS moved by %0d, %0d expected",
                               register_moved(line_header_errors[0][i], line_header_errors[1][i]), expected));
            tb_check(word_moved(16 * i + PM_HEADER_ERRORS) == expected, $sformatf("%s.link%0d.record.header_errors", label, i),
                     $sformatf("record counted %0d, %0d expected", word_moved(16 * i + PM_HEADER_ERRORS), expected));
            expected = line_expect_slips[i] + line_offset;
            tb_check(word_moved(16 * i + PM_SEQ_SLIPS) == expected, $sformatf("%s.link%0d.record.seq_slips", label, i),
                     $sformatf("record counted %0d, %0d expected", word_moved(16 * i + PM_SEQ_SLIPS), expected));
            tb_check(register_moved(line_seq_slips[0][i], line_seq_slips[1][i]) == expected,
                     $sformatf("%s.link%0d.seq_slips", label, i),
                     $sformatf("SEQ_SLIPS moved by %0d, %0d expected",
                               register_moved(line_seq_slips[0][i], line_seq_slips[1][i]), expected));
            expected = line_expect_lost[i] + line_offset;
            tb_check(word_moved(16 * i + PM_UNDERRUNS) == expected, $sformatf("%s.link%0d.record.underruns", label, i),
                     $sformatf("record counted %0d, %0d words lost expected", word_moved(16 * i + PM_UNDERRUNS), expected));
            tb_check(register_moved(line_underruns[0][i], line_underruns[1][i]) == expected,
                     $sformatf("%s.link%0d.underruns", label, i),
                     $sformatf("UNDERRUNS moved by %0d, %0d words lost expected",
                               register_moved(line_underruns[0][i], line_underruns[1][i]), expected));

            // every expected wrong bit seen in place, except those played
            // while the sink was broken for a lost word
            added = line_added[1][i] - line_added[0][i];
            found = line_found[1][i] - line_found[0][i];
            at_risk = 0;
            if (line_break[i]) line_break_last[i] = $realtime;
            if (line_break_first[i] >= 0.0)
                foreach (line_forwarded_client[k])
                    if (line_forwarded_client[k] == i && line_forwarded_at[k] >= line_break_first[i] - 100000.0 &&
                        line_forwarded_at[k] <= line_break_last[i])
                        at_risk++;
            tb_check(found <= added && added - found <= at_risk,
                     $sformatf("%s.link%0d.output", label, i),
                     $sformatf("%0d payload hits on the link's data blocks, %0d seen as one wrong bit in place, %0d played while the sink was broken",
                               added, found, at_risk));
            if (line_expect_lost[i] != 0)
                tb_note($sformatf("%s: link %0d lost %0d words, %0d slips expected", label, i, line_expect_lost[i],
                                  line_expect_slips[i]));
        end
    endtask

    // Random hits everywhere at a rate that loses frame lock. Every output
    // must idle within 1 ms with the aggregate-lost alarm, and relock once
    // the hits stop. A watch on the deframer's events checks which frames
    // are counted around the loss.
    bit      line_watch = 1'b0;
    bit      line_frame_lock_fell = 1'b0;
    bit      line_aligned_fell = 1'b0;
    longint  line_counted_unaligned = 0;
    longint  line_first_frame_bip = 0;
    longint  line_header_errors_down = 0;
    longint  line_crc_pulses = 0;
    int      line_since_aligned = 100;
    int      line_since_up = 100;
    int      line_frames_since_align = 2;
    logic [LANES-1:0] line_frame_lock_last = '0;

    always @(posedge clk_core_in) if (line_watch && dut.rst_core_n === 1'b1) begin
        logic aligned_now;
        aligned_now = dut.deskew_aligned && !dut.phase_searching;

        if ((line_frame_lock_last & ~dut.lane_frame_lock) != '0) line_frame_lock_fell = 1'b1;
        line_frame_lock_last = dut.lane_frame_lock;
        if (!aligned_now && line_since_aligned == 0) line_aligned_fell = 1'b1;

        // a counted frame had its overhead in the deframer while aligned,
        // at most four cycles before its count
        if ((dut.crc_error || dut.bip_error != '0 || (dut.frame_valid && !dut.frame_ok)) && line_since_aligned > 4)
            line_counted_unaligned++;
        if (dut.crc_error) line_crc_pulses++;

        // no BIP-8 judged in the first frame after deskew aligns
        if (aligned_now && line_since_aligned > 0) line_frames_since_align = 0;
        if (dut.bip_error != '0 && line_frames_since_align == 0) line_first_frame_bip++;
        if (dut.frame_valid && line_frames_since_align < 2) line_frames_since_align++;

        for (int i = 0; i < LINKS; i++)
            if (dut.link_events[i].header_error && line_since_up > 4) line_header_errors_down++;

        line_since_aligned = aligned_now ? 0 : (line_since_aligned < 100 ? line_since_aligned + 1 : 100);
        line_since_up = dut.agg_up ? 0 : (line_since_up < 100 ? line_since_up + 1 : 100);
    end

    task automatic line_loss_event(string argument);
        real         rate = argument.len() > 0 ? argument.atoreal() : 2.0e-2;
        realtime     length = plus_real("line_loss_us", 200.0) * 1000.0;
        realtime     relock_limit = plus_real("relock_limit_us", 100000.0) * 1000.0;
        realtime     start;
        realtime     stopped;
        realtime     worst_idle = 0.0;
        realtime     worst_relock = 0.0;
        logic [31:0] value;
        logic [31:0] earlier;
        logic [31:0] later;

        tb_note($sformatf("event: random hits on every bit at %.2e for %.0f us", rate, length / 1000.0));
        sink_break = links;
        mon_read(REG_PM_RECORD + 16'(4 * PM_AGG_LOSSES), earlier);
        line_frame_lock_last = dut.lane_frame_lock;
        line_since_aligned = 0;
        line_since_up = 0;
        line_frames_since_align = 2;
        line_watch = 1'b1;
        ch.set_random_errors(rate, "all");
        start = $realtime;

        // every output idle within 1 ms, with the alarm
        while ($realtime < start + 1.0e6) begin
            bit all_idle = 1'b1;
            for (int i = 0; i < LINKS; i++) if (link_on(i) && sink_idle_since(i) <= start) all_idle = 1'b0;
            if (all_idle) break;
            #(1000.0);
        end
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            tb_check(sink_idle_since(i) > start && sink_idle_since(i) - start < 1.0e6,
                     $sformatf("line_loss.link%0d.idle", i),
                     $sformatf("idle %.1f us after the errors began", (sink_idle_since(i) - start) / 1000.0));
            if (sink_idle_since(i) - start > worst_idle) worst_idle = sink_idle_since(i) - start;
        end
        mon_read(REG_AGG_ALARMS, value);
        tb_check(value[0] == 1'b1, "line_loss.alarm", $sformatf("AGG_ALARMS 0x%08h", value));
        mon_write(REG_AGG_ALARMS, 32'h1);

        wait_until(start + length);
        ch.set_random_errors(0.0, "");
        stopped = $realtime;
        tb_check(line_frame_lock_fell, "line_loss.frame_lock_lost",
                 $sformatf("a lane lost frame lock: %0d, model frame lock losses on lanes 0 to 4: %0d %0d %0d %0d %0d",
                           line_frame_lock_fell, ch.model.frame_lock_losses[0], ch.model.frame_lock_losses[1],
                           ch.model.frame_lock_losses[2], ch.model.frame_lock_losses[3],
                           ch.model.frame_lock_losses[4]));

        // deskew and the aggregate again, then every link's output
        do begin
            mon_read(REG_STATUS, value);
        end while (value[13:3] != 11'h7FF && $realtime < stopped + relock_limit);
        tb_check(value[13:3] == 11'h7FF, "line_loss.up",
                 $sformatf("STATUS 0x%08h %.1f us after the errors stopped", value, ($realtime - stopped) / 1000.0));
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            while (!sink_d_valid(i) && $realtime < stopped + relock_limit) #(1000.0);
            tb_check(sink_d_valid(i), $sformatf("line_loss.link%0d.relock", i),
                     $sformatf("%.1f us after the errors stopped", ($realtime - stopped) / 1000.0));
            if ($realtime - stopped > worst_relock) worst_relock = $realtime - stopped;
        end
        tb_note($sformatf("line_loss: outputs idle within %.1f us, relocked within %.1f us of the last error",
                          worst_idle / 1000.0, worst_relock / 1000.0));

        // counts around the loss
        #(20000.0);
        line_watch = 1'b0;
        mon_read(REG_PM_RECORD + 16'(4 * PM_AGG_LOSSES), later);
        tb_check(later - earlier >= 32'd1 + 32'(line_offset), "line_loss.aggregate_losses",
                 $sformatf("%0d counted", later - earlier));
        tb_check(line_aligned_fell && line_crc_pulses > 0, "line_loss.counted",
                 $sformatf("deskew lost alignment: %0d, %0d CRC failures counted", line_aligned_fell, line_crc_pulses));
        tb_check(line_counted_unaligned == line_offset, "line_loss.counts_aligned",
                 $sformatf("%0d frame counts more than four cycles after deskew lost alignment", line_counted_unaligned));
        tb_check(line_first_frame_bip == line_offset, "line_loss.first_bip",
                 $sformatf("%0d BIP-8 mismatches judged in the first frame after deskew aligned", line_first_frame_bip));
        tb_check(line_header_errors_down == line_offset, "line_loss.header_errors_down",
                 $sformatf("%0d header errors counted with the aggregate down", line_header_errors_down));
    endtask

    task automatic outcomes_start();
    endtask

    task automatic outcomes_event(string name, string argument, inout bit handled);
        handled = 1'b1;
        case (name)
            "line_hits": line_hits_event(argument);
            "line_loss": line_loss_event(argument);
            default:     handled = 1'b0;
        endcase
    endtask

    task automatic outcomes_final();
    endtask

`else
    // The synthesized netlist keeps no internal names, and the line cases
    // read the monitor's record through the monitor's register process.
    task automatic outcomes_start();
    endtask

    task automatic outcomes_event(string name, string argument, inout bit handled);
    endtask

    task automatic outcomes_final();
    endtask
`endif
