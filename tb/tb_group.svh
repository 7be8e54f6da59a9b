// Group restart cases

// Masters restarted alone (+restart_masters=02 for links 0 and 2), members
// that must stay quiet (+group_quiet, a mask) and members whose source is off
// their master's (+expect_group_alarm, a mask)
int      restart_masters[$];
bit      restart_done = 1'b0;
realtime restart_tracking_at[LINKS];
realtime quiet_alarm_at[LINKS];
int      quiet_alarm_master_mode[LINKS];

function automatic int group_master_of(int link);
    for (int j = 0; j < LINKS; j++)
        if (link_on(j) && group_of[link] != 0 && group_of[j] == group_of[link]) return j;
    return link;
endfunction

function automatic bit [LINKS-1:0] group_members_of(int master);
    bit [LINKS-1:0] members = '0;
    for (int i = 0; i < LINKS; i++)
        if (i != master && link_on(i) && group_of[i] != 0 && group_of[i] == group_of[master]) members[i] = 1'b1;
    return members;
endfunction

function automatic logic [31:0] link_control(int link, bit enable);
    return 32'(enable) | (32'(loop_mode_of[link]) << 2) | (32'(group_of[link]) << 4) | (32'(d_value >= 0) << 8) |
           (32'(center_log2_of[link]) << 12);
endfunction

task automatic group_start();
    string text = plus_string("restart_masters", "");
    for (int i = 0; i < text.len(); i++)
        if (text[i] >= "0" && text[i] <= "9") restart_masters.push_back(int'(text[i]) - 48);
    foreach (quiet_alarm_at[i]) begin
        quiet_alarm_at[i] = 0.0;
        restart_tracking_at[i] = 0.0;
    end
endtask

// Every master is disabled for +restart_off_us and enabled again. It keeps
// D from D_VALUE and starts from the nominal F, while its members go on
// tracking, each as its own master until the old one returns. The masters
// must pass through acquisition and be back in tracking within
// +restart_limit_us, and the members must keep their mode and D throughout.
task automatic master_restart();
    logic [31:0]    value;
    logic [31:0]    member_d[LINKS];
    bit [LINKS-1:0] members = '0;
    bit [LINKS-1:0] quiet = LINKS'(plus_int("group_quiet", 0));
    bit [LINKS-1:0] faulty = LINKS'(plus_int("expect_group_alarm", 0));
    bit [LINKS-1:0] left = '0;
    bit [LINKS-1:0] acquired = '0;
    bit [LINKS-1:0] tracking = '0;
    bit [LINKS-1:0] member_moved = '0;
    realtime        started;
    realtime        limit = plus_real("restart_limit_us", 1500.0) * 1000.0;
    int             modes[LINKS];

    tb_note({"event: masters ", plus_string("restart_masters", ""), " restart alone with D kept"});
    foreach (restart_masters[m]) begin
        int master = restart_masters[m];
        tb_check(group_master_of(master) == master && group_members_of(master) != '0,
                 $sformatf("group_restart.link%0d.is_master", master), $sformatf("group %0d", group_of[master]));
        members |= group_members_of(master);
        sink_break[master] = 1'b1;
        checker_restart(master);
    end
    for (int i = 0; i < LINKS; i++) if (members[i]) begin
        read_reg(link_reg(i, LINK_D_ACTIVE), value);
        member_d[i] = value;
    end

    foreach (restart_masters[m]) write_reg(link_reg(restart_masters[m], LINK_CTRL), link_control(restart_masters[m], 1'b0));
    #(plus_real("restart_off_us", 10.0) * 1000.0);
    started = $realtime;
    foreach (restart_masters[m]) write_reg(link_reg(restart_masters[m], LINK_CTRL), link_control(restart_masters[m], 1'b1));

    // follow the masters through holdover and acquisition back to tracking
    while ($realtime - started < limit) begin
        for (int i = 0; i < LINKS; i++) modes[i] = 0;
        foreach (restart_masters[m]) begin
            int master = restart_masters[m];
            read_reg(link_reg(master, LINK_STATUS), value);
            modes[master] = int'(value[6:4]);
            if (modes[master] != 4) left[master] = 1'b1;
            if (modes[master] == 3) acquired[master] = 1'b1;
            if (acquired[master] && modes[master] == 4 && !tracking[master]) begin
                tracking[master] = 1'b1;
                restart_tracking_at[master] = $realtime;
                tb_note($sformatf("master %0d tracks again %.1f us after it was enabled", master,
                                  ($realtime - started) / 1000.0));
            end
        end
        for (int i = 0; i < LINKS; i++) if (members[i]) begin
            read_reg(link_reg(i, LINK_STATUS), value);
            if (value[6:4] != 3'd4) member_moved[i] = 1'b1;
            if (quiet[i] && quiet_alarm_at[i] == 0.0) begin
                read_reg(link_reg(i, LINK_ALARMS), value);
                if (value[7]) begin
                    quiet_alarm_at[i] = $realtime;
                    quiet_alarm_master_mode[i] = modes[group_master_of(i)];
                end
            end
        end
        if ($countones(tracking) == restart_masters.size()) break;
        #(10000.0);
    end

    foreach (restart_masters[m]) begin
        int master = restart_masters[m];
        tb_check(left[master] && acquired[master] && tracking[master],
                 $sformatf("group_restart.link%0d.reacquired", master),
                 $sformatf("left tracking %0d, acquisition seen %0d, tracking again %0d", left[master],
                           acquired[master], tracking[master]));
    end
    for (int i = 0; i < LINKS; i++) if (members[i]) begin
        read_reg(link_reg(i, LINK_D_ACTIVE), value);
        tb_check(!member_moved[i] && value == member_d[i], $sformatf("group_restart.link%0d.member_kept", i),
                 $sformatf("mode %s tracking, D_ACTIVE %0d tu before, %0d after",
                           string'(member_moved[i] ? "left" : "stayed in"), member_d[i], value));
    end

    // A member whose source is off must raise its alarm again from here
    for (int i = 0; i < LINKS; i++) if (faulty[i] && members[i]) write_reg(link_reg(i, LINK_ALARMS), 32'h80);
    #(plus_real("restart_watch_us", 300.0) * 1000.0);
    restart_done = 1'b1;
endtask

task automatic group_event(string name, string argument, inout bit handled);
    if (name != "master_restart") return;
    handled = 1'b1;
    master_restart();
endtask

task automatic group_final();
    logic [31:0]    value;
    bit [LINKS-1:0] quiet = LINKS'(plus_int("group_quiet", 0));
    if (restart_masters.size() == 0) return;
    tb_check(restart_done, "group_restart.ran", "the master_restart event must run");
    for (int i = 0; i < LINKS; i++) if (quiet[i]) begin
        read_reg(link_reg(i, LINK_ALARMS), value);
        tb_check(value[7] == 1'b0, $sformatf("group_restart.link%0d.no_group_alarm", i),
                 quiet_alarm_at[i] > 0.0
                     ? $sformatf("ALARMS 0x%08h, group alarm first seen at %.1f us with the master in mode %0d",
                                 value, quiet_alarm_at[i] / 1000.0, quiet_alarm_master_mode[i])
                     : $sformatf("ALARMS 0x%08h", value));
    end
endtask
