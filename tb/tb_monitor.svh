// Performance monitor, error and host port cases, included in tb_top

    // Registers
    localparam logic [15:0] REG_ALARM_SUMMARY    = 16'h0020;
    localparam logic [15:0] REG_AGG_ALARM_MASK   = 16'h002C;
    localparam logic [15:0] REG_PM_TICK          = 16'h0040;
    localparam logic [15:0] REG_PM_INTERVAL      = 16'h0044;
    localparam logic [15:0] REG_PM_SES_THRESHOLD = 16'h0048;
    localparam logic [15:0] REG_PM_READ_AGE      = 16'h004C;
    localparam logic [15:0] REG_PM_STATUS        = 16'h0050;
    localparam logic [15:0] REG_PM_SLOPE         = 16'h0054;
    localparam logic [15:0] REG_PM_RECORD        = 16'h1000;
    localparam logic [15:0] LINK_HEADER_ERRORS   = 16'h28;
    localparam logic [15:0] LINK_SEQ_SLIPS       = 16'h24;
    localparam logic [15:0] LINK_ALARM_MASK      = 16'h30;

    // Record words, link i at 16i, lane l at 128 + 4l
    localparam int PM_UNDERRUNS        = 0;
    localparam int PM_OVERFLOWS        = 1;
    localparam int PM_SEQ_SLIPS        = 2;
    localparam int PM_HEADER_ERRORS    = 3;
    localparam int PM_RECENTERS        = 4;
    localparam int PM_HOLDOVER_SECONDS = 5;
    localparam int PM_LOS_SECONDS      = 6;
    localparam int PM_CN10             = 7;
    localparam int PM_CN11             = 8;
    localparam int PM_FILL_MIN         = 9;
    localparam int PM_FILL_MAX         = 10;
    localparam int PM_ERROR_MIN        = 11;
    localparam int PM_ERROR_MAX        = 12;
    localparam int PM_LANE_BIP         = 128;
    localparam int PM_LANE_LOCK_LOSSES = 129;
    localparam int PM_CRC              = 160;
    localparam int PM_FAILED           = 161;
    localparam int PM_AGG_LOSSES       = 162;
    localparam int PM_ES               = 163;
    localparam int PM_SES              = 164;
    localparam int PM_SECONDS          = 165;
    localparam int PM_WORDS            = 166;

    // The specification leaves open in which interval an event within a few
    // cycles of a roll-over counts (its registering, and which edge ends the
    // board reset). Design events are therefore matched against every
    // boundary shift of up to PM_SLACK cycles, and injected events are kept
    // well away from the boundaries.
    localparam int PM_SLACK = 4;

    // Injected events are known by their time at the channel input. The
    // deframer sees an overhead error up to a frame before the channel's
    // model has the whole frame, and a lane's bits reach it within a few
    // microseconds after.
    localparam realtime PM_EARLY_NS = 4000.0;
    localparam realtime PM_LATE_NS  = 10000.0;

    // one sweep of the monitor's counters into the record
    localparam int PM_SWEEP_CYCLES = 512;

    // Register access for this file goes through one process. Every caller
    // of the host model gets its own copy of a whole QSPI transaction in the
    // compiled testbench, so the callers here only pass a request.
    localparam int ACCESS_READ       = 0;
    localparam int ACCESS_WRITE      = 1;
    localparam int ACCESS_HOST_READ  = 2;
    localparam int ACCESS_HOST_WRITE = 3;
    localparam int ACCESS_RAW        = 4;

    bit          access_go = 1'b0;
    int          access_kind;
    logic [15:0] access_address;
    logic [31:0] access_data;
    int          access_status;
    logic [3:0]  access_nibbles[$];
    int          access_cycles;
    logic [3:0]  access_seen[$];

    always begin
        wait (access_go);
        case (access_kind)
            ACCESS_READ:       read_reg(access_address, access_data);
            ACCESS_WRITE:      write_reg(access_address, access_data);
            ACCESS_HOST_READ:  host.reg_read(access_address, access_data, access_status);
            ACCESS_HOST_WRITE: host.reg_write(access_address, access_data, access_status);
            default:           host.raw_transaction(access_nibbles, access_cycles, access_seen);
        endcase
        access_go = 1'b0;
    end

    task automatic access(int kind, logic [15:0] address, logic [31:0] data);
        access_kind = kind;
        access_address = address;
        access_data = data;
        access_go = 1'b1;
        wait (!access_go);
    endtask

    task automatic mon_read(input logic [15:0] address, output logic [31:0] data);
        access(ACCESS_READ, address, 32'd0);
        data = access_data;
    endtask

    task automatic mon_write(input logic [15:0] address, input logic [31:0] data);
        access(ACCESS_WRITE, address, data);
    endtask

    task automatic host_read(input logic [15:0] address, output logic [31:0] data, output int status);
        access(ACCESS_HOST_READ, address, 32'd0);
        data = access_data;
        status = access_status;
    endtask

    task automatic host_write(input logic [15:0] address, input logic [31:0] data, output int status);
        access(ACCESS_HOST_WRITE, address, data);
        status = access_status;
    endtask

    // Switches that spoil a case on purpose, to see its checks fail:
    // +monitor_skip=<steps> leaves out stimulus steps (hits, garble, slip,
    // radio, restart, cut, pll, ramp, interval, tick, reset_write) while the checks
    // still expect their effect, +monitor_expect_offset=<n> adds n to every
    // expected count and turns every yes-or-no expectation round, and
    // +pm_tick_low, +pm_tick_high and +domain_reset_zero change the values
    // that pm_config_change and domain_reset_read write.
    function automatic bit skip_step(string step);
        string steps = plus_string("monitor_skip", "");
        for (int i = 0; i + step.len() <= steps.len(); i++)
            if (steps.substr(i, i + step.len() - 1) == step) return 1'b1;
        return 1'b0;
    endfunction

    longint expect_offset;
    bit     flip_expect;

    initial begin
        expect_offset = plus_int("monitor_expect_offset", 0);
        flip_expect = expect_offset != 0;
    end

    // Reference of the monitor. Every clk_core cycle since the end of the
    // board reset is kept per link (loop mode, loss of signal, fill and time
    // error) together with the aggregate's state, and every event with the
    // cycles in which the card can count it. It is a class so that its
    // loops are compiled once instead of into every caller.
    localparam int FLAG_HOLDOVER = 0;
    localparam int FLAG_LOS      = 1;
    localparam int FLAG_ACTIVE   = 2;

    class pm_trace;
        byte unsigned     flags[$];
        shortint unsigned fill[$];
        int               error[$];
    endclass

    class pm_model;
        longint  tick;
        longint  seconds;
        longint  ses_threshold;
        longint  cycles = 0;
        pm_trace traces[LINKS];
        bit      not_up[$];
        int      event_word[$];
        longint  event_first[$];
        longint  event_last[$];
        bit      event_open[$];

        function new(longint tick_cycles, longint interval_seconds, longint threshold);
            tick = tick_cycles;
            seconds = interval_seconds;
            ses_threshold = threshold;
            foreach (traces[i]) traces[i] = new();
        endfunction

        function void add_event(int word, longint first, longint last, bit open);
            event_word.push_back(word);
            event_first.push_back(first);
            event_last.push_back(last);
            event_open.push_back(open);
        endfunction

        function void add_cycle(byte unsigned flags[LINKS], shortint unsigned fill[LINKS], int error[LINKS],
                                bit aggregate_not_up);
            pm_trace trace;
            foreach (traces[i]) begin
                trace = traces[i];
                trace.flags.push_back(flags[i]);
                trace.fill.push_back(fill[i]);
                trace.error.push_back(error[i]);
            end
            not_up.push_back(aggregate_not_up);
            cycles++;
        endfunction

        // Expected record over the cycles first to last, whose seconds start
        // at first and last second_cycles each (tick when 0). The inner count
        // takes only whole seconds and events whose every possible cycle lies
        // in the range. The outer count takes a second in progress once its
        // condition has occurred, and any event that may lie in the range,
        // open ones too.
        function void expect_record(longint first, longint last, bit outer, output longint value[PM_WORDS],
                                    input longint second_cycles = 0);
            pm_trace trace;
            longint  second_first;
            longint  second_last;
            longint  fails;
            bit      whole;
            bit      down;
            bit      hit[LINKS][2];
            bit      counted;
            longint  length = second_cycles > 0 ? second_cycles : tick;

            if (first < 1) first = 1;
            if (last > cycles) last = cycles;
            foreach (value[w]) value[w] = 0;
            for (int i = 0; i < LINKS; i++) begin
                value[16 * i + PM_FILL_MIN] = 64'h0000_FFFF;
                value[16 * i + PM_FILL_MAX] = 0;
                value[16 * i + PM_ERROR_MIN] = 32767;
                value[16 * i + PM_ERROR_MAX] = -32768;
            end

            // events
            foreach (event_word[e]) begin
                if (outer) counted = event_last[e] >= first && event_first[e] <= last;
                else counted = !event_open[e] && event_first[e] >= first && event_last[e] <= last;
                if (counted) value[event_word[e]]++;
            end

            // extremes over the cycles in acquisition or tracking
            for (int i = 0; i < LINKS; i++) begin
                trace = traces[i];
                for (longint c = first; c <= last; c++) begin
                    if (!trace.flags[c - 1][FLAG_ACTIVE]) continue;
                    if (longint'(trace.fill[c - 1]) < value[16 * i + PM_FILL_MIN])
                        value[16 * i + PM_FILL_MIN] = longint'(trace.fill[c - 1]);
                    if (longint'(trace.fill[c - 1]) > value[16 * i + PM_FILL_MAX])
                        value[16 * i + PM_FILL_MAX] = longint'(trace.fill[c - 1]);
                    if (longint'(trace.error[c - 1]) < value[16 * i + PM_ERROR_MIN])
                        value[16 * i + PM_ERROR_MIN] = longint'(trace.error[c - 1]);
                    if (longint'(trace.error[c - 1]) > value[16 * i + PM_ERROR_MAX])
                        value[16 * i + PM_ERROR_MAX] = longint'(trace.error[c - 1]);
                end
            end

            // seconds
            for (longint s = 0; first + s * length <= last; s++) begin
                second_first = first + s * length;
                second_last = second_first + length - 1;
                whole = second_last <= last;
                if (!whole && !outer) break;
                if (whole) value[PM_SECONDS]++;
                if (!whole) second_last = last;

                down = 1'b0;
                foreach (hit[i, k]) hit[i][k] = 1'b0;
                for (longint c = second_first; c <= second_last; c++) begin
                    if (not_up[c - 1]) down = 1'b1;
                    for (int i = 0; i < LINKS; i++) begin
                        trace = traces[i];
                        if (trace.flags[c - 1][FLAG_HOLDOVER]) hit[i][0] = 1'b1;
                        if (trace.flags[c - 1][FLAG_LOS]) hit[i][1] = 1'b1;
                    end
                end
                for (int i = 0; i < LINKS; i++) begin
                    if (hit[i][0]) value[16 * i + PM_HOLDOVER_SECONDS]++;
                    if (hit[i][1]) value[16 * i + PM_LOS_SECONDS]++;
                end

                fails = 0;
                foreach (event_word[e]) begin
                    if (event_word[e] != PM_FAILED || event_open[e]) continue;
                    if (outer ? event_last[e] >= second_first && event_first[e] <= second_last
                              : event_first[e] >= second_first && event_last[e] <= second_last)
                        fails++;
                end
                if (down || fails >= 1) value[PM_ES]++;
                if (down || fails >= ses_threshold) value[PM_SES]++;
            end
        endfunction

        // Expected record of consecutive seconds that end at the given
        // cycles, the first starting at first. No boundary moves, and an
        // event counts only where every cycle it may have lies inside.
        function void expect_seconds(longint first, longint ends[$], output longint value[PM_WORDS]);
            longint second[PM_WORDS];
            longint second_first = first;
            longint last = ends[ends.size() - 1];

            expect_record(first, last, 1'b0, value, last - first + 1);
            value[PM_SECONDS] = 0;
            value[PM_ES] = 0;
            value[PM_SES] = 0;
            for (int i = 0; i < LINKS; i++) begin
                value[16 * i + PM_HOLDOVER_SECONDS] = 0;
                value[16 * i + PM_LOS_SECONDS] = 0;
            end
            foreach (ends[k]) begin
                expect_record(second_first, ends[k], 1'b0, second, ends[k] - second_first + 1);
                value[PM_SECONDS] += second[PM_SECONDS];
                value[PM_ES] += second[PM_ES];
                value[PM_SES] += second[PM_SES];
                for (int i = 0; i < LINKS; i++) begin
                    value[16 * i + PM_HOLDOVER_SECONDS] += second[16 * i + PM_HOLDOVER_SECONDS];
                    value[16 * i + PM_LOS_SECONDS] += second[16 * i + PM_LOS_SECONDS];
                end
                second_first = ends[k] + 1;
            end
        endfunction

        // An injected event must not straddle a second, or its count is the
        // schedule's fault rather than the card's.
        function void check_margins(longint first, longint last);
            foreach (event_word[e]) begin
                if (event_first[e] == event_last[e] || event_open[e]) continue;
                if (event_last[e] < first || event_first[e] > last) continue;
                if ((event_first[e] - first) / tick != (event_last[e] - first) / tick ||
                    event_first[e] < first || event_last[e] > last)
                    tb_error($sformatf("pm: injected event for word %0d at cycles %0d to %0d straddles a second",
                                       event_word[e], event_first[e], event_last[e]));
            end
        endfunction

        function string pm_word_name(int word);
            string names[13] = '{"underruns", "overflows", "sequence slips", "header errors", "re-centerings",
                                 "holdover seconds", "loss of signal seconds", "Cn 10 frames", "Cn 11 frames",
                                 "fill minimum", "fill maximum", "time error minimum", "time error maximum"};
            if (word < 128 && word % 16 < 13) return $sformatf("link %0d %s", word / 16, names[word % 16]);
            if (word >= 128 && word < 148 && word % 4 == 0) return $sformatf("lane %0d BIP-8 frames",
                                                                             (word - 128) / 4);
            if (word >= 128 && word < 148 && word % 4 == 1) return $sformatf("lane %0d block lock losses",
                                                                             (word - 128) / 4);
            case (word)
                PM_CRC:        return "CRC failed frames";
                PM_FAILED:     return "failed frames";
                PM_AGG_LOSSES: return "aggregate losses";
                PM_ES:         return "errored seconds";
                PM_SES:        return "severely errored seconds";
                PM_SECONDS:    return "seconds completed";
                default:       return "unused";
            endcase
        endfunction

        // time error words are signed, the rest unsigned
        function longint pm_word_value(int word, logic [31:0] raw);
            if (word < 128 && (word % 16 == PM_ERROR_MIN || word % 16 == PM_ERROR_MAX)) return longint'($signed(raw));
            return longint'(raw);
        endfunction

        function string pm_group(int word);
            if (word < 128 && word % 16 >= 13) return "unused";
            if (word < 128 && (word % 16 == PM_HOLDOVER_SECONDS || word % 16 == PM_LOS_SECONDS))
                return "link_seconds";
            if (word < 128 && word % 16 >= PM_FILL_MIN) return "extremes";
            if (word < 128) return "link_counts";
            if (word < 148) return word % 4 < 2 ? "lanes" : "unused";
            if (word < PM_CRC) return "unused";
            if (word < PM_ES) return "aggregate";
            if (word < PM_WORDS) return "seconds";
            return "unused";
        endfunction

        // Compares a record read with the reference. A closed interval is
        // held to the count of some boundary shift within the slack, an open
        // one (age 0) lies between the counts as of one sweep before its
        // first read and the counts as of its last read.
        function int compare(string label, int list[$], logic [31:0] words[256], longint first, longint last,
                             bit closed, longint read_first, longint read_last, longint offset);
            longint firsts[$];
            longint lasts[$];
            longint outer_lasts[$];

            if (closed) begin
                check_margins(first, last);
                for (int k = -PM_SLACK; k <= PM_SLACK; k++) begin
                    firsts.push_back(first + longint'(k));
                    lasts.push_back(last + longint'(k));
                end
                return compare_spans(label, list, words, firsts, lasts, lasts, PM_SLACK, 1'b1, 1'b0, offset);
            end
            firsts.push_back(first);
            lasts.push_back(read_first - (longint'(PM_SWEEP_CYCLES) + longint'(PM_SLACK)));
            outer_lasts.push_back(read_last + longint'(PM_SLACK));
            return compare_spans(label, list, words, firsts, lasts, outer_lasts, 0, 1'b0, 1'b0, offset);
        endfunction

        // The same against a list of candidate spans (first cycle, last cycle
        // for the inner and the outer count). A word passes when it lies in
        // the range of any candidate. With one_second every candidate is a
        // single second, however long.
        function int compare_spans(string label, int list[$], logic [31:0] words[256], longint firsts[$],
                                   longint lasts[$], longint outer_lasts[$], int nominal, bit closed,
                                   bit one_second, longint offset);
            longint low[];
            longint high[];
            longint record[PM_WORDS];
            int     shifts = firsts.size();
            int     failures[string];
            int     counted[string];
            int     shifted;
            longint value;
            longint bound_low;
            longint bound_high;
            longint matched_first[2];
            longint matched_last[2];
            bit     matched_common;
            string  group;
            bit     ok;
            bit     exact;
            int     word;

            low = new[shifts * PM_WORDS];
            high = new[shifts * PM_WORDS];
            for (int k = 0; k < shifts; k++) begin
                expect_record(firsts[k], lasts[k], 1'b0, record, one_second ? lasts[k] - firsts[k] + 1 : 0);
                foreach (record[w]) low[k * PM_WORDS + w] = record[w];
                expect_record(firsts[k], outer_lasts[k], 1'b1, record, one_second ? outer_lasts[k] - firsts[k] + 1 : 0);
                foreach (record[w]) high[k * PM_WORDS + w] = record[w];
            end

            shifted = 0;
            foreach (list[n]) begin
                word = list[n];
                ok = 1'b0;
                exact = 1'b1;
                group = pm_group(word);
                if (!counted.exists(group)) begin
                    counted[group] = 0;
                    failures[group] = 0;
                end
                counted[group]++;
                value = pm_word_value(word, words[word]) - offset;
                matched_first = '{longint'(1) << 40, -(longint'(1) << 40)};
                matched_last = matched_first;
                matched_common = 1'b1;
                for (int k = 0; k < shifts; k++) begin
                    if (group == "unused") begin
                        bound_low = 0;
                        bound_high = 0;
                    end else begin
                        bound_low = low[k * PM_WORDS + word] < high[k * PM_WORDS + word] ? low[k * PM_WORDS + word]
                                                                                         : high[k * PM_WORDS + word];
                        bound_high = low[k * PM_WORDS + word] < high[k * PM_WORDS + word] ? high[k * PM_WORDS + word]
                                                                                          : low[k * PM_WORDS + word];
                        if (bound_low != bound_high || low[k * PM_WORDS + word] != low[word]) exact = 1'b0;
                    end
                    if (!$isunknown(words[word]) && value >= bound_low && value <= bound_high) begin
                        ok = 1'b1;
                        if (firsts[k] - firsts[nominal] < matched_first[0]) matched_first[0] = firsts[k] - firsts[nominal];
                        if (firsts[k] - firsts[nominal] > matched_first[1]) matched_first[1] = firsts[k] - firsts[nominal];
                        if (lasts[k] - lasts[nominal] < matched_last[0]) matched_last[0] = lasts[k] - lasts[nominal];
                        if (lasts[k] - lasts[nominal] > matched_last[1]) matched_last[1] = lasts[k] - lasts[nominal];
                        if (lasts[k] - lasts[nominal] != firsts[k] - firsts[nominal]) matched_common = 1'b0;
                    end
                end
                if (!ok) begin
                    failures[group]++;
                    tb_note($sformatf("pm %s word %0d (%s): read %0d (0x%08h), expected %0d to %0d%s", label, word,
                                      pm_word_name(word), value, words[word],
                                      group == "unused" ? 0 : low[nominal * PM_WORDS + word],
                                      group == "unused" ? 0 : high[nominal * PM_WORDS + word],
                                      closed ? " with no boundary shift" : ""));
                end else if (!exact && closed) begin
                    shifted++;
                    tb_note($sformatf("pm %s word %0d (%s): %0d lies in the open range at %s cycles", label, word,
                                      pm_word_name(word), value,
                                      matched_common ? $sformatf("shifts of %0d to %0d", matched_first[0],
                                                                 matched_first[1])
                                                     : $sformatf("first shifts of %0d to %0d and last of %0d to %0d",
                                                                 matched_first[0], matched_first[1],
                                                                 matched_last[0], matched_last[1])));
                end
            end
            foreach (counted[g])
                tb_check(failures[g] == 0, $sformatf("pm.%s.%s", label, g),
                         $sformatf("%0d of %0d words differ", failures[g], counted[g]));
            tb_note($sformatf("pm %s: CRC %0d, failed %0d, aggregate losses %0d, ES %0d, SES %0d, seconds %0d", label,
                              words[PM_CRC], words[PM_FAILED], words[PM_AGG_LOSSES], words[PM_ES], words[PM_SES],
                              words[PM_SECONDS]));
            tb_note($sformatf("pm %s: lane BIP-8 %0d %0d %0d %0d %0d, lock losses %0d %0d %0d %0d %0d", label,
                              words[128], words[132], words[136], words[140], words[144],
                              words[129], words[133], words[137], words[141], words[145]));
            tb_note($sformatf("pm %s: %0d words of cycles %0d to %0d, %0d held to an open range",
                              label, list.size(), firsts[nominal], outer_lasts[nominal], shifted));
            return 1;
        endfunction
    endclass

    // Settings, from plusargs
    bit      pm_check;
    longint  pm_tick;
    longint  pm_seconds;
    longint  pm_ses_threshold;
    pm_model pm;

    initial begin
        pm_check = plus_flag("pm_check");
        pm_tick = plus_int("pm_tick", 75000000);
        pm_seconds = plus_int("pm_interval", 900);
        if (pm_seconds < 1) pm_seconds = 1;
        if (pm_seconds > 900) pm_seconds = 900;
        pm_ses_threshold = plus_int("pm_ses_threshold", 109091);
        pm = new(pm_tick, pm_seconds, pm_ses_threshold);
    end

    function automatic longint pm_interval_cycles();
        return pm_tick * pm_seconds;
    endfunction

    function automatic int saturate_error(logic [31:0] value);
        int signed_value = $signed(value);
        if (signed_value > 32767) return 32767;
        if (signed_value < -32768) return -32768;
        return signed_value;
    endfunction

    // Frames sent with Cn 10 and 11 come from the transmit checker's view of
    // the lanes. The card's frame start and frame number give only the
    // cycle in which each frame's Cn reaches host_regs. A frame start that
    // never reached the lanes, or came before the checker found the frames,
    // counts as either.
    longint    pm_start_cycle[$];
    bit [15:0] pm_start_fn[$];
    int        pm_sent_taken = 0;
    longint    pm_frames_paired = 0;
    longint    pm_frames_unsent = 0;
    longint    pm_frames_early = 0;
    bit        pm_cn_swap;

    // +pm_cn_swap exchanges Cn 10 and 11 in the reference, to see the
    // record checks fail
    initial pm_cn_swap = plus_flag("pm_cn_swap");

    function automatic void pm_take_line_frames();
        shortint ahead;
        longint  cycle;
        bit      good;
        bit [3:0] cn;
        while (pm_start_cycle.size() != 0 && pm_sent_taken < chk.sent_fn.size()) begin
            ahead = shortint'(chk.sent_fn[pm_sent_taken] - pm_start_fn[0]);
            if (ahead < 0) begin
                pm_sent_taken++;
                continue;
            end
            cycle = pm_start_cycle[0];
            good = ahead == 0 && chk.sent_good[pm_sent_taken];
            for (int i = 0; i < LINKS; i++) begin
                cn = chk.sent_cn[pm_sent_taken][4 * i +: 4];
                if (pm_cn_swap && (cn == 4'd10 || cn == 4'd11)) cn = cn ^ 4'd1;
                if (!good || cn == 4'd10) pm.add_event(16 * i + PM_CN10, cycle, cycle, !good);
                if (!good || cn == 4'd11) pm.add_event(16 * i + PM_CN11, cycle, cycle, !good);
            end
            if (ahead == 0) begin
                pm_frames_paired++;
                pm_sent_taken++;
            end else if (pm_frames_paired == 0) begin
                pm_frames_early++;
            end else begin
                pm_frames_unsent++;
            end
            void'(pm_start_cycle.pop_front());
            void'(pm_start_fn.pop_front());
        end
    endfunction

    // Design events are taken from the top level's event wires, block lock
    // from the lanes' lock seen in clk_core. A lane's lock dropped by a
    // clk_arx reset is not a loss by the specification's rule but may be
    // counted as one, so it is an open event.
    longint           pm_cycle = 0;
    realtime          pm_first_edge = 0.0;
    int               pm_channel_taken = 0;
    logic [LANES-1:0] pm_block_lock_last = '0;
    longint           pm_arx_reset_cycle = -100000;
    bit               pm_agg_up_last = 1'b0;

    function automatic void pm_sample(longint cycle);
        byte unsigned     flags[LINKS];
        shortint unsigned fill[LINKS];
        int               error[LINKS];
        logic [2:0]       mode;

        for (int i = 0; i < LINKS; i++) begin
            mode = dut.link_status[i].mode;
            flags[i] = '0;
            flags[i][FLAG_HOLDOVER] = mode == 3'(fh_pkg::LOOP_HOLDOVER);
            flags[i][FLAG_LOS] = dut.link_status[i].los;
            flags[i][FLAG_ACTIVE] = mode == 3'(fh_pkg::LOOP_ACQUISITION) || mode == 3'(fh_pkg::LOOP_TRACKING);
            fill[i] = dut.link_status[i].fill;
            error[i] = saturate_error(dut.link_status[i].phase_err);

            if (dut.link_events[i].underrun)      pm.add_event(16 * i + PM_UNDERRUNS, cycle, cycle, 1'b0);
            if (dut.link_events[i].fifo_overflow) pm.add_event(16 * i + PM_OVERFLOWS, cycle, cycle, 1'b0);
            if (dut.link_events[i].seq_slip)      pm.add_event(16 * i + PM_SEQ_SLIPS, cycle, cycle, 1'b0);
            if (dut.link_events[i].header_error)  pm.add_event(16 * i + PM_HEADER_ERRORS, cycle, cycle, 1'b0);
            if (dut.link_events[i].recenter)      pm.add_event(16 * i + PM_RECENTERS, cycle, cycle, 1'b0);
        end
        if (dut.frame_start) begin
            pm_start_cycle.push_back(cycle);
            pm_start_fn.push_back(dut.agg_framer.frame_number);
        end
        pm.add_cycle(flags, fill, error, dut.agg_rx_enable && !dut.agg_up);

        if (pm_agg_up_last && !dut.agg_up) pm.add_event(PM_AGG_LOSSES, cycle, cycle, 1'b0);
        pm_agg_up_last = dut.agg_up;
        if (dut.rst_arx_n !== 1'b1) pm_arx_reset_cycle = cycle;
        for (int l = 0; l < LANES; l++)
            if (pm_block_lock_last[l] && !dut.lane_block_lock_core[l] && cycle - pm_arx_reset_cycle < 1000)
                pm.add_event(PM_LANE_LOCK_LOSSES + 4 * l, cycle, cycle + 1000, 1'b1);
        pm_block_lock_last = dut.lane_block_lock_core;
    endfunction

    // cycles counted at the rising edge that ends each one, so cycle 1 is
    // the first whose edge finds the core out of reset
    always @(posedge clk_core_in) begin
        if (dut.rst_core_n !== 1'b1) begin
            if (pm_cycle != 0) begin
                pm = new(pm_tick, pm_seconds, pm_ses_threshold);
                pm_channel_taken = ch.event_time.size();
                pm_start_cycle.delete();
                pm_start_fn.delete();
            end
            pm_cycle = 0;
        end else begin
            pm_cycle++;
            if (pm_cycle == 1) pm_first_edge = $realtime;
            if (pm_check) pm_sample(pm_cycle);
        end
    end

    function automatic realtime pm_edge_time(longint cycle);
        return pm_first_edge + real'(cycle - 1) * core_tick_ns();
    endfunction

    function automatic longint pm_cycle_at(realtime t);
        return longint'($floor((t - pm_first_edge) / core_tick_ns())) + 2;
    endfunction

    // start of second s, as a time
    function automatic realtime pm_second_time(longint second);
        return pm_edge_time(second * pm_tick);
    endfunction

    // The channel's events, with the cycles in which the card can see them.
    // Lock losses come from the channel's model, the aggregate losses that
    // follow them from the card's own aggregate state.
    function automatic void pm_take_channel_events();
        longint first;
        longint last;
        bit     open;
        pm_take_line_frames();
        for (int i = pm_channel_taken; i < ch.event_time.size(); i++) begin
            first = pm_cycle_at(ch.event_time[i] - PM_EARLY_NS);
            last = pm_cycle_at(ch.event_time[i] + PM_LATE_NS);
            open = ch.event_transient[i];
            case (ch.event_kind[i])
                ch.EVENT_CRC: begin
                    pm.add_event(PM_CRC, first, last, open);
                    pm.add_event(PM_FAILED, first, last, open);
                end
                ch.EVENT_FAILED: pm.add_event(PM_FAILED, first, last, open);
                ch.EVENT_BIP: pm.add_event(PM_LANE_BIP + 4 * ch.event_lane[i], first, last, open);
                default: pm.add_event(PM_LANE_LOCK_LOSSES + 4 * ch.event_lane[i], first, last, 1'b0);
            endcase
        end
        pm_channel_taken = ch.event_time.size();
    endfunction

    // words read from every record
    int pm_list[$];

    initial begin
        for (int i = 0; i < LINKS; i++)
            for (int w = 0; w < 13; w++) pm_list.push_back(16 * i + w);
        for (int l = 0; l < LANES; l++) begin
            pm_list.push_back(PM_LANE_BIP + 4 * l);
            pm_list.push_back(PM_LANE_LOCK_LOSSES + 4 * l);
        end
        for (int w = PM_CRC; w < PM_WORDS; w++) pm_list.push_back(w);
        pm_list.push_back(13);
        pm_list.push_back(16 * 7 + 15);
        pm_list.push_back(130);
        pm_list.push_back(PM_WORDS);
        pm_list.push_back(255);
    end

    // One record through the window, with the cycles in which its first and
    // last word were read
    logic [31:0] pm_words[256];
    longint      pm_read_first;
    longint      pm_read_last;
    int          pm_records_checked = 0;

    task automatic pm_read(int age, int list[$], output bit moved);
        logic [31:0] earlier;
        logic [31:0] later;
        foreach (pm_words[w]) pm_words[w] = 'x;
        mon_write(REG_PM_READ_AGE, 32'(age));
        mon_read(REG_PM_STATUS, earlier);
        pm_read_first = pm_cycle;
        foreach (list[k]) mon_read(REG_PM_RECORD + 16'(4 * list[k]), pm_words[list[k]]);
        pm_read_last = pm_cycle;
        mon_read(REG_PM_STATUS, later);
        moved = earlier[15:0] != later[15:0];

        // every frame begun by then has been decoded from the lanes
        wait_until(pm_edge_time(pm_read_last + 8) + 6000.0);
    endtask

    function automatic void pm_compare(string label, int list[$], longint first, longint last, bit closed);
        pm_take_channel_events();
        pm_records_checked += pm.compare(label, list, pm_words, first, last, closed, pm_read_first, pm_read_last,
                                          expect_offset);
    endfunction

    // Settings written once the card is configured. The second that runs
    // while PM_TICK is written is not defined by the specification, so the
    // new value must land before the count reaches it.
    task automatic monitor_start();
        logic [31:0] value;
        if (pm_check && !chk.enabled) tb_error("pm: the Cn counts need the transmit checker, which is off");
        if (pm_tick != 75000000) begin
            mon_write(REG_PM_TICK, 32'(pm_tick));
            if (pm_cycle + 100 >= pm_tick)
                tb_error($sformatf("pm: PM_TICK of %0d written at cycle %0d, too late for a known second",
                                   pm_tick, pm_cycle));
        end
        if (plus_int("pm_interval", -1) >= 0) mon_write(REG_PM_INTERVAL, 32'(plus_int("pm_interval", 900)));
        if (plus_int("pm_ses_threshold", -1) >= 0) mon_write(REG_PM_SES_THRESHOLD, 32'(pm_ses_threshold));
        if (plus_string("pm_slope", "") != "") mon_write(REG_PM_SLOPE, 32'(plus_hex("pm_slope", 0)));
        mon_read(REG_PM_TICK, value);
        tb_check((value == 32'(pm_tick)) != flip_expect, "pm.tick_readback", $sformatf("PM_TICK 0x%08h", value));
    endtask

    // Error injection: block errors on chosen lanes, counted against the
    // channel's receiver model, which applies the specification's BIP-8 and
    // CRC rules to what was sent.
    task automatic errors_case(string name = "errors");
        realtime     length = plus_real("errors_us", 500.0) * 1000.0;
        logic [31:0] crc_register[2];
        logic [31:0] bip_register[2];
        logic [31:0] words[2][PM_WORDS];
        longint      model_crc;
        longint      model_failed;
        longint      model_bip[LANES];
        longint      expected;
        longint      bip_total = 0;
        logic [31:0] value;
        int          list[$];

        for (int l = 0; l < LANES; l++) list.push_back(PM_LANE_BIP + 4 * l);
        list.push_back(PM_CRC);
        list.push_back(PM_FAILED);

        // counts before, read after more than a sweep without events
        tb_note($sformatf("event: block errors on lanes %s every %0d blocks for %.0f us",
                          plus_string("agg_error_lanes", ""), ch.hit_every, length / 1000.0));
        mon_read(REG_CRC_ERRORS, crc_register[0]);
        mon_read(REG_BIP_ERRORS, bip_register[0]);
        foreach (list[k]) mon_read(REG_PM_RECORD + 16'(4 * list[k]), words[0][list[k]]);
        model_crc = ch.model_crc_frames;
        model_failed = ch.model_failed_frames;
        foreach (model_bip[l]) model_bip[l] = ch.model_bip[l];

        if (!skip_step("hits")) ch.set_hits(1'b1);
        #(length);
        ch.set_hits(1'b0);

        // the last frame's BIP-8 comes with the next frame, then one sweep
        #(20000.0);
        mon_read(REG_CRC_ERRORS, crc_register[1]);
        mon_read(REG_BIP_ERRORS, bip_register[1]);
        foreach (list[k]) mon_read(REG_PM_RECORD + 16'(4 * list[k]), words[1][list[k]]);

        tb_note($sformatf("%s: hits on overhead %0d, data %0d, stuff %0d, idle %0d blocks", name,
                          ch.hits_by_kind[0], ch.hits_by_kind[1], ch.hits_by_kind[2], ch.hits_by_kind[3]));
        for (int k = 0; k < 4; k++)
            if (ch.hit_kinds[k])
                tb_check((ch.hits_by_kind[k] > 0) != flip_expect, $sformatf("%s.hits.kind%0d", name, k),
                         $sformatf("%0d blocks hit", ch.hits_by_kind[k]));
        for (int l = 0; l < LANES; l++) begin
            expected = ch.model_bip[l] - model_bip[l] + expect_offset;
            bip_total += expected - expect_offset;
            tb_check((longint'(words[1][PM_LANE_BIP + 4 * l]) - longint'(words[0][PM_LANE_BIP + 4 * l])) == expected,
                     $sformatf("%s.lane%0d.bip", name, l),
                     $sformatf("record counted %0d BIP-8 frames, %0d injected",
                               words[1][PM_LANE_BIP + 4 * l] - words[0][PM_LANE_BIP + 4 * l], expected));
        end
        tb_check((bip_total > 0) != flip_expect, {name, ".injected"},
                 $sformatf("%0d BIP-8 mismatches, %0d CRC failures in the model", bip_total,
                           ch.model_crc_frames - model_crc));
        tb_check(16'(bip_register[1] - bip_register[0]) == 16'(bip_total + expect_offset) &&
                 bip_register[1] < 32'hFFFF,
                 {name, ".bip_register"}, $sformatf("BIP_ERRORS %0d to %0d, %0d injected",
                                                  bip_register[0], bip_register[1], bip_total));
        expected = ch.model_crc_frames - model_crc + expect_offset;
        tb_check(16'(crc_register[1] - crc_register[0]) == 16'(expected) && crc_register[1] < 32'hFFFF,
                 {name, ".crc_register"}, $sformatf("CRC_ERRORS %0d to %0d, %0d injected",
                                                  crc_register[0], crc_register[1], expected));
        tb_check((longint'(words[1][PM_CRC]) - longint'(words[0][PM_CRC])) == expected, {name, ".record.crc"},
                 $sformatf("record counted %0d, %0d injected", words[1][PM_CRC] - words[0][PM_CRC], expected));
        expected = ch.model_failed_frames - model_failed + expect_offset;
        tb_check((longint'(words[1][PM_FAILED]) - longint'(words[0][PM_FAILED])) == expected, {name, ".record.failed"},
                 $sformatf("record counted %0d, %0d injected", words[1][PM_FAILED] - words[0][PM_FAILED], expected));

        // no slot header or record was hit, so the links count nothing
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            mon_read(link_reg(i, LINK_HEADER_ERRORS), value);
            tb_check(value == 32'(expect_offset), $sformatf("%s.link%0d.header_errors", name, i),
                     $sformatf("HEADER_ERRORS %0d", value));
            mon_read(link_reg(i, LINK_SEQ_SLIPS), value);
            tb_check(value == 32'(expect_offset), $sformatf("%s.link%0d.seq_slips", name, i),
                     $sformatf("SEQ_SLIPS %0d", value));
        end
    endtask

    // Payload bit errors in data blocks only, with the windows open. Every
    // hit must reach the output of the link that owns the slot as exactly one
    // wrong bit, in the word and bit it hit, and no other output bit may be
    // wrong. The frames stay good, and BIP-8 follows the rule of the
    // specification, worked out here from the hits themselves.
    bit forward_data_hits = 1'b0;

    // +monitor_skip=expect drops the list and +monitor_expect_offset=<n>
    // moves every expected bit by n, for the output check to be seen failing
    function automatic void forward_hits();
        int bit_index;
        while (ch.resolved_client.size() != 0) begin
            bit_index = int'(((longint'(ch.resolved_bit[0]) + expect_offset) % 64 + 64) % 64);
            if (!skip_step("expect")) sink_expect_error(ch.resolved_client[0], ch.resolved_word[0], bit_index);
            void'(ch.resolved_client.pop_front());
            void'(ch.resolved_word.pop_front());
            void'(ch.resolved_bit.pop_front());
        end
    endfunction

    always begin
        #(1000.0);
        if (forward_data_hits) forward_hits();
    end

    // A lane's frame mismatches unless its hits cancel in every bit
    // position of the byte. Frames where they cancel are counted apart.
    function automatic void bip_by_rule(int first, output longint mismatches[LANES], output longint cancelled);
        bit [7:0] parity[int];
        int       hits[int];
        int       key;
        foreach (mismatches[l]) mismatches[l] = 0;
        cancelled = 0;
        for (int h = first; h < ch.data_hit_lane.size(); h++) begin
            key = ch.data_hit_lane[h] * 65536 + int'(ch.data_hit_fn[h]);
            if (!parity.exists(key)) begin
                parity[key] = 8'd0;
                hits[key] = 0;
            end
            parity[key][ch.data_hit_bit[h] % 8] ^= 1'b1;
            hits[key]++;
        end
        foreach (parity[k]) begin
            if (parity[k] != 8'd0) mismatches[k / 65536]++;
            else if (hits[k] > 1) cancelled++;
        end
    endfunction

    task automatic data_errors_case();
        realtime drain = plus_real("data_errors_drain_us", 60.0) * 1000.0;
        int      first_hit = ch.data_hit_lane.size();
        longint  model_crc = ch.model_crc_frames;
        longint  model_failed = ch.model_failed_frames;
        longint  model_bip[LANES];
        longint  rule_bip[LANES];
        longint  cancelled;
        longint  added[LINKS];
        longint  found[LINKS];
        longint  total = 0;

        if (ch.hit_kinds != 4'b0010) tb_error("data_errors: the hit plan must name data blocks only");
        foreach (model_bip[l]) model_bip[l] = ch.model_bip[l];
        for (int i = 0; i < LINKS; i++) sink_expected(i, added[i], found[i]);

        open_windows();
        forward_data_hits = 1'b1;
        errors_case("data_errors");

        // the last hit word leaves after D and the transit
        #(drain);
        forward_hits();
        close_windows();
        forward_data_hits = 1'b0;

        // frames
        tb_check(ch.model_crc_frames == model_crc && ch.model_failed_frames == model_failed,
                 "data_errors.frames_good", $sformatf("%0d CRC failures and %0d failed frames in the model",
                                                      ch.model_crc_frames - model_crc,
                                                      ch.model_failed_frames - model_failed));
        bip_by_rule(first_hit, rule_bip, cancelled);
        for (int l = 0; l < LANES; l++)
            tb_check(ch.model_bip[l] - model_bip[l] == rule_bip[l], $sformatf("data_errors.lane%0d.bip_rule", l),
                     $sformatf("model %0d BIP-8 mismatches, %0d by the rule", ch.model_bip[l] - model_bip[l],
                               rule_bip[l]));
        tb_note($sformatf("data_errors: %0d lane frames whose hits cancelled in BIP-8", cancelled));
        tb_check(cancelled > 0, "data_errors.bip_cancelled", $sformatf("%0d lane frames", cancelled));

        // output
        tb_check(ch.data_hits_lost == 0 && ch.data_hits_waiting.size() == 0, "data_errors.hits_decoded",
                 $sformatf("%0d data hits, %0d lost, %0d waiting", ch.data_hit_lane.size() - first_hit,
                           ch.data_hits_lost, ch.data_hits_waiting.size()));
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            longint now_added;
            longint now_found;
            sink_expected(i, now_added, now_found);
            now_added -= added[i];
            now_found -= found[i];
            total += now_added;
            tb_check(now_added > 0 && now_found == now_added, $sformatf("data_errors.link%0d.output", i),
                     $sformatf("%0d hits on the link's slots, %0d seen as one wrong bit in place", now_added,
                               now_found));
        end
        tb_check(total == longint'(ch.data_hit_lane.size()) - longint'(first_hit), "data_errors.hits_listed",
                 $sformatf("%0d of %0d data hits listed at the outputs", total, ch.data_hit_lane.size() - first_hit));
    endtask

    // Record words of age 0, for counts taken as differences
    task automatic read_age0(int list[$], output logic [31:0] words[PM_WORDS]);
        foreach (list[k]) mon_read(REG_PM_RECORD + 16'(4 * list[k]), words[list[k]]);
    endtask

    // A lane loses block lock while its bits are garbled and regains it
    // after. The aggregate goes down at once and comes back through
    // deskew, and every output must idle within 1 ms and relock after.
    task automatic lane_lock_case(int lane);
        realtime     garble_ns = plus_real("garble_us", 40.0) * 1000.0;
        realtime     relock_limit = plus_real("relock_limit_us", 100000.0) * 1000.0;
        realtime     start;
        realtime     restored;
        realtime     worst_idle = 0.0;
        realtime     worst_relock = 0.0;
        logic [31:0] earlier[PM_WORDS];
        logic [31:0] later[PM_WORDS];
        logic [31:0] value;
        longint      model_losses;
        int          list[$];

        for (int l = 0; l < LANES; l++) list.push_back(PM_LANE_LOCK_LOSSES + 4 * l);
        list.push_back(PM_AGG_LOSSES);
        read_age0(list, earlier);
        model_losses = ch.model_lock_losses[lane];

        tb_note($sformatf("event: lane %0d garbled for %.0f us", lane, garble_ns / 1000.0));
        sink_break = links;
        if (!skip_step("garble")) ch.set_garble(lane, 1'b1);
        start = $realtime;
        #(10000.0);
        mon_read(REG_STATUS, value);
        tb_check((value[4 + lane] == 1'b0 && value[3] == 1'b0) != flip_expect, "lane_lock.down",
                 $sformatf("STATUS 0x%08h: lane %0d block lock %0d, aggregate up %0d", value, lane, value[4 + lane],
                           value[3]));
        wait_until(start + garble_ns);
        ch.set_garble(lane, 1'b0);
        restored = $realtime;
        tb_check((ch.model_lock_losses[lane] == model_losses + 1) != flip_expect, "lane_lock.model",
                 $sformatf("%0d lock losses of lane %0d in the channel's model",
                           ch.model_lock_losses[lane] - model_losses, lane));

        // every output idle within 1 ms of the garbling
        while ($realtime < start + 1.0e6) begin
            bit all_idle = 1'b1;
            for (int i = 0; i < LINKS; i++) if (link_on(i) && sink_idle_since(i) <= start) all_idle = 1'b0;
            if (all_idle) break;
            #(1000.0);
        end
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            tb_check((sink_idle_since(i) > start && sink_idle_since(i) - start < 1.0e6) != flip_expect,
                     $sformatf("lane_lock.link%0d.idle", i),
                     $sformatf("idle %.1f us after the lane was garbled", (sink_idle_since(i) - start) / 1000.0));
            if (sink_idle_since(i) - start > worst_idle) worst_idle = sink_idle_since(i) - start;
        end
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[0] == 1'b1) != flip_expect, "lane_lock.alarm", $sformatf("AGG_ALARMS 0x%08h", value));
        mon_write(REG_AGG_ALARMS, 32'h1);

        // deskew and the aggregate again, then every link's output
        do begin
            mon_read(REG_STATUS, value);
        end while (value[13:3] != 11'h7FF && $realtime < restored + relock_limit);
        tb_check((value[13:3] == 11'h7FF) != flip_expect, "lane_lock.up",
                 $sformatf("STATUS 0x%08h %.1f us after the lane was clean again", value,
                           ($realtime - restored) / 1000.0));
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            while (!sink_d_valid(i) && $realtime < restored + relock_limit) #(1000.0);
            tb_check((sink_d_valid(i)) != flip_expect, $sformatf("lane_lock.link%0d.relock", i),
                     $sformatf("%.1f us after the lane was clean again", ($realtime - restored) / 1000.0));
            if ($realtime - restored > worst_relock) worst_relock = $realtime - restored;
        end
        tb_note($sformatf("lane_lock: outputs idle within %.1f us, relocked within %.1f us of the lane's return",
                          worst_idle / 1000.0, worst_relock / 1000.0));

        // exactly one block lock loss, on the garbled lane, and one aggregate loss
        #(20000.0);
        read_age0(list, later);
        for (int l = 0; l < LANES; l++)
            tb_check(later[PM_LANE_LOCK_LOSSES + 4 * l] - earlier[PM_LANE_LOCK_LOSSES + 4 * l] ==
                     32'(l == lane) + 32'(expect_offset),
                     $sformatf("lane_lock.lane%0d.losses", l),
                     $sformatf("%0d block lock losses counted, %0d expected",
                               later[PM_LANE_LOCK_LOSSES + 4 * l] - earlier[PM_LANE_LOCK_LOSSES + 4 * l], l == lane));
        tb_check(later[PM_AGG_LOSSES] - earlier[PM_AGG_LOSSES] == 32'd1 + 32'(expect_offset),
                 "lane_lock.aggregate_losses",
                 $sformatf("%0d counted", later[PM_AGG_LOSSES] - earlier[PM_AGG_LOSSES]));
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[0] == 1'b0) != flip_expect, "lane_lock.no_second_loss",
                 $sformatf("AGG_ALARMS 0x%08h", value));
    endtask

    // A lane's bits arrive one bit late. With few links carrying traffic the
    // lane's stuff and idle headers repeat every frame, and the lane can keep
    // block lock at the old position after its frame lock has gone. Deskew
    // must then ask it to hunt again, after which it locks one bit on, and
    // the aggregate and every output come back. The lane's signals are
    // sampled 1 ns after every clk_core edge, and pm_cycle numbers the edges.
    localparam int REHUNT_CYCLES = 2048;

    task automatic lane_slip_case(int lane);
        realtime     relock_limit = plus_real("relock_limit_us", 100000.0) * 1000.0;
        realtime     slipped;
        realtime     deadline;
        realtime     unframed_at = 0.0;
        realtime     request_at = 0.0;
        realtime     dropped_at = 0.0;
        realtime     locked_at = 0.0;
        realtime     framed_at = 0.0;
        longint      unframed_cycle = 0;
        longint      request_cycle = 0;
        int          requests = 0;
        bit          held = 1'b1;
        bit          request_last = 1'b0;
        logic [31:0] earlier[PM_WORDS];
        logic [31:0] later[PM_WORDS];
        logic [31:0] value;
        int          list[$];

        for (int l = 0; l < LANES; l++) list.push_back(PM_LANE_LOCK_LOSSES + 4 * l);
        list.push_back(PM_AGG_LOSSES);
        read_age0(list, earlier);

        // slip
        tb_note($sformatf("event: lane %0d one bit late", lane));
        sink_break = links;
        if (!skip_step("slip")) ch.slip_lane(lane);
        slipped = $realtime;

        // false lock, hunt request, relock one bit on
        deadline = slipped + 200000.0;
        while ($realtime < deadline && framed_at == 0.0) begin
            @(posedge clk_core_in);
            #(1.0);
            if (unframed_at == 0.0 && !dut.lane_frame_lock[lane]) begin
                unframed_at = $realtime;
                unframed_cycle = pm_cycle;
            end
            if (dut.lane_rehunt[lane] && !request_last) begin
                requests++;
                if (request_at == 0.0) begin
                    request_at = $realtime;
                    request_cycle = pm_cycle;
                end
            end
            request_last = dut.lane_rehunt[lane];
            if (request_at == 0.0 && !dut.lane_block_lock[lane]) held = 1'b0;
            if (request_at > 0.0 && dropped_at == 0.0 && !dut.lane_block_lock[lane]) dropped_at = $realtime;
            if (dropped_at > 0.0 && locked_at == 0.0 && dut.lane_block_lock[lane]) locked_at = $realtime;
            if (locked_at > 0.0 && dut.lane_frame_lock[lane]) framed_at = $realtime;
        end

        tb_check((held && unframed_at > 0.0) != flip_expect, "lane_slip.false_lock",
                 $sformatf("lane %0d frame lock lost %.2f us after the slip, block lock %s until the hunt request",
                           lane, (unframed_at - slipped) / 1000.0, held ? "held" : "lost"));
        tb_check(request_at > 0.0 && request_cycle - unframed_cycle == longint'(REHUNT_CYCLES) + expect_offset,
                 "lane_slip.request_time",
                 request_at > 0.0 ?
                 $sformatf("hunt request %0d clk_core cycles (%.3f us) after frame lock ended, %0d expected",
                           request_cycle - unframed_cycle, (request_at - unframed_at) / 1000.0,
                           longint'(REHUNT_CYCLES) + expect_offset) :
                 "no hunt request");
        tb_check((dropped_at > 0.0 && dropped_at - request_at <= 200.0) != flip_expect, "lane_slip.dropped",
                 dropped_at > 0.0 ? $sformatf("block lock dropped %.0f ns after the request, limit 200 ns",
                                              dropped_at - request_at) : "block lock not dropped");
        tb_check((locked_at > 0.0 && locked_at - slipped <= 55000.0) != flip_expect, "lane_slip.relock",
                 locked_at > 0.0 ? $sformatf("block lock again %.2f us after the slip, %.2f us after the drop, limit 55 us from the slip",
                                             (locked_at - slipped) / 1000.0, (locked_at - dropped_at) / 1000.0) :
                 "no block lock after the drop");
        tb_check((framed_at > 0.0 && requests == 1 && !dut.lane_rehunt[lane]) != flip_expect, "lane_slip.frame_lock",
                 framed_at > 0.0 ? $sformatf("frame lock again %.2f us after the slip, %0d hunt requests",
                                             (framed_at - slipped) / 1000.0, requests) :
                 $sformatf("no frame lock within 200 us, %0d hunt requests", requests));

        // deskew and the aggregate again, then every link's output
        mon_write(REG_AGG_ALARMS, 32'h1);
        do begin
            mon_read(REG_STATUS, value);
        end while (value[13:3] != 11'h7FF && $realtime < slipped + relock_limit);
        tb_check((value[13:3] == 11'h7FF) != flip_expect, "lane_slip.up",
                 $sformatf("STATUS 0x%08h %.1f us after the slip", value, ($realtime - slipped) / 1000.0));
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            while (!sink_d_valid(i) && $realtime < slipped + relock_limit) #(1000.0);
            tb_check((sink_d_valid(i)) != flip_expect, $sformatf("lane_slip.link%0d.relock", i),
                     $sformatf("%.1f us after the slip", ($realtime - slipped) / 1000.0));
        end

        // one block lock loss, on the slipped lane, and one aggregate loss
        #(20000.0);
        read_age0(list, later);
        for (int l = 0; l < LANES; l++)
            tb_check(later[PM_LANE_LOCK_LOSSES + 4 * l] - earlier[PM_LANE_LOCK_LOSSES + 4 * l] ==
                     32'(l == lane) + 32'(expect_offset),
                     $sformatf("lane_slip.lane%0d.losses", l),
                     $sformatf("%0d block lock losses counted, %0d expected",
                               later[PM_LANE_LOCK_LOSSES + 4 * l] - earlier[PM_LANE_LOCK_LOSSES + 4 * l], l == lane));
        tb_check(later[PM_AGG_LOSSES] - earlier[PM_AGG_LOSSES] == 32'd1 + 32'(expect_offset),
                 "lane_slip.aggregate_losses",
                 $sformatf("%0d counted", later[PM_AGG_LOSSES] - earlier[PM_AGG_LOSSES]));
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[0] == 1'b0) != flip_expect, "lane_slip.no_second_loss",
                 $sformatf("AGG_ALARMS 0x%08h", value));
    endtask

    // A radio's forwarded clock stops and restarts. The stop is placed
    // 40 us into a second, so that the seconds it touches are known.
    task automatic radio_clock_case(int link);
        realtime     stop_ns = plus_real("radio_stop_us", 300.0) * 1000.0;
        realtime     acquire_limit = plus_real("acquire_limit_us", 1500.0) * 1000.0;
        realtime     stopped;
        realtime     started;
        longint      second;
        longint      last_second;
        logic [31:0] earlier[PM_WORDS];
        logic [31:0] later[PM_WORDS];
        logic [31:0] value;
        int          list[$];
        string       modes;
        bit          held;

        list.push_back(16 * link + PM_LOS_SECONDS);
        second = pm_cycle / pm_tick + 1;
        wait_until(pm_second_time(second) + 40000.0);
        read_age0(list, earlier);

        tb_note($sformatf("event: radio %0d clock stopped for %.0f us", link, stop_ns / 1000.0));
        sink_break[link] = 1'b1;
        checker_restart(link);
        if (!skip_step("radio")) radio_stop(link);
        stopped = $realtime;

        // loss of signal, which stays set through a clear while the clock is absent
        #(20000.0);
        mon_read(link_reg(link, LINK_STATUS), value);
        tb_check((value[0] == 1'b1) != flip_expect, "radio_clock.los_status", $sformatf("LINK_STATUS 0x%08h", value));
        mon_read(link_reg(link, LINK_ALARMS), value);
        tb_check((value[0] == 1'b1) != flip_expect, "radio_clock.los_alarm", $sformatf("ALARMS 0x%08h", value));
        mon_write(link_reg(link, LINK_ALARMS), 32'h1);
        mon_read(link_reg(link, LINK_ALARMS), value);
        tb_check((value[0] == 1'b1) != flip_expect, "radio_clock.los_clear_while_absent",
                 $sformatf("ALARMS 0x%08h", value));

        // The far end's output goes idle and its loop holds until the
        // restart. The loop mode is sampled every 20 us.
        while (sink_idle_since(link) <= stopped && $realtime < stopped + 1.0e6) #(1000.0);
        tb_check((sink_idle_since(link) > stopped && sink_idle_since(link) - stopped < 1.0e6) != flip_expect,
                 "radio_clock.idle",
                 $sformatf("idle %.1f us after the stop", (sink_idle_since(link) - stopped) / 1000.0));
        modes = "";
        held = 1'b1;
        while ($realtime < stopped + stop_ns - 20000.0) begin
            mon_read(link_reg(link, LINK_STATUS), value);
            modes = {modes, $sformatf(" %0d", value[6:4])};
            if ($realtime > stopped + 50000.0 && value[6:4] != 3'd5) held = 1'b0;
            #(17000.0);
        end
        tb_check((held) != flip_expect, "radio_clock.holdover",
                 $sformatf("loop modes from the stop on, 20 us apart:%s (holdover is 5)", modes));

        wait_until(stopped + stop_ns);
        if (!skip_step("restart")) radio_start(link);
        checker_restart(link);
        started = $realtime;
        last_second = pm_cycle / pm_tick;
        #(20000.0);
        mon_read(link_reg(link, LINK_STATUS), value);
        tb_check((value[0] == 1'b0) != flip_expect, "radio_clock.los_gone", $sformatf("LINK_STATUS 0x%08h", value));
        mon_write(link_reg(link, LINK_ALARMS), 32'h1);
        mon_read(link_reg(link, LINK_ALARMS), value);
        tb_check((value[0] == 1'b0) != flip_expect, "radio_clock.los_cleared", $sformatf("ALARMS 0x%08h", value));

        // re-acquisition
        do begin
            #(5000.0);
            mon_read(link_reg(link, LINK_STATUS), value);
        end while (value[6:4] != 3'd4 && $realtime < started + acquire_limit);
        tb_check((value[6:4] == 3'd4) != flip_expect, "radio_clock.tracking",
                 $sformatf("loop mode %0d %.1f us after the restart", value[6:4], ($realtime - started) / 1000.0));
        tb_note($sformatf("radio_clock: output idle %.1f us after the stop, tracking %.1f us after the restart",
                          (sink_idle_since(link) - stopped) / 1000.0, ($realtime - started) / 1000.0));
        checker_restart(link);

        // seconds with loss of signal, once the last one has ended and been swept
        wait_until(pm_second_time(last_second + 1) + 20000.0);
        read_age0(list, later);
        tb_check(later[16 * link + PM_LOS_SECONDS] - earlier[16 * link + PM_LOS_SECONDS] ==
                 32'(last_second - second + 1 + expect_offset),
                 "radio_clock.los_seconds",
                 $sformatf("%0d counted, %0d seconds touched by the stop",
                           later[16 * link + PM_LOS_SECONDS] - earlier[16 * link + PM_LOS_SECONDS],
                           last_second - second + 1));
        if (pm_check) pm_check_open(link, "radio_clock.age0");
    endtask

    // the open record of age 0 against the reference
    task automatic pm_check_open(int link, string label);
        bit moved;
        longint first;
        pm_read(0, pm_list, moved);
        tb_check((!moved) != flip_expect, {label, ".steady"}, "no roll-over during the read");
        first = (pm_read_first / pm_interval_cycles()) * pm_interval_cycles() + 1;
        pm_compare(label, pm_list, first, pm_read_last, 1'b0);
    endtask

    // QSPI transactions cut short and unknown commands. Each is followed
    // by a normal access that must succeed. The pad's output enable shows
    // whether the target drove the lines.
    localparam logic [15:0] QSPI_SCRATCH = 16'h02C8;   // D_VALUE of link 7

    int      qspi_drives = 0;
    realtime qspi_released = 0.0;

    always @(posedge dut.qspi_oe) qspi_drives++;
    always @(negedge dut.qspi_oe) qspi_released = $realtime;

    task automatic qspi_raw(input logic [3:0] nibbles[$], input int cycles, output logic [3:0] seen[$],
                            output bit driven);
        int drives_before = qspi_drives;
        access_nibbles = nibbles;
        access_cycles = cycles;
        access(ACCESS_RAW, 16'd0, 32'd0);
        seen = access_seen;
        driven = qspi_drives != drives_before;
    endtask

    function automatic void qspi_nibbles(ref logic [3:0] nibbles[$], input logic [7:0] command,
                                         input logic [15:0] address, input logic [31:0] data, input bit with_data);
        nibbles.delete();
        host.add_nibbles(nibbles, 32'(command), 2);
        host.add_nibbles(nibbles, 32'(address), 4);
        if (with_data) host.add_nibbles(nibbles, data, 8);
    endfunction

    task automatic qspi_follow_up(string label);
        logic [31:0] value;
        int          status;
        host_write(QSPI_SCRATCH, 32'h3C5A_0FF0, status);
        host_read(QSPI_SCRATCH, value, status);
        tb_check((status == STATUS_DONE && value == 32'h3C5A_0FF0) != flip_expect, {label, ".next_access"},
                 $sformatf("status %0d, 0x%08h", status, value));
    endtask

    task automatic qspi_errors_case();
        logic [3:0]  nibbles[$];
        logic [3:0]  seen[$];
        logic [31:0] value;
        int          status;
        bit          driven;
        bit          pulled;
        realtime     raised;
        int          cuts[3] = '{1, 4, 13};
        // +qspi_cut_shift, +qspi_read_cut, +qspi_extra_command and
        // +qspi_release_limit_ns spoil the case on purpose
        int          shift = int'(plus_int("qspi_cut_shift", 0));
        logic [7:0]  extra = 8'(plus_hex("qspi_extra_command", 0));
        string       phases[3] = '{"command", "address", "data"};
        logic [7:0]  commands[5] = '{8'h12, 8'h03, 8'h0A, 8'hFB, 8'h00};

        tb_note("event: QSPI transactions cut short and unknown commands");

        // Writes cut in the command, address and data phases are never
        // issued. The data cut leaves out only the last nibble.
        foreach (cuts[k]) begin
            host_write(QSPI_SCRATCH, 32'hA5C3_0F96, status);
            qspi_nibbles(nibbles, 8'h02, QSPI_SCRATCH, 32'h1234_5678, 1'b1);
            qspi_raw(nibbles, cuts[k] + shift, seen, driven);
            host_read(QSPI_SCRATCH, value, status);
            tb_check((status == STATUS_DONE && value == 32'hA5C3_0F96 && !driven) != flip_expect,
                     $sformatf("qspi_errors.write_cut_in_%s", phases[k]),
                     $sformatf("0x%08h after a write cut after %0d cycles, target drove %0d", value,
                               cuts[k] + shift, driven));
            qspi_follow_up($sformatf("qspi_errors.write_cut_in_%s", phases[k]));
        end

        // a read cut in its address phase
        qspi_nibbles(nibbles, 8'h0B, QSPI_SCRATCH, 32'h0, 1'b0);
        qspi_raw(nibbles, int'(plus_int("qspi_read_cut", 4)), seen, driven);
        tb_check((!driven) != flip_expect, "qspi_errors.read_cut_in_address", $sformatf("target drove %0d", driven));
        qspi_follow_up("qspi_errors.read_cut_in_address");

        // a write whose last nibble was sampled has been issued and completes
        host_write(QSPI_SCRATCH, 32'hA5C3_0F96, status);
        qspi_nibbles(nibbles, 8'h02, QSPI_SCRATCH, 32'h1234_5678, 1'b1);
        qspi_raw(nibbles, 14 + shift, seen, driven);
        #(2000.0);
        host_read(QSPI_SCRATCH, value, status);
        tb_check((status == STATUS_DONE && value == 32'h1234_5678) != flip_expect, "qspi_errors.write_cut_in_dummy",
                 $sformatf("0x%08h after a write cut after its last data nibble", value));
        qspi_follow_up("qspi_errors.write_cut_in_dummy");

        // A read cut while the target drives its data. The lines must be
        // released within 68 ns of the select rising.
        host_write(QSPI_SCRATCH, 32'h9E37_79B9, status);
        qspi_nibbles(nibbles, 8'h0B, QSPI_SCRATCH, 32'h0, 1'b0);
        fork
            begin
                @(posedge host.cs_n);
                raised = $realtime;
            end
        join_none
        qspi_raw(nibbles, 21, seen, driven);
        tb_check((driven && seen[16] == 4'hA && seen[17] == 4'h0 && seen[18] == 4'h9 && seen[19] == 4'hE &&
                 seen[20] == 4'h3) != flip_expect, "qspi_errors.read_cut_in_data",
                 $sformatf("status %h%h, data nibbles %h %h %h before the cut", seen[16], seen[17], seen[18],
                           seen[19], seen[20]));
        tb_check((dut.qspi_oe === 1'b0 && qspi_released >= raised &&
                 qspi_released - raised <= plus_real("qspi_release_limit_ns", 68.0)) != flip_expect,
                 "qspi_errors.release",
                 $sformatf("lines released %.1f ns after the select rose, limit 68 ns", qspi_released - raised));
        qspi_follow_up("qspi_errors.read_cut_in_data");

        // Unknown commands, some one nibble away from a write or a read. The
        // target never drives and nothing changes.
        host_write(QSPI_SCRATCH, 32'hA5C3_0F96, status);
        if (extra != 0) commands[0] = extra;
        foreach (commands[k]) begin
            qspi_nibbles(nibbles, commands[k], QSPI_SCRATCH, 32'h1234_5678, 1'b1);
            qspi_raw(nibbles, 26, seen, driven);
            pulled = 1'b1;
            for (int c = 14; c < 26; c++) if (seen[c] !== 4'hF) pulled = 1'b0;
            host_read(QSPI_SCRATCH, value, status);
            tb_check((!driven && pulled && status == STATUS_DONE && value == 32'hA5C3_0F96) != flip_expect,
                     $sformatf("qspi_errors.unknown_0x%02h", commands[k]),
                     $sformatf("target drove %0d, lines pulled up %0d, 0x%08h after", driven, pulled, value));
        end
        qspi_follow_up("qspi_errors.unknown");

        // rising edges after cycle 25 are ignored and the last nibble stays
        host_write(QSPI_SCRATCH, 32'h9E37_79B9, status);
        qspi_nibbles(nibbles, 8'h0B, QSPI_SCRATCH, 32'h0, 1'b0);
        qspi_raw(nibbles, 30, seen, driven);
        tb_check((seen[16] == 4'hA && seen[17] == 4'h0 && seen[24] == 4'hB && seen[25] == 4'h9 &&
                 seen[26] == 4'h9 && seen[29] == 4'h9) != flip_expect,
                 "qspi_errors.long_read",
                 $sformatf("status %h%h, data ends %h%h, then %h %h %h %h", seen[16], seen[17], seen[24], seen[25],
                           seen[26], seen[27], seen[28], seen[29]));
        qspi_follow_up("qspi_errors.long_read");
        host_write(QSPI_SCRATCH, 32'h0, status);
    endtask

    // Performance monitor over several intervals of short seconds. A
    // schedule of its own injects events into chosen seconds while this
    // task reads every completed record at age 1 just after its roll-over,
    // one record again at age 2 and part of an open one at age 0.
    localparam int PM_RADIO = 6;
    localparam int PM_GARBLED_LANE = 2;

    int pm_part[$];

    task automatic pm_case();
        longint      interval = pm_interval_cycles();
        int          records = int'(plus_int("pm_records", 4));
        logic [31:0] value;
        bit          moved;
        bit          open_checked = 1'b0;
        realtime     boundary;

        for (int w = 0; w < 13; w++) pm_part.push_back(16 * PM_RADIO + w);
        for (int l = 0; l < LANES; l++) begin
            pm_part.push_back(PM_LANE_BIP + 4 * l);
            pm_part.push_back(PM_LANE_LOCK_LOSSES + 4 * l);
        end
        for (int w = PM_CRC; w < PM_WORDS; w++) pm_part.push_back(w);

        tb_note($sformatf("event: performance monitor over %0d intervals of %0d seconds of %0d cycles",
                          records, pm_seconds, pm_tick));
        fork
            pm_schedule();
        join_none

        for (int k = 1; k <= records; k++) begin
            boundary = pm_edge_time(longint'(k) * interval);

            // the count moves only once the closing sweep has ended
            wait_until(boundary - 12000.0);
            mon_read(REG_PM_STATUS, value);
            tb_check(value[15:0] == 16'(longint'(k) - 1 + expect_offset), $sformatf("pm.status.before%0d", k),
                     $sformatf("PM_STATUS 0x%08h before roll-over %0d", value, k));
            wait_until(pm_edge_time(longint'(k) * interval + longint'(PM_SWEEP_CYCLES) + longint'(PM_SLACK)) + 10.0);
            mon_read(REG_PM_STATUS, value);
            tb_check(value[15:0] == 16'(k + expect_offset) && value[20:16] == 5'(k < 23 ? k : 23),
                     $sformatf("pm.status.after%0d", k),
                     $sformatf("PM_STATUS 0x%08h after roll-over %0d", value, k));
            mon_read(REG_AGG_ALARMS, value);
            tb_check((value[7] == 1'b1) != flip_expect, $sformatf("pm.interval_alarm%0d", k),
                     $sformatf("AGG_ALARMS 0x%08h", value));
            mon_write(REG_AGG_ALARMS, 32'h80);
            mon_read(REG_AGG_ALARMS, value);
            tb_check((value[7] == 1'b0) != flip_expect, $sformatf("pm.interval_alarm_cleared%0d", k),
                     $sformatf("AGG_ALARMS 0x%08h", value));

            pm_read(1, pm_list, moved);
            tb_check((!moved) != flip_expect, $sformatf("pm.age1.interval%0d.steady", k - 1),
                     "no roll-over during the read");
            pm_compare($sformatf("age1.interval%0d", k - 1), pm_list, (longint'(k) - 1) * interval + 1,
                       longint'(k) * interval, 1'b1);

            // part of the open record, once, where it fits before the next roll-over
            if (!open_checked && $realtime + real'(pm_part.size() + 4) * host.write_length() <
                                     pm_edge_time((longint'(k) + 1) * interval) - 15000.0) begin
                open_checked = 1'b1;
                pm_read(0, pm_part, moved);
                tb_check((!moved) != flip_expect, $sformatf("pm.age0.interval%0d.steady", k),
                         "no roll-over during the read");
                pm_compare($sformatf("age0.interval%0d", k), pm_part, longint'(k) * interval + 1, pm_read_last, 1'b0);
            end
        end
        tb_check((open_checked) != flip_expect, "pm.age0", "part of an open record was read");

        // the same record one roll-over later, and an age past the last
        pm_read(2, pm_part, moved);
        tb_check((!moved) != flip_expect, $sformatf("pm.age2.interval%0d.steady", records - 2),
                 "no roll-over during the read");
        pm_compare($sformatf("age2.interval%0d", records - 2), pm_part, (longint'(records) - 2) * interval + 1,
                   (longint'(records) - 1) * interval, 1'b1);
        mon_write(REG_PM_READ_AGE, 32'd24);
        mon_read(REG_PM_RECORD + 16'(4 * PM_SECONDS), value);
        tb_check(value == 32'(expect_offset), "pm.age24", $sformatf("seconds word 0x%08h at age 24", value));
        mon_write(REG_PM_READ_AGE, 32'd0);
        tb_check(pm_records_checked == records + 2 + int'(expect_offset), "pm.records",
                 $sformatf("%0d records compared, %0d planned", pm_records_checked, records + 2));
    endtask

    // Injected events, each placed well in_range one second. Seconds must be
    // at least 150 us for the offsets below.
    task automatic pm_schedule();
        realtime    tick_ns = real'(pm_tick) * core_tick_ns();
        int         failed_before;
        int         hits_before;

        if (tick_ns < 150000.0)
            tb_error($sformatf("pm: seconds of %.0f us are too short for the schedule", tick_ns / 1000.0));

        // loss of signal on one link for 30 us in second 4
        wait_until(pm_second_time(4) + 60000.0);
        tb_note($sformatf("pm: radio %0d stopped", PM_RADIO));
        sink_break[PM_RADIO] = 1'b1;
        checker_restart(PM_RADIO);
        radio_stop(PM_RADIO);
        #(30000.0);
        radio_start(PM_RADIO);
        checker_restart(PM_RADIO);

        // BIP-8 errors on lanes 1 and 3 for 30 us in second 5
        wait_until(pm_second_time(5) + 30000.0);
        ch.set_hit_plan(5'b01010, 37, 4'b1100);
        ch.set_hits(1'b1);
        #(30000.0);
        ch.set_hits(1'b0);
        tb_note("pm: BIP-8 errors sent on lanes 1 and 3");

        // one failed frame in second 7, errored but below the threshold
        wait_until(pm_second_time(7) + 30000.0);
        ch.set_hit_plan(5'b00001, 20, 4'b0001);
        hits_before = int'(ch.hits_by_kind[0]);
        ch.set_hits(1'b1);
        wait (int'(ch.hits_by_kind[0]) == hits_before + 1);
        ch.set_hits(1'b0);
        tb_note("pm: one failed frame sent");

        // four failed frames in second 8, severely errored
        wait_until(pm_second_time(8) + 30000.0);
        hits_before = int'(ch.hits_by_kind[0]);
        ch.set_hits(1'b1);
        wait (int'(ch.hits_by_kind[0]) == hits_before + 4);
        ch.set_hits(1'b0);
        tb_note("pm: four failed frames sent");

        // block lock lost on one lane in second 9, which loses the aggregate
        wait_until(pm_second_time(9) + 40000.0);
        sink_break = links;
        failed_before = int'(ch.model_lock_losses[PM_GARBLED_LANE]);
        ch.set_garble(PM_GARBLED_LANE, 1'b1);
        tb_note($sformatf("pm: lane %0d garbled", PM_GARBLED_LANE));
        wait (int'(ch.model_lock_losses[PM_GARBLED_LANE]) == failed_before + 1);
        #(20000.0);
        ch.set_garble(PM_GARBLED_LANE, 1'b0);
    endtask

    // Alarm latches, their masks, the summary and host_irq_n
    task automatic expect_irq(bit low, string label);
        #(200.0);
        tb_check((host_irq_n === !low) != flip_expect, label, $sformatf("host_irq_n %b", host_irq_n));
    endtask

    task automatic clear_all_alarms();
        for (int i = 0; i < LINKS; i++) mon_write(link_reg(i, LINK_ALARMS), 32'h1FF);
        mon_write(REG_AGG_ALARMS, 32'hFF);
    endtask

    localparam int ALARM_RADIO = 3;

    // A PLL forced out of lock for 5 us, which resets its clock domain
    task automatic pll_outage(string pll);
        tb_note($sformatf("event: %s PLL out of lock", pll));
        sink_break = links;
        if (pll == "atx") checker_outage(1'b1);
        if (pll == "ctx") sink_runs = '0;
        pll_unlock_match = {pll, "_pll"};
        pll_unlock = 1'b1;
        #(5000.0);
        pll_unlock = 1'b0;
        wait_reset_release(pll, 0);
        #(2000.0);
        if (pll == "atx") checker_outage(1'b0);
        if (pll == "ctx") sink_runs = links;
    endtask

    task automatic alarms_case();
        logic [31:0] value;
        logic [31:0] fill_before[LINKS];
        logic [31:0] fill_after;
        realtime     tick_ns = real'(pm_tick) * core_tick_ns();
        realtime     irq_at;
        realtime     ramp_ns;
        longint      second;
        longint      boundary;
        real         slope_ppm = plus_real("slope_ppm", 40000.0);
        int          window = int'(plus_hex("pm_slope", 64'h012C_0008) & 64'hFF);

        tb_note("event: alarms, masks and host_irq_n");
        clear_all_alarms();

        // transmit and client transmit PLLs out of lock
        if (!skip_step("pll")) pll_outage("atx");
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[1] == 1'b1 && value[3] == 1'b0) != flip_expect, "alarms.atx_pll",
                 $sformatf("AGG_ALARMS 0x%08h", value));
        mon_write(REG_AGG_ALARMS, 32'hFF);
        if (!skip_step("pll")) pll_outage("ctx");
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[3] == 1'b1 && value[1] == 1'b0) != flip_expect, "alarms.ctx_pll",
                 $sformatf("AGG_ALARMS 0x%08h", value));
        mon_read(REG_STATUS, value);
        tb_check((value[2:0] == 3'b111) != flip_expect, "alarms.plls_locked", $sformatf("STATUS 0x%08h", value));

        // masks: only the forwarded clock alarm reaches the summary
        for (int i = 0; i < LINKS; i++) mon_write(link_reg(i, LINK_ALARM_MASK), 32'h0);
        mon_write(REG_AGG_ALARM_MASK, 32'h10);
        mon_write(REG_IRQ_MASK, 32'h100);

        // An aggregate cut 20 us into a second: lost, receive PLL, clock
        // absent, and a severely errored second once that second has ended.
        // The alarms are cleared at the start of that second, so that one
        // still owed by an earlier second is in before the clear.
        do begin
            mon_read(REG_STATUS, value);
        end while (!value[3] && $realtime < 2.0e6);
        second = pm_cycle / pm_tick + 2;
        wait_until(pm_second_time(second) + 5000.0);
        clear_all_alarms();
        mon_read(REG_ALARM_SUMMARY, value);
        tb_check((value == 0) != flip_expect, "alarms.summary_clear", $sformatf("ALARM_SUMMARY 0x%08h", value));
        expect_irq(1'b0, "alarms.irq_clear");
        wait_until(pm_second_time(second) + 20000.0);
        sink_break = links;
        if (!skip_step("cut")) ch.cut(1'b1);
        #(10000.0);
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[0] && value[2] && value[4] && !value[6]) != flip_expect, "alarms.cut",
                 $sformatf("AGG_ALARMS 0x%08h: lost %0d, receive PLL %0d, clock absent %0d, SES %0d in the second",
                           value, value[0], value[2], value[4], value[6]));
        mon_read(REG_ALARM_SUMMARY, value);
        tb_check((value == 32'h100) != flip_expect, "alarms.cut.summary", $sformatf("ALARM_SUMMARY 0x%08h", value));
        expect_irq(1'b1, "alarms.cut.irq");
        mon_write(REG_AGG_ALARMS, 32'h10);
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[4] == 1'b1) != flip_expect, "alarms.clock_absent_stays",
                 $sformatf("AGG_ALARMS 0x%08h after a clear", value));
        #(20000.0);
        ch.cut(1'b0);
        #(10000.0);
        mon_write(REG_AGG_ALARMS, 32'h10);
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[4] == 1'b0 && value[0] == 1'b1) != flip_expect, "alarms.clock_back",
                 $sformatf("AGG_ALARMS 0x%08h", value));
        expect_irq(1'b0, "alarms.clock_back.irq");
        mon_write(REG_AGG_ALARM_MASK, 32'h01);
        expect_irq(1'b1, "alarms.lost_unmasked.irq");
        wait_until(pm_second_time(second + 1) + 2000.0);
        mon_read(REG_AGG_ALARMS, value);
        tb_check((value[6] == 1'b1) != flip_expect, "alarms.ses",
                 $sformatf("AGG_ALARMS 0x%08h after the second", value));
        mon_write(REG_AGG_ALARM_MASK, 32'h00);
        expect_irq(1'b0, "alarms.agg_masked.irq");

        // a link's loss of signal through ALARM_MASK and IRQ_MASK
        mon_write(REG_IRQ_MASK, 32'h1FF);
        sink_break[ALARM_RADIO] = 1'b1;
        checker_restart(ALARM_RADIO);
        if (!skip_step("radio")) radio_stop(ALARM_RADIO);
        #(20000.0);
        mon_read(link_reg(ALARM_RADIO, LINK_ALARMS), value);
        tb_check((value[0] == 1'b1) != flip_expect, "alarms.los", $sformatf("ALARMS 0x%08h", value));
        mon_read(REG_ALARM_SUMMARY, value);
        tb_check((value == 0) != flip_expect, "alarms.los_masked", $sformatf("ALARM_SUMMARY 0x%08h", value));
        expect_irq(1'b0, "alarms.los_masked.irq");
        mon_write(link_reg(ALARM_RADIO, LINK_ALARM_MASK), 32'h1);
        mon_read(REG_ALARM_SUMMARY, value);
        tb_check((value == 32'(1 << ALARM_RADIO)) != flip_expect, "alarms.los_unmasked",
                 $sformatf("ALARM_SUMMARY 0x%08h", value));
        expect_irq(1'b1, "alarms.los_unmasked.irq");
        mon_write(REG_IRQ_MASK, 32'h1FF & ~32'(1 << ALARM_RADIO));
        expect_irq(1'b0, "alarms.irq_masked");
        mon_write(REG_IRQ_MASK, 32'h1FF);
        expect_irq(1'b1, "alarms.irq_unmasked");
        if (!skip_step("restart")) radio_start(ALARM_RADIO);
        checker_restart(ALARM_RADIO);
        #(20000.0);
        mon_write(link_reg(ALARM_RADIO, LINK_ALARMS), 32'h1FF);
        mon_read(REG_ALARM_SUMMARY, value);
        tb_check((value == 0) != flip_expect, "alarms.los_cleared", $sformatf("ALARM_SUMMARY 0x%08h", value));
        expect_irq(1'b0, "alarms.los_cleared.irq");
        mon_write(link_reg(ALARM_RADIO, LINK_ALARM_MASK), 32'h0);

        // The interval-ended alarm alone on the interrupt. It is set when
        // the closing sweep ends, within 512 cycles of the roll-over.
        mon_write(REG_AGG_ALARM_MASK, 32'h80);
        mon_write(REG_IRQ_MASK, 32'h100);
        mon_write(REG_AGG_ALARMS, 32'hFF);
        expect_irq(1'b0, "alarms.interval.armed");
        // a roll-over whose sweep may still run is let pass first
        if (pm_cycle % pm_interval_cycles() < longint'(PM_SWEEP_CYCLES) + 100) #(10000.0);
        mon_write(REG_AGG_ALARMS, 32'hFF);
        boundary = (pm_cycle / pm_interval_cycles() + 1) * pm_interval_cycles();
        fork
            begin : wait_irq
                @(negedge host_irq_n);
            end
            begin
                wait_until(pm_edge_time(boundary) + 20000.0);
            end
        join_any
        irq_at = $realtime;
        tb_check((host_irq_n == 1'b0 && irq_at >= pm_edge_time(boundary) &&
                 irq_at <= pm_edge_time(boundary + longint'(PM_SWEEP_CYCLES) + longint'(PM_SLACK) + 3) + 4.0 * HOST_NS) != flip_expect,
                 "alarms.interval.irq",
                 $sformatf("host_irq_n fell %.3f us after the roll-over, limit %.3f us",
                           (irq_at - pm_edge_time(boundary)) / 1000.0,
                           (real'(PM_SWEEP_CYCLES + PM_SLACK + 3) * core_tick_ns() + 4.0 * HOST_NS) / 1000.0));
        mon_write(REG_AGG_ALARMS, 32'h80);
        expect_irq(1'b0, "alarms.interval.cleared");
        mon_write(REG_IRQ_MASK, 32'h0);
        mon_write(REG_AGG_ALARM_MASK, 32'h7F);
        for (int i = 0; i < LINKS; i++) mon_write(link_reg(i, LINK_ALARM_MASK), 32'h1FF);

        // Fill slope. Every loop tracks, the fill holds for three windows
        // with no alarm, then the aggregate delay grows until the fill has
        // moved by more than the limit within a window.
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            do begin
                mon_read(link_reg(i, LINK_STATUS), value);
                if (value[6:4] != 3'd4) #(10000.0);
            end while (value[6:4] != 3'd4 && $realtime < 2.5e6);
        end
        clear_all_alarms();
        #(real'(window + 1) * tick_ns);
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            mon_read(link_reg(i, LINK_ALARMS), value);
            tb_check((value[8] == 1'b0) != flip_expect, $sformatf("alarms.link%0d.no_slope", i),
                     $sformatf("ALARMS 0x%08h with the fill held", value));
            mon_read(link_reg(i, LINK_STATUS), fill_before[i]);
        end
        ramp_ns = (real'(window) + 1.5) * tick_ns;
        tb_note($sformatf("alarms: aggregate delay grows at %.0f ppm for %.0f us", slope_ppm, ramp_ns / 1000.0));
        if (!skip_step("ramp")) begin
            ch.set_slew_ppm(slope_ppm);
            ch.set_delay_ps(ch.delay_ps() + slope_ppm * 1.0e-6 * ramp_ns * 1000.0);
        end
        #(ramp_ns + tick_ns);
        ch.set_slew_ppm(plus_real("agg_slew_ppm", 10.0));
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            mon_read(link_reg(i, LINK_STATUS), fill_after);
            mon_read(link_reg(i, LINK_ALARMS), value);
            tb_check((value[8] == 1'b1) != flip_expect, $sformatf("alarms.link%0d.slope", i),
                     $sformatf("ALARMS 0x%08h, fill %0d before the ramp and %0d after", value,
                               fill_before[i][31:16], fill_after[31:16]));
        end
    endtask

    // Monitor timing registers changed part way through a second or an
    // interval, and PM_TICK written outside its range. Only the
    // interval-ended alarm reaches host_irq_n here, so each fall of it times
    // an interval end, and the records are read back while PM_TICK at its
    // upper bound holds the ages still.
    localparam longint PM_CLOSE_MIN  = 324;
    localparam longint PM_CLOSE_MAX  = 326;
    localparam longint PM_IRQ_CYCLES = 8;   // 3 clk_core and 3 clk_host cycles
    localparam longint PM_TICK_MIN   = 1024;
    localparam longint PM_TICK_MAX   = 75000000;

    realtime pm_irq_falls[$];
    int      pm_falls_taken = 0;

    always @(negedge host_irq_n) pm_irq_falls.push_back($realtime);

    // clear the interval-ended alarm so that the next end shows
    task automatic pm_arm();
        mon_write(REG_AGG_ALARMS, 32'h80);
        pm_falls_taken = pm_irq_falls.size();
    endtask

    // A write takes effect between the edge that samples its last data
    // nibble (cycle 13) and the end of the register round trip, 360 ns on.
    task automatic pm_timed_write(input logic [15:0] address, input logic [31:0] data,
                                  output longint effect_low, output longint effect_high);
        realtime issued = $realtime + 27.0 * host.half_period;
        mon_write(address, data);
        effect_low = pm_cycle_at(issued);
        effect_high = pm_cycle_at(issued + 360.0) + longint'(PM_SLACK);
    endtask

    // Waits for the fall of host_irq_n that an interval ending in one of the
    // cycles low to high must give, and narrows the end to the cycles that
    // the fall allows. Without a fall the end stays at low to high.
    task automatic pm_expect_end(input string label, input longint low, input longint high,
                                 output longint end_low, output longint end_high, output realtime fall);
        realtime earliest = pm_edge_time(low + PM_CLOSE_MIN - longint'(PM_SLACK));
        realtime latest = pm_edge_time(high + PM_CLOSE_MAX + PM_IRQ_CYCLES + longint'(PM_SLACK));
        longint  seen_low;
        longint  seen_high;
        bit      seen;

        fork
            wait (pm_irq_falls.size() > pm_falls_taken);
            wait_until(latest + 20000.0);
        join_any
        seen = pm_irq_falls.size() > pm_falls_taken;
        fall = seen ? pm_irq_falls[pm_falls_taken] : latest;
        seen_low = pm_cycle_at(fall) - (PM_CLOSE_MAX + PM_IRQ_CYCLES + longint'(PM_SLACK));
        seen_high = pm_cycle_at(fall) - (PM_CLOSE_MIN - longint'(PM_SLACK));
        tb_check((seen && fall >= earliest && fall <= latest) != flip_expect, label,
                 seen ? $sformatf("host_irq_n fell at %.3f us, an end in cycles %0d to %0d, expected %0d to %0d",
                                  fall / 1000.0, seen_low, seen_high, low, high)
                      : $sformatf("no interval end by %.3f us, expected in cycles %0d to %0d", $realtime / 1000.0,
                                  low, high));
        end_low = low;
        end_high = high;
        if (seen && seen_low <= high && seen_high >= low) begin
            if (seen_low > low) end_low = seen_low;
            if (seen_high < high) end_high = seen_high;
        end
    endtask

    // The spacing of two falls is the length of the interval between them,
    // give or take the closing sweep's two lengths and the path to the pin.
    function automatic void pm_check_length(string label, realtime earlier, realtime later, longint cycles);
        longint measured = longint'((later - earlier) / core_tick_ns());
        longint tolerance = PM_CLOSE_MAX - PM_CLOSE_MIN + PM_IRQ_CYCLES;
        tb_check((measured >= cycles - tolerance && measured <= cycles + tolerance) != flip_expect, label,
                 $sformatf("%0d cycles between interval ends, expected %0d", measured, cycles));
    endfunction

    // A record whose ends are known to ranges of cycles. With common, first
    // and last move together over the range of first, otherwise every pair
    // of the two ranges is tried.
    function automatic void pm_compare_range(string label, int list[$], longint first_low, longint first_high,
                                             longint last_low, longint last_high, bit common, bit one_second);
        longint firsts[$];
        longint lasts[$];
        pm_take_channel_events();
        if (common) begin
            for (longint d = 0; d <= first_high - first_low; d++) begin
                firsts.push_back(first_low + d);
                lasts.push_back(last_low + d);
            end
        end else begin
            for (longint f = first_low; f <= first_high; f++)
                for (longint l = last_low; l <= last_high; l++) begin
                    firsts.push_back(f);
                    lasts.push_back(l);
                end
        end
        pm_records_checked += pm.compare_spans(label, list, pm_words, firsts, lasts, lasts, firsts.size() / 2, 1'b1,
                                               one_second, expect_offset);
    endfunction

    task automatic pm_config_case();
        longint      tick = pm_tick;
        longint      interval = pm_interval_cycles();
        longint      lowered = tick / 3;
        longint      low_tick = plus_int("pm_tick_low", 100);
        longint      high_tick = plus_hex("pm_tick_high", 64'h07FF_FFFF);
        longint      remaining = 2000;
        longint      start = 0;
        longint      slack = longint'(PM_SLACK);
        longint      effect_low;
        longint      effect_high;
        longint      end_low[8];
        longint      end_high[8];
        longint      shift_low;
        longint      shift_high;
        longint      preload_at;
        realtime     fall[8];
        logic [31:0] value;
        int          list[$];
        int          ages[4] = '{7, 5, 4, 3};
        bit          moved;

        tb_note($sformatf("event: PM_INTERVAL and PM_TICK changed mid-interval, seconds of %0d cycles", tick));
        if (pm_seconds < 4 || tick < 6 * PM_TICK_MIN)
            tb_error("pm: pm_config_change needs intervals of 4 seconds or more and seconds of 6,144 cycles or more");
        for (int i = 0; i < LINKS; i++)
            if (link_on(i)) for (int w = 0; w < 13; w++) list.push_back(16 * i + w);
        for (int l = 0; l < LANES; l++) begin
            list.push_back(PM_LANE_BIP + 4 * l);
            list.push_back(PM_LANE_LOCK_LOSSES + 4 * l);
        end
        for (int w = PM_CRC; w < PM_WORDS; w++) list.push_back(w);
        list.push_back(13);
        list.push_back(255);
        mon_write(REG_AGG_ALARM_MASK, 32'h80);
        mon_write(REG_IRQ_MASK, 32'h100);

        // PM_INTERVAL lowered to 1 halfway through a third second
        while (pm_edge_time(start * interval + 2 * tick + tick / 2) < $realtime + 30000.0) start++;
        pm_arm();
        wait_until(pm_edge_time(start * interval + 2 * tick + tick / 2) - 27.0 * host.half_period);
        if (!skip_step("interval")) pm_timed_write(REG_PM_INTERVAL, 32'd1, effect_low, effect_high);
        pm_expect_end("pm_config.interval_lowered", start * interval + 3 * tick, start * interval + 3 * tick,
                      end_low[0], end_high[0], fall[0]);
        pm_arm();
        mon_read(REG_PM_STATUS, value);
        tb_check(value[15:0] == 16'(start + 1 + expect_offset), "pm_config.status.interval_lowered",
                 $sformatf("PM_STATUS 0x%08h", value));
        pm_expect_end("pm_config.one_second", end_low[0] + tick, end_high[0] + tick, end_low[1], end_high[1],
                      fall[1]);
        pm_arm();

        // PM_TICK lowered below the count two thirds into a second, which
        // then ends at once
        wait_until(pm_edge_time(start * interval + 4 * tick + 2 * tick / 3) - 27.0 * host.half_period);
        if (!skip_step("tick")) pm_timed_write(REG_PM_TICK, 32'(lowered), effect_low, effect_high);
        pm_expect_end("pm_config.tick_lowered", effect_low, effect_high, end_low[2], end_high[2], fall[2]);
        pm_arm();
        pm_expect_end("pm_config.tick_new_length", end_low[2] + lowered, end_high[2] + lowered, end_low[3],
                      end_high[3], fall[3]);
        pm_check_length("pm_config.tick_new_length.cycles", fall[2], fall[3], lowered);
        pm_arm();

        // PM_TICK below 1,024, written before the count reaches 1,024
        pm_timed_write(REG_PM_TICK, 32'(low_tick), effect_low, effect_high);
        if (effect_high >= end_low[3] + PM_TICK_MIN - 64)
            tb_error($sformatf("pm: PM_TICK written %0d cycles into its second, too late", effect_high - end_low[3]));
        for (int k = 4; k < 7; k++) begin
            pm_expect_end($sformatf("pm_config.tick_below_range%0d", k - 3), end_low[k - 1] + PM_TICK_MIN,
                          end_high[k - 1] + PM_TICK_MIN, end_low[k], end_high[k], fall[k]);
            pm_check_length($sformatf("pm_config.tick_below_range%0d.cycles", k - 3), fall[k - 1], fall[k],
                            PM_TICK_MIN);
            pm_arm();
        end

        // PM_TICK above 75,000,000, after which no interval ends for a while
        pm_timed_write(REG_PM_TICK, 32'(high_tick), effect_low, effect_high);
        if (effect_high >= end_low[6] + PM_TICK_MIN - 64)
            tb_error($sformatf("pm: PM_TICK written %0d cycles into its second, too late", effect_high - end_low[6]));
        mon_read(REG_PM_STATUS, value);
        tb_check(value[15:0] == 16'(start + 7 + expect_offset) && value[20:16] == 5'(start + 7 < 23 ? start + 7 : 23),
                 "pm_config.status", $sformatf("PM_STATUS 0x%08h after %0d intervals", value, start + 7));

        // The at-once end is the least certain, and every later end moves
        // with it, so the narrowest range, the last, gives its shift.
        shift_low = end_low[6] - (end_low[2] + lowered + 3 * PM_TICK_MIN);
        shift_high = end_high[6] - (end_low[2] + lowered + 3 * PM_TICK_MIN);
        if (shift_low < 0) shift_low = 0;
        if (shift_high > end_high[2] - end_low[2]) shift_high = end_high[2] - end_low[2];
        if (shift_low > shift_high) begin
            shift_low = 0;
            shift_high = end_high[2] - end_low[2];
        end
        tb_note($sformatf("pm: PM_TICK lowered at cycles %0d to %0d, interval ends from host_irq_n at %0d to %0d",
                          end_low[2], end_high[2], end_low[2] + shift_low, end_low[2] + shift_high));

        // the records at ages 7, 5, 4 and 3
        foreach (ages[n]) begin
            pm_read(ages[n], list, moved);
            tb_check((!moved) != flip_expect, $sformatf("pm_config.age%0d.steady", ages[n]),
                     "no roll-over during the read");
            case (ages[n])
                7: pm_compare_range("config.interval_lowered", list, start * interval + 1 - slack,
                                    start * interval + 1 + slack, start * interval + 3 * tick - slack,
                                    start * interval + 3 * tick + slack, 1'b1, 1'b0);
                5: pm_compare_range("config.tick_lowered", list, end_low[1] - slack + 1, end_high[1] + slack + 1,
                                    end_low[2] + shift_low - slack, end_low[2] + shift_high + slack, 1'b0, 1'b1);
                4: pm_compare_range("config.tick_new_length", list, end_low[2] + shift_low - slack + 1,
                                    end_low[2] + shift_high + slack + 1, end_low[2] + shift_low - slack + lowered,
                                    end_low[2] + shift_high + slack + lowered, 1'b1, 1'b1);
                default: pm_compare_range("config.tick_below_range", list,
                                          end_low[2] + shift_low - slack + lowered + 1,
                                          end_low[2] + shift_high + slack + lowered + 1,
                                          end_low[2] + shift_low - slack + lowered + PM_TICK_MIN,
                                          end_low[2] + shift_high + slack + lowered + PM_TICK_MIN, 1'b1, 1'b1);
            endcase
        end
        tb_check((pm_irq_falls.size() == pm_falls_taken) != flip_expect, "pm_config.tick_above_range.held",
                 $sformatf("%0d interval ends in the %.0f us after PM_TICK was raised",
                           pm_irq_falls.size() - pm_falls_taken, ($realtime - fall[6]) / 1000.0));

        // A second at the upper bound lasts 1 s, out of reach here, so the
        // monitor's count of it is preloaded to leave 2,000 cycles.
        @(negedge clk_core_in);
        preload_at = pm_cycle;
        dut.host_regs.monitor.tick_count = 27'(PM_TICK_MAX - remaining);
        pm_expect_end("pm_config.tick_above_range", preload_at + remaining, preload_at + remaining, end_low[7],
                      end_high[7], fall[7]);
        pm_arm();
        pm_read(1, list, moved);
        tb_check((!moved) != flip_expect, "pm_config.age1.steady", "no roll-over during the read");
        pm_compare_range("config.tick_above_range", list,
                         end_low[2] + shift_low - slack + lowered + 3 * PM_TICK_MIN + 1,
                         end_low[2] + shift_high + slack + lowered + 3 * PM_TICK_MIN + 1,
                         end_low[7] - slack, end_high[7] + slack, 1'b0, 1'b1);
        mon_read(REG_PM_STATUS, value);
        tb_check(value[15:0] == 16'(start + 8 + expect_offset), "pm_config.status.final",
                 $sformatf("PM_STATUS 0x%08h after %0d intervals", value, start + 8));

        mon_write(REG_PM_READ_AGE, 32'd0);
        mon_write(REG_IRQ_MASK, 32'h0);
        mon_write(REG_AGG_ALARM_MASK, 32'h7F);
        mon_write(REG_AGG_ALARMS, 32'h80);
    endtask

    // DOMAIN_RESET on its clk_ctx bit, whose loops restart with their kept
    // D and F. The register address is given again here because the reset
    // cases' file comes after this one.
    localparam logic [15:0] REG_RESET_HOLD = 16'h003C;
    localparam logic [31:0] CTX_RESET_BIT  = 32'h4;

    realtime ctx_reset_fell = -1.0;
    realtime ctx_reset_held[$];
    int      domain_reset_falls = 0;

    always @(negedge dut.rst_ctx_n) ctx_reset_fell = $realtime;
    always @(posedge dut.rst_ctx_n) if (ctx_reset_fell >= 0.0) ctx_reset_held.push_back($realtime - ctx_reset_fell);
    always @(negedge dut.rst_arx_n or negedge dut.rst_atx_n or negedge dut.rst_ctx_n) domain_reset_falls++;

    for (genvar i = 0; i < LINKS; i++) begin : rx_reset_watch
        always @(negedge dut.rst_rx_n[i]) domain_reset_falls++;
    end

    // The reset asserts a cycle after the hold starts and is released on
    // the third clk_ctx edge after the hold ends.
    function automatic void check_ctx_pulses(string label, int first, int count);
        realtime ctx_ns = 1000.0 / 120.0;
        string   text = "";
        bit      ok = ctx_reset_held.size() == first + count;
        for (int n = first; n < ctx_reset_held.size(); n++) begin
            text = {text, $sformatf(" %.1f", ctx_reset_held[n])};
            if (ctx_reset_held[n] < 64.0 * CORE_NS + 2.0 * ctx_ns - 1.0 ||
                ctx_reset_held[n] > 64.0 * CORE_NS + 3.0 * ctx_ns + 1.0) ok = 1'b0;
        end
        tb_check(ok != flip_expect, label, $sformatf("%0d resets, %0d expected, held%s ns", ctx_reset_held.size() - first,
                                                     count, text));
    endfunction

    task automatic domain_reset_read_case();
        logic [31:0] quiet = {16'd0, ~links, 8'd0};
        logic [31:0] zero = 32'(plus_hex("domain_reset_zero", 0));
        logic [31:0] value;
        logic [3:0]  nibbles[$];
        logic [3:0]  seen[$];
        bit          driven;
        int          status;
        int          falls;
        int          pulses;
        realtime     read_at;

        tb_note("event: DOMAIN_RESET written and read on the clk_ctx bit");
        sink_break = links;
        sink_runs = '0;

        // only the disabled links are in reset
        mon_read(REG_RESET_HOLD, value);
        tb_check((value == quiet) != flip_expect, "domain_reset.quiet",
                 $sformatf("DOMAIN_RESET 0x%08h with links 0x%02h enabled", value, links));

        // a zero starts nothing
        falls = domain_reset_falls;
        mon_write(REG_RESET_HOLD, zero);
        #(3000.0);
        mon_read(REG_RESET_HOLD, value);
        tb_check((domain_reset_falls == falls && value == quiet) != flip_expect, "domain_reset.zero",
                 $sformatf("%0d resets after a write of 0x%08h, DOMAIN_RESET 0x%08h", domain_reset_falls - falls,
                           zero, value));

        // A write of one cut after its last data nibble, so that the read
        // after it is issued 750 ns later, inside the 64-cycle hold. Both
        // take the same path into clk_core.
        pulses = ctx_reset_held.size();
        qspi_nibbles(nibbles, 8'h02, REG_RESET_HOLD, CTX_RESET_BIT, 1'b1);
        if (!skip_step("reset_write")) qspi_raw(nibbles, 14, seen, driven);
        read_at = $realtime + 11.0 * host.half_period;
        host_read(REG_RESET_HOLD, value, status);
        tb_check((status == STATUS_DONE && value == (quiet | CTX_RESET_BIT)) != flip_expect,
                 "domain_reset.read_in_reset",
                 $sformatf("status %0d, DOMAIN_RESET 0x%08h, read issued %.1f ns after the reset asserted", status,
                           value, read_at - ctx_reset_fell));
        #(2000.0);
        check_ctx_pulses("domain_reset.write_one", pulses, 1);

        // the bit falls again once the hold has ended
        mon_read(REG_RESET_HOLD, value);
        tb_check((value == quiet) != flip_expect, "domain_reset.read_after_hold",
                 $sformatf("DOMAIN_RESET 0x%08h", value));

        // every write of one starts a hold of its own
        pulses = ctx_reset_held.size();
        mon_write(REG_RESET_HOLD, CTX_RESET_BIT);
        mon_write(REG_RESET_HOLD, CTX_RESET_BIT);
        #(2000.0);
        check_ctx_pulses("domain_reset.write_twice", pulses, 2);
        mon_read(REG_RESET_HOLD, value);
        tb_check((value == quiet) != flip_expect, "domain_reset.read_after_twice",
                 $sformatf("DOMAIN_RESET 0x%08h", value));
        sink_runs = links;
    endtask

    task automatic monitor_event(string name, string argument, inout bit handled);
        int number = argument.len() > 0 ? argument.atoi() : 0;
        handled = 1'b1;
        case (name)
            "errors":            errors_case();
            "data_errors":       data_errors_case();
            "lane_lock":         lane_lock_case(number);
            "lane_slip":         lane_slip_case(number);
            "radio_clock":       radio_clock_case(number);
            "qspi_errors":       qspi_errors_case();
            "pm":                pm_case();
            "alarms":            alarms_case();
            "pm_config_change":  pm_config_case();
            "domain_reset_read": domain_reset_read_case();
            default:             handled = 1'b0;
        endcase
    endtask

    task automatic monitor_final();
        pm_take_line_frames();
        if (pm_check)
            tb_check((pm_frames_paired > 0 && pm_frames_unsent == 0) != flip_expect, "pm.cn_from_lanes",
                     $sformatf("%0d frame starts paired with a frame on the lanes, %0d never sent, %0d before the checker found the frames",
                               pm_frames_paired, pm_frames_unsent, pm_frames_early));
    endtask
