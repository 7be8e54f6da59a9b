// Fill-slope alarm of perf_monitor at PM_SLOPE window 8, limit 300; PM_TICK is shortened to 750,000 cycles so the 26 s run takes seconds, and the fill still drifts exactly 3.75 words/s per ppm of simulated second
`timescale 1ns/1ps

module fill_slope_tb #(
    parameter int WINDOW     = 8,
    parameter int LIMIT      = 300,
    parameter int LATE_LIMIT = 13
);
    import fh_pkg::*;

    localparam longint TICK   = 750_000;
    localparam int SECONDS    = 26;
    localparam int SETPOINT   = 1024;
    localparam int BUFFER_WORDS = 2048;
    localparam realtime TIME_OUT = real'(SECONDS + 2) * TICK * 13.334;

    // per-link plan: offset in ppm, the second in which it starts, and the
    // expected alarm second (0 for none, negative for "at most")
    localparam int OFFSET [LINKS] = '{15, -15, 5, -5, 0, 15, 15, -15};
    localparam int ONSET  [LINKS] = '{0, 0, 0, 0, 0, 0, 5, 5};
    localparam int EXPECT [LINKS] = '{7, 7, 0, 0, 0, 13, -17, -17};

    // link 5 leaves tracking between these cycles and its fill is stepped
    localparam longint LEAVE_CYCLE  = 4 * TICK + TICK / 2;
    localparam longint RETURN_CYCLE = 6 * TICK + TICK / 2;
    localparam longint RECENTER     = -400;

    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;
    always #6.667 clk_core = ~clk_core;

    link_status_t [LINKS-1:0] link_status;
    logic [LINKS-1:0][9:0]    link_alarms;
    logic [7:0]               agg_alarms;
    logic                     read_done;
    logic [31:0]              read_data;
    logic [15:0]              intervals_completed;
    logic [4:0]               records_held;

    perf_monitor dut (
        .clk_core, .rst_core_n,
        .link_events         ('0),
        .link_status,
        .crc_error           (1'b0),
        .bip_error           ('0),
        .agg_lost            (1'b0),
        .frame_start         (1'b0),
        .frame_cn            ('0),
        .rx_frame_valid      (1'b0),
        .rx_frame_ok         (1'b0),
        .lane_block_lock     ('1),
        .agg_up              (1'b1),
        .agg_rx_enable       (1'b1),
        .pll_lock            ('1),
        .agg_clock_present   (1'b1),
        .phase_search_failed (1'b0),
        .tick_setting        (27'(TICK)),
        .interval_setting    (10'd900),
        .ses_threshold       (19'h1_AA23),
        .slope_window        (8'(WINDOW)),
        .slope_limit         (16'(LIMIT)),
        .link_alarm_clear    ('0),
        .agg_alarm_clear     ('0),
        .counter_clear       ('0),
        .link_alarms, .agg_alarms,
        .read_request        (1'b0),
        .read_counter        (1'b0),
        .read_index          ('0),
        .read_age            ('0),
        .read_done, .read_data,
        .intervals_completed, .records_held
    );

    longint cycle = 0;
    int     alarm_second [LINKS];
    int     alarm_late   [LINKS];
    int     passed = 0;
    int     failed = 0;

    // Fill model, in words with one word of jitter either way. The drift is
    // worked out from the cycle count each time so that no rounding builds up.
    function automatic logic [15:0] model_fill(int link, longint at);
        longint start = longint'(ONSET[link]) * TICK;
        longint drift = 0;
        longint words;
        if (at > start) drift = longint'(OFFSET[link]) * 375 * (at - start) / (100 * longint'(TICK));
        if (link == 5 && at >= LEAVE_CYCLE) drift += RECENTER;
        words = SETPOINT + drift + longint'($urandom_range(2)) - 1;

        // The 15 ppm links run past the end of the buffer late in the run.
        // Hold the fill inside its 2,048 words, because a 16-bit wrap below
        // zero would read as a huge drift and raise the alarm on its own.
        if (words < 0) words = 0;
        if (words > BUFFER_WORDS - 1) words = BUFFER_WORDS - 1;
        return 16'(words);
    endfunction

    always @(posedge clk_core) begin
        if (rst_core_n) cycle <= cycle + 1;
        for (int link = 0; link < LINKS; link++) begin
            link_status[link]      <= '0;
            link_status[link].fill <= model_fill(link, cycle);
            link_status[link].mode <= cycle < 100 ? LOOP_ACQUISITION :
                                      link == 5 && cycle >= LEAVE_CYCLE && cycle < RETURN_CYCLE ? LOOP_HOLDOVER :
                                      LOOP_TRACKING;
            if (rst_core_n && link_alarms[link][8] && alarm_second[link] == 0) begin
                alarm_second[link] = int'((cycle + TICK / 2) / TICK);
                alarm_late[link]   = int'(cycle - longint'(alarm_second[link]) * TICK);
                $display("link %0d  %0d ppm  alarm after second %0d (cycle %0d, %0d cycles after the second ended)",
                         link, OFFSET[link], alarm_second[link], cycle, alarm_late[link]);
            end
        end
    end

    task automatic check(bit ok, string what);
        if (ok) passed++;
        else failed++;
        $display("%s  %s", ok ? "PASS" : "FAIL", what);
    endtask

    initial begin
        link_status = '0;
        for (int link = 0; link < LINKS; link++) alarm_second[link] = 0;
        repeat (4) @(posedge clk_core);
        rst_core_n = 1'b1;

        repeat (SECONDS * TICK + 100) @(posedge clk_core);

        // outcomes
        for (int link = 0; link < LINKS; link++) begin
            string label;
            label = $sformatf("link %0d, %0d ppm from second %0d", link, OFFSET[link], ONSET[link]);
            if (EXPECT[link] == 0) begin
                check(alarm_second[link] == 0, {label, ", no alarm in ", $sformatf("%0d s", SECONDS)});
            end else if (EXPECT[link] > 0) begin
                check(alarm_second[link] == EXPECT[link],
                      {label, $sformatf(", alarm after second %0d (seen %0d)", EXPECT[link], alarm_second[link])});
            end else begin
                check(alarm_second[link] > ONSET[link] + 1 && alarm_second[link] <= -EXPECT[link],
                      {label, $sformatf(", alarm by second %0d (seen %0d)", -EXPECT[link], alarm_second[link])});
            end
            if (alarm_second[link] != 0)
                check(alarm_late[link] >= 0 && alarm_late[link] <= LATE_LIMIT,
                      {label, $sformatf(", alarm %0d cycles after the second", alarm_late[link])});
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "fill slope checks failed");
        $finish;
    end

    // Time-out
    initial begin
        #(TIME_OUT);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end
endmodule
