// Centering window made smaller while a link centres

`ifndef NO_INCLUDES

// +shrink_log2_<i>=k rewrites link i's LINK_CTRL, link still enabled, with
// a window of 2^k once its loop has taken +shrink_after_<i> records (2 by
// default) in centering. The link must leave centering within the window it
// started with and two more records, and start on D = 640 x setpoint plus
// the mean transit of the records it took while centering.
localparam realtime RECORD_NS = 8.0 * 100.0 * 66.0 / 2.4;

int      shrink_log2[LINKS];
int      shrink_after[LINKS];
bit      shrink_on = 1'b0;
bit      shrink_done[LINKS];
real     center_transit[LINKS][$];

initial for (int i = 0; i < LINKS; i++) if (plus_int($sformatf("shrink_log2_%0d", i), -1) >= 0) shrink_on = 1'b1;

// Transit of every record that reaches the loop in centering, as the
// specification's D and setpoint section computes it

for (genvar i = 0; i < LINKS; i++) begin : center_probe
    always @(posedge dut.link[i].rec_valid) if (shrink_on && dut.link_status[i].mode == fh_pkg::LOOP_CENTERING) begin
        fh_pkg::record_t rec;
        logic [31:0]     entered;
        rec = dut.link[i].rec;
        entered = rec.time_in - 32'(20 * int'(rec.offset)) + 32'(640 * int'($signed(16'(rec.first_seq - rec.seq))));
        center_transit[i].push_back(real'($signed(dut.core_time - entered)));
    end
end

function automatic real transit_mean(int link);
    real sum = 0.0;
    foreach (center_transit[link][k]) sum += center_transit[link][k];
    return sum / real'(center_transit[link].size());
endfunction

task automatic shrink_window(int link);
    logic [31:0] value;
    int          old_log2 = center_log2_of[link];
    int          taken;
    realtime     written_at;
    realtime     left_at;
    realtime     limit;
    real         expected;

    left_at = 0.0;
    expected = 0.0;
    while (center_transit[link].size() < shrink_after[link]) #(1000.0);
    #(3000.0);

    // Check names are built in place. A string local of this task, forked
    // once per link, came out shared by all four calls in Verilator 5.046.
    read_reg(link_reg(link, LINK_STATUS), value);
    taken = center_transit[link].size();
    tb_check(value[6:4] == 3'd1 && value[1] && taken < (1 << old_log2),
             $sformatf("center_shrink.link%0d.centering", link),
             $sformatf("LINK_STATUS 0x%08h, %0d records taken of %0d", value, taken, 1 << old_log2));
    write_reg(link_reg(link, LINK_CTRL), (link_control(link, 1'b1) & ~32'hF000) | (32'(shrink_log2[link]) << 12));
    written_at = $realtime;
    tb_note($sformatf("link %0d: window from %0d to %0d records after %0d records of centering", link,
                      1 << old_log2, 1 << shrink_log2[link], taken));

    // out of centering within the old window and two records more
    limit = written_at + real'((1 << old_log2) + 2) * RECORD_NS;
    do begin
        #(5000.0);
        read_reg(link_reg(link, LINK_STATUS), value);
        if (value[6:4] != 3'd1) left_at = $realtime;
    end while (left_at == 0.0 && $realtime < limit);
    tb_check(left_at > 0.0, $sformatf("center_shrink.link%0d.leaves_centering", link),
             left_at > 0.0 ? $sformatf("mode %0d %.1f us after the write, %0d records in centering", value[6:4],
                                       (left_at - written_at) / 1000.0, center_transit[link].size())
                           : $sformatf("still centering %.1f us after the write, LINK_STATUS 0x%08h",
                                       (limit - written_at) / 1000.0, value));

    // D from the records it took, to the truncation of their mean
    read_reg(link_reg(link, LINK_D_ACTIVE), value);
    if (center_transit[link].size() > 0) expected = 640.0 * real'(setpoint) + transit_mean(link);
    tb_check(left_at > 0.0 && center_transit[link].size() > 0 && real'(value) - expected < 2.0 &&
             expected - real'(value) < 2.0, $sformatf("center_shrink.link%0d.d", link),
             $sformatf("D_ACTIVE %0d tu, 640 x %0d plus the mean transit of %0d records gives %.1f tu", value,
                       setpoint, center_transit[link].size(), expected));
    shrink_done[link] = 1'b1;
endtask

task automatic center_start();
    for (int i = 0; i < LINKS; i++) begin
        shrink_log2[i] = int'(plus_int($sformatf("shrink_log2_%0d", i), -1));
        shrink_after[i] = int'(plus_int($sformatf("shrink_after_%0d", i), 2));
        shrink_done[i] = 1'b0;
    end
    for (int i = 0; i < LINKS; i++)
        if (shrink_log2[i] >= 0 && link_on(i))
            fork
                automatic int link = i;
                shrink_window(link);
            join_none
endtask

task automatic center_final();
    for (int i = 0; i < LINKS; i++)
        if (shrink_log2[i] >= 0 && link_on(i))
            tb_check(shrink_done[i], $sformatf("center_shrink.link%0d.ran", i),
                     $sformatf("%0d records of centering seen", center_transit[i].size()));
endtask

`else

task automatic center_start();
endtask

task automatic center_final();
endtask

`endif
