// Loopback cases

localparam logic [15:0] LINK_LOOP_STATUS = 16'h38;
localparam logic [15:0] LINK_LOOP_DROPS  = 16'h3C;
// SEQ_SLIPS again, because the netlist run leaves out the monitor cases that name it
localparam logic [15:0] LINK_LOOP_SEQ_SLIPS = 16'h24;

localparam logic [31:0] ALARM_HOLDOVER  = 32'h004;
localparam logic [31:0] ALARM_RECENTER  = 32'h008;
localparam logic [31:0] ALARM_UNDERRUN  = 32'h010;
localparam logic [31:0] ALARM_SLIP      = 32'h020;
localparam logic [31:0] ALARM_LOOP_DROP = 32'h200;

// loop FIFO fill of the relayed links, read every +loop_fill_every_us
bit      fill_watch = 1'b0;
int      fill_max[LINKS];
int      fill_reads[LINKS];
int      idle_fill_faults = 0;

// time to relock after each card loopback change, for the report
real     relock_us[$];
string   relock_label[$];
bit      loop_events_ran = 1'b0;

function automatic bit [LINKS-1:0] link_digits(string text);
    bit [LINKS-1:0] mask = '0;
    for (int i = 0; i < text.len(); i++)
        if (text[i] >= "0" && text[i] <= "7") mask[int'(text[i]) - 48] = 1'b1;
    return mask;
endfunction

function automatic bit [LINKS-1:0] looped(int mode);
    bit [LINKS-1:0] mask = '0;
    for (int i = 0; i < LINKS; i++) if (link_on(i) && loop_mode_of[i] == mode) mask[i] = 1'b1;
    return mask;
endfunction

// Which log a link's output and its aggregate words follow. In far-end
// mode a card-looped link carries our radio's stream both ways, a
// network-looped link the far end's stream both ways, and any other link
// the far end's stream toward the radio, with its words toward the far end
// not checked. In loopback mode every log is the radio's own.
function automatic void loop_logs(int link);
    if (!use_far_end) return;
    source_log[link] = loop_mode_of[link] == 1 ? radio_log[link] : far_log[link];
    case (loop_mode_of[link])
        2:       chk.set_link(link, 1'b1, far_log[link], 1'b1);
        1:       chk.set_link(link, 1'b1, radio_log[link], 1'b0);
        default: chk.set_link(link, 1'b0, radio_log[link], 1'b0);
    endcase
endfunction

// A leg delay of the far end's adds to every output's delay, so the
// windows' latency, which counts from the far end's input, leaves it out.
task automatic loop_start();
    if (use_far_end) chk.set_far_epoch(real'(fe.epoch), fe.tick);
    if (plus_real("fe_delay_ns", 0.0) > 0.0) latency_exempt = 1'b1;
    for (int i = 0; i < LINKS; i++) loop_logs(i);
    foreach (fill_max[i]) begin
        fill_max[i] = 0;
        fill_reads[i] = 0;
    end
    if (plus_real("loop_fill_every_us", 0.0) > 0.0) fork fill_watcher(); join_none
endtask

task automatic fill_watcher();
    logic [31:0] value;
    realtime     every = plus_real("loop_fill_every_us", 20.0) * 1000.0;
    wait_until(plus_real("loop_fill_from_us", 0.0) * 1000.0);
    fill_watch = 1'b1;
    forever begin
        #(every);
        if (!fill_watch) continue;
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            read_reg(link_reg(i, LINK_LOOP_STATUS), value);
            if (!fill_watch) break;
            if (loop_mode_of[i] == 2) begin
                if (int'(value[9:0]) > fill_max[i]) fill_max[i] = int'(value[9:0]);
                fill_reads[i]++;
            end else if (value[9:0] != '0) begin
                if (idle_fill_faults == 0)
                    tb_note($sformatf("link %0d not in network loopback reads LOOP_STATUS 0x%08h", i, value));
                idle_fill_faults++;
            end
        end
    end
endtask

// LINK_STATUS bits 2 and 3 against the mode, once card loopback's restart
// of 64 clk_core cycles is over
task automatic check_loop_status(int link, string label);
    logic [31:0] value;
    read_reg(link_reg(link, LINK_STATUS), value);
    tb_check(value[2] == (loop_mode_of[link] == 1) && value[3] == (loop_mode_of[link] == 2),
             $sformatf("%s.link%0d.status", label, link),
             $sformatf("LINK_STATUS 0x%08h, loopback mode %0d", value, loop_mode_of[link]));
endtask

// A looped link's own D: centred on our stamps, so D less the setpoint is
// the mapper's latency, under 10 us, and in loopback mode it is shorter
// than a link through the aggregate by the channel's delay at least
task automatic check_card_d(int link, string label);
    logic [31:0] value;
    logic [31:0] other;
    real         own_us;
    int          through = -1;
    read_reg(link_reg(link, LINK_D_ACTIVE), value);
    own_us = (real'(value) - real'(setpoint) * 640.0) * TU_NS / 1000.0;
    tb_check(own_us > 0.0 && own_us < plus_real("card_d_limit_us", 10.0), $sformatf("%s.link%0d.own_d", label, link),
             $sformatf("D_ACTIVE %0d tu, %.3f us beyond the setpoint, limit %.1f us", value, own_us,
                       plus_real("card_d_limit_us", 10.0)));
    if (use_far_end) return;
    for (int i = 0; i < LINKS; i++) if (link_on(i) && loop_mode_of[i] == 0 && group_of[i] == 0) through = i;
    if (through < 0) return;
    read_reg(link_reg(through, LINK_D_ACTIVE), other);
    tb_check((real'(other) - real'(value)) * TU_NS >= plus_real("agg_delay_ns", 10.0),
             $sformatf("%s.link%0d.bypass", label, link),
             $sformatf("D_ACTIVE %0d tu, link %0d through the aggregate %0d tu, channel delay %.1f ns", value,
                       through, other, plus_real("agg_delay_ns", 10.0)));
endtask

// Waits for an output to play its stream again and for its loop to track
task automatic wait_relock(int link, realtime from, string label);
    logic [31:0] value;
    realtime     limit = from + plus_real("relock_limit_us", 100000.0) * 1000.0;
    realtime     aligned_at = 0.0;
    bit          tracking = 1'b0;
    while ($realtime < limit && !tracking) begin
        #(10000.0);
        if (aligned_at == 0.0 && sink_d_valid(link)) aligned_at = $realtime;
        if (aligned_at > 0.0) begin
            read_reg(link_reg(link, LINK_STATUS), value);
            tracking = value[6:4] == 3'd4;
        end
    end
    relock_us.push_back(($realtime - from) / 1000.0);
    relock_label.push_back($sformatf("%s link %0d", label, link));
    tb_check(aligned_at > 0.0 && tracking, $sformatf("%s.link%0d.relock", label, link),
             $sformatf("output back %.1f us and tracking %.1f us after the change, limit %.0f us",
                       aligned_at > 0.0 ? (aligned_at - from) / 1000.0 : -1.0, ($realtime - from) / 1000.0,
                       plus_real("relock_limit_us", 100000.0)));
endtask

// Alarms of a changed link, cleared just before the change: the expected
// ones must be there, and no other but those the case allows a looped link
// (+loop_allowed_alarms)
task automatic check_change_alarms(int link, string label, logic [31:0] expected, logic [31:0] optional = '0);
    logic [31:0] value;
    logic [31:0] allowed = 32'(plus_int("loop_allowed_alarms", 0)) | optional;
    read_reg(link_reg(link, LINK_ALARMS), value);
    tb_check((value & ~allowed & ~expected) == 0 && (value & expected) == expected,
             $sformatf("%s.link%0d.alarms", label, link),
             $sformatf("ALARMS 0x%08h, expected 0x%08h besides the allowed 0x%08h", value, expected, allowed));
endtask

// A change of loopback mode on the listed links, in the outcome table's
// terms. Card loopback on or off restarts the output, which must go idle
// and come back locked. Network loopback leaves the output alone, so its
// sink stays armed and any slip or idle stretch fails it.
task automatic loop_change(bit [LINKS-1:0] targets, int mode);
    string          label = mode == 1 ? string'("loop_card") : mode == 2 ? string'("loop_network") : string'("loop_off");
    bit [LINKS-1:0] restarting = '0;
    bit [LINKS-1:0] relay_ends = '0;
    realtime        changed_at;

    tb_note($sformatf("event: loopback mode %0d on links 0x%02h", mode, targets));
    for (int i = 0; i < LINKS; i++) if (targets[i]) begin
        if ((loop_mode_of[i] == 1) != (mode == 1)) restarting[i] = 1'b1;
        if (loop_mode_of[i] == 2 && mode != 2) relay_ends[i] = 1'b1;
        write_reg(link_reg(i, LINK_ALARMS), 32'h3FF);
    end
    sink_break |= restarting | (restarting != '0 ? link_digits(plus_string("loop_break", "")) : '0);
    for (int i = 0; i < LINKS; i++) if (targets[i]) loop_mode_of[i] = mode;
    changed_at = $realtime;
    for (int i = 0; i < LINKS; i++) if (targets[i]) begin
        write_reg(link_reg(i, LINK_CTRL), link_control(i, 1'b1));
        loop_logs(i);
        // the mapper restarts as at a link enable, which the checker follows
        // on our radio's log and our time base
        if (relay_ends[i] && use_far_end && mode == 0) chk.set_link(i, 1'b1, radio_log[i], 1'b0);
    end

    #(3000.0);
    for (int i = 0; i < LINKS; i++) if (targets[i]) check_loop_status(i, label);
    for (int i = 0; i < LINKS; i++) if (restarting[i]) begin
        while (sink_idle_since(i) < changed_at && $realtime < changed_at + 200000.0) #(1000.0);
        tb_check(sink_idle_since(i) >= changed_at, $sformatf("%s.link%0d.idle_at_restart", label, i),
                 $sformatf("idle from %.1f us after the change", (sink_idle_since(i) - changed_at) / 1000.0));
    end
    for (int i = 0; i < LINKS; i++) if (restarting[i]) wait_relock(i, changed_at, label);
    for (int i = 0; i < LINKS; i++) if (restarting[i] && mode == 1) check_card_d(i, label);
    #(plus_real("loop_alarm_wait_us", 100.0) * 1000.0);
    for (int i = 0; i < LINKS; i++) if (relay_ends[i] && use_far_end && mode == 0) begin
        realtime limit = $realtime + 300000.0;
        while (!(chk.aligned[i] && chk.seq_known[i]) && $realtime < limit) #(5000.0);
        tb_check(chk.aligned[i] && chk.seq_known[i] && chk.seq_offset[i] == 16'd0,
                 $sformatf("%s.link%0d.mapper_from_0", label, i),
                 $sformatf("first word on the aggregate numbered %0d, aligned %0d",
                           chk.seq_offset[i], chk.aligned[i]));
    end
    for (int i = 0; i < LINKS; i++) if (targets[i]) check_change_alarms(i, label, 32'h0);
    loop_events_ran = 1'b1;
endtask

// Aggregate lost by a cut of the channel, or clk_arx held in reset by a
// receive PLL unlock, with links in card loopback. A looped output follows
// the framer, so it stays bit-exact and never idles, while every other
// output idles within 1 ms and relocks after the restore.
task automatic loop_aggregate_down(bit by_pll);
    string          label = by_pll ? string'("loop_arx_hold") : string'("loop_cut");
    bit [LINKS-1:0] card = looped(1);
    bit [LINKS-1:0] others = links & ~card;
    realtime        down_at;
    realtime        restored_at;
    realtime        hold_ns = plus_real(by_pll ? string'("arx_hold_us") : string'("cut_us"), 100.0) * 1000.0;
    logic [31:0]    value;

    tb_note($sformatf("event: %s with links 0x%02h in card loopback", string'(by_pll ? "clk_arx held in reset" : "aggregate cut"),
                      card));
    tb_check(card != '0, {label, ".looped_links"}, "a link must be in card loopback");
    for (int i = 0; i < LINKS; i++) if (card[i]) write_reg(link_reg(i, LINK_ALARMS), 32'h3FF);
    sink_break = others;
    down_at = $realtime;
    if (by_pll) begin
        pll_unlock_match = "arx_pll";
        pll_unlock = 1'b1;
    end else begin
        aggregate_cut(1'b1);
    end
    #(hold_ns);
    for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
        if (others[i])
            tb_check(sink_idle_since(i) > down_at && sink_idle_since(i) - down_at < 1.0e6,
                     $sformatf("%s.link%0d.idle", label, i),
                     $sformatf("idle %.1f us after the loss", (sink_idle_since(i) - down_at) / 1000.0));
        else
            tb_check(sink_idle_since(i) < down_at && sink_aligned(i), $sformatf("%s.link%0d.runs", label, i),
                     sink_idle_since(i) < down_at ? $sformatf("aligned %0d", sink_aligned(i))
                                                  : $sformatf("idle from %.1f us after the loss",
                                                              (sink_idle_since(i) - down_at) / 1000.0));
    end
    read_reg(REG_AGG_ALARMS, value);
    tb_check(value[0] == 1'b1, {label, ".agg_alarm"}, $sformatf("AGG_ALARMS 0x%08h", value));
    for (int i = 0; i < LINKS; i++) if (card[i]) begin
        read_reg(link_reg(i, LINK_STATUS), value);
        tb_check(value[6:4] == 3'd4 && value[2], $sformatf("%s.link%0d.mode", label, i),
                 $sformatf("LINK_STATUS 0x%08h during the loss", value));
    end
    if (by_pll) begin
        pll_unlock = 1'b0;
        pll_unlock_match = "";
    end else begin
        aggregate_cut(1'b0);
    end
    restored_at = $realtime;
    write_reg(REG_AGG_ALARMS, 32'h1);
    for (int i = 0; i < LINKS; i++) if (others[i]) wait_relock(i, restored_at, label);
    for (int i = 0; i < LINKS; i++) if (card[i]) check_change_alarms(i, label, 32'h0);
    loop_events_ran = 1'b1;
endtask

// clk_atx held in reset by a transmit PLL unlock for +atx_hold_us. A link
// in card loopback goes into holdover and idles, then restores once frames
// resume. A link in network loopback keeps receiving while its FIFO cannot
// drain, and a hold longer than the FIFO's 136 us makes it drop words.
// Each drop is counted, so the words missing from the relayed stream are
// LOOP_DROPS, at most 11 for every frame that the checker did not decode
// (the one cut by the reset and those sent while its receiver locked
// again), and the words of the frame that was on the lanes when the reset
// emptied the lane FIFOs. The checker can still decode that frame, from its
// first blocks and bits sent after the restart, and counts the words of its
// Cn that it did not see (words_cut). A shorter hold drops nothing.
task automatic loop_atx_hold();
    string          label = "loop_atx_hold";
    bit [LINKS-1:0] card = looped(1);
    bit [LINKS-1:0] network = looped(2);
    longint         skipped_before[LINKS];
    logic [31:0]    drops_before[LINKS];
    logic [31:0]    value;
    realtime        held_at;
    realtime        resumed_at;
    int             frames_before;
    int             frames_missed = 0;
    longint         cut_before[LINKS];
    bit             overflow = plus_real("atx_hold_us", 200.0) > 140.0;

    tb_note($sformatf("event: clk_atx held in reset, card loopback 0x%02h, network loopback 0x%02h", card, network));
    for (int i = 0; i < LINKS; i++) if (card[i] || network[i]) begin
        write_reg(link_reg(i, LINK_ALARMS), 32'h3FF);
        read_reg(link_reg(i, LINK_LOOP_DROPS), drops_before[i]);
        skipped_before[i] = chk.words_skipped[i];
        cut_before[i] = chk.words_cut[i];
    end
    frames_before = chk.sent_fn.size();
    sink_break = card | (use_far_end ? '0 : links);
    checker_outage(1'b1);
    fill_watch = 1'b0;
    held_at = $realtime;
    pll_unlock_match = "atx_pll";
    pll_unlock = 1'b1;
    #(plus_real("atx_hold_us", 200.0) * 1000.0);
    for (int i = 0; i < LINKS; i++) if (card[i])
        tb_check(sink_idle_since(i) > held_at && sink_idle_since(i) - held_at < 1.0e6,
                 $sformatf("%s.link%0d.idle", label, i),
                 $sformatf("idle %.1f us after the hold", (sink_idle_since(i) - held_at) / 1000.0));
    // The FIFO may stay full and drop each word, or empty itself on the word
    // after a drop and fill again, so only the drops are judged here.
    for (int i = 0; i < LINKS; i++) if (network[i] && overflow) begin
        logic [31:0] drops;
        read_reg(link_reg(i, LINK_LOOP_STATUS), value);
        read_reg(link_reg(i, LINK_LOOP_DROPS), drops);
        tb_check(32'(drops - drops_before[i]) != 0 && value[9:0] <= 10'd512, $sformatf("%s.link%0d.overflow", label, i),
                 $sformatf("LOOP_STATUS 0x%08h, LOOP_DROPS up by %0d while no frame leaves", value,
                           32'(drops - drops_before[i])));
    end
    pll_unlock = 1'b0;
    pll_unlock_match = "";
    resumed_at = $realtime;
    for (int i = 0; i < LINKS; i++) if (card[i]) wait_relock(i, resumed_at, label);
    #(plus_real("loop_drain_us", 300.0) * 1000.0);
    checker_outage(1'b0);
    for (int k = frames_before > 0 ? frames_before : 1; k < chk.sent_fn.size(); k++)
        frames_missed += int'(16'(chk.sent_fn[k] - chk.sent_fn[k - 1] - 16'd1));
    for (int i = 0; i < LINKS; i++) if (card[i]) check_change_alarms(i, label, ALARM_HOLDOVER, ALARM_UNDERRUN);
    for (int i = 0; i < LINKS; i++) if (network[i]) begin
        longint skipped = chk.words_skipped[i] - skipped_before[i];
        longint cut = chk.words_cut[i] - cut_before[i];
        longint drops;
        read_reg(link_reg(i, LINK_LOOP_DROPS), value);
        drops = longint'(32'(value - drops_before[i]));
        check_change_alarms(i, label, overflow ? ALARM_LOOP_DROP : 32'h0);
        tb_check((drops > 0) == overflow && skipped >= drops + cut &&
                 skipped <= drops + cut + 11 * longint'(frames_missed),
                 $sformatf("%s.link%0d.drops", label, i),
                 $sformatf("LOOP_DROPS up by %0d, %0d words missing from the relayed stream, %0d frames not decoded, %0d words of an interrupted frame not sent",
                           drops, skipped, frames_missed, cut));
    end
    fill_watch = 1'b1;
    loop_events_ran = 1'b1;
endtask

// The far end's leg toward us moves by ns at +leg_slew_ppm, and with
// both set (+legs), our leg toward the far end as well, which the checker
// sees through the channel (+fe_return_leg). Waits until both have moved.
task automatic loop_legs(longint ns, bit both);
    real slew = plus_real("leg_slew_ppm", 40000.0);
    tb_note($sformatf("event: %s moves by %0d ns", string'(both ? "each leg" : "the leg toward us"), ns));
    latency_exempt = 1'b1;
    fe.set_slew_ppm(slew);
    fe.move_delay(realtime'(ns));
    if (both) begin
        ch.set_slew_ppm(slew);
        ch.set_delay_ps(ch.delay_ps() + realtime'(ns) * 1000.0);
    end
    #((ns < 0 ? -real'(ns) : real'(ns)) / (slew * 1.0e-6) + 1000.0);
    loop_events_ran = 1'b1;
endtask

// Our leg toward the far end alone, which only the checker sees
task automatic loop_return_leg(longint ns);
    real slew = plus_real("return_slew_ppm", 40000.0);
    tb_note($sformatf("event: our leg toward the far end moves by %0d ns", ns));
    ch.set_slew_ppm(slew);
    ch.set_delay_ps(ch.delay_ps() + realtime'(ns) * 1000.0);
    #((ns < 0 ? -real'(ns) : real'(ns)) / (slew * 1.0e-6) + 1000.0);
    loop_events_ran = 1'b1;
endtask

// A receive reset of a looped link. In card loopback the looped stream
// restarts at word 0, the loop holds over and restores on the renumbered
// records with its kept D. In network loopback the
// receive domain is held in reset already, so the command changes nothing
// on either side, and DOMAIN_RESET reads the domain in reset throughout.
task automatic loop_rx_reset(int link);
    string       label = $sformatf("loop_rx%0d", link);
    logic [31:0] value;
    tb_note($sformatf("event: receive reset of link %0d in loopback mode %0d", link, loop_mode_of[link]));
    write_reg(link_reg(link, LINK_ALARMS), 32'h3FF);
    if (loop_mode_of[link] == 2) begin
        read_reg(REG_DOMAIN_RESET, value);
        tb_check(value[8 + link] == 1'b1, $sformatf("%s.held_before", label), $sformatf("DOMAIN_RESET 0x%08h", value));
        write_domain_reset("rx", link);
        #(plus_real("loop_alarm_wait_us", 100.0) * 1000.0);
        read_reg(REG_DOMAIN_RESET, value);
        tb_check(value[8 + link] == 1'b1, $sformatf("%s.held_after", label), $sformatf("DOMAIN_RESET 0x%08h", value));
        check_change_alarms(link, label, 32'h0);
    end else begin
        domain_reset("rx", link);
        wait_relock(link, reset_released_at, label);
        if (loop_mode_of[link] == 1) check_change_alarms(link, label, ALARM_HOLDOVER | ALARM_SLIP, ALARM_UNDERRUN);
        else                         check_change_alarms(link, label, 32'h0);
    end
    loop_events_ran = 1'b1;
endtask

// Board reset with links looped: every link must come back disabled in
// mode 0 with its alarms and loop counters cleared. Called by board_reset
// before it configures the card again.
bit [LINKS-1:0] board_looped = '0;

task automatic loop_board_released();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] drops;
    for (int i = 0; i < LINKS; i++) if (board_looped[i]) begin
        read_reg(link_reg(i, LINK_CTRL), value);
        read_reg(link_reg(i, LINK_STATUS), status);
        read_reg(link_reg(i, LINK_LOOP_DROPS), drops);
        tb_check(value == 32'h0000_4000 && status[3:2] == 2'b00 && drops == 0,
                 $sformatf("loop_board.link%0d.mode0", i),
                 $sformatf("LINK_CTRL 0x%08h, LINK_STATUS 0x%08h, LOOP_DROPS %0d after the board reset", value, status,
                           drops));
        // Loss of signal stands until the clock monitor has seen the
        // forwarded clock again after the reset, so only bits 9 to 1 count.
        read_reg(link_reg(i, LINK_ALARMS), value);
        tb_check(value[9:1] == 0, $sformatf("loop_board.link%0d.alarms", i), $sformatf("ALARMS 0x%08h", value));
    end
    for (int i = 0; i < LINKS; i++) begin
        loop_mode_of[i] = 0;
        loop_logs(i);
    end
endtask

task automatic loop_board();
    board_looped = looped(1) | looped(2);
    tb_note($sformatf("event: board reset with links 0x%02h looped", board_looped));
    domain_reset("board", 0);
    for (int i = 0; i < LINKS; i++) if (link_on(i)) wait_relock(i, board_released_at, "loop_board");
    loop_events_ran = 1'b1;
endtask

task automatic loop_event(string name, string argument, inout bit handled);
    handled = 1'b1;
    case (name)
        "card_loop":     loop_change(link_digits(argument), 1);
        "network_loop":  loop_change(link_digits(argument), 2);
        "loop_off":      loop_change(link_digits(argument), 0);
        "loop_cut":      loop_aggregate_down(1'b0);
        "loop_arx_hold": loop_aggregate_down(1'b1);
        "loop_atx_hold": loop_atx_hold();
        "leg":           loop_legs(longint'(argument.atoi()), 1'b0);
        "legs":          loop_legs(longint'(argument.atoi()), 1'b1);
        "return_leg":    loop_return_leg(longint'(argument.atoi()));
        "loop_rx":       loop_rx_reset(argument.atoi());
        "loop_board":    loop_board();
        default:         handled = 1'b0;
    endcase
endtask

// Relay checks on every network-looped link: its words reached the far
// end, no sequence slip or loop drop here unless the case plants one, and
// the FIFO stayed within +loop_fill_limit
task automatic loop_final();
    logic [31:0]    value;
    bit [LINKS-1:0] network = looped(2);
    bit [LINKS-1:0] card = looped(1);
    int             fill_limit = int'(plus_int("loop_fill_limit", 0));
    logic [31:0]    expected_drops = 32'(plus_int("loop_drops_expected", 0));

    foreach (relock_us[k]) tb_note($sformatf("%s relocked %.1f us after the change", relock_label[k], relock_us[k]));
    if (plus_flag("loop_events")) tb_check(loop_events_ran, "loop.events_ran", "the case's loopback events must run");
    for (int i = 0; i < LINKS; i++) if (card[i]) begin
        check_loop_status(i, "loop.final");
        check_card_d(i, "loop.final");
    end
    for (int i = 0; i < LINKS; i++) if (network[i]) begin
        check_loop_status(i, "loop.final");
        tb_check(chk.words_checked[i] > 1000 && chk.records_checked[i] > 8 && chk.first_seq_errors[i] == 0,
                 $sformatf("loop.link%0d.relayed", i),
                 $sformatf("%0d words and %0d records relayed to the far end, %0d first_seq errors",
                           chk.words_checked[i], chk.records_checked[i], chk.first_seq_errors[i]));
        read_reg(link_reg(i, LINK_LOOP_SEQ_SLIPS), value);
        tb_check(value == 0, $sformatf("loop.link%0d.no_slip", i), $sformatf("SEQ_SLIPS %0d", value));
        read_reg(link_reg(i, LINK_LOOP_DROPS), value);
        tb_check(expected_drops != 0 ? value != 0 : value == 0, $sformatf("loop.link%0d.drops", i),
                 $sformatf("LOOP_DROPS %0d, %s", value, string'(expected_drops != 0 ? "some expected" : "none expected")));
        if (fill_limit > 0)
            tb_check(fill_reads[i] > 5 && fill_max[i] <= fill_limit, $sformatf("loop.link%0d.fill", i),
                     $sformatf("LOOP_STATUS at most %0d words in %0d reads, limit %0d", fill_max[i], fill_reads[i],
                               fill_limit));
        if (plus_flag("fe_trip_check")) begin
            tb_note($sformatf("link %0d: far-end round trip, %0d records after centering, fill %.1f to %.1f words, last transit %.3f us",
                              i, chk.trip_fills[i], chk.trip_fill_min[i], chk.trip_fill_max[i],
                              chk.trip_transit_last[i] * TU_NS / 1000.0));
            tb_check(chk.trip_fills[i] > 50 && chk.trip_fill_min[i] >= 32.0 && chk.trip_fill_max[i] <= 2016.0,
                     $sformatf("loop.link%0d.far_end_fill", i),
                     $sformatf("%.1f to %.1f words over %0d records, re-centering below 32 or above 2,016",
                               chk.trip_fill_min[i], chk.trip_fill_max[i], chk.trip_fills[i]));
        end
    end
    if (fill_watch || plus_real("loop_fill_every_us", 0.0) > 0.0)
        tb_check(idle_fill_faults == 0, "loop.fill_zero_elsewhere",
                 $sformatf("%0d reads of LOOP_STATUS not zero on a link outside network loopback", idle_fill_faults));
endtask
