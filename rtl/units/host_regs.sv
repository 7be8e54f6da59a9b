// Register file behind the QSPI port. ID, VERSION and the image control
// window answer in clk_host, and every other register lives in clk_core,
// reached by a request handshake and a response handshake with one access in
// flight. An access while clk_core is in reset completes at once with status 1.
module host_regs
    import fh_pkg::*;
#(
    parameter logic [31:0] CARD_ID           = 32'h464D_4331,
    parameter logic [31:0] VERSION           = 32'h0001_0005,
    parameter logic [4:0]  ACQ_KP_RESET      = 5'd12,
    parameter logic [4:0]  ACQ_KI_RESET      = 5'd6,
    parameter logic [4:0]  TRK_KP_RESET      = 5'd8,
    parameter logic [4:0]  TRK_KI_RESET      = 5'd0,
    parameter logic [7:0]  ACQ_UPDATES_RESET = 8'd255,
    parameter bit          LOOPBACK          = 1'b1
) (
    input  logic                     clk_host,
    input  logic                     rst_host_n,

    input  logic                     reg_req,
    input  logic                     reg_write,
    input  logic [15:0]              reg_addr,
    input  logic [31:0]              reg_wdata,
    output logic                     reg_ack,
    output logic [31:0]              reg_rdata,
    output logic [1:0]               reg_status,

    output logic                     irq_n,

    output logic                     img_req,
    output logic                     img_write,
    output logic [7:0]               img_addr,
    output logic [31:0]              img_wdata,
    input  logic                     img_ack,
    input  logic [31:0]              img_rdata,
    input  logic [1:0]               img_status,

    input  logic                     clk_core,
    input  logic                     rst_core_n,

    output logic                     agg_tx_enable,
    output logic                     agg_rx_enable,
    output link_cfg_t [LINKS-1:0]    link_cfg,
    output loop_cfg_t                loop_cfg,

    input  logic [14:0]              global_status,
    input  link_status_t [LINKS-1:0] link_status,
    input  link_events_t [LINKS-1:0] link_events,
    input  logic                     crc_error,
    input  logic [LANES-1:0]         bip_error,
    input  logic                     agg_lost,

    input  logic                     frame_start,
    input  logic [LINKS-1:0][3:0]    frame_cn,
    input  logic                     rx_frame_valid,
    input  logic                     rx_frame_ok,
    input  logic [LANES-1:0]         lane_block_lock,
    input  logic                     agg_up,
    input  logic [2:0]               pll_lock,
    input  logic                     agg_clock_present,

    output phase_cfg_t               phase_cfg,
    input  phase_status_t            phase_status,
    input  logic                     phase_search_failed,

    output logic [LINKS-1:0][6:0]    rx_delay_taps,
    input  logic [LINKS-1:0][6:0]    rx_delay_applied,
    input  logic [LINKS-1:0]         rx_delay_moving,

    output logic [10:0]              domain_reset_hold,
    input  logic [10:0]              domain_in_reset,

    output logic [LINKS-1:0]         pattern_on,
    output logic [LINKS-1:0]         pattern_seven,
    output logic [LINKS-1:0]         pattern_insert,
    output logic [LINKS-1:0]         check_seven,
    output logic [LINKS-1:0]         pattern_snapshot,
    input  logic [LINKS-1:0]         check_locked,
    output logic [2:0]               pattern_read_link,
    input  logic                     pattern_snapshot_done,
    input  logic                     pattern_read_valid,
    input  logic                     pattern_read_lost,
    input  logic [15:0]              pattern_read_errors,
    input  logic [31:0]              pattern_read_bits
);

    localparam logic [1:0] STATUS_DONE     = 2'd0;
    localparam logic [1:0] STATUS_IN_RESET = 2'd1;
    localparam logic [1:0] STATUS_NO_REG   = 2'd2;
    localparam logic [1:0] STATUS_BUSY     = 2'd3;

    // word addresses (byte address / 4) of the clk_core registers
    localparam logic [13:0] WORD_CONTROL          = 14'h02;
    localparam logic [13:0] WORD_STATUS           = 14'h03;
    localparam logic [13:0] WORD_LOOP_GAINS       = 14'h04;
    localparam logic [13:0] WORD_LOOP_ACQ         = 14'h05;
    localparam logic [13:0] WORD_CRC_ERRORS       = 14'h06;
    localparam logic [13:0] WORD_BIP_ERRORS       = 14'h07;
    localparam logic [13:0] WORD_ALARM_SUMMARY    = 14'h08;
    localparam logic [13:0] WORD_IRQ_MASK         = 14'h09;
    localparam logic [13:0] WORD_AGG_ALARMS       = 14'h0A;
    localparam logic [13:0] WORD_AGG_ALARM_MASK   = 14'h0B;
    localparam logic [13:0] WORD_PHASE_CONTROL    = 14'h0C;
    localparam logic [13:0] WORD_PHASE_STATUS     = 14'h0D;
    localparam logic [13:0] WORD_PHASE_TIMING     = 14'h0E;
    localparam logic [13:0] WORD_DOMAIN_RESET     = 14'h0F;
    localparam logic [13:0] WORD_PM_TICK          = 14'h10;
    localparam logic [13:0] WORD_PM_INTERVAL      = 14'h11;
    localparam logic [13:0] WORD_PM_SES_THRESHOLD = 14'h12;
    localparam logic [13:0] WORD_PM_READ_AGE      = 14'h13;
    localparam logic [13:0] WORD_PM_STATUS        = 14'h14;
    localparam logic [13:0] WORD_PM_SLOPE         = 14'h15;
    localparam logic [13:0] WORD_PATTERN_FIRST    = 14'h20;
    localparam logic [13:0] WORD_PATTERN_LAST     = 14'h3F;
    localparam logic [13:0] WORD_LINK_FIRST       = 14'h40;
    localparam logic [13:0] WORD_LINK_LAST        = 14'hBF;
    localparam logic [13:0] WORD_RECORD_FIRST     = 14'h400;
    localparam logic [13:0] WORD_RECORD_LAST      = 14'h4FF;

    // link register offsets in words
    localparam logic [3:0] LINK_CTRL     = 4'd0;
    localparam logic [3:0] SETPOINT      = 4'd1;
    localparam logic [3:0] D_VALUE       = 4'd2;
    localparam logic [3:0] LINK_STATUS   = 4'd3;
    localparam logic [3:0] FREQ          = 4'd4;
    localparam logic [3:0] PHASE_ERROR   = 4'd5;
    localparam logic [3:0] D_ACTIVE      = 4'd6;
    localparam logic [3:0] ALARMS        = 4'd7;
    localparam logic [3:0] COUNTER_FIRST = 4'd8;
    localparam logic [3:0] COUNTER_LAST  = 4'd11;
    localparam logic [3:0] ALARM_MASK    = 4'd12;
    localparam logic [3:0] RX_DELAY      = 4'd13;
    localparam logic [3:0] LOOP_STATUS   = 4'd14;
    localparam logic [3:0] LOOP_DROPS    = 4'd15;

    // counters kept by the monitor after the 32 link counters
    localparam logic [5:0] COUNTER_CRC = 6'd32;
    localparam logic [5:0] COUNTER_BIP = 6'd33;

    localparam logic [26:0] PM_TICK_RESET      = 27'd75_000_000;
    localparam logic [9:0]  PM_INTERVAL_RESET  = 10'd900;
    localparam logic [18:0] PM_SES_RESET       = 19'd109_091;
    localparam logic [7:0]  PM_WINDOW_RESET    = 8'd8;
    localparam logic [15:0] PM_LIMIT_RESET     = 16'd300;
    localparam logic [15:0] DWELL_RESET        = 16'd256;
    localparam logic [15:0] RETRY_RESET        = 16'd1000;

    localparam int REQUEST_BITS  = 1 + 14 + 32;
    localparam int RESPONSE_BITS = 2 + 32;

    function automatic logic is_core_register(input logic [15:0] addr);
        logic [13:0] word;
        word = addr[15:2];
        if (addr[1:0] != 2'b00) return 1'b0;
        if (word >= WORD_CONTROL && word <= WORD_PM_SLOPE) return 1'b1;
        if (word >= WORD_PATTERN_FIRST && word <= WORD_PATTERN_LAST) return 1'b1;
        if (word >= WORD_LINK_FIRST && word <= WORD_LINK_LAST) return 1'b1;
        if (word >= WORD_RECORD_FIRST && word <= WORD_RECORD_LAST) return 1'b1;
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // clk_host side
    // ------------------------------------------------------------------

    logic                     core_reset_bridge_n;
    logic [1:0]               core_up_delay;
    logic                     core_up;
    logic                     request_valid;
    logic [REQUEST_BITS-1:0]  request_data;
    logic                     request_ready;
    logic                     response_valid;
    logic [RESPONSE_BITS-1:0] response_data;
    logic                     outstanding;
    logic                     waiting_core;
    logic                     waiting_image;

    // clk_core reset seen in clk_host
    // It asserts at once and releases two cycles after the handshakes' own
    // reset bridges, so a request is never sent into a crossing that is
    // still held. Its gate takes the core reset through a copy, as theirs
    // does.
    logic core_copy_n;

    reset_copy core_copy (.clk(clk_core), .rst_n(rst_core_n), .copy_n(core_copy_n));

    reset_sync core_reset_bridge (
        .clk    (clk_host),
        .arst_n (core_copy_n & rst_host_n),
        .rst_n  (core_reset_bridge_n)
    );

    always_ff @(posedge clk_host or negedge core_reset_bridge_n) begin
        if (!core_reset_bridge_n) core_up_delay <= '0;
        else                      core_up_delay <= {core_up_delay[0], 1'b1};
    end

    assign core_up = core_up_delay[1];

    // access decode
    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            reg_ack       <= 1'b0;
            reg_rdata     <= '0;
            reg_status    <= STATUS_DONE;
            img_req       <= 1'b0;
            img_write     <= 1'b0;
            img_addr      <= '0;
            img_wdata     <= '0;
            request_valid <= 1'b0;
            request_data  <= '0;
            outstanding   <= 1'b0;
            waiting_core  <= 1'b0;
            waiting_image <= 1'b0;
        end else begin
            reg_ack       <= 1'b0;
            img_req       <= 1'b0;
            request_valid <= 1'b0;

            // clk_core answer, dropped when the port has given up on it
            if (response_valid) begin
                outstanding <= 1'b0;
                if (waiting_core && !reg_req) begin
                    waiting_core <= 1'b0;
                    reg_ack      <= 1'b1;
                    reg_status   <= response_data[RESPONSE_BITS-1 -: 2];
                    reg_rdata    <= response_data[31:0];
                end
            end

            if (!core_up) begin
                outstanding <= 1'b0;
                if (waiting_core && !reg_req) begin
                    waiting_core <= 1'b0;
                    reg_ack      <= 1'b1;
                    reg_status   <= STATUS_IN_RESET;
                    reg_rdata    <= '0;
                end
            end

            if (img_ack && waiting_image) begin
                waiting_image <= 1'b0;
                reg_ack       <= 1'b1;
                reg_status    <= img_status;
                reg_rdata     <= img_rdata;
            end

            if (reg_req) begin
                waiting_core  <= 1'b0;
                waiting_image <= 1'b0;
                reg_rdata     <= '0;

                if (reg_addr == 16'h0000 || reg_addr == 16'h0004) begin
                    reg_ack    <= 1'b1;
                    reg_status <= STATUS_DONE;
                    reg_rdata  <= reg_addr[2] ? VERSION : CARD_ID;
                end else if (reg_addr[15:8] == 8'h08) begin
                    img_req       <= 1'b1;
                    img_write     <= reg_write;
                    img_addr      <= reg_addr[7:0];
                    img_wdata     <= reg_wdata;
                    waiting_image <= 1'b1;
                end else if (!is_core_register(reg_addr)) begin
                    reg_ack    <= 1'b1;
                    reg_status <= STATUS_NO_REG;
                end else if (!core_up) begin
                    reg_ack    <= 1'b1;
                    reg_status <= STATUS_IN_RESET;
                end else if (outstanding || !request_ready) begin
                    // an earlier access the port gave up on is still in flight
                    reg_ack    <= 1'b1;
                    reg_status <= STATUS_BUSY;
                end else begin
                    request_valid <= 1'b1;
                    request_data  <= {reg_write, reg_addr[15:2], reg_wdata};
                    outstanding   <= 1'b1;
                    waiting_core  <= 1'b1;
                end
            end
        end
    end

    // crossings
    logic                     core_request_valid;
    logic [REQUEST_BITS-1:0]  core_request;
    logic                     core_response_valid;
    logic [RESPONSE_BITS-1:0] core_response;
    logic                     core_response_ready;

    cdc_handshake #(.WIDTH(REQUEST_BITS), .DST_RESET_NETWORK(1'b1)) request_crossing (
        .src_clk   (clk_host),
        .src_rst_n (rst_host_n),
        .src_valid (request_valid),
        .src_data  (request_data),
        .src_ready (request_ready),
        .dst_clk   (clk_core),
        .dst_rst_n (rst_core_n),
        .dst_valid (core_request_valid),
        .dst_data  (core_request)
    );

    cdc_handshake #(.WIDTH(RESPONSE_BITS), .SRC_RESET_NETWORK(1'b1)) response_crossing (
        .src_clk   (clk_core),
        .src_rst_n (rst_core_n),
        .src_valid (core_response_valid),
        .src_data  (core_response),
        .src_ready (core_response_ready),
        .dst_clk   (clk_host),
        .dst_rst_n (rst_host_n),
        .dst_valid (response_valid),
        .dst_data  (response_data)
    );

    // interrupt
    logic irq_core;
    logic irq_host;

    sync_bit irq_sync (.clk(clk_host), .rst_n(rst_host_n), .d(irq_core), .q(irq_host));

    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) irq_n <= 1'b1;
        else             irq_n <= !irq_host;
    end

    // ------------------------------------------------------------------
    // clk_core side
    // ------------------------------------------------------------------

    // configuration registers
    logic [1:0]              control;
    logic [4:0]              acq_kp;
    logic [4:0]              acq_ki;
    logic [4:0]              trk_kp;
    logic [4:0]              trk_ki;
    logic [7:0]              acq_updates;
    logic [8:0]              irq_mask;
    logic [7:0]              agg_alarm_mask;
    logic                    phase_override;
    logic [4:0]              phase_position;
    logic                    phase_start;
    logic [15:0]             phase_dwell;
    logic [15:0]             phase_retry;
    logic [26:0]             pm_tick;
    logic [9:0]              pm_interval;
    logic [18:0]             pm_ses_threshold;
    logic [4:0]              pm_read_age;
    logic [7:0]              pm_window;
    logic [15:0]             pm_limit;
    logic                    link_enable      [LINKS];
    logic [1:0]              link_group       [LINKS];
    logic                    link_d_from_reg  [LINKS];
    logic [3:0]              link_center_log2 [LINKS];
    logic [11:0]             link_setpoint    [LINKS];
    logic [31:0]             link_d_value     [LINKS];
    logic [1:0]              link_loopback    [LINKS];
    logic [9:0]              link_alarm_mask  [LINKS];
    logic [6:0]              link_rx_delay    [LINKS];

    // pattern registers, word 0 to 3 of link i at word 0x20 + 4i
    localparam int PATTERN_CTRL   = 0;
    localparam int PATTERN_STATUS = 1;
    localparam int PATTERN_ERRORS = 2;
    localparam int PATTERN_BITS   = 3;

    assign agg_tx_enable = control[0];
    assign agg_rx_enable = control[1];

    assign loop_cfg.acq_kp      = acq_kp;
    assign loop_cfg.acq_ki      = acq_ki;
    assign loop_cfg.trk_kp      = trk_kp;
    assign loop_cfg.trk_ki      = trk_ki;
    assign loop_cfg.acq_updates = acq_updates;

    // phase_search holds the dwell to its range itself
    assign phase_cfg.host_override = phase_override;
    assign phase_cfg.position      = phase_position;
    assign phase_cfg.start         = phase_start;
    assign phase_cfg.dwell_us      = phase_dwell;
    assign phase_cfg.retry_us      = phase_retry;

    // stage A: request taken from the crossing
    logic        a_valid;
    logic        a_write;
    logic [13:0] a_word;
    logic [31:0] a_wdata;
    logic        a_is_link;
    logic        a_is_record;
    logic [2:0]  a_link;
    logic [3:0]  a_offset;
    logic        a_is_counter;
    logic        a_is_pattern;
    logic [3:0]  a_pattern_hot;

    // one-hot link and offset of a link register, for the read mux
    logic [LINKS-1:0]    a_link_hot;
    logic [LOOP_DROPS:0] a_offset_hot;
    logic [13:0]         request_word;

    assign request_word = core_request[REQUEST_BITS-2 -: 14];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            a_valid      <= 1'b0;
            a_write      <= 1'b0;
            a_word       <= '0;
            a_link_hot   <= '0;
            a_offset_hot <= '0;
            a_pattern_hot <= '0;
        end else begin
            a_valid <= core_request_valid;
            if (core_request_valid) begin
                a_write      <= core_request[REQUEST_BITS-1];
                a_word       <= request_word;
                a_link_hot   <= '0;
                a_offset_hot <= '0;
                a_pattern_hot <= '0;
                if (request_word >= WORD_LINK_FIRST && request_word <= WORD_LINK_LAST) begin
                    a_link_hot[3'(request_word[7:4] - 4'd4)] <= 1'b1;
                    a_offset_hot[request_word[3:0]]          <= 1'b1;
                end
                if (request_word >= WORD_PATTERN_FIRST && request_word <= WORD_PATTERN_LAST) begin
                    a_link_hot[request_word[4:2]]    <= 1'b1;
                    a_pattern_hot[request_word[1:0]] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_request_valid) a_wdata <= core_request[31:0];
    end

    assign a_is_link    = a_word >= WORD_LINK_FIRST && a_word <= WORD_LINK_LAST;
    assign a_is_record  = a_word >= WORD_RECORD_FIRST && a_word <= WORD_RECORD_LAST;
    assign a_is_pattern = a_word >= WORD_PATTERN_FIRST && a_word <= WORD_PATTERN_LAST;

    // The snapshots sit in one RAM, read at the requested link
    assign pattern_read_link = a_word[4:2];
    assign a_link       = 3'(a_word[7:4] - 4'd4);
    assign a_offset     = a_word[3:0];
    assign a_is_counter = (a_is_link && a_offset >= COUNTER_FIRST && a_offset <= COUNTER_LAST) ||
                          a_word == WORD_CRC_ERRORS || a_word == WORD_BIP_ERRORS;

    // monitor, alarms and the counters in block RAM
    logic [LINKS-1:0][9:0]   link_alarm_clear;
    logic [7:0]              agg_alarm_clear;
    logic [LINKS*4+1:0]      counter_clear;
    logic [LINKS-1:0][9:0]   link_alarms;
    logic [7:0]              agg_alarms;
    logic                    pm_read;
    logic                    pm_read_counter;
    logic [7:0]              pm_read_index;
    logic                    pm_read_done;
    logic [31:0]             pm_read_data;
    logic [15:0]             pm_intervals;
    logic [4:0]              pm_records;
    logic [8:0]              alarm_summary;

    perf_monitor #(.LOOPBACK(LOOPBACK)) monitor (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .link_events         (link_events),
        .link_status         (link_status),
        .crc_error           (crc_error),
        .bip_error           (bip_error),
        .agg_lost            (agg_lost),
        .frame_start         (frame_start),
        .frame_cn            (frame_cn),
        .rx_frame_valid      (rx_frame_valid),
        .rx_frame_ok         (rx_frame_ok),
        .lane_block_lock     (lane_block_lock),
        .agg_up              (agg_up),
        .agg_rx_enable       (control[1]),
        .pll_lock            (pll_lock),
        .agg_clock_present   (agg_clock_present),
        .phase_search_failed (phase_search_failed),
        .tick_setting        (pm_tick),
        .interval_setting    (pm_interval),
        .ses_threshold       (pm_ses_threshold),
        .slope_window        (pm_window),
        .slope_limit         (pm_limit),
        .link_alarm_clear    (link_alarm_clear),
        .agg_alarm_clear     (agg_alarm_clear),
        .counter_clear       (counter_clear),
        .link_alarms         (link_alarms),
        .agg_alarms          (agg_alarms),
        .read_request        (pm_read),
        .read_counter        (pm_read_counter),
        .read_index          (pm_read_index),
        .read_age            (pm_read_age),
        .read_done           (pm_read_done),
        .read_data           (pm_read_data),
        .intervals_completed (pm_intervals),
        .records_held        (pm_records)
    );

    always_comb begin
        for (int link = 0; link < LINKS; link++) alarm_summary[link] = |(link_alarms[link] & link_alarm_mask[link]);
        alarm_summary[8] = |(agg_alarms & agg_alarm_mask);
    end

    // Commanded resets. A hold ends when the free-running count comes round
    // to the value it had at the write, 64 cycles later, so every domain
    // needs only a stamp and a compare.
    logic [5:0]        hold_clock;
    logic [10:0][5:0]  hold_stamp;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) hold_clock <= '0;
        else             hold_clock <= hold_clock + 6'd1;
    end

    // LOOP_DROPS, kept here because a drop event adds up to 512 words
    // A drop and a clearing write in one cycle leave the drop's count.
    logic [15:0] loop_drops      [LINKS];
    logic        loop_drop       [LINKS];
    logic [9:0]  loop_drop_words [LINKS];
    logic [16:0] loop_drops_sum  [LINKS];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int link = 0; link < LINKS; link++) begin
                loop_drop[link] <= 1'b0;
                loop_drops[link] <= '0;
            end
        end else begin
            for (int link = 0; link < LINKS; link++) begin
                loop_drop[link] <= LOOPBACK && link_events[link].loop_drop;
                if (a_valid && a_write && a_link_hot[link] && a_offset_hot[LOOP_DROPS])
                    loop_drops[link] <= loop_drop[link] ? 16'(loop_drop_words[link]) : 16'd0;
                else if (loop_drop[link])
                    loop_drops[link] <= loop_drops_sum[link][16] ? 16'hFFFF : loop_drops_sum[link][15:0];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        for (int link = 0; link < LINKS; link++) loop_drop_words[link] <= link_events[link].loop_drop_words;
    end

    always_comb begin
        for (int link = 0; link < LINKS; link++)
            loop_drops_sum[link] = {1'b0, loop_drops[link]} + {7'd0, loop_drop_words[link]};
    end

    // read words of every link, selected one-hot below
    logic [31:0] link_word [LINKS][LOOP_DROPS+1];
    logic [31:0] link_read [LINKS];
    logic [31:0] pattern_word [LINKS][4];

    for (genvar link = 0; link < LINKS; link++) begin : link_view
        assign link_cfg[link].enable      = link_enable[link];
        assign link_cfg[link].loopback    = link_loopback[link];
        assign link_cfg[link].group       = link_group[link];
        assign link_cfg[link].d_from_reg  = link_d_from_reg[link];
        assign link_cfg[link].d_value     = link_d_value[link];
        assign link_cfg[link].setpoint    = link_setpoint[link];
        assign link_cfg[link].center_log2 = link_center_log2[link];
        assign rx_delay_taps[link]        = link_rx_delay[link];

        assign link_word[link][LINK_CTRL]   = {16'd0, link_center_log2[link], 3'd0, link_d_from_reg[link],
                                               2'd0, link_group[link], link_loopback[link], 1'b0,
                                               link_enable[link]};
        assign link_word[link][SETPOINT]    = {20'd0, link_setpoint[link]};
        assign link_word[link][D_VALUE]     = link_d_value[link];
        assign link_word[link][LINK_STATUS] = {link_status[link].fill, 9'd0, link_status[link].mode,
                                               link_status[link].network_loop, link_status[link].card_loop,
                                               link_status[link].aligned, link_status[link].los};
        assign link_word[link][FREQ]        = link_status[link].freq;
        assign link_word[link][PHASE_ERROR] = link_status[link].phase_err;
        assign link_word[link][D_ACTIVE]    = link_status[link].d;
        assign link_word[link][ALARMS]      = {22'd0, link_alarms[link]};
        assign link_word[link][ALARM_MASK]  = {22'd0, link_alarm_mask[link]};
        assign link_word[link][RX_DELAY]    = {16'd0, rx_delay_moving[link], rx_delay_applied[link],
                                               1'b0, link_rx_delay[link]};
        assign link_word[link][LOOP_STATUS] = {22'd0, link_status[link].loop_fill};
        assign link_word[link][LOOP_DROPS]  = {16'd0, loop_drops[link]};
        for (genvar offset = int'(COUNTER_FIRST); offset <= int'(COUNTER_LAST); offset++) begin : from_monitor
            assign link_word[link][offset] = '0;
        end

        assign pattern_word[link][PATTERN_CTRL]   = {27'd0, check_seven[link], 2'd0, pattern_seven[link], pattern_on[link]};
        assign pattern_word[link][PATTERN_STATUS] = {30'd0, pattern_read_valid && pattern_read_lost, check_locked[link]};
        assign pattern_word[link][PATTERN_ERRORS] = pattern_read_valid ? {16'd0, pattern_read_errors} : 32'd0;
        assign pattern_word[link][PATTERN_BITS]   = pattern_read_valid ? pattern_read_bits : 32'd0;
    end

    // Each link's word is picked and registered on its own before the links
    // are merged in stage C, so that 32 wires per link, not every word of
    // every link, run to the response register.
    always_comb begin
        for (int link = 0; link < LINKS; link++) begin
            link_read[link] = '0;
            for (int offset = 0; offset <= LOOP_DROPS; offset++)
                if (a_offset_hot[offset]) link_read[link] |= link_word[link][offset];
            for (int word = 0; word < 4; word++)
                if (a_pattern_hot[word]) link_read[link] |= pattern_word[link][word];
        end
    end

    // stage B: writes take effect, read words selected, monitor reads issued
    logic        b_valid;
    logic        b_write;
    logic        b_known;
    logic        b_from_monitor;
    logic        b_snapshot;
    logic        b_is_link;
    logic [31:0] b_global_word;
    logic [31:0] b_link_word [LINKS];
    logic [LINKS-1:0] b_link_hot;
    logic [31:0] b_link_merged;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            control            <= '0;
            acq_kp             <= ACQ_KP_RESET;
            acq_ki             <= ACQ_KI_RESET;
            trk_kp             <= TRK_KP_RESET;
            trk_ki             <= TRK_KI_RESET;
            acq_updates        <= ACQ_UPDATES_RESET;
            irq_mask           <= '0;
            agg_alarm_mask     <= 8'h7F;
            phase_override     <= 1'b0;
            phase_position     <= '0;
            phase_start        <= 1'b0;
            phase_dwell        <= DWELL_RESET;
            phase_retry        <= RETRY_RESET;
            pm_tick            <= PM_TICK_RESET;
            pm_interval        <= PM_INTERVAL_RESET;
            pm_ses_threshold   <= PM_SES_RESET;
            pm_read_age        <= '0;
            pm_window          <= PM_WINDOW_RESET;
            pm_limit           <= PM_LIMIT_RESET;
            for (int link = 0; link < LINKS; link++) begin
                link_enable[link]      <= 1'b0;
                link_group[link]       <= '0;
                link_d_from_reg[link]  <= 1'b0;
                link_center_log2[link] <= 4'd4;
                link_setpoint[link]    <= 12'(EB_SETPOINT_DEFAULT);
                link_d_value[link]     <= '0;
                link_loopback[link]    <= '0;
                link_alarm_mask[link]  <= 10'h3FF;
                link_rx_delay[link]    <= '0;
            end
            pattern_on         <= '0;
            pattern_seven      <= '0;
            pattern_insert     <= '0;
            check_seven        <= '0;
            pattern_snapshot   <= '0;
            hold_stamp         <= '0;
            domain_reset_hold  <= '0;
            link_alarm_clear   <= '0;
            agg_alarm_clear    <= '0;
            counter_clear      <= '0;
            pm_read            <= 1'b0;
            pm_read_counter    <= 1'b0;
            pm_read_index      <= '0;
            b_valid            <= 1'b0;
            b_write            <= 1'b0;
            b_known            <= 1'b0;
            b_from_monitor     <= 1'b0;
            b_snapshot         <= 1'b0;
            b_is_link          <= 1'b0;
        end else begin
            link_alarm_clear <= '0;
            agg_alarm_clear  <= '0;
            counter_clear    <= '0;
            pattern_snapshot <= '0;
            phase_start      <= 1'b0;
            pm_read          <= 1'b0;
            b_valid          <= a_valid;
            b_write          <= a_write;

            for (int domain = 0; domain < 11; domain++)
                if (hold_clock == hold_stamp[domain]) domain_reset_hold[domain] <= 1'b0;

            // global writes
            if (a_valid && a_write && !a_is_link) begin
                case (a_word)
                    WORD_CONTROL:    control <= a_wdata[1:0];
                    WORD_LOOP_GAINS: begin
                        acq_kp <= a_wdata[4:0];
                        acq_ki <= a_wdata[12:8];
                        trk_kp <= a_wdata[20:16];
                        trk_ki <= a_wdata[28:24];
                    end
                    WORD_LOOP_ACQ:         acq_updates                <= a_wdata[7:0];
                    WORD_CRC_ERRORS:       counter_clear[COUNTER_CRC] <= 1'b1;
                    WORD_BIP_ERRORS:       counter_clear[COUNTER_BIP] <= 1'b1;
                    WORD_IRQ_MASK:         irq_mask                   <= a_wdata[8:0];
                    WORD_AGG_ALARMS:       agg_alarm_clear            <= a_wdata[7:0];
                    WORD_AGG_ALARM_MASK:   agg_alarm_mask             <= a_wdata[7:0];
                    WORD_PHASE_CONTROL: begin
                        phase_override <= a_wdata[1];
                        phase_start    <= a_wdata[2];
                        phase_position <= a_wdata[12:8];
                    end
                    WORD_PHASE_TIMING: begin
                        phase_dwell <= a_wdata[15:0];
                        phase_retry <= a_wdata[31:16];
                    end
                    WORD_DOMAIN_RESET: begin
                        for (int domain = 0; domain < 11; domain++) begin
                            if (a_wdata[domain < 3 ? domain : domain + 5]) begin
                                domain_reset_hold[domain] <= 1'b1;
                                hold_stamp[domain]        <= hold_clock;
                            end
                        end
                    end
                    WORD_PM_TICK:          pm_tick          <= a_wdata[26:0];
                    WORD_PM_INTERVAL:      pm_interval      <= a_wdata[9:0];
                    WORD_PM_SES_THRESHOLD: pm_ses_threshold <= a_wdata[18:0];
                    WORD_PM_READ_AGE:      pm_read_age      <= a_wdata[4:0];
                    WORD_PM_SLOPE: begin
                        pm_window <= a_wdata[7:0];
                        pm_limit  <= a_wdata[31:16];
                    end
                    default: ;
                endcase
            end

            // link writes, decoded from the registered one-hot link and
            // offset so that each register's enable is a small AND
            for (int link = 0; link < LINKS; link++) begin
                if (a_valid && a_write && a_link_hot[link]) begin
                    if (a_offset_hot[LINK_CTRL]) begin
                        link_enable[link]      <= a_wdata[0];
                        link_loopback[link]    <= LOOPBACK ? a_wdata[3:2] : 2'd0;
                        link_group[link]       <= a_wdata[5:4];
                        link_d_from_reg[link]  <= a_wdata[8];
                        link_center_log2[link] <= a_wdata[15:12];
                    end
                    if (a_offset_hot[SETPOINT])   link_setpoint[link]    <= a_wdata[11:0];
                    if (a_offset_hot[D_VALUE])    link_d_value[link]     <= a_wdata;
                    if (a_offset_hot[ALARMS])     link_alarm_clear[link] <= a_wdata[9:0];
                    if (a_offset_hot[ALARM_MASK]) link_alarm_mask[link]  <= a_wdata[9:0];
                    if (a_offset_hot[RX_DELAY])   link_rx_delay[link]    <= a_wdata[6:0];
                    if (a_pattern_hot[PATTERN_CTRL]) begin
                        pattern_on[link]       <= a_wdata[0];
                        pattern_seven[link]    <= a_wdata[1];
                        check_seven[link]      <= a_wdata[4];
                        pattern_insert[link]   <= pattern_insert[link] ^ a_wdata[8];
                        pattern_snapshot[link] <= a_wdata[9];
                    end
                end
            end
            if (a_valid && a_write && a_is_link && a_offset >= COUNTER_FIRST && a_offset <= COUNTER_LAST)
                counter_clear[{1'b0, a_link, a_offset[1:0]}] <= 1'b1;

            // reads served from the monitor's block RAM
            b_from_monitor <= a_is_counter || a_is_record;
            b_snapshot     <= a_write && a_is_pattern && a_pattern_hot[PATTERN_CTRL] && a_wdata[9];
            if (a_valid && !a_write && (a_is_counter || a_is_record)) begin
                pm_read         <= 1'b1;
                pm_read_counter <= a_is_counter;
                pm_read_index   <= a_is_record         ? a_word[7:0] :
                                   a_word == WORD_CRC_ERRORS ? 8'(COUNTER_CRC) :
                                   a_word == WORD_BIP_ERRORS ? 8'(COUNTER_BIP) : 8'({a_link, a_offset[1:0]});
            end

            // read words
            b_known   <= (a_word >= WORD_CONTROL && a_word <= WORD_PM_SLOPE) ||
                         a_is_link || a_is_record || a_is_pattern;
            b_is_link <= a_is_link || a_is_pattern;
        end
    end

    // read words, behind b_valid
    always_ff @(posedge clk_core) begin
        case (a_word)
            WORD_CONTROL:          b_global_word <= {30'd0, control};
            WORD_STATUS:           b_global_word <= {17'd0, global_status};
            WORD_LOOP_GAINS:       b_global_word <= {3'd0, trk_ki, 3'd0, trk_kp, 3'd0, acq_ki, 3'd0, acq_kp};
            WORD_LOOP_ACQ:         b_global_word <= {24'd0, acq_updates};
            WORD_ALARM_SUMMARY:    b_global_word <= {23'd0, alarm_summary};
            WORD_IRQ_MASK:         b_global_word <= {23'd0, irq_mask};
            WORD_AGG_ALARMS:       b_global_word <= {24'd0, agg_alarms};
            WORD_AGG_ALARM_MASK:   b_global_word <= {24'd0, agg_alarm_mask};
            WORD_PHASE_CONTROL:    b_global_word <= {19'd0, phase_position, 6'd0, phase_override, 1'b0};
            WORD_PHASE_STATUS:     b_global_word <= {3'd0, phase_status.centre, 4'd0, phase_status.pass_map,
                                                     phase_status.completed, phase_status.found,
                                                     phase_status.running, phase_status.position};
            WORD_PHASE_TIMING:     b_global_word <= {phase_retry, phase_dwell};
            WORD_DOMAIN_RESET:     b_global_word <= {16'd0, domain_in_reset[10:3], 5'd0, domain_in_reset[2:0]};
            WORD_PM_TICK:          b_global_word <= {5'd0, pm_tick};
            WORD_PM_INTERVAL:      b_global_word <= {22'd0, pm_interval};
            WORD_PM_SES_THRESHOLD: b_global_word <= {13'd0, pm_ses_threshold};
            WORD_PM_READ_AGE:      b_global_word <= {27'd0, pm_read_age};
            WORD_PM_STATUS:        b_global_word <= {11'd0, pm_records, pm_intervals};
            WORD_PM_SLOPE:         b_global_word <= {pm_limit, 8'd0, pm_window};
            default:               b_global_word <= '0;
        endcase

        b_link_hot <= a_link_hot;
        for (int link = 0; link < LINKS; link++) b_link_word[link] <= link_read[link];
    end

    // stage C: response held until the crossing takes it; a monitor read
    // answers a few cycles later
    logic c_waiting;
    logic c_snapshot;
    logic irq_any;

    always_comb begin
        b_link_merged = '0;
        for (int link = 0; link < LINKS; link++)
            if (b_link_hot[link]) b_link_merged |= b_link_word[link];
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_response_valid <= 1'b0;
            core_response       <= '0;
            c_waiting           <= 1'b0;
            c_snapshot          <= 1'b0;
            irq_any             <= 1'b0;
            irq_core            <= 1'b0;
        end else begin
            // a snapshot write answers once the copy is made
            if (b_valid && !b_write && b_from_monitor) begin
                c_waiting <= 1'b1;
            end else if (b_valid && b_snapshot) begin
                c_snapshot <= 1'b1;
            end else if (b_valid) begin
                core_response_valid <= 1'b1;
                core_response       <= {b_known ? STATUS_DONE : STATUS_NO_REG,
                                        !b_known ? 32'd0 : b_is_link ? b_link_merged : b_global_word};
            end else if (c_waiting && pm_read_done) begin
                c_waiting           <= 1'b0;
                core_response_valid <= 1'b1;
                core_response       <= {STATUS_DONE, pm_read_data};
            end else if (c_snapshot && pattern_snapshot_done) begin
                c_snapshot          <= 1'b0;
                core_response_valid <= 1'b1;
                core_response       <= {STATUS_DONE, 32'd0};
            end else if (core_response_ready) begin
                core_response_valid <= 1'b0;
            end

            irq_any  <= |(alarm_summary & irq_mask);
            irq_core <= irq_any;
        end
    end

endmodule
