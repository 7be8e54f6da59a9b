`timescale 1ns/1fs
// Top-level testbench of fh_top. The test sequence configures the card over
// QSPI, lets the loops settle, opens a measurement window on every sink and
// then works through the case's events (+events), closing the windows before
// each event and opening them again once the links have recovered.
module tb_top;
    import tb_pkg::*;

    // Register map
    localparam logic [15:0] REG_ID          = 16'h0000;
    localparam logic [15:0] REG_VERSION     = 16'h0004;
    localparam logic [15:0] REG_CONTROL     = 16'h0008;
    localparam logic [15:0] REG_STATUS      = 16'h000C;
    localparam logic [15:0] REG_LOOP_GAINS  = 16'h0010;
    localparam logic [15:0] REG_LOOP_ACQ    = 16'h0014;
    localparam logic [15:0] REG_CRC_ERRORS  = 16'h0018;
    localparam logic [15:0] REG_BIP_ERRORS  = 16'h001C;
    localparam logic [15:0] REG_IRQ_MASK    = 16'h0024;
    localparam logic [15:0] REG_AGG_ALARMS  = 16'h0028;
    localparam logic [15:0] LINK_CTRL       = 16'h00;
    localparam logic [15:0] LINK_SETPOINT   = 16'h04;
    localparam logic [15:0] LINK_D_VALUE    = 16'h08;
    localparam logic [15:0] LINK_STATUS     = 16'h0C;
    localparam logic [15:0] LINK_FREQ       = 16'h10;
    localparam logic [15:0] LINK_D_ACTIVE   = 16'h18;
    localparam logic [15:0] LINK_ALARMS     = 16'h1C;
    localparam logic [31:0] CARD_ID         = 32'h464D_4331;

    localparam int STATUS_DONE     = 0;
    localparam int STATUS_IN_RESET = 1;

    function automatic logic [15:0] link_reg(int link, logic [15:0] offset);
        return 16'h0100 + 16'(link) * 16'h0040 + offset;
    endfunction

    // Board clocks, each edge placed from absolute time so that rounding to
    // the femtosecond never accumulates
    logic clk_core_in = 1'b0;
    logic clk_host_in = 1'b0;
    logic board_rst_n = 1'b0;

    task automatic run_clock(ref logic clock, input real mhz, input real ppm);
        realtime half = 500.0 / (mhz * (1.0 + ppm * 1.0e-6));
        longint  edges = 0;
        forever begin
            edges++;
            wait_until(real'(edges) * half);
            clock = ~clock;
        end
    endtask

    initial run_clock(clk_core_in, 75.0, plus_real("core_ppm", 0.0));
    initial run_clock(clk_host_in, 50.0, plus_real("host_ppm", 0.0));

    // Card
    wire [7:0] rx_clk;
    wire [7:0] rx_data;
    wire [7:0] tx_data;
    wire       arx_clk;
    wire [4:0] arx_data;
    wire       atx_clk;
    wire [4:0] atx_data;
    wire       qspi_sck;
    wire       qspi_cs_n;
    wire [3:0] qspi_io;
    wire       host_irq_n;
    wire       reload_n;
    wire       flash_cs_n;
    wire [3:0] flash_io;

    pullup qspi_pull[3:0] (qspi_io);
    pullup flash_pull[3:0] (flash_io);

    // The wrap case presets core time through the top's TIME_INIT parameter
`ifdef TB_TIME_INIT
    fh_top #(.TIME_INIT(`TB_TIME_INIT)) dut (
`else
    fh_top dut (
`endif
        .clk_core_in(clk_core_in), .clk_host_in(clk_host_in), .board_rst_n(board_rst_n),
        .rx_clk(rx_clk), .rx_data(rx_data), .tx_data(tx_data),
        .arx_clk(arx_clk), .arx_data(arx_data), .atx_clk(atx_clk), .atx_data(atx_data),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .host_irq_n(host_irq_n),
        .reload_n(reload_n), .flash_cs_n(flash_cs_n), .flash_io(flash_io)
    );

    // Radios
    for (genvar i = 0; i < LINKS; i++) begin : radio
        radio_source #(.LINK(i)) source (.clk_out(rx_clk[i]), .data_out(rx_data[i]));
        radio_sink #(.LINK(i)) sink (.line_in(tx_data[i]));
    end

    // Host and flash
    qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));
    flash_model flash (.sck(tb_pkg::flash_mclk), .cs_n(flash_cs_n), .io(flash_io));

    // Aggregate side
    bit use_far_end;

    initial use_far_end = plus_string("mode", "loopback") == "farend";

    wire       channel_clk;
    wire [4:0] channel_data;
    wire       far_clk;
    wire [4:0] far_data;

    agg_channel ch (.atx_clk(atx_clk), .atx_data(atx_data), .arx_clk(channel_clk), .arx_data(channel_data));
    far_end fe (.arx_clk(far_clk), .arx_data(far_data));
    // With +fe_return_leg the checker stands at the far end's input, behind
    // the channel, whose delay is then our leg toward the far end.
    bit  return_leg;
    wire checker_clk = use_far_end && return_leg ? channel_clk : atx_clk;
    wire [4:0] checker_data = use_far_end && return_leg ? channel_data : atx_data;

    initial return_leg = plus_flag("fe_return_leg");

    agg_tx_checker chk (.atx_clk(checker_clk), .atx_data(checker_data));

    assign arx_clk  = use_far_end ? far_clk : channel_clk;
    assign arx_data = use_far_end ? far_data : channel_data;

    task automatic aggregate_cut(bit on);
        ch.cut(on);
    endtask

    // the transit moves at once while the link is cut
    task automatic aggregate_delay(longint ps, bit at_once);
        ch.set_slew_ppm(at_once ? 1.0e6 : plus_real("agg_slew_ppm", 10.0));
        ch.set_delay_ps(realtime'(ps));
    endtask

    task automatic checker_outage(bit on);
        chk.allow_outage(on);
    endtask

    task automatic checker_restart(int link);
        chk.expect_restart(link);
    endtask

    task automatic checker_watch_reset(int link);
        chk.watch_rx_reset(link);
    endtask

    task automatic checker_epoch(realtime when, real value);
        chk.set_core_epoch(when, value, CORE_NS / (1.0 + plus_real("core_ppm", 0.0) * 1.0e-6));
    endtask

    task automatic checker_report();
        chk.report();
    endtask

    // Core time counts 32 tu per clk_core tick from TIME_INIT, starting at
    // the first clk_core edge after its reset ends
    real     time_init;
    realtime core_epoch_at = 0.0;
    real     core_epoch_value = 0.0;

    initial begin
`ifdef TB_TIME_INIT
        time_init = real'(`TB_TIME_INIT);
`else
        time_init = 0.0;
`endif
        forever begin
            @(posedge dut.rst_core_n);
            @(posedge clk_core_in);
            core_epoch_at = $realtime;
            core_epoch_value = time_init + 32.0;
            checker_epoch($realtime, time_init + 32.0);
        end
    end

    // Register access
    int unsigned access_failures = 0;

    task automatic write_reg(logic [15:0] addr, logic [31:0] data);
        int status;
        host.reg_write(addr, data, status);
        if (status != STATUS_DONE) begin
            access_failures++;
            tb_error($sformatf("write 0x%04h = 0x%08h ended with status %0d", addr, data, status));
        end
    endtask

    task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
        int status;
        host.reg_read(addr, data, status);
        if (status != STATUS_DONE) begin
            access_failures++;
            tb_error($sformatf("read 0x%04h ended with status %0d", addr, status));
        end
    endtask

    // Case settings
    logic [7:0]  links;
    int          setpoint;
    int          center_log2;
    int          center_log2_of[LINKS];
    longint      d_value;
    realtime     settle_ns;
    realtime     start_settle_ns;
    realtime     recover_ns;
    realtime     run_ns;
    int          group_of[LINKS];
    int          loop_mode_of[LINKS];

    function automatic bit link_on(int link);
        return links[link];
    endfunction

    function automatic realtime setpoint_ns();
        return real'(setpoint) * 640.0 * TU_NS;
    endfunction

    // A case that moves the aggregate delay and re-centers sets
    // latency_exempt, since the window's latency then holds the new D.
    bit latency_exempt = 1'b0;

    function automatic bit latency_checked();
        return d_value < 0 && !latency_exempt;
    endfunction

    // +name=070C0A0E, read as hex like the register map
    function automatic longint plus_hex(string name, longint default_value);
        logic [31:0] value;
        if ($value$plusargs({name, "=%h"}, value)) return longint'(value);
        return default_value;
    endfunction

    // Configuration
    task automatic configure();
        logic [31:0] value;
        longint gains;
        longint acq;

        read_reg(REG_ID, value);
        tb_check(value == CARD_ID, "reg.id", $sformatf("0x%08h", value));
        gains = plus_hex("loop_gains", -1);
        acq = plus_hex("loop_acq", -1);
        if (gains >= 0) write_reg(REG_LOOP_GAINS, 32'(gains));
        if (acq >= 0) write_reg(REG_LOOP_ACQ, 32'(acq));
        for (int i = 0; i < LINKS; i++) begin
            write_reg(link_reg(i, LINK_SETPOINT), 32'(setpoint));
            if (d_value >= 0) write_reg(link_reg(i, LINK_D_VALUE), 32'(d_value));
        end
        // aggregate first, so that no mapper FIFO fills while it waits for frames
        write_reg(REG_CONTROL, 32'h3);
        #(plus_real("link_enable_delay_us", 20.0) * 1000.0);
        for (int i = 0; i < LINKS; i++) begin
            value = 32'(link_on(i)) | (32'(loop_mode_of[i]) << 2) | (32'(group_of[i]) << 4) |
                    (32'(d_value >= 0) << 8) | (32'(center_log2_of[i]) << 12);
            write_reg(link_reg(i, LINK_CTRL), value);
        end
        read_reg(link_reg(0, LINK_SETPOINT), value);
        tb_check(value == 32'(setpoint), "reg.readback", $sformatf("SETPOINT 0x%08h", value));
    endtask

    // Measurement windows
    bit windows_open = 1'b0;
    int window_number = 0;
    string window_label = "";

    // Phase reference. A bit that arrived at its source pin at t must leave
    // when core time reaches the far end's time of t plus D, plus a fixed
    // offset of the design (phase_offset_ns). In loopback the far end's time
    // is our own, so the reference is D plus that offset. The default offset
    // of 10.35 ns (2.48 UI) was measured with the phase_offset case: eight
    // links at 0 ppm whose source phases step through one clk_core tick,
    // settled at the CI gains, mean of d - D over all their bits from 1.4 ms
    // to 4.6 ms (per-link means 2.39 to 2.59 UI).
    real            phase_offset_ns;
    logic [31:0]    window_d[LINKS];
    real            reference_offset[LINKS];
    real            reference_slope[LINKS];
    realtime        reference_at = 0.0;
    bit [LINKS-1:0] sink_reference = '0;

    function automatic real core_tick_ns();
        return CORE_NS / (1.0 + plus_real("core_ppm", 0.0) * 1.0e-6);
    endfunction

    function automatic real core_time_at(realtime t);
        return core_epoch_value + 32.0 * (t - core_epoch_at) / core_tick_ns();
    endfunction

    function automatic real far_time_at(realtime t);
        if (use_far_end) return real'(fe.epoch) + 32.0 * t / fe.tick;
        return core_time_at(t);
    endfunction

    // A link in card loopback plays our own radio on our own stamps, also
    // in far-end mode, where its fixed offset is the loopback one
    // (+phase_offset_own_ns).
    function automatic bit own_time_base(int link);
        return !use_far_end || loop_mode_of[link] == 1;
    endfunction

    function automatic void link_reference(int link, logic [31:0] d);
        real ahead_tu;
        if (own_time_base(link)) begin
            reference_offset[link] = real'(d) * core_tick_ns() / 32.0 +
                                     (use_far_end ? plus_real("phase_offset_own_ns", 10.35) : phase_offset_ns);
            reference_slope[link] = 0.0;
            return;
        end
        ahead_tu = wrap_tu(far_time_at(reference_at) + real'(d) - core_time_at(reference_at));
        reference_offset[link] = ahead_tu * core_tick_ns() / 32.0 + phase_offset_ns;
        reference_slope[link] = core_tick_ns() / fe.tick - 1.0;
    endfunction

    function automatic real wrap_tu(real difference);
        while (difference >= 2147483648.0) difference -= 4294967296.0;
        while (difference < -2147483648.0) difference += 4294967296.0;
        return difference;
    endfunction

    // Reads D and the loop mode of every measured link and hands each sink
    // its reference for the coming window
    task automatic set_references();
        logic [31:0] value;
        reference_at = $realtime;
        for (int i = 0; i < LINKS; i++) if (link_on(i) && !sink_break[i]) begin
            read_reg(link_reg(i, LINK_STATUS), value);
            tb_check(value[6:4] == 3'd4, $sformatf("link%0d.w%0d.tracking", i, window_number + 1),
                     $sformatf("loop mode %0d at the window start", value[6:4]));
            read_reg(link_reg(i, LINK_D_ACTIVE), value);
            window_d[i] = value;
            link_reference(i, value);
        end
        sink_reference = links & ~sink_break;
        #(1.0);
        sink_reference = '0;
    endtask

    // Settling after a source step (+settle_track_us): the phase reference
    // is taken once the loops track, before the step, and every bit is
    // compared with it to the end of the run. The last bit outside the limit
    // must come before the first window opened.
    bit [LINKS-1:0] settle_links = '0;
    realtime        first_window_at = 0.0;

    task automatic track_settling(realtime start_ns);
        logic [31:0] value;
        #(start_ns - $realtime);
        reference_at = $realtime;
        for (int i = 0; i < LINKS; i++) if (link_on(i) && !sink_break[i]) begin
            read_reg(link_reg(i, LINK_STATUS), value);
            tb_check(value[6:4] == 3'd4, $sformatf("link%0d.settle.tracking", i),
                     $sformatf("loop mode %0d when settling is tracked", value[6:4]));
            read_reg(link_reg(i, LINK_D_ACTIVE), value);
            link_reference(i, value);
            settle_links[i] = 1'b1;
        end
        sink_reference = settle_links;
        #(1.0);
        sink_reference = '0;
        for (int i = 0; i < LINKS; i++) if (settle_links[i]) settle_begin(i);
    endtask

    // D must not move while a window is open, or the reference is stale
    task automatic check_references();
        logic [31:0] value;
        for (int i = 0; i < LINKS; i++) if (sink_close_mask[i]) begin
            read_reg(link_reg(i, LINK_D_ACTIVE), value);
            tb_check(value == window_d[i], $sformatf("link%0d.%s.d_held", i, window_label),
                     $sformatf("D_ACTIVE %0d tu at the start, %0d at the end", window_d[i], value));
        end
    endtask

    // Group skew between pairs of links whose sources are aligned
    // (+group_pairs=0:1,2:3). Every bit that both members put out is
    // compared by its source index, every 2 us.
    int      pair_first[$];
    int      pair_second[$];
    real     pair_skew_max[LINKS];
    longint  pair_samples[LINKS];
    longint  pair_unaligned[LINKS];
    longint  pair_next[LINKS];
    bit      group_measuring = 1'b0;

    function automatic void parse_pairs(string text);
        for (int i = 0; i + 2 < text.len(); i++)
            if (text[i + 1] == ":") begin
                pair_first.push_back(int'(text[i]) - 48);
                pair_second.push_back(int'(text[i + 2]) - 48);
            end
    endfunction

    function automatic void compare_pair(int p);
        int      a = pair_first[p];
        int      b = pair_second[p];
        longint  last;
        longint  first;
        realtime out_a;
        realtime out_b;
        real     skew;
        if (!link_on(a) || !link_on(b)) return;
        last = sink_newest(a) < sink_newest(b) ? sink_newest(a) : sink_newest(b);
        first = pair_next[p];
        if (first < last - 8192) first = last - 8192;
        for (longint i = first; i <= last; i++) begin
            if (!sink_output_time(a, i, out_a) || !sink_output_time(b, i, out_b)) continue;
            skew = source_log[a].time_of(i) - source_log[b].time_of(i);
            if (skew > 0.001 || skew < -0.001) begin
                pair_unaligned[p]++;
                continue;
            end
            skew = (out_a - out_b) / BIT_NS;
            if (skew < 0.0) skew = -skew;
            if (skew > pair_skew_max[p]) pair_skew_max[p] = skew;
            pair_samples[p]++;
        end
        if (last >= first) pair_next[p] = last + 1;
    endfunction

    always begin
        #(2000.0);
        if (group_measuring) foreach (pair_first[p]) compare_pair(p);
    end

    function automatic longint sink_newest(int link);
        case (link)
            0: return radio[0].sink.newest_index;
            1: return radio[1].sink.newest_index;
            2: return radio[2].sink.newest_index;
            3: return radio[3].sink.newest_index;
            4: return radio[4].sink.newest_index;
            5: return radio[5].sink.newest_index;
            6: return radio[6].sink.newest_index;
            default: return radio[7].sink.newest_index;
        endcase
    endfunction

    function automatic bit sink_output_time(int link, longint index, output realtime t_out);
        case (link)
            0: return radio[0].sink.output_time(index, t_out);
            1: return radio[1].sink.output_time(index, t_out);
            2: return radio[2].sink.output_time(index, t_out);
            3: return radio[3].sink.output_time(index, t_out);
            4: return radio[4].sink.output_time(index, t_out);
            5: return radio[5].sink.output_time(index, t_out);
            6: return radio[6].sink.output_time(index, t_out);
            default: return radio[7].sink.output_time(index, t_out);
        endcase
    endfunction

    function automatic bit sink_d_valid(int link);
        case (link)
            0: return radio[0].sink.last_d_valid;
            1: return radio[1].sink.last_d_valid;
            2: return radio[2].sink.last_d_valid;
            3: return radio[3].sink.last_d_valid;
            4: return radio[4].sink.last_d_valid;
            5: return radio[5].sink.last_d_valid;
            6: return radio[6].sink.last_d_valid;
            default: return radio[7].sink.last_d_valid;
        endcase
    endfunction

    function automatic void sink_expect_error(int link, logic [63:0] word, int bit_index);
        case (link)
            0: radio[0].sink.expect_error(word, bit_index);
            1: radio[1].sink.expect_error(word, bit_index);
            2: radio[2].sink.expect_error(word, bit_index);
            3: radio[3].sink.expect_error(word, bit_index);
            4: radio[4].sink.expect_error(word, bit_index);
            5: radio[5].sink.expect_error(word, bit_index);
            6: radio[6].sink.expect_error(word, bit_index);
            default: radio[7].sink.expect_error(word, bit_index);
        endcase
    endfunction

    // expected wrong bits listed and seen so far
    function automatic void sink_expected(int link, output longint added, output longint found);
        case (link)
            0: begin added = radio[0].sink.expected_added; found = radio[0].sink.expected_found; end
            1: begin added = radio[1].sink.expected_added; found = radio[1].sink.expected_found; end
            2: begin added = radio[2].sink.expected_added; found = radio[2].sink.expected_found; end
            3: begin added = radio[3].sink.expected_added; found = radio[3].sink.expected_found; end
            4: begin added = radio[4].sink.expected_added; found = radio[4].sink.expected_found; end
            5: begin added = radio[5].sink.expected_added; found = radio[5].sink.expected_found; end
            6: begin added = radio[6].sink.expected_added; found = radio[6].sink.expected_found; end
            default: begin added = radio[7].sink.expected_added; found = radio[7].sink.expected_found; end
        endcase
    endfunction

    // per-sink hooks, unrolled because generate blocks take constant indices
    bit [LINKS-1:0] sink_break = '0;
    bit [LINKS-1:0] sink_runs = '0;
    bit [LINKS-1:0] sink_open = '0;
    event           sink_close_request;
    bit [LINKS-1:0] sink_close_mask = '0;
    bit [LINKS-1:0] sink_final = '0;

    for (genvar i = 0; i < LINKS; i++) begin : hook
        always @(sink_break[i]) radio[i].sink.expect_break = sink_break[i];
        always @(sink_runs[i]) radio[i].sink.check_runs = sink_runs[i];
        always @(posedge sink_reference[i])
            radio[i].sink.set_reference(reference_offset[i], reference_slope[i], reference_at);
        always @(posedge sink_open[i]) radio[i].sink.window_open();
        always @(sink_close_request)
            if (sink_close_mask[i])
                radio[i].sink.window_close(window_label, setpoint_ns(), latency_checked());
        always @(posedge sink_final[i]) radio[i].sink.final_checks(1'b1);
    end

    task automatic settle_begin(int link);
        case (link)
            0: radio[0].sink.settle_start();
            1: radio[1].sink.settle_start();
            2: radio[2].sink.settle_start();
            3: radio[3].sink.settle_start();
            4: radio[4].sink.settle_start();
            5: radio[5].sink.settle_start();
            6: radio[6].sink.settle_start();
            default: radio[7].sink.settle_start();
        endcase
    endtask

    task automatic settle_end(int link, realtime step_at);
        case (link)
            0: radio[0].sink.settle_report(step_at, first_window_at);
            1: radio[1].sink.settle_report(step_at, first_window_at);
            2: radio[2].sink.settle_report(step_at, first_window_at);
            3: radio[3].sink.settle_report(step_at, first_window_at);
            4: radio[4].sink.settle_report(step_at, first_window_at);
            5: radio[5].sink.settle_report(step_at, first_window_at);
            6: radio[6].sink.settle_report(step_at, first_window_at);
            default: radio[7].sink.settle_report(step_at, first_window_at);
        endcase
    endtask

    task automatic open_windows();
        if (first_window_at == 0.0) first_window_at = $realtime;
        set_references();
        windows_open = 1'b1;
        window_number++;
        window_label = $sformatf("w%0d", window_number);
        for (int i = 0; i < LINKS; i++) if (link_on(i) && !sink_break[i]) sink_open[i] = 1'b1;
        foreach (pair_skew_max[p]) begin
            pair_skew_max[p] = 0.0;
            pair_samples[p] = 0;
            pair_unaligned[p] = 0;
            pair_next[p] = sink_newest(pair_first[p]) + 1;
        end
        group_measuring = 1'b1;
        #(1.0);
        sink_open = '0;
    endtask

    task automatic close_windows();
        if (!windows_open) return;
        windows_open = 1'b0;
        sink_close_mask = links & ~sink_break;
        ->sink_close_request;
        #(1.0);
        if (group_measuring)
            foreach (pair_first[p]) if (link_on(pair_first[p]) && link_on(pair_second[p])) begin
                compare_pair(p);
                tb_note($sformatf("group %0d/%0d %s: max skew %.3f UI over %0d bits, %0d bits from unaligned sources",
                                  pair_first[p], pair_second[p], window_label, pair_skew_max[p], pair_samples[p],
                                  pair_unaligned[p]));
                tb_check(pair_samples[p] > 0 && pair_unaligned[p] == 0 && pair_skew_max[p] <= 2.0,
                         $sformatf("group%0d_%0d.%s.skew", pair_first[p], pair_second[p], window_label),
                         $sformatf("%.3f UI, limit 2 UI", pair_skew_max[p]));
            end
        group_measuring = 1'b0;
        check_references();
    endtask

    // Events. Each event closes the windows, disturbs the card, waits for
    // recovery and opens new windows after the settling time.
    task automatic wait_reset_release(string domain, int link);
        case (domain)
            "rx":   wait (dut.rst_rx_n[link] === 1'b1);
            "arx":  wait (dut.rst_arx_n === 1'b1);
            "atx":  wait (dut.rst_atx_n === 1'b1);
            "ctx":  wait (dut.rst_ctx_n === 1'b1);
            default: wait (dut.rst_host_n === 1'b1 && dut.rst_core_n === 1'b1);
        endcase
    endtask

    task automatic wait_reset_assert(string domain, int link);
        case (domain)
            "rx":   wait (dut.rst_rx_n[link] === 1'b0);
            "arx":  wait (dut.rst_arx_n === 1'b0);
            "atx":  wait (dut.rst_atx_n === 1'b0);
            "ctx":  wait (dut.rst_ctx_n === 1'b0);
            default: wait (dut.rst_host_n === 1'b0);
        endcase
    endtask

    // A commanded reset asserts while its DOMAIN_RESET write is still on the
    // QSPI bus and may be over before the write ends, so its edges are
    // watched from before the write. The release hook runs on the edge E.
    // The reset is held for 64 clk_core cycles, starting and ending one
    // cycle late, and released on the third edge of the domain's clock.
    realtime reset_asserted_at;
    realtime reset_released_at;

    task automatic commanded_reset(string domain, int link);
        bit      released = 1'b0;
        realtime deadline;
        realtime domain_ns = 1000.0 / 120.0;
        realtime held;
        fork
            begin
                wait_reset_assert(domain, link);
                reset_asserted_at = $realtime;
                if (domain == "atx") fork atx_first_frame(reset_asserted_at); join_none
                if (domain == "ctx") fork ctx_outputs_in_reset(reset_asserted_at); join_none
                wait_reset_release(domain, link);
                reset_released_at = $realtime;
                if (domain == "rx") rx_released(link);
                released = 1'b1;
            end
        join_none
        write_domain_reset(domain, link);
        deadline = $realtime + 10000.0;
        while (!released && $realtime < deadline) #(100.0);
        held = reset_released_at - reset_asserted_at;
        tb_check(released && held >= 64.0 * CORE_NS + 2.0 * domain_ns - 1.0 &&
                 held <= 64.0 * CORE_NS + 3.0 * domain_ns + 1.0,
                 $sformatf("reset.%s.commanded", domain == "rx" ? $sformatf("rx%0d", link) : domain),
                 released ? $sformatf("held %.1f ns", held) : "the domain's reset never completed");
    endtask

    // One domain reset through DOMAIN_RESET, or the board reset, with traffic
    // running on the port behind it. The first transfer after the release is
    // checked against the specification's table.
    task automatic domain_reset(string domain, int link);
        realtime hold_ns = plus_real("reset_hold_us", 5.0) * 1000.0;
        tb_note($sformatf("event: %s reset %s", domain, domain == "rx" ? $sformatf("of link %0d", link) : "alone"));
        case (domain)
            "rx": begin
                sink_break[link] = 1'b1;
                checker_restart(link);
                checker_watch_reset(link);
                commanded_reset(domain, link);
                rx_first_word(link);
            end
            "arx": begin
                sink_break = links;
                phase_override_clear();
                commanded_reset(domain, link);
                arx_first_blocks(reset_released_at);
            end
            "atx": begin
                sink_break = links;
                checker_outage(1'b1);
                commanded_reset(domain, link);
                wait_until(reset_asserted_at + 40000.0);
                atx_first_frame_report();
                checker_outage(1'b0);
            end
            "ctx": begin
                sink_break = links;
                sink_runs = '0;
                commanded_reset(domain, link);
                ctx_first_samples(reset_released_at);
                sink_runs = links;
            end
            default: board_reset(hold_ns);
        endcase
    endtask

    function automatic logic [63:0] sink_window(int link);
        case (link)
            0: return radio[0].sink.window;
            1: return radio[1].sink.window;
            2: return radio[2].sink.window;
            3: return radio[3].sink.window;
            4: return radio[4].sink.window;
            5: return radio[5].sink.window;
            6: return radio[6].sink.window;
            default: return radio[7].sink.window;
        endcase
    endfunction

    function automatic bit sink_aligned(int link);
        case (link)
            0: return radio[0].sink.aligned;
            1: return radio[1].sink.aligned;
            2: return radio[2].sink.aligned;
            3: return radio[3].sink.aligned;
            4: return radio[4].sink.aligned;
            5: return radio[5].sink.aligned;
            6: return radio[6].sink.aligned;
            default: return radio[7].sink.aligned;
        endcase
    endfunction

    function automatic longint sink_source_index(int link);
        case (link)
            0: return radio[0].sink.source_index;
            1: return radio[1].sink.source_index;
            2: return radio[2].sink.source_index;
            3: return radio[3].sink.source_index;
            4: return radio[4].sink.source_index;
            5: return radio[5].sink.source_index;
            6: return radio[6].sink.source_index;
            default: return radio[7].sink.source_index;
        endcase
    endfunction

    task automatic radio_stop(int link);
        case (link)
            0: radio[0].source.stop();
            1: radio[1].source.stop();
            2: radio[2].source.stop();
            3: radio[3].source.stop();
            4: radio[4].source.stop();
            5: radio[5].source.stop();
            6: radio[6].source.stop();
            default: radio[7].source.stop();
        endcase
    endtask

    task automatic radio_start(int link);
        case (link)
            0: radio[0].source.start();
            1: radio[1].source.start();
            2: radio[2].source.start();
            3: radio[3].source.start();
            4: radio[4].source.start();
            5: radio[5].source.start();
            6: radio[6].source.start();
            default: radio[7].source.start();
        endcase
    endtask

    task automatic radio_step(int link, real ppm);
        case (link)
            0: radio[0].source.set_ppm(radio[0].source.ppm + ppm);
            1: radio[1].source.set_ppm(radio[1].source.ppm + ppm);
            2: radio[2].source.set_ppm(radio[2].source.ppm + ppm);
            3: radio[3].source.set_ppm(radio[3].source.ppm + ppm);
            4: radio[4].source.set_ppm(radio[4].source.ppm + ppm);
            5: radio[5].source.set_ppm(radio[5].source.ppm + ppm);
            6: radio[6].source.set_ppm(radio[6].source.ppm + ppm);
            default: radio[7].source.set_ppm(radio[7].source.ppm + ppm);
        endcase
    endtask

    // Card loopback of one link. Its output restarts and then follows its
    // own radio, whatever the aggregate receive side does.
    logic [7:0] card_looped = '0;

    task automatic card_loopback(int link);
        logic [31:0] value;
        tb_note($sformatf("event: card loopback of link %0d", link));
        sink_break[link] = 1'b1;
        card_looped[link] = 1'b1;
        write_reg(link_reg(link, LINK_CTRL), link_control(link, 1'b1) | 32'h4);
        #(2000.0);
        read_reg(link_reg(link, LINK_STATUS), value);
        tb_check(value[3:2] == 2'b01, $sformatf("card_loop.link%0d.status", link), $sformatf("LINK_STATUS 0x%08h", value));
        read_reg(link_reg(link, LINK_CTRL), value);
        tb_check(value[3:2] == 2'b01, $sformatf("card_loop.link%0d.ctrl", link), $sformatf("LINK_CTRL 0x%08h", value));
    endtask

    // idle within 1 ms of the loss, traffic back within 100 ms of restore,
    // except that a link in card loopback keeps running
    task automatic aggregate_loss(longint delay_ps);
        realtime cut_ns = plus_real("cut_us", 100.0) * 1000.0;
        realtime cut_at;
        realtime restored_at;
        realtime relock_limit = plus_real("relock_limit_us", 100000.0) * 1000.0;
        logic [31:0] value;

        tb_note($sformatf("event: aggregate cut, transit moved by %0d ps", delay_ps));
        sink_break = links & ~card_looped;
        aggregate_cut(1'b1);
        cut_at = $realtime;
        if (delay_ps != 0) aggregate_delay(delay_ps, 1'b1);
        #(cut_ns);
        for (int i = 0; i < LINKS; i++)
            if (link_on(i) && card_looped[i])
                tb_check(sink_idle_since(i) < cut_at && sink_d_valid(i), $sformatf("agg_loss.link%0d.looped", i),
                         $sformatf("idle since %.1f us, cut at %.1f us", sink_idle_since(i) / 1000.0, cut_at / 1000.0));
            else if (link_on(i))
                tb_check(sink_idle_since(i) > cut_at && sink_idle_since(i) - cut_at < 1.0e6,
                         $sformatf("agg_loss.link%0d.idle", i),
                         $sformatf("idle %.1f us after the cut", (sink_idle_since(i) - cut_at) / 1000.0));
        read_reg(REG_AGG_ALARMS, value);
        tb_check(value[0] == 1'b1, "agg_loss.alarm", $sformatf("AGG_ALARMS 0x%08h", value));
        write_reg(REG_AGG_ALARMS, 32'h1);
        if (delay_ps != 0) aggregate_delay(delay_ps, 1'b0);
        aggregate_cut(1'b0);
        restored_at = $realtime;
        for (int i = 0; i < LINKS; i++)
            if (link_on(i)) begin
                realtime limit = restored_at + relock_limit;
                while (!sink_d_valid(i) && $realtime < limit) #(1000.0);
                tb_check(sink_d_valid(i), $sformatf("agg_loss.link%0d.relock", i),
                         $sformatf("%.1f us after restore", ($realtime - restored_at) / 1000.0));
            end
    endtask

    function automatic realtime sink_idle_since(int link);
        case (link)
            0: return radio[0].sink.idle_since;
            1: return radio[1].sink.idle_since;
            2: return radio[2].sink.idle_since;
            3: return radio[3].sink.idle_since;
            4: return radio[4].sink.idle_since;
            5: return radio[5].sink.idle_since;
            6: return radio[6].sink.idle_since;
            default: return radio[7].sink.idle_since;
        endcase
    endfunction

    // case families
    // Each family of event cases runs from an initial block of its own, so
    // that Verilator makes it a coroutine of its own. Inlined into the test
    // sequence, they made one C++ function that gcc took about ten minutes
    // to compile even at -O0.
    localparam int FAMILIES = 8;

    string family_name;
    string family_argument;
    bit    family_handled;
    bit    family_go [FAMILIES];

    initial forever begin
        wait (family_go[0]);
        monitor_event(family_name, family_argument, family_handled);
        family_go[0] = 1'b0;
    end

    initial forever begin
        wait (family_go[1]);
        monitor_rules_event(family_name, family_argument, family_handled);
        family_go[1] = 1'b0;
    end

    initial forever begin
        wait (family_go[2]);
        resets_event(family_name, family_argument, family_handled);
        family_go[2] = 1'b0;
    end

    initial forever begin
        wait (family_go[3]);
        outcomes_event(family_name, family_argument, family_handled);
        family_go[3] = 1'b0;
    end

    initial forever begin
        wait (family_go[4]);
        rules_event(family_name, family_argument, family_handled);
        family_go[4] = 1'b0;
    end

    initial forever begin
        wait (family_go[5]);
        group_event(family_name, family_argument, family_handled);
        family_go[5] = 1'b0;
    end

    initial forever begin
        wait (family_go[6]);
        pattern_event(family_name, family_argument, family_handled);
        family_go[6] = 1'b0;
    end

    initial forever begin
        wait (family_go[7]);
        loop_event(family_name, family_argument, family_handled);
        family_go[7] = 1'b0;
    end

    task automatic run_event(string name, string argument);
        int link = argument.len() > 0 ? argument.atoi() : 0;
        close_windows();
        case (name)
            "rx":    domain_reset("rx", link);
            "arx":   domain_reset("arx", 0);
            "atx":   domain_reset("atx", 0);
            "ctx":   domain_reset("ctx", 0);
            "board": domain_reset("board", 0);
            // cut:<ns> also sets the transit delay during the cut
            "cut":   aggregate_loss(argument.len() > 0 ? longint'(argument.atoi()) * 64'd1000 : 0);
            "step": begin
                real ppm = plus_link_real("step_ppm", link, 100.0);
                tb_note($sformatf("event: source %0d steps by %.1f ppm", link, ppm));
                radio_step(link, ppm);
            end
            "stop": begin
                tb_note($sformatf("event: source %0d removed", link));
                sink_break[link] = 1'b1;
                checker_restart(link);
                links[link] = 1'b0;
                radio_stop(link);
            end
            "card": card_loopback(link);
            "wait": ;
            default: begin
                family_name     = name;
                family_argument = argument;
                family_handled  = 1'b0;
                for (int family = 0; family < FAMILIES && !family_handled; family++) begin
                    family_go[family] = 1'b1;
                    wait (!family_go[family]);
                end
                if (!family_handled) tb_error({"unknown event ", name});
            end
        endcase
        #(recover_ns);
        sink_break = ~links;
        #(settle_ns);
        open_windows();
        #(run_ns);
    endtask

    // +events=rx3,arx,cut:20,step2 runs the events in order
    task automatic run_events(string events);
        string token = "";
        for (int i = 0; i <= events.len(); i++) begin
            if (i == events.len() || events[i] == ",") begin
                if (token.len() > 0) begin
                    string name = token;
                    string argument = "";
                    for (int k = 0; k < token.len(); k++) begin
                        if (token[k] == ":") begin
                            name = token.substr(0, k - 1);
                            argument = token.substr(k + 1, token.len() - 1);
                            break;
                        end
                        if (token[k] >= "0" && token[k] <= "9") begin
                            name = token.substr(0, k - 1);
                            argument = token.substr(k, token.len() - 1);
                            break;
                        end
                    end
                    run_event(name, argument);
                end
                token = "";
            end else begin
                token = {token, string'(events[i])};
            end
        end
    endtask

    // Final register checks
    task automatic check_alarms();
        logic [31:0] value;
        logic [31:0] allowed = 32'(plus_int("allowed_alarms", 0));
        for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
            read_reg(link_reg(i, LINK_ALARMS), value);
            tb_check((value & ~allowed) == 32'd0, $sformatf("link%0d.alarms", i),
                     $sformatf("ALARMS 0x%08h, allowed 0x%08h", value, allowed));
            read_reg(link_reg(i, LINK_STATUS), value);
            tb_note($sformatf("link %0d LINK_STATUS 0x%08h (mode %0d, fill %0d)", i, value, value[6:4], value[31:16]));
            read_reg(link_reg(i, LINK_D_ACTIVE), value);
            tb_note($sformatf("link %0d D_ACTIVE %0d tu (%.3f us)", i, value, real'(value) * TU_NS / 1000.0));
        end
        read_reg(REG_CRC_ERRORS, value);
        tb_note($sformatf("CRC_ERRORS %0d", value));
        read_reg(REG_BIP_ERRORS, value);
        tb_note($sformatf("BIP_ERRORS %0d", value));
    endtask

    task automatic clear_alarms();
        for (int i = 0; i < LINKS; i++) write_reg(link_reg(i, LINK_ALARMS), 32'hFF);
        write_reg(REG_AGG_ALARMS, 32'h1);
    endtask

    task automatic expect_group_alarms();
        logic [31:0] value;
        logic [7:0]  expected = 8'(plus_int("expect_group_alarm", 0));
        for (int i = 0; i < LINKS; i++) if (expected[i]) begin
            read_reg(link_reg(i, LINK_ALARMS), value);
            tb_check(value[7] == 1'b1, $sformatf("link%0d.group_alarm", i), $sformatf("ALARMS 0x%08h", value));
        end
    endtask

    // Register access checks at the port's top SCK rate
    task automatic register_tests();
        logic [31:0] value;
        int status;

        host.reg_read(REG_VERSION, value, status);
        tb_check(status == STATUS_DONE && value == 32'h0001_0005, "qspi.version",
                 $sformatf("status %0d, 0x%08h", status, value));

        host.reg_write(REG_ID, 32'h0, status);
        host.reg_read(REG_ID, value, status);
        tb_check(status == STATUS_DONE && value == CARD_ID, "qspi.read_only",
                 $sformatf("status %0d, 0x%08h after a write", status, value));

        host.reg_write(REG_IRQ_MASK, 32'h0000_01A5, status);
        host.reg_read(REG_IRQ_MASK, value, status);
        tb_check(status == STATUS_DONE && value == 32'h0000_01A5, "qspi.read_write",
                 $sformatf("status %0d, 0x%08h", status, value));
        host.reg_write(REG_IRQ_MASK, 32'h0, status);

        host.reg_write(link_reg(5, LINK_D_VALUE), 32'hA5C3_0F96, status);
        host.reg_read(link_reg(5, LINK_D_VALUE), value, status);
        tb_check(status == STATUS_DONE && value == 32'hA5C3_0F96, "qspi.all_bits",
                 $sformatf("status %0d, 0x%08h", status, value));
        host.reg_write(link_reg(5, LINK_D_VALUE), 32'h5A3C_F069, status);
        host.reg_read(link_reg(5, LINK_D_VALUE), value, status);
        tb_check(status == STATUS_DONE && value == 32'h5A3C_F069, "qspi.all_bits_inverse",
                 $sformatf("status %0d, 0x%08h", status, value));
        host.reg_write(link_reg(5, LINK_D_VALUE), 32'h0, status);

        host.reg_read(16'h0FF0, value, status);
        tb_check(status == 2, "qspi.no_register", $sformatf("status %0d", status));
        host.reg_write(16'h0FF0, 32'h1, status);
        tb_check(status == 2, "qspi.no_register_write", $sformatf("status %0d", status));

        host.reg_write(REG_CRC_ERRORS, 32'h0, status);
        host.reg_read(REG_CRC_ERRORS, value, status);
        tb_check(status == STATUS_DONE && value[31:16] == 16'h0, "qspi.counter_clear",
                 $sformatf("status %0d, 0x%08h", status, value));
    endtask

    // Image update through the image control registers and the flash model
    localparam logic [15:0] IMG_COMMAND      = 16'h0800;
    localparam logic [15:0] IMG_STATUS       = 16'h0804;
    localparam logic [15:0] IMG_ADDRESS      = 16'h0808;
    localparam logic [15:0] IMG_LENGTH       = 16'h080C;
    localparam logic [15:0] IMG_EXPECTED_CRC = 16'h0810;
    localparam logic [15:0] IMG_CRC          = 16'h0814;
    localparam logic [15:0] IMG_BUFFER_INDEX = 16'h0818;
    localparam logic [15:0] IMG_BUFFER_DATA  = 16'h081C;

    function automatic logic [31:0] crc32(logic [7:0] bytes[$]);
        logic [31:0] crc = 32'hFFFF_FFFF;
        foreach (bytes[i]) begin
            crc ^= {24'd0, bytes[i]};
            for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic logic [31:0] page_word(int seed, int index);
        return 32'h9E37_79B9 * 32'(seed * 64 + index + 1) ^ 32'h0F1E_2D3C;
    endfunction

    task automatic image_command(input logic [3:0] code, output logic [3:0] result);
        logic [31:0] value;
        write_reg(IMG_COMMAND, {28'd0, code});
        do begin
            read_reg(IMG_STATUS, value);
        end while (value[0]);
        result = value[7:4];
    endtask

    task automatic fill_page(int seed);
        write_reg(IMG_BUFFER_INDEX, 32'd0);
        for (int i = 0; i < 64; i++) write_reg(IMG_BUFFER_DATA, page_word(seed, i));
    endtask

    function automatic bit flash_page_matches(int unsigned address, int seed);
        for (int i = 0; i < 256; i++) begin
            logic [31:0] word = page_word(seed, i / 4);
            if (flash.read_byte(address + i) != word[31 - 8 * (i % 4) -: 8]) return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic image_tests();
        logic [3:0]  result;
        logic [31:0] value;
        logic [7:0]  bytes[$];
        realtime     low_at;

        // erase, program and read back a page of the update region
        write_reg(IMG_ADDRESS, 32'h0040_0000);
        image_command(4'd2, result);
        tb_check(result == 4'd0 && flash.erases == 1, "image.erase", $sformatf("result %0d", result));
        fill_page(1);
        image_command(4'd3, result);
        tb_check(result == 4'd0 && flash_page_matches(32'h0040_0000, 1), "image.program",
                 $sformatf("result %0d", result));
        fill_page(2);
        write_reg(IMG_LENGTH, 32'd6);
        image_command(4'd1, result);
        write_reg(IMG_BUFFER_INDEX, 32'd0);
        read_reg(IMG_BUFFER_DATA, value);
        tb_check(result == 4'd0 && value == page_word(1, 0), "image.read.word0", $sformatf("0x%08h", value));
        read_reg(IMG_BUFFER_DATA, value);
        tb_check(value == {page_word(1, 1)[31:16], 16'h0}, "image.read.word1", $sformatf("0x%08h", value));

        // CRC, wrong then right
        for (int i = 0; i < 256; i++) begin
            logic [31:0] word = page_word(1, i / 4);
            bytes.push_back(word[31 - 8 * (i % 4) -: 8]);
        end
        write_reg(IMG_LENGTH, 32'd256);
        write_reg(IMG_EXPECTED_CRC, ~crc32(bytes));
        image_command(4'd4, result);
        read_reg(IMG_STATUS, value);
        tb_check(result == 4'd4 && !value[1], "image.crc_mismatch", $sformatf("IMG_STATUS 0x%08h", value));
        image_command(4'd5, result);
        tb_check(result == 4'd3 && flash.read_byte(0) == 8'hFF, "image.boot_pointer_refused",
                 $sformatf("result %0d", result));
        write_reg(IMG_EXPECTED_CRC, crc32(bytes));
        image_command(4'd4, result);
        read_reg(IMG_STATUS, value);
        tb_check(result == 4'd0 && value[1], "image.crc_match", $sformatf("IMG_STATUS 0x%08h", value));
        read_reg(IMG_CRC, value);
        tb_check(value == crc32(bytes), "image.crc_value", $sformatf("0x%08h", value));

        // protected regions and bad arguments
        write_reg(IMG_ADDRESS, 32'h0001_0000);
        image_command(4'd2, result);
        tb_check(result == 4'd1 && flash.erases == 1, "image.golden_protected", $sformatf("result %0d", result));
        write_reg(IMG_ADDRESS, 32'h0040_0010);
        image_command(4'd3, result);
        tb_check(result == 4'd2, "image.unaligned_page", $sformatf("result %0d", result));
        image_command(4'd15, result);
        tb_check(result == 4'd2, "image.unknown_command", $sformatf("result %0d", result));

        // boot pointer over a buffer that holds no jump, then reload
        write_reg(IMG_ADDRESS, 32'h0040_0000);
        image_command(4'd4, result);
        fill_page(3);
        image_command(4'd5, result);
        tb_check(result == 4'd0 && sector_zero_jumps_to(24'h40_0000), "image.boot_pointer",
                 $sformatf("result %0d, bytes 37 to 39 0x%02h%02h%02h", result, flash.read_byte(37),
                           flash.read_byte(38), flash.read_byte(39)));
        fork
            begin
                @(negedge reload_n);
                low_at = $realtime;
                @(posedge reload_n);
                low_at = $realtime - low_at;
            end
        join_none
        low_at = 0.0;
        image_command(4'd6, result);
        #(2000.0);
        tb_check(result == 4'd0 && low_at > 1200.0 && low_at < 1400.0, "image.reload",
                 $sformatf("reload_n low for %.1f ns", low_at));
    endtask

`ifndef NO_INCLUDES
    // Performance monitor, error and host port cases, and the monitor's
    // rules cycle by cycle
    `include "tb_monitor.svh"
    `include "tb_monitor_rules.svh"
`else
    // The synthesized netlist keeps no internal names, so the cases that
    // look inside the card are left out of the netlist run.
    task automatic monitor_start();
    endtask

    task automatic monitor_event(string name, string argument, inout bit handled);
    endtask

    task automatic monitor_final();
    endtask

    task automatic monitor_rules_event(string name, string argument, inout bit handled);
    endtask
`endif

    // Reset, phase search, receive delay and image pointer cases
    `include "tb_resets.svh"

    // Line error outcomes, phase search and monitor rules, group restarts
    `include "tb_outcomes.svh"
    `include "tb_rules.svh"
    `include "tb_group.svh"
    `include "tb_image.svh"
    `include "tb_pattern.svh"
    `include "tb_fetch.svh"
    `include "tb_loop.svh"
    `include "tb_center.svh"

    // Test sequence

    initial begin
        string events;
        logic [31:0] value;
        bit [LINKS-1:0] card_at_start;
        bit [LINKS-1:0] network_at_start;

        $timeformat(-9, 3, " ns", 16);
        make_logs();
        links = 8'(plus_int("links", 255));
        setpoint = int'(plus_int("setpoint", 1024));
        center_log2 = int'(plus_int("center_log2", 4));
        for (int i = 0; i < LINKS; i++) center_log2_of[i] = int'(plus_int($sformatf("center_log2_%0d", i), longint'(center_log2)));
        d_value = plus_int("d_value", -1);
        settle_ns = plus_real("settle_us", 300.0) * 1000.0;
        start_settle_ns = plus_real("start_settle_us", settle_ns / 1000.0) * 1000.0;
        recover_ns = plus_real("recover_us", 100.0) * 1000.0;
        run_ns = plus_real("run_us", 200.0) * 1000.0;
        parse_pairs(plus_string("group_pairs", ""));
        phase_offset_ns = plus_real("phase_offset_ns", 10.35);
        tb_note($sformatf("phase reference: far-end time of arrival plus D plus %.3f ns", phase_offset_ns));
        for (int i = 0; i < LINKS; i++) group_of[i] = int'(plus_link_int("group", i, 0));
        // +loop_card=3 and +loop_network=5 loop links from the start
        card_at_start = link_digits(plus_string("loop_card", ""));
        network_at_start = link_digits(plus_string("loop_network", ""));
        for (int i = 0; i < LINKS; i++) loop_mode_of[i] = network_at_start[i] ? 2 : card_at_start[i] ? 1 : 0;
        events = plus_string("events", "");

        // board reset, with a transaction that the host port must ignore
        fork
            begin
                int status;
                #(200.0);
                host.reg_read(REG_ID, value, status);
                tb_check(status != STATUS_DONE, "reset.board.port_closed", $sformatf("status %0d", status));
            end
        join_none
        #(plus_real("board_reset_us", 4.0) * 1000.0);
        board_rst_n = 1'b1;
        wait (!host.busy);
        configure();
        if (plus_flag("register_tests")) register_tests();
        if (plus_flag("image_tests")) image_tests();
        if (plus_real("settle_track_us", 0.0) > 0.0)
            fork track_settling(plus_real("settle_track_us", 0.0) * 1000.0); join_none
        monitor_start();
        resets_start();
        outcomes_start();
        rules_start();
        group_start();
        image_start();
        pattern_start();
        loop_start();
        center_start();
        #(2000.0);
        sink_runs = links;

        // settle and measure; a loop starting from scratch takes longer
        // (+start_settle_us) than one that restores after an event (+settle_us)
        #(start_settle_ns);
        clear_alarms();
        // +no_first_window starts the events while the loops still acquire,
        // for an event after which they start from scratch anyway
        if (!plus_flag("no_first_window")) begin
            open_windows();
            #(run_ns);
        end
        run_events(events);
        close_windows();

        check_alarms();
        expect_group_alarms();
        monitor_final();
        resets_final();
        outcomes_final();
        rules_final();
        group_final();
        pattern_final();
        fetch_final();
        loop_final();
        center_final();
        tb_check(access_failures == 0 && host.unknown_samples == 0, "host.accesses",
                 $sformatf("%0d failed, %0d unknown samples, %0d transactions",
                           access_failures, host.unknown_samples, host.transactions));
        for (int i = 0; i < LINKS; i++)
            if (settle_links[i]) settle_end(i, plus_link_real("src_step_us", i, plus_real("settle_track_us", 0.0)) * 1000.0);
        sink_final = links;
        #(1.0);
        checker_report();
        finish();
    end

    // Time limit
    initial begin
        realtime limit;
        limit = plus_real("timeout_us", 20000.0) * 1000.0;
        #(limit);
        tb_error($sformatf("time limit of %.0f us reached", limit / 1000.0));
        finish();
    end

    task automatic finish();
        if (tb_errors > tb_checks_failed) tb_checks_failed += tb_errors - tb_checks_failed;
        $display("simulated %.1f us", $realtime / 1000.0);
        $display("%0d passed, %0d failed", tb_checks_passed, tb_checks_failed);
        if (tb_checks_failed != 0) $fatal(1, "test failed");
        $finish;
    endtask

endmodule
