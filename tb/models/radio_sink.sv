`timescale 1ns/1fs
// Radio unit receiver for one rebuilt stream. It decodes run lengths on the
// 480 MS/s grid, descrambles x^58 + x^39 + 1, aligns once to the source log
// and then checks every bit and its delay d = t_out - t_in against the
// source pin. Inside a measurement window, which the test sequence opens once
// the loops have settled, every bit's phase error e = d - reference is held
// to the specification's 2 UI, where the reference is the playout delay D
// plus the design's fixed offset, so a slow drift shows as well as jitter.
// While the card's pattern generator runs, the sink checks its sequence with
// a checker of its own and times each pattern bit as the client bit whose
// place it takes.
module radio_sink #(
    parameter int LINK = 0
) (
    input wire line_in
);
    import tb_pkg::*;

    localparam int MAX_RUN_SAMPLES = 58 * 3;
    localparam int SEARCH_EVERY = 8192;

    // run decoding
    realtime last_edge = 0.0;
    bit      have_edge = 1'b0;
    bit      long_run_flagged = 1'b0;
    logic    level = 1'b0;
    logic [57:0] line_history;
    int      history_count = 0;

    // alignment
    bit      aligned = 1'b0;
    longint  source_index = 0;
    logic [63:0] window = 64'd0;
    int      window_count = 0;
    int      since_search = SEARCH_EVERY;
    logic [63:0] recent_errors = 64'd0;

    // control from the test sequence
    bit      expect_break = 1'b0;
    bit      check_runs = 1'b0;
    bit      measuring = 1'b0;
    bit      was_aligned = 1'b0;
    bit      held_high_ones = 1'b0;

    // counts
    longint  bits_checked = 0;
    longint  bit_errors = 0;
    longint  break_errors = 0;
    longint  slips = 0;
    longint  code_violations = 0;
    longint  long_runs = 0;
    longint  alignments = 0;

    // Wrong bits that the test sequence expects, each a client word as sent
    // and the bit that was inverted on the aggregate. The list stays empty
    // in every case but data_errors, and then every wrong bit is an error.
    logic [63:0] expected_word[$];
    int      expected_bit[$];
    longint  expected_added = 0;
    longint  expected_found = 0;

    // start of the latest idle stretch (64 descrambled zeros)
    realtime idle_since = 0.0;

    // Every descrambled bit gets a line position. The client offset maps a
    // position to its source index, and it must not change across a pattern.
    localparam longint LINE_RING = 1024;
    longint  line_position = -1;
    bit      line_ring[LINE_RING];
    longint  client_offset = 0;
    bit      offset_known = 1'b0;

    // Test sequence checker, armed with the sequence the generator sends
    // (31 or 7, 0 when none). It hunts on the received bits, locks after 64
    // matches in a row and then runs on its own predictions, so that one
    // wrong bit is one error. 8 errors in 64 bits lose the lock.
    int          pattern_sequence = 0;
    bit          pattern_ending = 1'b0;
    bit          pattern_locked = 1'b0;
    logic [30:0] pattern_reference = '0;
    int          pattern_fill = 0;
    int          pattern_run = 0;
    logic [63:0] pattern_recent = '0;
    longint      pattern_locks = 0;
    longint      pattern_losses = 0;
    longint      pattern_bits = 0;
    longint      pattern_errors = 0;
    longint      pattern_lock_position = 0;
    realtime     pattern_lock_at = 0.0;
    realtime     pattern_last_at = 0.0;

    // Boundaries. At switch-on the sequence must start from its first bit
    // right after the last client (or idle) bit. At switch-off the client
    // must come back at the old offset right after the last pattern bit.
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
    longint      armed_position = 0;
    bit          armed_on_client = 1'b0;
    longint      before_first_miss = NEVER;
    longint      pattern_start = -1;
    int          pattern_start_candidates = 0;
    int          boundary_faults = 0;
    longint      ending_first_error = NEVER;
    int          shadow_run = 0;
    longint      client_returns = 0;

    // delay of the latest bit
    realtime last_d = 0.0;
    bit      last_d_valid = 1'b0;

    // output time of recent bits by source index, for the group comparison
    localparam int RING_BITS = 16384;
    longint  ring_index[RING_BITS];
    realtime ring_out[RING_BITS];
    longint  newest_index = -1;

    initial foreach (ring_index[i]) ring_index[i] = -1;

    function automatic int ring_slot(longint index);
        return int'(index % longint'(RING_BITS));
    endfunction

    // window statistics
    longint  window_bits = 0;
    real     window_sum = 0.0;
    realtime window_min = 0.0;
    realtime window_max = 0.0;
    int      windows_closed = 0;
    real     worst_deviation_ui = 0.0;
    real     mean_d_ns = 0.0;

    // Phase reference, set by the test sequence before each window: the
    // expected delay of a bit that arrived at time t is
    // reference_ns + reference_slope * (t - reference_at).
    bit      reference_known = 1'b0;
    real     reference_ns = 0.0;
    real     reference_slope = 0.0;
    realtime reference_at = 0.0;
    real     phase_limit_ui = 2.0;

    // phase error per window and over the run
    longint  phase_bits = 0;
    real     phase_sum = 0.0;
    real     phase_min = 0.0;
    real     phase_max = 0.0;
    longint  phase_outside = 0;
    longint  run_phase_bits = 0;
    real     run_phase_sum = 0.0;
    real     run_phase_worst_ui = 0.0;
    longint  run_phase_outside = 0;

    // settling: from settle_start on, the output time of the last bit
    // outside the phase limit
    bit      settle_tracking = 1'b0;
    longint  settle_bits = 0;
    realtime settle_last_outside = -1.0;
    real     settle_worst_ui = 0.0;

    // match the last 64 descrambled bits against the source log
    function automatic bit search();
        stream_log log = source_log[LINK];
        logic [63:0] candidate = 64'd0;
        longint first = log.first_index;
        longint last = log.size() - 1;
        if (last - first < 64) return 1'b0;
        for (longint i = first; i <= last; i++) begin
            candidate = {candidate[62:0], log.value(i)};
            if (i - first >= 63 && candidate == window) begin
                source_index = i;
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void lose_alignment(string why);
        aligned = 1'b0;
        last_d_valid = 1'b0;
        since_search = SEARCH_EVERY;
        if (expect_break || pattern_sequence != 0) return;
        slips++;
        tb_error($sformatf("sink %0d: alignment lost (%s)", LINK, why));
    endfunction

    function automatic void expect_error(logic [63:0] word, int bit_index);
        expected_word.push_back(word);
        expected_bit.push_back(bit_index);
        expected_added++;
    endfunction

    // The wrong bit at index is expected when the source log holds the
    // listed word with its listed bit at index. A 64-bit stretch of the
    // source's PRBS-31 occurs once, so this names one word and one bit.
    function automatic bit expected_error(longint index);
        stream_log log = source_log[LINK];
        longint first;
        bit     match;
        foreach (expected_word[e]) begin
            first = index - 63 + longint'(expected_bit[e]);
            if (!log.holds(first) || !log.holds(first + 63)) continue;
            match = 1'b1;
            for (int k = 0; k < 64 && match; k++)
                if (log.value(first + longint'(k)) != expected_word[e][63 - k]) match = 1'b0;
            if (match) begin
                expected_word.delete(e);
                expected_bit.delete(e);
                expected_found++;
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void check_bit(bit d, realtime t_out);
        stream_log log = source_log[LINK];

        if (window == 64'h8000_0000_0000_0000 && !d && window_count >= 64) idle_since = t_out;
        window = {window[62:0], d};
        if (window_count < 64) window_count++;

        line_position++;
        line_ring[int'(line_position % LINE_RING)] = d;
        if (pattern_sequence != 0) begin
            pattern_bit(d, t_out);
            if (!aligned) begin
                shadow_bit(d, t_out);
                return;
            end
        end

        if (!aligned) begin
            since_search++;
            if (window_count < 64 || window == 64'd0 || since_search < SEARCH_EVERY) return;
            since_search = 0;
            if (!search()) return;
            aligned = 1'b1;
            was_aligned = 1'b1;
            alignments++;
            recent_errors = 64'd0;
            client_offset = source_index - line_position;
            offset_known = 1'b1;
            tb_note($sformatf("sink %0d aligned to source bit %0d, d = %.3f ns",
                              LINK, source_index, t_out - log.time_of(source_index)));
            return;
        end

        source_index++;
        if (!log.holds(source_index)) begin
            lose_alignment("source bit not in the log");
            return;
        end

        bits_checked++;
        recent_errors = {recent_errors[62:0], 1'b0};
        if (log.value(source_index) != d) begin
            recent_errors[0] = 1'b1;
            if (pattern_sequence != 0) begin
                if (before_first_miss == NEVER) before_first_miss = line_position;
            end else if (expect_break) break_errors++;
            else if (!expected_error(source_index)) begin
                bit_errors++;
                if (bit_errors <= 10)
                    tb_error($sformatf("sink %0d: bit %0d differs from its source", LINK, source_index));
            end
            if ($countones(recent_errors) >= 8) begin
                lose_alignment("8 errors in 64 bits");
                return;
            end
        end

        timed_bit(source_index, t_out);
    endfunction

    // delay, phase and window figures of the bit that takes source bit
    // index's place on the line
    function automatic void timed_bit(longint index, realtime t_out);
        realtime delay;
        stream_log log = source_log[LINK];
        delay = t_out - log.time_of(index);
        last_d = delay;
        last_d_valid = 1'b1;
        ring_index[ring_slot(index)] = index;
        ring_out[ring_slot(index)] = t_out;
        newest_index = index;
        if (measuring && reference_known) phase_bit(delay, log.time_of(index));
        if (settle_tracking && reference_known) settle_bit(delay, log.time_of(index), t_out);
        if (measuring) begin
            if (window_bits == 0) begin
                window_min = delay;
                window_max = delay;
            end
            if (delay < window_min) window_min = delay;
            if (delay > window_max) window_max = delay;
            window_sum += delay;
            window_bits++;
        end
    endfunction

    // The generator's first bits: the register starts as 30 zeros and a
    // one, sent inverted for PRBS-31
    bit start31[LINE_RING];
    bit start7[LINE_RING];

    initial begin
        logic [30:0] state31;
        logic [30:0] state7;
        state31 = 31'd1;
        state7 = 31'd1;
        for (int k = 0; k < int'(LINE_RING); k++) begin
            if (k < 31) begin
                start31[k] = k != 30;
                start7[k] = k == 30;
            end else begin
                start31[k] = ~(state31[30] ^ state31[27]);
                start7[k] = state7[6] ^ state7[5];
                state31 = {state31[29:0], ~start31[k]};
                state7 = {state7[29:0], start7[k]};
            end
        end
    end

    function automatic bit start_bit(longint k);
        return pattern_sequence == 31 ? start31[int'(k)] : start7[int'(k)];
    endfunction

    // The sequence must start from its first bit at exactly one position
    // of the ring, and every bit before it must still be client or idle
    function automatic void find_start();
        longint first = line_position - LINE_RING + 1;
        bit     match;
        if (first < armed_position) first = armed_position;
        pattern_start = -1;
        pattern_start_candidates = 0;
        for (longint p = line_position - 31; p >= first; p--) begin
            match = 1'b1;
            for (longint k = p; k <= line_position && match; k++)
                if (line_ring[int'(k % LINE_RING)] != start_bit(k - p)) match = 1'b0;
            if (match) begin
                pattern_start_candidates++;
                if (pattern_start < 0) pattern_start = p;
            end
        end
        if (pattern_start_candidates == 1 && before_first_miss >= pattern_start) begin
            tb_note($sformatf("sink %0d: PRBS-%0d starts %0d bits after the arming, %s bits before it",
                              LINK, pattern_sequence, pattern_start - armed_position,
                              armed_on_client ? "client" : "idle"));
            return;
        end
        boundary_faults++;
        tb_error($sformatf("sink %0d: PRBS-%0d start found at %0d places, first %s bit at %0d, start at %0d",
                           LINK, pattern_sequence, pattern_start_candidates, armed_on_client ? "wrong client" : "non-idle",
                           before_first_miss - armed_position, pattern_start - armed_position));
    endfunction

    function automatic void pattern_bit(bit d, realtime t_out);
        bit raw = pattern_sequence == 31 ? ~d : d;
        bit predicted = pattern_sequence == 31 ? pattern_reference[30] ^ pattern_reference[27]
                                               : pattern_reference[6] ^ pattern_reference[5];
        bit miss;
        bit stuck;

        if (!armed_on_client && d && before_first_miss == NEVER) before_first_miss = line_position;

        // Hunt. Zeros in every tap are a fixed point of the recurrence, so
        // a match from that state does not count, or idle zeros would lock
        // PRBS-7 and a line stuck at one PRBS-31.
        if (!pattern_locked) begin
            stuck = pattern_sequence == 31 ? pattern_reference == '0 : pattern_reference[6:0] == '0;
            pattern_reference = {pattern_reference[29:0], raw};
            if (pattern_fill < 31) begin
                pattern_fill++;
                return;
            end
            pattern_run = raw == predicted && !stuck ? pattern_run + 1 : 0;
            if (pattern_run < 64 || pattern_ending) return;
            pattern_locked = 1'b1;
            pattern_locks++;
            pattern_recent = '0;
            pattern_lock_position = line_position;
            pattern_lock_at = t_out;
            if (pattern_locks == 1) find_start();
            else tb_note($sformatf("sink %0d: PRBS-%0d locked again", LINK, pattern_sequence));
            return;
        end

        // lock
        pattern_reference = {pattern_reference[29:0], predicted};
        miss = raw != predicted;
        pattern_recent = {pattern_recent[62:0], miss};
        if (pattern_ending) begin
            if (miss && ending_first_error == NEVER) ending_first_error = line_position;
        end else begin
            pattern_bits++;
            pattern_last_at = t_out;
            if (miss) begin
                pattern_errors++;
                if (pattern_errors <= 10)
                    tb_note($sformatf("sink %0d: PRBS-%0d bit error %0d bits after lock",
                                      LINK, pattern_sequence, line_position - pattern_lock_position));
            end
        end
        if ($countones(pattern_recent) >= 8) begin
            pattern_locked = 1'b0;
            pattern_run = 0;
            if (!pattern_ending) begin
                pattern_losses++;
                tb_error($sformatf("sink %0d: PRBS-%0d lock lost", LINK, pattern_sequence));
            end
        end
    endfunction

    // While the client is not aligned, each bit is timed as the client bit
    // whose place it takes. Once the generator is off, the client must come
    // back at the old offset, and the first of its 64 matching bits must
    // follow the last pattern bit.
    function automatic void shadow_bit(bit d, realtime t_out);
        stream_log log = source_log[LINK];
        longint    index = line_position + client_offset;
        longint    run_start;
        if (!offset_known || !log.holds(index)) return;
        timed_bit(index, t_out);
        if (!pattern_ending) return;
        shadow_run = log.value(index) == d ? shadow_run + 1 : 0;
        if (shadow_run < 64) return;
        run_start = line_position - 63;
        if (ending_first_error < run_start) begin
            boundary_faults++;
            tb_error($sformatf("sink %0d: pattern error %0d bits before the client came back",
                               LINK, run_start - ending_first_error));
        end
        tb_note($sformatf("sink %0d: client back at source bit %0d, offset kept", LINK, index - 63));
        aligned = 1'b1;
        source_index = index;
        recent_errors = '0;
        pattern_sequence = 0;
        pattern_ending = 1'b0;
        pattern_locked = 1'b0;
        client_returns++;
    endfunction

    function automatic void pattern_arm(int kind);
        pattern_sequence = kind;
        pattern_ending = 1'b0;
        pattern_locked = 1'b0;
        pattern_reference = '0;
        pattern_fill = 0;
        pattern_run = 0;
        pattern_locks = 0;
        pattern_losses = 0;
        pattern_bits = 0;
        pattern_errors = 0;
        armed_position = line_position + 1;
        armed_on_client = aligned;
        before_first_miss = NEVER;
        pattern_start = -1;
        pattern_start_candidates = 0;
    endfunction

    // With the offset lost, as after an aggregate cut, the client is found
    // again by the search
    function automatic void pattern_end();
        if (!offset_known) begin
            pattern_sequence = 0;
            pattern_locked = 1'b0;
            return;
        end
        pattern_ending = 1'b1;
        ending_first_error = NEVER;
        shadow_run = 0;
    endfunction

    function automatic void forget_offset();
        offset_known = 1'b0;
    endfunction

    function automatic pattern_figures_t pattern_figures();
        pattern_figures_t figures;
        figures.locks = pattern_locks;
        figures.losses = pattern_losses;
        figures.bits = pattern_bits;
        figures.errors = pattern_errors;
        figures.locked = pattern_locked;
        figures.boundary_faults = boundary_faults;
        figures.client_returns = client_returns;
        figures.lock_at = pattern_lock_at;
        figures.last_at = pattern_last_at;
        return figures;
    endfunction

    function automatic void phase_bit(realtime delay, realtime t_in);
        real error;
        error = delay - reference_ns - reference_slope * (t_in - reference_at);
        if (phase_bits == 0) begin
            phase_min = error;
            phase_max = error;
        end
        if (error < phase_min) phase_min = error;
        if (error > phase_max) phase_max = error;
        phase_sum += error;
        phase_bits++;
        if (error > phase_limit_ui * BIT_NS || error < -phase_limit_ui * BIT_NS) begin
            phase_outside++;
            run_phase_outside++;
            if (run_phase_outside <= 5)
                tb_note($sformatf("sink %0d: bit at %.3f us left %.3f UI off its reference (d %.3f ns)",
                                  LINK, $realtime / 1000.0, error / BIT_NS, delay));
        end
    endfunction

    function automatic void settle_bit(realtime delay, realtime t_in, realtime t_out);
        real error;
        error = delay - reference_ns - reference_slope * (t_in - reference_at);
        if (error < 0.0) error = -error;
        settle_bits++;
        if (error / BIT_NS > settle_worst_ui) settle_worst_ui = error / BIT_NS;
        if (error > phase_limit_ui * BIT_NS) settle_last_outside = t_out;
    endfunction

    function automatic void settle_start();
        settle_tracking = 1'b1;
        settle_bits = 0;
        settle_last_outside = -1.0;
        settle_worst_ui = 0.0;
    endfunction

    function automatic void settle_report(realtime step_at, realtime window_at);
        real settle_us;
        settle_tracking = 1'b0;
        settle_us = settle_last_outside > step_at ? (settle_last_outside - step_at) / 1000.0 : 0.0;
        tb_note($sformatf("link %0d: %0d bits tracked from the step, worst |e| %.3f UI, last bit outside %.1f UI at %.1f us, settle time %.1f us",
                          LINK, settle_bits, settle_worst_ui, phase_limit_ui, settle_last_outside / 1000.0, settle_us));
        tb_check(settle_bits > 0 && settle_last_outside < window_at, $sformatf("link%0d.settle", LINK),
                 $sformatf("settled %.1f us after the step, window at %.1f us", settle_us, (window_at - step_at) / 1000.0));
    endfunction

    // output time of source bit index, if it is still in the ring
    function automatic bit output_time(longint index, output realtime t_out);
        t_out = 0.0;
        if (index < 0 || ring_index[ring_slot(index)] != index) return 1'b0;
        t_out = ring_out[ring_slot(index)];
        return 1'b1;
    endfunction

    function automatic void line_bit(logic y, realtime t_out);
        logic d;
        d = y ^ line_history[38] ^ line_history[57];
        line_history = {line_history[56:0], y};
        if (history_count < 58) begin
            history_count++;
            return;
        end
        check_bit(d, t_out);
    endfunction

    function automatic void restart_decoder();
        history_count = 0;
        window_count = 0;
        if (aligned) lose_alignment("line code broken");
    endfunction

    // a run of 1 to 3 samples is one bit and a run of 2m samples is m bits
    function automatic void run(logic value, int samples, realtime start);
        if (samples >= 1 && samples <= 3)
            line_bit(value, start);
        else if (samples % 2 == 0 && samples <= 2 * 64)
            for (int k = 0; k < samples / 2; k++)
                line_bit(value, start + 2.0 * k * SAMPLE_NS);
        else begin
            if (!expect_break && check_runs) begin
                code_violations++;
                if (code_violations <= 10)
                    tb_error($sformatf("sink %0d: run of %0d samples", LINK, samples));
            end
            restart_decoder();

            // A line held high through a transmit reset leaves ones in the
            // descrambler, which is also the scrambler's state after the
            // reset, so the bits that follow are decoded from the first.
            if (value && held_high_ones) begin
                line_history = '1;
                history_count = 58;
            end
        end
    endfunction

    always @(line_in) begin
        if (line_in === 1'b0 || line_in === 1'b1) begin
            if (have_edge)
                run(level, int'(($realtime - last_edge) / SAMPLE_NS), last_edge);
            have_edge = 1'b1;
            last_edge = $realtime;
            long_run_flagged = 1'b0;
            level = line_in;
        end
    end

    // idle must have transitions
    always begin
        #(100.0);
        if (check_runs && have_edge && !long_run_flagged &&
            $realtime - last_edge > MAX_RUN_SAMPLES * SAMPLE_NS) begin
            long_run_flagged = 1'b1;
            long_runs++;
            tb_error($sformatf("sink %0d: no transition for %0d samples", LINK, MAX_RUN_SAMPLES));
        end
    end

    // test sequence hooks
    function automatic void set_reference(real offset_ns, real slope, realtime at);
        reference_known = 1'b1;
        reference_ns = offset_ns;
        reference_slope = slope;
        reference_at = at;
    endfunction

    function automatic void window_open();
        measuring = 1'b1;
        window_bits = 0;
        window_sum = 0.0;
        phase_bits = 0;
        phase_sum = 0.0;
        phase_outside = 0;
    endfunction

    function automatic void window_close(string label, real setpoint_delay_ns, bit check_latency);
        real mean;
        real deviation;
        real latency;
        measuring = 1'b0;
        if (window_bits == 0) begin
            tb_check(1'b0, $sformatf("link%0d.%s.bits", LINK, label), "no bits checked");
            return;
        end
        mean = window_sum / real'(window_bits);
        deviation = (window_max - mean > mean - window_min) ? window_max - mean : mean - window_min;
        deviation = deviation / BIT_NS;
        latency = mean - setpoint_delay_ns;
        windows_closed++;
        mean_d_ns = mean;
        if (deviation > worst_deviation_ui) worst_deviation_ui = deviation;
        tb_note($sformatf("link %0d %s: %0d bits, mean d %.3f ns, max |d - mean| %.3f UI, latency %.3f us",
                          LINK, label, window_bits, mean, deviation, latency / 1000.0));
        tb_check(deviation <= 2.0, $sformatf("link%0d.%s.jitter", LINK, label),
                 $sformatf("max |d - mean| %.3f UI, limit 2 UI", deviation));
        close_phase(label);
        if (check_latency)
            tb_check(latency < 10000.0, $sformatf("link%0d.%s.latency", LINK, label),
                     $sformatf("%.3f us, limit 10 us", latency / 1000.0));
    endfunction

    function automatic void close_phase(string label);
        real mean;
        real worst;
        if (!reference_known || phase_bits == 0) begin
            tb_check(1'b0, $sformatf("link%0d.%s.phase", LINK, label), "no phase reference or no bits");
            return;
        end
        mean = phase_sum / real'(phase_bits);
        worst = (phase_max > -phase_min ? phase_max : -phase_min) / BIT_NS;
        run_phase_bits += phase_bits;
        run_phase_sum += phase_sum;
        if (worst > run_phase_worst_ui) run_phase_worst_ui = worst;
        tb_note($sformatf("link %0d %s: phase error mean %.3f UI, min %.3f UI, max %.3f UI, %0d of %0d bits outside",
                          LINK, label, mean / BIT_NS, phase_min / BIT_NS, phase_max / BIT_NS,
                          phase_outside, phase_bits));
        tb_check(phase_outside == 0, $sformatf("link%0d.%s.phase", LINK, label),
                 $sformatf("max |e| %.3f UI, limit %.1f UI", worst, phase_limit_ui));
    endfunction

    function automatic void final_checks(bit expect_traffic);
        if (run_phase_bits > 0)
            tb_note($sformatf("link %0d: phase error over all windows mean %.3f UI, max |e| %.3f UI, %0d of %0d bits outside",
                              LINK, run_phase_sum / real'(run_phase_bits) / BIT_NS, run_phase_worst_ui,
                              run_phase_outside, run_phase_bits));
        tb_note($sformatf("link %0d: %0d bits checked, %0d bit errors, %0d slips, %0d code violations, %0d long runs, %0d errors during events",
                          LINK, bits_checked, bit_errors, slips, code_violations, long_runs, break_errors));
        if (expect_traffic)
            tb_check(bits_checked > 0, $sformatf("link%0d.traffic", LINK),
                     $sformatf("%0d bits", bits_checked));
        tb_check(bit_errors == 0 && slips == 0, $sformatf("link%0d.bits", LINK),
                 $sformatf("%0d errors, %0d slips", bit_errors, slips));
        tb_check(code_violations == 0 && long_runs == 0, $sformatf("link%0d.line_code", LINK),
                 $sformatf("%0d violations, %0d long runs", code_violations, long_runs));
    endfunction

endmodule
