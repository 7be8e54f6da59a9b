// Performance monitor, alarm latches and the host's event counters, clk_core.
// Small tallies in flip-flops catch every event, and a sweep that visits each
// word once per rotation of 162 two-cycle slots adds them into the current
// record in block RAM. At an interval end every tally is taken at once, and
// the next rotation completes the ending record while it starts the new one.
module perf_monitor
    import fh_pkg::*;
#(
    parameter bit LOOPBACK = 1'b1
) (
    input  logic                          clk_core,
    input  logic                          rst_core_n,

    input  link_events_t [LINKS-1:0]      link_events,
    input  link_status_t [LINKS-1:0]      link_status,
    input  logic                          crc_error,
    input  logic [LANES-1:0]              bip_error,
    input  logic                          agg_lost,
    input  logic                          frame_start,
    input  logic [LINKS-1:0][3:0]         frame_cn,
    input  logic                          rx_frame_valid,
    input  logic                          rx_frame_ok,
    input  logic [LANES-1:0]              lane_block_lock,
    input  logic                          agg_up,
    input  logic                          agg_rx_enable,
    input  logic [2:0]                    pll_lock,
    input  logic                          agg_clock_present,
    input  logic                          phase_search_failed,

    input  logic [26:0]                   tick_setting,
    input  logic [9:0]                    interval_setting,
    input  logic [18:0]                   ses_threshold,
    input  logic [7:0]                    slope_window,
    input  logic [15:0]                   slope_limit,

    input  logic [LINKS-1:0][9:0]         link_alarm_clear,
    input  logic [7:0]                    agg_alarm_clear,
    input  logic [LINKS*4+1:0]            counter_clear,
    output logic [LINKS-1:0][9:0]         link_alarms,
    output logic [7:0]                    agg_alarms,

    input  logic                          read_request,
    input  logic                          read_counter,
    input  logic [7:0]                    read_index,
    input  logic [4:0]                    read_age,
    output logic                          read_done,
    output logic [31:0]                   read_data,

    output logic [15:0]                   intervals_completed,
    output logic [4:0]                    records_held
);

    localparam int RECORD_WORDS   = 128;
    localparam int COUNTERS       = LINKS * 4 + 2;
    localparam int SWEEP_SLOTS    = RECORD_WORDS + COUNTERS;
    localparam int RING           = 25;        // 24 readable records and the spare
    localparam logic [4:0] COUNTER_BLOCK = 5'd25;
    localparam int OLDEST_AGE     = 23;

    localparam logic [26:0] TICK_MIN     = 27'd1024;
    localparam logic [26:0] TICK_MAX     = 27'd75_000_000;
    localparam logic [9:0]  INTERVAL_MAX = 10'd900;

    // word of a link's block in a record
    localparam int W_UNDERRUNS   = 0;
    localparam int W_OVERFLOWS   = 1;
    localparam int W_SLIPS       = 2;
    localparam int W_HEADERS     = 3;
    localparam int W_RECENTERS   = 4;
    localparam int W_HOLDOVER_S  = 5;
    localparam int W_LOS_S       = 6;
    localparam int W_CN10        = 7;
    localparam int W_CN11        = 8;
    localparam int W_FILL_MIN    = 9;
    localparam int W_FILL_MAX    = 10;
    localparam int W_ERROR_MIN   = 11;
    localparam int W_ERROR_MAX   = 12;

    // aggregate words, stored at 16 (a / 2) + 13 + (a mod 2)
    localparam int A_CRC         = 10;
    localparam int A_FAILED      = 11;
    localparam int A_LOSSES      = 12;
    localparam int A_ERRORED_S   = 13;
    localparam int A_SEVERE_S    = 14;
    localparam int A_SECONDS     = 15;

    // Tally widths hold the most events that can fall between two takes of
    // one word, 326 cycles: header errors come 8 cycles apart while deskew
    // drains, words 16 apart, frames at least 100 apart, seconds 1,024.
    function automatic int link_tally_width(input int word);
        case (word)
            W_UNDERRUNS, W_OVERFLOWS, W_RECENTERS: return 5;
            W_HEADERS:                             return 6;
            W_HOLDOVER_S, W_LOS_S:                 return 1;
            default:                               return 3;
        endcase
    endfunction

    function automatic int agg_tally_width(input int word);
        return word >= A_ERRORED_S ? 1 : 3;
    endfunction

    // The host counters go unswept for up to 326 cycles, and BIP_ERRORS
    // counts up to five lanes per frame.
    function automatic int counter_width(input int index);
        if (index == COUNTERS - 1) return 5;
        if (index == COUNTERS - 2) return 3;
        case (index % 4)
            0, 3:    return 5;
            2:       return 6;
            default: return 3;
        endcase
    endfunction

    function automatic logic [6:0] agg_store(input int word);
        return 7'(16 * (word / 2) + 13 + word % 2);
    endfunction

    function automatic logic [15:0] saturate16(input logic [31:0] value);
        if (value[31:15] == {17{value[31]}}) return value[15:0];
        return value[31] ? 16'h8000 : 16'h7FFF;
    endfunction

    // A word's value in the record, from its tally or extreme
    function automatic logic [31:0] record_value(input logic [3:0] word, input logic empty, input logic [15:0] value);
        case (word)
            4'(W_FILL_MIN):  return empty ? 32'h0000_FFFF : {16'd0, value};
            4'(W_FILL_MAX):  return empty ? 32'h0000_0000 : {16'd0, value};
            4'(W_ERROR_MIN): return empty ? 32'h0000_7FFF : {{16{value[15]}}, value};
            4'(W_ERROR_MAX): return empty ? 32'hFFFF_8000 : {{16{value[15]}}, value};
            default:         return {16'd0, value};
        endcase
    endfunction

    function automatic logic is_extreme(input logic [3:0] word);
        return word >= 4'(W_FILL_MIN) && word <= 4'(W_ERROR_MAX);
    endfunction

    // ------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------

    // Every input is registered once, since they come from all over the die.
    // The second and interval boundaries below are delayed by the same cycle.
    link_events_t [LINKS-1:0] events;
    logic [LINKS-1:0]         los;
    logic [LINKS-1:0]         holdover;
    logic [LINKS-1:0]         in_window;
    logic [LINKS-1:0]         tracking;
    logic [LINKS-1:0][15:0]   fill;
    logic [LINKS-1:0][15:0]   time_error;
    logic [LINKS-1:0]         cn10;
    logic [LINKS-1:0]         cn11;
    logic                     crc_event;
    logic [LANES-1:0]         bip_event;
    logic                     lost_event;
    logic                     failed_event;
    logic [LANES-1:0]         lock;
    logic [LANES-1:0]         lock_last;
    logic                     agg_down;
    logic [2:0]               pll;
    logic [2:0]               pll_last;
    logic                     clock_absent;
    logic                     search_failed_event;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            events              <= '0;
            los                 <= '0;
            holdover            <= '0;
            in_window           <= '0;
            tracking            <= '0;
            cn10                <= '0;
            cn11                <= '0;
            crc_event           <= 1'b0;
            bip_event           <= '0;
            lost_event          <= 1'b0;
            failed_event        <= 1'b0;
            lock                <= '0;
            lock_last           <= '0;
            agg_down            <= 1'b0;
            pll                 <= '0;
            pll_last            <= '0;
            clock_absent        <= 1'b0;
            search_failed_event <= 1'b0;
        end else begin
            events <= link_events;
            for (int link = 0; link < LINKS; link++) begin
                los[link]        <= link_status[link].los;
                holdover[link]   <= link_status[link].mode == LOOP_HOLDOVER;
                in_window[link]  <= link_status[link].mode == LOOP_ACQUISITION ||
                                    link_status[link].mode == LOOP_TRACKING;
                tracking[link]   <= link_status[link].mode == LOOP_TRACKING;
                cn10[link]       <= frame_start && frame_cn[link] == 4'd10;
                cn11[link]       <= frame_start && frame_cn[link] == 4'd11;
            end
            crc_event           <= crc_error;
            bip_event           <= bip_error;
            lost_event          <= agg_lost;
            failed_event        <= rx_frame_valid && !rx_frame_ok;
            lock                <= lane_block_lock;
            lock_last           <= lock;
            agg_down            <= agg_rx_enable && !agg_up;
            pll                 <= pll_lock;
            pll_last            <= pll;
            clock_absent        <= !agg_clock_present;
            search_failed_event <= phase_search_failed;
        end
    end

    // samples, read only in a loop window or at the end of a second
    always_ff @(posedge clk_core) begin
        for (int link = 0; link < LINKS; link++) begin
            fill[link]       <= link_status[link].fill;
            time_error[link] <= saturate16(link_status[link].phase_err);
        end
    end

    logic [LANES-1:0] lock_lost;
    logic [2:0]       pll_lost;

    assign lock_lost = lock_last & ~lock;
    assign pll_lost  = pll_last & ~pll;

    // ------------------------------------------------------------------
    // Seconds and intervals
    // ------------------------------------------------------------------

    logic [26:0] tick_limit;
    logic [9:0]  interval_limit;
    logic [26:0] tick_count;
    logic [9:0]  second_count;
    logic        second_last;
    logic        interval_last;
    logic        second_end;
    logic        interval_end;
    logic        take_all;

    // A second ends when its count reaches the limit or has passed it, so a
    // lowered PM_TICK or PM_INTERVAL takes effect at once.
    assign second_last   = tick_count + 27'd1 >= tick_limit;
    assign interval_last = second_last && second_count + 10'd1 >= interval_limit;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tick_limit     <= TICK_MAX;
            interval_limit <= INTERVAL_MAX;
            tick_count     <= '0;
            second_count   <= '0;
            second_end     <= 1'b0;
            interval_end   <= 1'b0;
            take_all       <= 1'b0;
        end else begin
            tick_limit     <= tick_setting < TICK_MIN ? TICK_MIN :
                              tick_setting > TICK_MAX ? TICK_MAX : tick_setting;
            interval_limit <= interval_setting == '0 ? 10'd1 :
                              interval_setting > INTERVAL_MAX ? INTERVAL_MAX : interval_setting;

            tick_count <= second_last ? '0 : tick_count + 27'd1;
            if (second_last) second_count <= interval_last ? '0 : second_count + 10'd1;

            // aligned with the entry registers: the inputs of the last cycle
            // are seen while second_end is high
            second_end   <= second_last;
            interval_end <= interval_last;
            take_all     <= interval_end;
        end
    end

    // per-second state
    logic [LINKS-1:0] holdover_seen;
    logic [LINKS-1:0] los_seen;
    logic             down_seen;
    logic [18:0]      failed_count;
    logic [18:0]      failed_total;
    logic [LINKS-1:0] holdover_second;
    logic [LINKS-1:0] los_second;
    logic             errored_second;
    logic             severe_second;

    // both threshold compares run beside the increment
    assign failed_total    = failed_count + 19'(failed_event && failed_count != '1);
    assign holdover_second = second_end ? (holdover_seen | holdover) : '0;
    assign los_second      = second_end ? (los_seen | los) : '0;
    assign errored_second  = second_end && (failed_count != '0 || failed_event || down_seen || agg_down);
    assign severe_second   = second_end && (down_seen || agg_down || failed_count >= ses_threshold ||
                                            (failed_event && {1'b0, failed_count} + 20'd1 >= {1'b0, ses_threshold}));

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            holdover_seen <= '0;
            los_seen      <= '0;
            down_seen     <= 1'b0;
            failed_count  <= '0;
        end else if (second_end) begin
            holdover_seen <= '0;
            los_seen      <= '0;
            down_seen     <= 1'b0;
            failed_count  <= '0;
        end else begin
            holdover_seen <= holdover_seen | holdover;
            los_seen      <= los_seen | los;
            down_seen     <= down_seen || agg_down;
            failed_count  <= failed_total;
        end
    end

    // ------------------------------------------------------------------
    // Tallies and extremes
    // ------------------------------------------------------------------

    logic [RECORD_WORDS-1:0] take_word;
    logic [16:0]             taken_view [RECORD_WORDS];

    for (genvar link = 0; link < LINKS; link++) begin : unused_view
        assign taken_view[16 * link + 15] = '0;
    end

    for (genvar link = 0; link < LINKS; link++) begin : link_tally
        logic [W_CN11:0] pulse;

        assign pulse[W_UNDERRUNS]  = events[link].underrun;
        assign pulse[W_OVERFLOWS]  = events[link].fifo_overflow;
        assign pulse[W_SLIPS]      = events[link].seq_slip;
        assign pulse[W_HEADERS]    = events[link].header_error;
        assign pulse[W_RECENTERS]  = events[link].recenter;
        assign pulse[W_HOLDOVER_S] = holdover_second[link];
        assign pulse[W_LOS_S]      = los_second[link];
        assign pulse[W_CN10]       = cn10[link];
        assign pulse[W_CN11]       = cn11[link];

        for (genvar word = 0; word <= W_CN11; word++) begin : tally
            localparam int WIDTH = link_tally_width(word);
            logic [WIDTH-1:0] taken;

            logic [WIDTH-1:0] count;

            always_ff @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    count <= '0;
                    taken <= '0;
                end else if (take_all || take_word[16 * link + word]) begin
                    count <= WIDTH'(pulse[word]);
                    taken <= count;
                end else begin
                    count <= count + WIDTH'(pulse[word]);
                end
            end

            assign taken_view[16 * link + word] = 17'(taken);
        end

        for (genvar word = W_FILL_MIN; word <= W_ERROR_MAX; word++) begin : extreme
            logic [15:0] taken;
            logic        taken_empty;

            logic [15:0] sample;
            logic [15:0] value;
            logic        empty;
            logic        better;

            assign sample = word >= W_ERROR_MIN ? time_error[link] : fill[link];

            always_comb begin
                case (word)
                    W_FILL_MIN:  better = sample < value;
                    W_FILL_MAX:  better = sample > value;
                    W_ERROR_MIN: better = $signed(sample) < $signed(value);
                    default:     better = $signed(sample) > $signed(value);
                endcase
            end

            // The take copies the extreme as of the cycle before. An empty
            // extreme reads as its fixed value, so value and taken need no
            // reset: value is written when empty falls.
            always_ff @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    empty       <= 1'b1;
                    taken_empty <= 1'b1;
                end else begin
                    empty <= take_all ? !in_window[link] : empty && !in_window[link];
                    if (take_all || take_word[16 * link + word]) taken_empty <= empty;
                end
            end

            always_ff @(posedge clk_core) begin
                if (in_window[link] && (empty || better || take_all)) value <= sample;
                if (take_all || take_word[16 * link + word]) taken <= value;
            end

            assign taken_view[16 * link + word] = {taken_empty, taken};
        end
    end

    logic [15:0] agg_pulse;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_pulse
        assign agg_pulse[2 * lane]     = bip_event[lane];
        assign agg_pulse[2 * lane + 1] = lock_lost[lane];
    end

    assign agg_pulse[A_CRC]       = crc_event;
    assign agg_pulse[A_FAILED]    = failed_event;
    assign agg_pulse[A_LOSSES]    = lost_event;
    assign agg_pulse[A_ERRORED_S] = errored_second;
    assign agg_pulse[A_SEVERE_S]  = severe_second;
    assign agg_pulse[A_SECONDS]   = second_end;

    for (genvar word = 0; word < 16; word++) begin : agg_tally
        localparam int WIDTH = agg_tally_width(word);
        localparam int STORE = int'(agg_store(word));
        logic [WIDTH-1:0] taken;

        logic [WIDTH-1:0] count;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                count <= '0;
                taken <= '0;
            end else if (take_all || take_word[STORE]) begin
                count <= WIDTH'(agg_pulse[word]);
                taken <= count;
            end else begin
                count <= count + WIDTH'(agg_pulse[word]);
            end
        end

        assign taken_view[STORE] = 17'(taken);
    end

    // host counters: UNDERRUNS, SEQ_SLIPS, HEADER_ERRORS, OVERFLOWS of each
    // link, then CRC_ERRORS and BIP_ERRORS
    logic [COUNTERS-1:0] counter_take;
    logic [COUNTERS-1:0] counter_stale;
    logic [5:0]          counter_view [COUNTERS];
    logic [2:0]          bip_step;

    always_comb begin
        bip_step = '0;
        for (int lane = 0; lane < LANES; lane++) bip_step = bip_step + 3'(bip_event[lane]);
    end

    for (genvar index = 0; index < COUNTERS; index++) begin : counter_tally
        localparam int WIDTH = counter_width(index);
        logic [WIDTH-1:0] count;
        logic [2:0]       step;

        if (index == COUNTERS - 1) begin : bip_total
            assign step = bip_step;
        end else if (index == COUNTERS - 2) begin : crc_total
            assign step = 3'(crc_event);
        end else if (index % 4 == 0) begin : underruns
            assign step = 3'(events[index / 4].underrun);
        end else if (index % 4 == 1) begin : slips
            assign step = 3'(events[index / 4].seq_slip);
        end else if (index % 4 == 2) begin : headers
            assign step = 3'(events[index / 4].header_error);
        end else begin : overflows
            assign step = 3'(events[index / 4].fifo_overflow);
        end

        // A clear restarts the count at this cycle's events, and the block
        // RAM total reads as zero until the sweep next writes it.
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                count                <= '0;
                counter_stale[index] <= 1'b1;
            end else begin
                count <= (counter_take[index] || counter_clear[index]) ? WIDTH'(step) : count + WIDTH'(step);
                if (counter_clear[index])     counter_stale[index] <= 1'b1;
                else if (counter_take[index]) counter_stale[index] <= 1'b0;
            end
        end

        assign counter_view[index] = 6'(count);
    end

    // ------------------------------------------------------------------
    // Record store and sweep
    // ------------------------------------------------------------------

    // Records take 128 words each at {slot, store}, slots 0 to 24 in a ring,
    // and the host counters are at slot 25.
    (* no_rw_check *) logic [31:0] store_ram [(RING + 1) * RECORD_WORDS];

    logic        ram_write;
    logic [11:0] ram_write_address;
    logic [31:0] ram_write_data;
    logic [11:0] ram_read_address;
    logic [31:0] ram_read_data;

    always_ff @(posedge clk_core) begin
        if (ram_write) store_ram[ram_write_address] <= ram_write_data;
    end

    always_ff @(posedge clk_core) begin
        ram_read_data <= store_ram[ram_read_address];
    end

    // Each slot is a host cycle, in which port B belongs to the host, and a
    // sweep cycle, in which the sweep reads its word. Sweep writes of words
    // the host can read land in sweep cycles, so the two never meet on one
    // word, and only the spare record is written in host cycles.
    logic        host_cycle;
    logic [7:0]  slot;
    logic [7:0]  slot_next;
    logic [RECORD_WORDS-1:0] slot_word;
    logic        slot_is_counter;
    logic [6:0]  slot_store;
    logic [5:0]  slot_counter;
    logic [4:0]  head;
    logic [4:0]  spare;
    logic        fresh;
    logic [6:0]  fresh_limit;
    logic        closing;
    logic        closing_request;
    logic [7:0]  closing_first;
    logic        rollover_due;
    logic        redo;
    logic        abandoned;

    assign slot_next       = slot == 8'(SWEEP_SLOTS - 1) ? '0 : slot + 8'd1;
    assign slot_is_counter = slot >= 8'(RECORD_WORDS);
    assign slot_store      = slot[6:0];
    assign slot_counter    = 6'(slot - 8'(RECORD_WORDS));
    assign spare           = head == 5'(RING - 1) ? '0 : head + 5'd1;

    logic [RECORD_WORDS-1:0] next_word;

    always_comb begin
        for (int store = 0; store < RECORD_WORDS; store++) next_word[store] = slot_next[6:0] == 7'(store);
    end

    // A take coincides with the interval end only at a host-cycle edge; that
    // slot's word then belongs to the closing rotation, which starts with it.
    assign redo = host_cycle && take_all && !slot_is_counter && !closing;

    always_comb begin
        take_word = '0;
        if (host_cycle && !slot_is_counter) take_word = slot_word;
    end

    // taken value of the slot's word
    logic [16:0] taken_word;
    logic [31:0] taken_value;

    // The word is picked as an AND-OR with slot_word, a one-hot copy of
    // slot_store. A mux on slot_store was eight LUTs deep into taken_hold and
    // missed 100 MHz out of context, and the AND-OR maps to six.
    always_comb begin
        taken_word = '0;
        for (int store = 0; store < RECORD_WORDS; store++)
            taken_word = taken_word | (slot_word[store] ? taken_view[store] : 17'd0);
    end

    assign taken_value = record_value(slot_store[3:0], taken_word[16], taken_word[15:0]);

    // pipeline of the slot before this one
    logic        last_valid;
    logic        last_is_counter;
    logic        last_closing;
    logic        last_fresh;
    logic [6:0]  last_store;
    logic [5:0]  last_counter;
    logic [31:0] taken_hold;
    logic [31:0] spare_value;
    logic [31:0] ram_hold;
    logic [31:0] merge_value;
    logic [11:0] merge_address;
    logic        merge_valid;
    logic        merge_plain;
    logic [15:0] counter_total;
    logic [5:0]  taken_count;
    logic        taken_stale;

    // host read state
    logic        read_pending;
    logic        read_is_counter;
    logic [6:0]  read_store;
    logic        read_used;
    logic [4:0]  read_age_held;
    logic [5:0]  read_counter_index;
    logic        read_issued;
    logic        read_loaded;
    logic [31:0] read_raw;
    logic        read_zero;
    logic        read_initial;
    logic [5:0]  read_count;
    logic        read_stale;
    logic [4:0]  read_slot;

    // counter tallies as the sweep and the host read them, each with its own
    // selector because both take theirs in the host cycle
    logic [5:0]  sweep_count;
    logic        sweep_stale;
    logic [5:0]  host_count;
    logic        host_stale;

    always_comb begin
        sweep_count = '0;
        sweep_stale = 1'b0;
        host_count  = '0;
        host_stale  = 1'b0;
        for (int index = 0; index < COUNTERS; index++) begin
            if (last_counter == 6'(index)) begin
                sweep_count = counter_view[index];
                sweep_stale = counter_stale[index];
            end
            if (read_counter_index == 6'(index)) begin
                host_count = counter_view[index];
                host_stale = counter_stale[index];
            end
        end
    end

    function automatic logic [15:0] add_saturated(input logic [15:0] total, input logic [5:0] count);
        logic [16:0] sum;
        sum = {1'b0, total} + 17'(count);
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    always_comb begin
        logic [5:0] difference;
        difference = {1'b0, head} - {1'b0, read_age_held};
        read_slot  = difference[5] ? 5'(difference + 6'(RING)) : difference[4:0];
    end

    assign counter_total = add_saturated(taken_stale ? 16'd0 : ram_hold[15:0], taken_count);

    // A counter's tally is taken in the host cycle and its sum written in the
    // sweep cycle right after, so no host read falls in between.
    always_comb begin
        counter_take = '0;
        if (host_cycle && last_valid && last_is_counter) counter_take[last_counter] = 1'b1;
    end

    always_comb begin
        ram_read_address = {head, slot_store};
        if (host_cycle)           ram_read_address = read_is_counter ? {COUNTER_BLOCK, 1'b0, read_counter_index}
                                                                     : {read_slot, read_store};
        else if (slot_is_counter) ram_read_address = {COUNTER_BLOCK, 1'b0, slot_counter};

        // The block RAM output is registered in ram_hold first and the sums
        // are made on the way into the write port.
        ram_write         = 1'b0;
        ram_write_address = merge_address;
        ram_write_data    = merge_plain ? merge_value : ram_hold + merge_value;
        if (host_cycle) begin
            ram_write         = last_valid && last_closing && !last_is_counter;
            ram_write_address = {spare, last_store};
            ram_write_data    = spare_value;
        end else if (last_valid && last_is_counter) begin
            ram_write         = 1'b1;
            ram_write_address = {COUNTER_BLOCK, 1'b0, last_counter};
            ram_write_data    = {16'd0, counter_total};
        end else begin
            ram_write = merge_valid;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            host_cycle          <= 1'b1;
            slot                <= '0;
            slot_word           <= RECORD_WORDS'(1);
            head                <= '0;
            fresh               <= 1'b1;
            fresh_limit         <= '0;
            closing             <= 1'b0;
            closing_request     <= 1'b0;
            closing_first       <= '0;
            rollover_due        <= 1'b0;
            abandoned           <= 1'b0;
            last_valid          <= 1'b0;
            last_is_counter     <= 1'b0;
            last_closing        <= 1'b0;
            last_fresh          <= 1'b0;
            last_store          <= '0;
            last_counter        <= '0;
            merge_valid         <= 1'b0;
            merge_plain         <= 1'b0;
            taken_count         <= '0;
            taken_stale         <= 1'b0;
            intervals_completed <= '0;
            records_held        <= '0;
        end else begin
            host_cycle <= !host_cycle;

            if (take_all) closing_request <= 1'b1;

            if (host_cycle) begin
                if (redo) abandoned <= 1'b1;

                merge_valid   <= last_valid && !last_is_counter;
                merge_plain   <= last_fresh || is_extreme(last_store[3:0]);
                taken_count   <= sweep_count;
                taken_stale   <= sweep_stale;

                if (rollover_due) begin
                    rollover_due        <= 1'b0;
                    head                <= spare;
                    intervals_completed <= intervals_completed + 16'd1;
                    if (records_held != 5'(OLDEST_AGE)) records_held <= records_held + 5'd1;
                end
            end else begin
                if (merge_valid && last_fresh) fresh_limit <= last_store + 7'd1;
                if (merge_valid && last_fresh && last_store == 7'(RECORD_WORDS - 1)) fresh <= 1'b0;

                last_valid      <= !abandoned && !redo;
                last_is_counter <= slot_is_counter;
                last_closing    <= closing;
                last_fresh      <= fresh && !slot_is_counter;
                last_store      <= slot_store;
                last_counter    <= slot_counter;
                abandoned       <= 1'b0;

                // slot boundary
                if (take_all || closing_request) begin
                    closing_request <= 1'b0;
                    closing         <= 1'b1;
                    closing_first   <= (abandoned || redo) ? slot : slot_next;
                    slot            <= (abandoned || redo) ? slot : slot_next;
                    if (!abandoned && !redo) slot_word <= next_word;
                end else begin
                    slot      <= slot_next;
                    slot_word <= next_word;
                    if (closing && slot_next == closing_first) begin
                        closing      <= 1'b0;
                        rollover_due <= 1'b1;
                    end
                end
            end
        end
    end

    // sweep data, read only behind merge_valid, last_valid or taken_stale
    always_ff @(posedge clk_core) begin
        if (host_cycle) begin
            // closing: the value snapped at the interval end, before this take
            if (closing && !slot_is_counter) taken_hold <= taken_value;

            // word of the last slot, read in the sweep cycle before
            ram_hold      <= ram_read_data;
            merge_address <= {head, last_store};
            merge_value   <= taken_hold;
        end else if (!slot_is_counter && !abandoned && !redo) begin
            if (closing) spare_value <= taken_value;
            else         taken_hold  <= taken_value;
        end
    end

    // ------------------------------------------------------------------
    // Host reads
    // ------------------------------------------------------------------

    // record word to store index, zero for words that hold nothing
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_pending       <= 1'b0;
            read_is_counter    <= 1'b0;
            read_store         <= '0;
            read_used          <= 1'b0;
            read_age_held      <= '0;
            read_counter_index <= '0;
            read_issued        <= 1'b0;
            read_loaded        <= 1'b0;
            read_zero          <= 1'b0;
            read_initial       <= 1'b0;
            read_count         <= '0;
            read_stale         <= 1'b0;
            read_done          <= 1'b0;
        end else begin
            read_issued <= 1'b0;

            if (read_request) begin
                read_pending       <= 1'b1;
                read_is_counter    <= read_counter;
                read_age_held      <= read_age;
                read_counter_index <= read_index[5:0];
                read_used          <= 1'b1;
                read_store         <= read_index[6:0];
                if (read_index < 8'd128) begin
                    read_used <= read_index[3:0] <= 4'(W_ERROR_MAX);
                end else if (read_index < 8'd148) begin
                    read_used  <= !read_index[1];
                    read_store <= {read_index[4:2], 4'd13} + 7'(read_index[0]);
                end else if (read_index >= 8'd160 && read_index <= 8'd165) begin
                    read_store <= {3'((read_index - 8'd150) >> 1), 4'd13} + 7'(read_index[0]);
                end else begin
                    read_used <= 1'b0;
                end
            end

            if (host_cycle && read_pending) begin
                read_pending <= 1'b0;
                read_issued  <= 1'b1;
                read_zero    <= !read_used || read_age_held > 5'(OLDEST_AGE) || read_age_held > records_held;
                read_initial <= read_age_held == '0 && fresh && read_store >= fresh_limit;
                read_count   <= host_count;
                read_stale   <= host_stale;
            end

            read_loaded <= read_issued;
            read_done   <= read_loaded;
        end
    end

    // read word, behind read_done
    always_ff @(posedge clk_core) begin
        if (read_issued) read_raw <= ram_read_data;

        if (read_loaded) begin
            if (read_is_counter)   read_data <= {16'd0, add_saturated(read_stale ? 16'd0 : read_raw[15:0], read_count)};
            else if (read_zero)    read_data <= '0;
            else if (read_initial) read_data <= record_value(read_store[3:0], 1'b1, '0);
            else                   read_data <= read_raw;
        end
    end

    // ------------------------------------------------------------------
    // Fill slope
    // ------------------------------------------------------------------

    // Each link keeps a start sample of its fill. After each second the links
    // go through a three-stage pipeline one per cycle, comparing the fill of
    // that second's last cycle with the start sample from before it.
    logic [LINKS-1:0][15:0] fill_at_end;
    logic [LINKS-1:0]       tracking_at_end;
    logic [LINKS-1:0]       sampled_at_end;
    logic [LINKS-1:0]       tracked_since_end;
    logic [LINKS-1:0][15:0] slope_start;
    logic [LINKS-1:0][7:0]  slope_age;
    logic [LINKS-1:0]       slope_sampled;
    logic [LINKS-1:0]       slope_alarm;
    logic [3:0]             slope_step;
    logic [7:0]             window;

    // operands, drift and decision of the link in each stage
    logic                   operand_valid;
    logic [2:0]             operand_link;
    logic [15:0]            operand_fill;
    logic [15:0]            operand_start;
    logic [7:0]             operand_age;
    logic                   operand_sampled;
    logic                   drift_valid;
    logic [2:0]             drift_link;
    logic [15:0]            drift_fill;
    logic [16:0]            drift;
    logic                   drift_sampled;
    logic                   drift_restart;
    logic [7:0]             drift_age;
    logic [17:0]            drift_wide;
    logic [17:0]            limit_wide;
    logic                   drift_inside;

    assign window      = slope_window == '0 ? 8'd1 : slope_window;
    assign drift_wide   = {drift[16], drift};
    assign limit_wide   = {2'b00, slope_limit};
    assign drift_inside = $signed(drift_wide) < $signed(limit_wide) && $signed(drift_wide) > -$signed(limit_wide);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tracking_at_end   <= '0;
            sampled_at_end    <= '0;
            tracked_since_end <= '0;
            slope_age         <= '0;
            slope_sampled     <= '0;
            slope_alarm       <= '0;
            slope_step        <= 4'd8;
            operand_valid     <= 1'b0;
            operand_link      <= '0;
            operand_age       <= '0;
            operand_sampled   <= 1'b0;
            drift_valid       <= 1'b0;
            drift_link        <= '0;
            drift_sampled     <= 1'b0;
            drift_restart     <= 1'b0;
            drift_age         <= '0;
        end else begin
            slope_alarm       <= '0;
            slope_sampled     <= slope_sampled & tracking;
            tracked_since_end <= tracked_since_end & tracking;

            if (second_end) begin
                tracking_at_end   <= tracking;
                sampled_at_end    <= slope_sampled;
                tracked_since_end <= tracking;
                slope_step        <= '0;
            end else if (!slope_step[3]) begin
                slope_step <= slope_step + 4'd1;
            end

            operand_valid   <= !second_end && !slope_step[3] && tracking_at_end[slope_step[2:0]];
            operand_link    <= slope_step[2:0];
            operand_age     <= slope_age[slope_step[2:0]] + 8'd1;
            operand_sampled <= sampled_at_end[slope_step[2:0]];

            drift_valid   <= operand_valid;
            drift_link    <= operand_link;
            drift_sampled <= operand_sampled;
            drift_restart <= !operand_sampled || operand_age >= window;
            drift_age     <= operand_age;

            // the alarm, and the new start sample after the comparison
            if (drift_valid) begin
                slope_alarm[drift_link] <= drift_sampled && !drift_inside;
                slope_age[drift_link]   <= drift_restart ? 8'd0 : drift_age;
                if (drift_restart && tracked_since_end[drift_link] && tracking[drift_link])
                    slope_sampled[drift_link] <= 1'b1;
            end
        end
    end

    // Fills and drifts are read behind operand_valid and drift_valid, and a
    // start sample only once slope_sampled says it was written.
    always_ff @(posedge clk_core) begin
        if (second_end) fill_at_end <= fill;

        operand_fill  <= fill_at_end[slope_step[2:0]];
        operand_start <= slope_start[slope_step[2:0]];
        drift_fill    <= operand_fill;
        drift         <= {1'b0, operand_fill} - {1'b0, operand_start};

        if (drift_valid && drift_restart) slope_start[drift_link] <= drift_fill;
    end

    // ------------------------------------------------------------------
    // Alarms
    // ------------------------------------------------------------------

    // An alarm set and its W1C clear in one cycle leave it set
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            link_alarms <= '0;
            agg_alarms  <= '0;
        end else begin
            for (int link = 0; link < LINKS; link++) begin
                link_alarms[link] <= (link_alarms[link] & ~link_alarm_clear[link]) | {
                    LOOPBACK && events[link].loop_drop,
                    slope_alarm[link],
                    events[link].group_alarm,
                    events[link].header_error,
                    events[link].seq_slip,
                    events[link].underrun,
                    events[link].recenter,
                    events[link].holdover,
                    events[link].fifo_overflow,
                    los[link]
                };
            end

            agg_alarms <= (agg_alarms & ~agg_alarm_clear) | {
                host_cycle && rollover_due,
                severe_second,
                search_failed_event,
                clock_absent,
                pll_lost,
                lost_event
            };
        end
    end

endmodule
