// Monitor rules cycle by cycle: PM_TICK and PM_INTERVAL written mid-count,
// events and levels at a roll-over, and loss-of-signal timing

    // Accesses placed on a chosen clk_core cycle
    localparam int      LAND_WRITE   = 0;
    localparam int      LAND_READ    = 1;
    localparam int      LAND_RECORD  = 2;
    localparam int      LAND_PHASES  = 20;
    localparam realtime LAND_PERIOD  = 80.0;   // 6 clk_core and 4 clk_host cycles

    // cycle that a clk_core edge ends
    function automatic longint edge_cycle(realtime t);
        return longint'($floor((t - pm_first_edge) / core_tick_ns() + 0.5)) + 1;
    endfunction

    // What the card does in each cycle, seen at the edge that ends it
    localparam int LOS_RADIO = 4;

    longint    stage_cycle = -1;
    longint    ram_cycle = -1;
    longint    rollover_cycles[$];
    longint    frame_cycles[$];
    bit        los_seen = 1'b0;
    longint    los_first_cycles[$];
    longint    los_last_cycles[$];

    always @(posedge clk_core_in) if (dut.rst_core_n === 1'b1 && pm_cycle > 1) begin
        longint cycle;
        cycle = edge_cycle($realtime);
        if (dut.host_regs.a_valid) stage_cycle = cycle;
        if (dut.host_regs.monitor.host_cycle && dut.host_regs.monitor.read_pending) ram_cycle = cycle;
        if (dut.host_regs.monitor.host_cycle && dut.host_regs.monitor.rollover_due) rollover_cycles.push_back(cycle);
        if (dut.frame_start) frame_cycles.push_back(cycle);
        if (dut.link_status[LOS_RADIO].los && !los_seen) los_first_cycles.push_back(cycle);
        if (!dut.link_status[LOS_RADIO].los && los_seen) los_last_cycles.push_back(cycle - 1);
        los_seen = dut.link_status[LOS_RADIO].los;
    end

    // Rising edges of the radio's forwarded clock, numbered from 1. The
    // card's divider starts at zero, so its top bit toggles on every edge
    // whose number is a multiple of four.
    longint  radio_rises = 0;
    realtime radio_rise_times[$];

    always @(posedge rx_clk[LOS_RADIO]) begin
        radio_rise_times.push_back($realtime);
        radio_rises++;
    end

    // time of rising edge n, past or to come while the clock runs
    function automatic realtime radio_rise_at(longint n);
        if (n <= radio_rises) return radio_rise_times[n - 1];
        return radio_rise_times[radio_rises - 1] + real'(n - radio_rises) * 2.0 * BIT_NS;
    endfunction

    // A stop after rising edge n: the divider last toggled on the last
    // multiple of four, and loss of signal is first seen 79 cycles after
    // the first clk_core edge past that toggle.
    function automatic longint los_first_after(longint n);
        return pm_cycle_at(radio_rise_at(4 * (n / 4))) + 79;
    endfunction

    // Landing offset of each access kind by its start phase in the common
    // period of the board clocks, in cycles after the cycle of the start
    int land_offset[3][LAND_PHASES];

    function automatic longint land_seen(int kind);
        return kind == LAND_RECORD ? ram_cycle : stage_cycle;
    endfunction

    function automatic realtime land_phase_time(int phase);
        return real'(phase) * (LAND_PERIOD / real'(LAND_PHASES)) + 0.5;
    endfunction

    task automatic land_calibrate(int kind, logic [15:0] address, logic [31:0] data);
        realtime base;
        realtime start;
        wait (!host.busy);
        base = LAND_PERIOD * ($floor($realtime / LAND_PERIOD) + 1.0);
        for (int phase = 0; phase < LAND_PHASES; phase++) begin
            start = base + land_phase_time(phase);
            while (start < $realtime + 1.0) start += LAND_PERIOD;
            wait_until(start);
            access(kind == LAND_WRITE ? ACCESS_WRITE : ACCESS_READ, address, data);
            land_offset[kind][phase] = int'(land_seen(kind) - pm_cycle_at(start));
        end
    endtask

    // earliest start, at least 100 ns from now, whose access lands in the
    // target cycle, or -1
    function automatic realtime land_start(int kind, longint target);
        realtime best = -1.0;
        realtime first;
        realtime start;
        longint  cycle;
        for (int phase = 0; phase < LAND_PHASES; phase++) begin
            cycle = target - longint'(land_offset[kind][phase]);
            first = pm_edge_time(cycle - 1);
            start = LAND_PERIOD * $floor(first / LAND_PERIOD) + land_phase_time(phase);
            while (start <= first) start += LAND_PERIOD;
            if (start < pm_edge_time(cycle) && start > $realtime + 100.0 && (best < 0.0 || start < best))
                best = start;
        end
        return best;
    endfunction

    task automatic land_access(input int kind, input logic [15:0] address, input logic [31:0] data,
                               input longint target, output logic [31:0] value, output longint landed);
        realtime start = land_start(kind, target);
        landed = -1;
        value = 'x;
        if (start < 0.0 || host.busy) return;
        wait_until(start);
        access(kind == LAND_WRITE ? ACCESS_WRITE : ACCESS_READ, address, data);
        value = access_data;
        landed = land_seen(kind);
    endtask

    // Records the case expects, read back once the ages are held still
    string  rules_labels[$];
    longint rules_numbers[$];
    longint rules_firsts[$];
    int     rules_end_index[$];
    int     rules_end_count[$];
    bit     rules_full[$];
    longint rules_ends[$];

    longint rules_completed;
    longint rules_last_end;
    string  rules_pending = "";
    longint roll_offset[2] = '{-1, -1};

    // Times the interval end that is still owed a fall of host_irq_n, and
    // learns how far after its end each parity of cycle rolls over.
    task automatic rules_settle();
        longint low;
        longint high;
        realtime fall;
        if (rules_pending == "") return;
        pm_expect_end({"rules.", rules_pending, ".end"}, rules_last_end, rules_last_end, low, high, fall);
        pm_arm();
        foreach (rollover_cycles[k])
            if (rollover_cycles[k] > rules_last_end && rollover_cycles[k] < rules_last_end + 400)
                roll_offset[1'(rules_last_end % 2)] = rollover_cycles[k] - rules_last_end;
        rules_pending = "";
    endtask

    function automatic void rules_record(string label, longint first, longint ends[$], bit full);
        rules_completed++;
        rules_labels.push_back(label);
        rules_numbers.push_back(rules_completed);
        rules_firsts.push_back(first);
        rules_end_index.push_back(rules_ends.size());
        rules_end_count.push_back(ends.size());
        rules_full.push_back(full);
        foreach (ends[k]) rules_ends.push_back(ends[k]);
        rules_last_end = ends[ends.size() - 1];
        rules_pending = label;
    endfunction

    // A record against the reference, every boundary where the rules put it
    function automatic void rules_compare(string label, int list[$], longint first, longint ends[$]);
        longint expected[PM_WORDS];
        longint value;
        longint wanted;
        int     failures = 0;
        pm_take_channel_events();
        pm.expect_seconds(first, ends, expected);
        foreach (list[n]) begin
            value = pm.pm_word_value(list[n], pm_words[list[n]]) - expect_offset;
            wanted = list[n] < PM_WORDS && pm.pm_group(list[n]) != "unused" ? expected[list[n]] : 0;
            if ($isunknown(pm_words[list[n]]) || value != wanted) begin
                failures++;
                tb_note($sformatf("rules %s word %0d (%s): read %0d, expected %0d", label, list[n],
                                  pm.pm_word_name(list[n]), value, wanted));
            end
        end
        tb_check(failures == 0, {"rules.", label, ".record"},
                 $sformatf("%0d of %0d words differ, cycles %0d to %0d in %0d seconds, %0d seconds and Cn 10/11 %0d/%0d read",
                           failures, list.size(), first, ends[ends.size() - 1], ends.size(),
                           pm_words[PM_SECONDS], pm_words[PM_CN10], pm_words[PM_CN11]));
    endfunction

    // Word lists: a few words that a boundary moves, or the whole of link
    // 0, the radio's loss-of-signal word and the aggregate's seconds
    int rules_short[$] = '{PM_CN10, PM_CN11, 16 * LOS_RADIO + PM_LOS_SECONDS, PM_SECONDS};
    int rules_long[$];

    initial begin
        for (int w = 0; w < 13; w++) rules_long.push_back(w);
        rules_long.push_back(16 * LOS_RADIO + PM_HOLDOVER_SECONDS);
        rules_long.push_back(16 * LOS_RADIO + PM_LOS_SECONDS);
        for (int w = PM_CRC; w < PM_WORDS; w++) rules_long.push_back(w);
    end

    // first frame start at or after a cycle, from the last four seen
    function automatic longint next_frame(longint from);
        longint best = -1;
        longint candidate;
        for (int k = frame_cycles.size() - 4; k < frame_cycles.size(); k++) begin
            candidate = frame_cycles[k];
            while (candidate < from) candidate += 825;
            if (best < 0 || candidate < best) best = candidate;
        end
        return best;
    endfunction

    function automatic bit frame_seen(longint cycle);
        foreach (frame_cycles[k]) if (frame_cycles[k] == cycle) return 1'b1;
        return 1'b0;
    endfunction

    // a restart time at or after t whose rising edges keep 0.6 ns (mod
    // 5/3 ns) away from every clk_core edge
    function automatic realtime radio_restart_time(realtime t);
        return pm_edge_time(pm_cycle_at(t + BIT_NS)) + 0.6 - BIT_NS;
    endfunction

    // the restart, at the same spacing from clk_core, whose first rising
    // edge is the latest at or before the given time
    function automatic realtime radio_restart_before(realtime rise_limit);
        realtime rise = pm_edge_time(pm_cycle_at(rise_limit) - 1) + 0.6;
        while (rise + 5.0 / 3.0 <= rise_limit) rise += 5.0 / 3.0;
        return rise - BIT_NS;
    endfunction

    // One interval of three seconds: the first positions the other two,
    // the second has base cycles, and the third is the trial second. Its
    // end falls on the anchor (offset 0) or one cycle before it (offset 1),
    // where the anchor is a frame start, the first cycle with loss of
    // signal or the last one. The trial second is plain (base cycles
    // again), lowered (PM_TICK 4,000 held from its cycle 5,000) or raised
    // (20,000 held from its cycle 5,000).
    task automatic rules_trial(string label, string kind, string anchor, int offset);
        longint      base = kind == "plain" ? 1200 : 12000;
        longint      span = kind == "plain" ? base - 1 : kind == "lowered" ? 5000 : 19999;
        longint      first = rules_last_end + 1;
        longint      earliest = first + 1100 + base + span + longint'(offset);
        longint      mark = -1;
        longint      stop_rise = -1;
        longint      toggle_rise;
        longint      position;
        longint      trial_first;
        longint      trial_end;
        longint      landed;
        longint      ends[$];
        realtime     restart = -1.0;
        logic [31:0] value;
        bit          aimed;
        string       detail;

        // the anchor and the length of the first second
        wait_until(pm_edge_time(rules_last_end - 1000));
        case (anchor)
            "frame": begin
                mark = next_frame(earliest);
                while (kind != "plain" &&
                       land_start(LAND_WRITE, mark - longint'(offset) - span + 4998) < 0.0) mark = next_frame(mark + 1);
            end
            "los_rise": begin
                // the restart after the last trial sets the edges to come
                wait (radio[LOS_RADIO].source.running);
                #(100.0);
                stop_rise = radio_rises + 1;
                while (los_first_after(stop_rise) < earliest) stop_rise += 1;
                mark = los_first_after(stop_rise);
            end
            default: mark = earliest;
        endcase
        trial_end = mark - longint'(offset);
        trial_first = trial_end - span;
        position = trial_first - base - first;
        // +rules_end_shift=<n> moves the trial second's end in the reference
        // only, for the record checks to be seen failing
        ends = '{first + position - 1, first + position + base - 1, trial_end + plus_int("rules_end_shift", 0)};
        tb_note($sformatf("rules %s: %s second, %s in cycle %0d, seconds of %0d, %0d and %0d cycles from %0d",
                          label, kind, anchor, mark, position, base, span + 1, first));

        // first second
        wait_until(pm_edge_time(first - 1) + 1.0);
        mon_write(REG_PM_TICK, 32'(position));
        if (stage_cycle >= first + position - 3) tb_error($sformatf("rules %s: PM_TICK of %0d in stage A at cycle %0d, too late",
                                                                      label, position, stage_cycle));
        rules_settle();

        // The radio stops here for the clearing trial, and restarts so that
        // its 33rd divider toggle falls 5.6 ns after the edge ending cycle
        // mark - 3. Loss of signal is then last seen in cycle mark.
        if (anchor == "los_clear") begin
            longint next;
            realtime toggle_time;
            @(posedge rx_clk[LOS_RADIO]);
            if (!skip_step("radio")) radio_stop(LOS_RADIO);
            #(2000.0);
            next = 4 * ((radio_rises + 1 + 3) / 4);
            toggle_time = pm_edge_time(mark - 3) + 5.6;
            restart = toggle_time - real'(next + 128 - radio_rises - 1) * 2.0 * BIT_NS - BIT_NS;
        end

        // second of base cycles
        wait_until(pm_edge_time(first + position - 1) + 1.0);
        mon_write(REG_PM_TICK, 32'(base));

        // trial second
        if (kind != "plain") begin
            wait_until(pm_edge_time(trial_first + 4000));
            land_access(LAND_WRITE, REG_PM_TICK, kind == "lowered" ? 32'd4000 : 32'd20000, trial_first + 4998, value,
                        landed);
            tb_check((landed == trial_first + 4998) != flip_expect, {"rules.", label, ".tick_written"},
                     $sformatf("PM_TICK in stage A at cycle %0d, held from cycle %0d of the second", landed,
                               landed - trial_first + 2));
        end
        if (anchor == "los_rise") begin
            wait (radio_rises >= stop_rise);
            if (radio_rises != stop_rise) tb_error($sformatf("rules %s: radio stop after edge %0d came at edge %0d",
                                                             label, stop_rise, radio_rises));
            if (!skip_step("radio")) radio_stop(LOS_RADIO);
            fork
                begin
                    #(4000.0);
                    wait_until(radio_restart_time($realtime));
                    radio_start(LOS_RADIO);
                end
            join_none
        end
        if (anchor == "los_clear") begin
            if (restart < $realtime) tb_error($sformatf("rules %s: restart at %.3f us is past", label, restart / 1000.0));
            wait_until(restart);
            radio_start(LOS_RADIO);
        end
        wait_until(pm_edge_time(trial_end + 2) + 1.0);

        // the anchor where it was aimed
        case (anchor)
            "frame": begin
                aimed = frame_seen(mark);
                detail = $sformatf("frame start in cycle %0d", mark);
            end
            "los_rise": begin
                wait_until(pm_edge_time(mark + 2));
                aimed = los_first_cycles.size() > 0 && los_first_cycles[los_first_cycles.size() - 1] == mark;
                detail = $sformatf("loss of signal first seen in cycle %0d, aimed at %0d",
                                   los_first_cycles.size() > 0 ? los_first_cycles[los_first_cycles.size() - 1] : -1,
                                   mark);
            end
            default: begin
                wait_until(pm_edge_time(mark + 2));
                aimed = los_last_cycles.size() > 0 && los_last_cycles[los_last_cycles.size() - 1] == mark;
                detail = $sformatf("loss of signal last seen in cycle %0d, aimed at %0d",
                                   los_last_cycles.size() > 0 ? los_last_cycles[los_last_cycles.size() - 1] : -1,
                                   mark);
            end
        endcase
        tb_check(aimed != flip_expect, {"rules.", label, ".aimed"}, detail);
        rules_record(label, first, ends, kind != "plain" && offset == 0);
        rules_last_end = trial_end;
    endtask

    // PM_INTERVAL written in a given second of an interval of seconds of
    // 1,024 cycles. The interval then has the given number of seconds.
    task automatic rules_interval(string label, longint write_second, longint value, longint seconds);
        longint first = rules_last_end + 1;
        longint ends[$];
        wait_until(pm_edge_time(first - 1) + 1.0);
        rules_settle();
        wait_until(pm_edge_time(first + (write_second - 1) * 1024 + 200));
        if (!skip_step("interval")) mon_write(REG_PM_INTERVAL, 32'(value));
        if (stage_cycle > first + write_second * 1024 - 3)
            tb_error($sformatf("rules %s: PM_INTERVAL written after its second", label));
        for (longint s = 1; s <= seconds; s++) ends.push_back(first + s * 1024 - 1);
        wait_until(pm_edge_time(ends[ends.size() - 1]) + 1.0);
        rules_record(label, first, ends, label == "interval_raised");
    endtask

    // A record read of age 1 that reaches the block RAM at the roll-over
    // that ends a one-second interval, shifted by the given cycles. The
    // interval before it had two seconds, so the seconds word tells which
    // ages the read took.
    task automatic rules_read_at_rollover(string label, int shift);
        longint      first = rules_last_end + 1;
        longint      ends[$];
        longint      rollover;
        longint      landed;
        logic [31:0] value;
        longint      expected;

        wait_until(pm_edge_time(first - 1) + 1.0);
        rules_settle();
        mon_write(REG_PM_INTERVAL, 32'd2);
        wait_until(pm_edge_time(first + 1024 + 200));
        mon_write(REG_PM_INTERVAL, 32'd1);
        mon_write(REG_PM_READ_AGE, 32'd1);
        ends = '{first + 1023, first + 2047};
        wait_until(pm_edge_time(first + 2047) + 1.0);
        rules_record({label, ".two_seconds"}, first, ends, 1'b0);

        first = rules_last_end + 1;
        wait_until(pm_edge_time(first - 1) + 1.0);
        rules_settle();
        rollover = first + 1023 + roll_offset[1'((first + 1023) % 2)];
        if (roll_offset[1'((first + 1023) % 2)] < 0) tb_error($sformatf("rules %s: no roll-over seen yet after an end of that parity",
                                                                     label));
        land_access(LAND_RECORD, REG_PM_RECORD + 16'(4 * PM_SECONDS), 32'd0, rollover + longint'(shift), value, landed);
        expected = (shift <= 0 ? 2 : 1) + expect_offset;
        tb_check(landed == rollover + longint'(shift) && value == 32'(expected), {"rules.", label},
                 $sformatf("record read reached the block RAM in cycle %0d, %0d from the roll-over in cycle %0d, seconds word %0d, expected %0d",
                           landed, landed - rollover, rollover, value, expected));
        ends = '{first + 1023};
        wait_until(pm_edge_time(first + 1023) + 1.0);
        rules_record({label, ".one_second"}, first, ends, 1'b0);
    endtask

    // Records are read once the ages are held still, so no PM_STATUS read
    // brackets them.
    task automatic rules_read_record(int age, int list[$]);
        foreach (pm_words[w]) pm_words[w] = 'x;
        mon_write(REG_PM_READ_AGE, 32'(age));
        foreach (list[k]) mon_read(REG_PM_RECORD + 16'(4 * list[k]), pm_words[list[k]]);
    endtask

    // The trials of +events=pm_rules:tick (PM_TICK and PM_INTERVAL written
    // mid-count) or pm_rules:rollover (frames and loss of signal at the
    // roll-over, and reads that meet one)
    task automatic pm_rules_case(string part);
        logic [31:0] value;
        longint      intervals;
        longint      age;
        longint      first;
        longint      ends[$];

        tb_note($sformatf("event: monitor rules, %s", part));
        mon_write(REG_AGG_ALARM_MASK, 32'h80);
        mon_write(REG_IRQ_MASK, 32'h100);

        // landing of each access kind
        land_calibrate(LAND_WRITE, REG_PM_TICK, 32'(pm_tick));
        if (part == "rollover") begin
            mon_write(REG_PM_READ_AGE, 32'd1);
            land_calibrate(LAND_RECORD, REG_PM_RECORD + 16'(4 * PM_SECONDS), 32'd0);
            mon_write(REG_PM_READ_AGE, 32'd0);
        end

        // the intervals so far, and the alarm cleared ahead of the next end
        rules_completed = pm_cycle / pm_interval_cycles() + 1;
        if (rules_completed * pm_interval_cycles() - pm_cycle < 5000) rules_completed++;
        rules_last_end = rules_completed * pm_interval_cycles();
        wait_until(pm_edge_time(rules_last_end - 3000));
        pm_arm();
        rules_pending = "start";

        // intervals of three seconds from here
        wait_until(pm_edge_time(rules_last_end) + 1.0);
        mon_write(REG_PM_INTERVAL, 32'd3);

        if (part == "tick") begin
            rules_trial("lowered_frame_last", "lowered", "frame", 0);
            rules_trial("lowered_frame_first", "lowered", "frame", 1);
            rules_trial("raised_frame_last", "raised", "frame", 0);
            rules_trial("raised_frame_first", "raised", "frame", 1);

            // PM_INTERVAL mid-interval on seconds of 1,024 cycles
            first = rules_last_end + 1;
            wait_until(pm_edge_time(first - 1) + 1.0);
            mon_write(REG_PM_TICK, 32'd1024);
            rules_interval("interval_raised", 2, 5, 5);
            rules_interval("interval_lowered", 2, 4, 4);
            rules_interval("interval_reached", 2, 2, 2);
        end else begin
            rules_trial("frame_last", "plain", "frame", 0);
            rules_trial("frame_first", "plain", "frame", 1);
            rules_trial("los_rise_last", "plain", "los_rise", 0);
            rules_trial("los_rise_first", "plain", "los_rise", 1);
            rules_trial("los_clear_last", "plain", "los_clear", 0);
            rules_trial("los_clear_first", "plain", "los_clear", 1);

            // reads that meet a roll-over, on seconds of 1,024 cycles
            first = rules_last_end + 1;
            wait_until(pm_edge_time(first - 1) + 1.0);
            mon_write(REG_PM_TICK, 32'd1024);
            rules_read_at_rollover("read_before_rollover", -2);
            rules_read_at_rollover("read_at_rollover", 0);
            rules_read_at_rollover("read_after_rollover", 2);
        end

        // the ages held still, then every record against the reference
        first = rules_last_end + 1;
        wait_until(pm_edge_time(first - 1) + 1.0);
        mon_write(REG_PM_TICK, 32'd75000000);
        rules_settle();
        mon_read(REG_PM_STATUS, value);
        intervals = longint'(value[15:0]);
        tb_check(intervals == rules_completed + expect_offset, "rules.intervals",
                 $sformatf("PM_STATUS 0x%08h, %0d intervals expected", value, rules_completed));
        tb_note($sformatf("rules: roll-over %0d cycles after an even end, %0d after an odd one", roll_offset[0],
                          roll_offset[1]));
        foreach (rules_labels[r]) begin
            age = intervals - rules_numbers[r] + 1;
            if (age > 23) continue;
            ends.delete();
            for (int k = 0; k < rules_end_count[r]; k++) ends.push_back(rules_ends[rules_end_index[r] + k]);
            rules_read_record(int'(age), rules_full[r] ? rules_long : rules_short);
            rules_compare(rules_labels[r], rules_full[r] ? rules_long : rules_short, rules_firsts[r], ends);
        end
        mon_write(REG_PM_READ_AGE, 32'd0);
        mon_write(REG_IRQ_MASK, 32'h0);
        mon_write(REG_AGG_ALARM_MASK, 32'h7F);
    endtask

    // Loss of signal on a radio whose link is not enabled, so that only the
    // detection itself is seen. Each detection trial lands one register read
    // on a cycle next to the rise.
    task automatic los_timing_case();
        string       reads[4] = '{"status_before", "status_from", "alarm_before", "alarm_from"};
        int          shifts[4] = '{-1, 0, 1, 2};
        logic [31:0] value;
        longint      stop_rise;
        longint      toggle_rise;
        longint      mark;
        longint      landed;
        longint      rises_before;
        longint      target;
        int          seen;
        realtime     rise_time;
        realtime     fall_time;
        realtime     restart;
        real         after_toggle;
        real         after_edge;
        real         gaps[3] = '{890.0, 890.0, 1060.0};
        string       register_name;

        tb_note($sformatf("event: radio %0d clock stopped and restarted at chosen edges", LOS_RADIO));
        if (link_on(LOS_RADIO)) tb_error("pm: los_timing needs the radio's link disabled");
        land_calibrate(LAND_READ, link_reg(LOS_RADIO, LINK_STATUS), 32'd0);
        mon_write(link_reg(LOS_RADIO, LINK_ALARMS), 32'h1);

        // detection and clearing, one trial for each phase of the divider
        foreach (reads[trial]) begin
            stop_rise = radio_rises + 700;
            while (stop_rise % 4 != longint'(trial)) stop_rise++;
            do begin
                mark = los_first_after(stop_rise);
                target = mark + longint'(shifts[trial]) + longint'(plus_int("los_read_shift", 0));
                if (land_start(LAND_READ, target) < 0.0) stop_rise += 4;
            end while (land_start(LAND_READ, target) < 0.0);
            toggle_rise = 4 * (stop_rise / 4);
            register_name = trial < 2 ? "LINK_STATUS" : "ALARMS";
            seen = los_first_cycles.size();
            fork
                land_access(LAND_READ, link_reg(LOS_RADIO, trial < 2 ? LINK_STATUS : LINK_ALARMS), 32'd0, target,
                            value, landed);
                begin
                    wait (radio_rises >= stop_rise);
                    if (!skip_step("radio")) radio_stop(LOS_RADIO);
                end
            join
            wait_until(radio_rise_at(stop_rise) + 3000.0);
            if (los_first_cycles.size() > seen) begin
                rise_time = pm_edge_time(los_first_cycles[seen] - 1);
                after_toggle = (rise_time - radio_rise_at(toggle_rise)) / core_tick_ns();
                after_edge = rise_time - radio_rise_at(stop_rise);
            end else begin
                after_toggle = -1.0;
                after_edge = -1.0;
            end
            tb_check((after_toggle > 78.0 && after_toggle <= 79.0) != flip_expect,
                     $sformatf("los_timing.rise%0d.cycles", trial),
                     $sformatf("loss of signal rose %.3f clk_core cycles after the divider's last toggle (edge %0d), limits 78 to 79",
                               after_toggle, toggle_rise));
            tb_check((after_edge >= 1015.0 && after_edge <= 1054.0) != flip_expect,
                     $sformatf("los_timing.rise%0d.time", trial),
                     $sformatf("loss of signal rose %.1f ns after the last rising edge (edge %0d), limits 1,015 to 1,054 ns",
                               after_edge, stop_rise));
            tb_check((landed == target && value[0] == (shifts[trial] == 0 || shifts[trial] == 2)) != flip_expect,
                     $sformatf("los_timing.rise%0d.%s", trial, reads[trial]),
                     $sformatf("%s read in stage A in cycle %0d, %0d from the first cycle with loss of signal (%0d), bit 0 %0d",
                               register_name, landed, landed - mark, mark, value[0]));
            if (los_first_cycles.size() > seen)
                tb_check((los_first_cycles[seen] == mark) != flip_expect, $sformatf("los_timing.rise%0d.predicted", trial),
                         $sformatf("first cycle with loss of signal %0d, %0d from the divider model",
                                   los_first_cycles[seen], mark));

            // clearing, counted in rising edges from the restart
            seen = los_last_cycles.size();
            restart = radio_restart_time($realtime + real'(trial) * 3.0);
            wait_until(restart);
            rises_before = radio_rises;
            if (!skip_step("restart")) radio_start(LOS_RADIO);
            wait_until(restart + 3000.0);
            fall_time = los_last_cycles.size() > seen ? pm_edge_time(los_last_cycles[seen]) : -1.0;
            tb_check((fall_time >= radio_rise_at(rises_before + 129) &&
                      fall_time <= radio_rise_at(rises_before + 132) + 4.0 * core_tick_ns()) != flip_expect,
                     $sformatf("los_timing.clear%0d", trial),
                     $sformatf("cleared %.1f ns after the restart's first rising edge, edge 129 at %.1f ns, edge 132 and four cycles at %.1f ns",
                               fall_time - radio_rise_at(rises_before + 1),
                               radio_rise_at(rises_before + 129) - radio_rise_at(rises_before + 1),
                               radio_rise_at(rises_before + 132) + 4.0 * core_tick_ns() - radio_rise_at(rises_before + 1)));
            #(1000.0);
            mon_write(link_reg(LOS_RADIO, LINK_ALARMS), 32'h1);
        end

        // Stops between two rising edges just under 0.9 us, at two phases
        // of the divider, never raise it, and one of 1.06 us does.
        foreach (gaps[trial]) begin
            stop_rise = radio_rises + 700;
            while (stop_rise % 4 != longint'(trial == 1)) stop_rise++;
            seen = los_first_cycles.size();
            wait (radio_rises >= stop_rise);
            radio_stop(LOS_RADIO);
            restart = radio_restart_before(radio_rise_at(stop_rise) + gaps[trial]);
            wait_until(restart);
            radio_start(LOS_RADIO);
            wait_until(restart + 3000.0);
            mon_read(link_reg(LOS_RADIO, LINK_ALARMS), value);
            tb_check(((los_first_cycles.size() > seen) == (gaps[trial] > 1000.0) &&
                      value[0] == (gaps[trial] > 1000.0)) != flip_expect,
                     $sformatf("los_timing.stop%0d", trial),
                     $sformatf("clock stopped %.1f ns between rising edges %0d and %0d: loss of signal %0d, ALARMS 0x%08h",
                               radio_rise_at(stop_rise + 1) - radio_rise_at(stop_rise), stop_rise, stop_rise + 1,
                               los_first_cycles.size() > seen, value));
            mon_write(link_reg(LOS_RADIO, LINK_ALARMS), 32'h1);
        end
    endtask

    // Re-centerings from the fill model. A longer aggregate delay lowers
    // every fill by one word per 266.7 ns of delay, and a fill below 32 words
    // re-centers the link once. Each step grows the delay at 4 %, so that
    // the lanes keep their lock, and the fill it leaves must be 12 words or
    // more from the limit, well beyond the 11 words that a frame's blocks
    // move it. The large step comes first and ends 4.4 us of delay past the
    // limit, within the centering that follows, so the restarted link sits
    // near its setpoint with no second re-centering.
    task automatic recenter_case();
        real         steps_us[2];
        logic [31:0] earlier[PM_WORDS];
        logic [31:0] later[PM_WORDS];
        logic [31:0] value;
        longint      fill_before[LINKS];
        longint      fill_after;
        longint      expected[LINKS];
        int          list[$];
        realtime     ramp_ns;

        steps_us[0] = plus_real("recenter_large_us", 30.0);
        steps_us[1] = plus_real("recenter_small_us", 15.0);
        for (int i = 0; i < LINKS; i++) if (link_on(i)) list.push_back(16 * i + PM_RECENTERS);
        foreach (steps_us[step]) begin
            tb_note($sformatf("event: aggregate delay grows by %.1f us at 4 %%", steps_us[step]));

            // every loop tracking, and the fills before
            for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
                do begin
                    mon_read(link_reg(i, LINK_STATUS), value);
                    if (value[6:4] != 3'd4) #(10000.0);
                end while (value[6:4] != 3'd4 && $realtime < 8.0e6);
                mon_read(link_reg(i, LINK_STATUS), value);
                fill_before[i] = longint'(value[31:16]);
                fill_after = fill_before[i] - longint'(steps_us[step] * 1000.0 / (BIT_NS * 64.0));
                expected[i] = fill_after < 32 ? 1 : 0;
                if (fill_after > 20 && fill_after < 44)
                    tb_error($sformatf("recenter: link %0d would end at %0d words, too near the limit to predict",
                                       i, fill_after));
                tb_note($sformatf("recenter: link %0d fill %0d words, %0d after the step, %0d re-centerings expected",
                                  i, fill_before[i], fill_after, expected[i]));
            end
            read_age0(list, earlier);
            sink_break = links;

            ramp_ns = steps_us[step] * 1000.0 / 0.04;
            if (!skip_step("ramp")) begin
                ch.set_slew_ppm(40000.0);
                ch.set_delay_ps(ch.delay_ps() + steps_us[step] * 1.0e6);
            end
            #(ramp_ns + 150000.0);
            ch.set_slew_ppm(plus_real("agg_slew_ppm", 10.0));
            for (int i = 0; i < LINKS; i++) if (link_on(i) && expected[i] != 0) latency_exempt = 1'b1;
            read_age0(list, later);
            for (int i = 0; i < LINKS; i++) if (link_on(i))
                tb_check(longint'(later[16 * i + PM_RECENTERS]) - longint'(earlier[16 * i + PM_RECENTERS]) ==
                         expected[i] + expect_offset, $sformatf("recenter.step%0d.link%0d", step, i),
                         $sformatf("record counted %0d re-centerings, %0d from the fill model",
                                   later[16 * i + PM_RECENTERS] - earlier[16 * i + PM_RECENTERS], expected[i]));
        end
    endtask

    task automatic monitor_rules_event(string name, string argument, inout bit handled);
        handled = 1'b1;
        case (name)
            "pm_rules":   pm_rules_case(argument);
            "los_timing": los_timing_case();
            "recenter":   recenter_case();
            default:      handled = 1'b0;
        endcase
    endtask
