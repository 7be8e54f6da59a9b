// Client transmit of one link: paces the buffered words onto the output pair.
// The NCO adds F per sample to the pacing debt and every bit started takes
// one off. A bit lasts 2 samples, and the first bit started in a cycle is cut
// to 1 sample or stretched to 3 when it differs from both neighbours and the
// next bit would otherwise start more than a quarter bit off its NCO time.
// The state of a cycle is the decision itself, and the debt comparisons and
// line bits it needs are prepared a cycle ahead, so each step stays short.
module line_tx
    import fh_pkg::*;
#(
    /* verilator lint_off UNUSEDPARAM */
    parameter int LINK = 0,
    /* verilator lint_on UNUSEDPARAM */
    // 0 leaves the test pattern logic out, to size it
    parameter bit PATTERN = 1'b1
) (
    input  logic                   clk_ctx,
    input  logic                   rst_ctx_n,
    input  logic [TIME_BITS-1:0]   sample_time,

    input  logic                   ctl_valid,
    input  tx_ctl_t                ctl,
    input  logic                   meas_req_valid,
    input  meas_req_t              meas_req,
    output logic                   meas_valid,
    output meas_t                  meas,

    output logic                   rd_en,
    output logic [SEQ_BITS-1:0]    rd_seq,
    input  logic                   rd_valid,
    input  logic [63:0]            rd_data,
    input  logic                   rd_hit,

    input  logic                   pattern_enable,
    input  logic                   pattern_seven,
    input  logic                   pattern_insert,

    output logic [3:0]             tx_samples,
    output logic                   running,
    output logic                   underrun
);

    // The debt is signed, in bits, with 6 integer and 32 fraction bits. The
    // decisions use its top 14 bits.
    localparam int IW       = 6;
    localparam int XW       = IW + 32;
    localparam int TW       = IW + 8;
    localparam int POS_BITS = SEQ_BITS + 6;
    localparam int AHEAD    = 7;
    localparam int OLDEST   = -57;
    localparam int DATA_W   = 76;
    // A fetch decided in one cycle is taken FETCH_CYCLES later: one to
    // rd_en, the request stages, four cycles in the demapper, the return
    // stages and one on entry.
    localparam int FETCH_CYCLES = 6 + READ_REQUEST_STAGES + READ_RETURN_STAGES;
    localparam logic [3:0] START_AGE = 4'(FETCH_CYCLES + 1);
    localparam logic [TW-1:0] QUARTER = TW'(64);
    localparam logic [5:0]    SAMPLE_TU [4] = '{6'd0, 6'd5, 6'd10, 6'd15};

    // Cycle states, by the samples left of the bit on the line (r) and the
    // adjustment of the first bit started: plain, short or long.
    localparam int R0_PLAIN = 0;
    localparam int R0_SHORT = 1;
    localparam int R0_LONG  = 2;
    localparam int R1_PLAIN = 3;
    localparam int R1_SHORT = 4;
    localparam int R1_LONG  = 5;

    // Each state ends with n bits started and r' samples left, one of four
    // pairs (n, r'): (2, 0), (3, 1), (2, 1) and (1, 0).
    localparam int PAIR_N [4]    = '{2, 3, 2, 1};
    localparam int PAIR_LEFT [4] = '{0, 1, 1, 0};

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [TW-1:0] top(input logic [XW-1:0] value);
        return value[XW-1:XW-TW];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // The unit takes the clk_ctx reset through a bridge of its own. The
    // domain's reset net reached about 5,000 flip-flops across the die, and
    // its release missed 120 MHz on one seed (9.4 ns, 8.4 ns of it route). The
    // handshakes that reach us have bridges of their own too, so line_tx
    // leaves reset in the same cycle as they do.
    logic rst_tx_n;

    reset_sync tx_reset (.clk(clk_ctx), .arst_n(rst_ctx_n), .rst_n(rst_tx_n));

    // line command
    // The handshake that brings the command sits in clock_recovery, which
    // can be placed across the die from this unit, so the command is
    // registered here once before it fans out.
    // The drop of the words in flight fans out to about 70 registers, so it
    // is decided here from the handshake's own output and registered apart
    // from command_valid. Keep stops synthesis from merging the two.
    logic      command_valid;
    (* keep *) logic command_drop;
    logic      command_start;
    tx_ctl_t   command;

    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            command_valid <= 1'b0;
            command_drop  <= 1'b0;
            command_start <= 1'b0;
        end else begin
            command_valid <= ctl_valid;
            command_drop  <= ctl_valid && ctl.cmd != TX_FREQ;
            command_start <= ctl_valid && ctl.cmd == TX_START;
        end
    end

    always_ff @(posedge clk_ctx) begin
        if (ctl_valid) command <= ctl;
    end

    logic pending;
    logic playing;

    assign running = playing;

    // NCO word and decision bounds
    // The bounds follow a new word two cycles late, which only moves a
    // rounding decision by a few parts per million of a bit.
    logic [31:0]   freq;
    logic [XW-1:0] freq_times4;
    logic [TW-1:0] freq_top [2];
    logic [TW-1:0] bound_short [4];
    logic [TW-1:0] bound_long [4];
    logic [IW-1:0] step_whole [1:3];

    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            freq        <= NCO_NOMINAL;
            freq_times4 <= XW'(NCO_NOMINAL) << 2;
            freq_top    <= '{TW'(10 * 128), TW'(11 * 128)};
            step_whole  <= '{IW'(1), IW'(0), -IW'(1)};
            for (int q = 0; q < 4; q++) begin
                bound_short[q] <= '0;
                bound_long[q]  <= '0;
            end
        end else begin
            if (command_valid) begin
                freq        <= command.freq;
                freq_times4 <= XW'(command.freq) << 2;
                for (int n = 1; n <= 3; n++) step_whole[n] <= IW'(command.freq[31:30]) - IW'(n);
            end
            freq_top[0] <= top((XW'(freq) << 3) + (XW'(freq) << 1));
            freq_top[1] <= top((XW'(freq) << 3) + (XW'(freq) << 1) + XW'(freq));
            for (int q = 0; q < 4; q++) begin
                bound_short[q] <= freq_top[PAIR_LEFT[q]] - QUARTER - TW'((PAIR_N[q] + 1) * 256);
                bound_long[q]  <= freq_top[PAIR_LEFT[q]] + QUARTER - TW'((PAIR_N[q] + 1) * 256);
            end
        end
    end

    // cycle state
    logic [5:0] state;
    logic [3:0] pair;
    logic [3:1] started;
    logic [1:0] bit_count;
    logic [3:0] starts;

    assign pair[0] = state[R0_PLAIN] | state[R1_SHORT];
    assign pair[1] = state[R0_SHORT];
    assign pair[2] = state[R0_LONG] | state[R1_PLAIN];
    assign pair[3] = state[R1_LONG];

    assign started[1] = state[R1_LONG];
    assign started[3] = state[R0_SHORT];
    assign started[2] = !started[1] && !started[3];

    always_comb begin
        starts = '0;
        if (state[R0_PLAIN]) starts = 4'b0101;
        if (state[R0_SHORT]) starts = 4'b1011;
        if (state[R0_LONG])  starts = 4'b1001;
        if (state[R1_PLAIN]) starts = 4'b1010;
        if (state[R1_SHORT]) starts = 4'b0110;
        if (state[R1_LONG])  starts = 4'b0010;
    end

    // test pattern
    // The window holds 31 sequence bits, window[0] oldest, and steps four
    // bits at a time. pattern holds the next three bits for the line, which
    // takes one to three a cycle, and lag is how far the line's next bit is
    // past window[0]. The scrambler taps are registered a cycle ahead with
    // the PRBS-31 inversion and an inserted error folded in, so a line bit
    // still comes from four signals.
    logic        pattern_wanted;
    logic        seven_wanted;
    logic        insert_seen;
    logic        pattern_settled;
    logic        pattern_on;
    logic        pattern_active;
    logic        pattern_seven_on;
    logic        insert_last;
    logic        insert_pending;
    logic        data_on;
    logic [30:0] pattern_window;
    logic [2:0]  pattern;
    logic [1:0]  pattern_lag;
    logic [3:1]  line_taps;
    (* keep *) logic [1:0] pattern_adjust;

    sync_bit enable_sync (.clk(clk_ctx), .rst_n(rst_tx_n), .d(PATTERN ? pattern_enable : 1'b0), .q(pattern_wanted));
    sync_bit seven_sync (.clk(clk_ctx), .rst_n(rst_tx_n), .d(PATTERN ? pattern_seven : 1'b0), .q(seven_wanted));
    sync_bit insert_sync (.clk(clk_ctx), .rst_n(rst_tx_n), .d(PATTERN ? pattern_insert : 1'b0), .q(insert_seen));

    // line bits
    // line[0] is on the line, line[1] to line[AHEAD] come next, and the older
    // bits feed the scrambler taps. The three bits after line[AHEAD] are
    // scrambled from the data window each cycle.
    logic [AHEAD:OLDEST]   line;
    logic [AHEAD+3:OLDEST] line_ext;
    logic [DATA_W-1:0]     data_bits;
    logic [63:0]           next_word;
    logic                  next_ready;

    // The data window runs a cycle behind the line, so its first bits are
    // the ones the line took last cycle, and the line skips them by that
    // cycle's adjustment (line_lag).
    (* keep *) logic [1:0] line_lag;
    logic [3:1] window_next;

    always_comb begin
        for (int j = 1; j <= 3; j++)
            window_next[j] = line_lag[0] ? data_bits[j] : line_lag[1] ? data_bits[j+2] : data_bits[j+1];
        line_ext[AHEAD:OLDEST] = line;
        for (int j = 1; j <= 3; j++)
            line_ext[AHEAD+j] = (data_on & window_next[j]) ^ pattern[j-1] ^ line_taps[j];
    end

    // start time
    // to_start is a cycle old. A start decided from it takes effect two
    // cycles later, so sample 0 of the start cycle is at to_start + 60 tu.
    // We start on the first cycle whose sample 0 is at most 10 tu early and
    // load the debt with that lateness in bits. The decision and the debt
    // are registered, because both fan out across the whole pacer. A start
    // waits at least START_AGE + 2 cycles after its command so that to_start
    // and the prefetched start word are fresh: the fetch is decided the
    // cycle after the command and the word is ready FETCH_CYCLES + 2 cycles
    // after that.
    logic [TIME_BITS-1:0] start_time;
    // The start compare reads a local copy of sample_time, a cycle old, and
    // start_time is loaded a cycle early to match, so that the long route
    // from time_base ends in a register instead of in the subtractor.
    // sample_time only jumps at its alignment after a reset, before any
    // start can be pending.
    (* keep *) logic [TIME_BITS-1:0] local_time;
    logic [TIME_BITS-1:0] to_start;
    // start_window is a copy of start_next for the data window and the word
    // fetch, which sit towards the buffer, so that start_next only reaches
    // the pacing. Keep stops synthesis from merging the two.
    logic [3:0]           compare_age;
    logic                 start_next;
    (* keep *) logic      start_window;
    (* keep *) logic      start_line;
    logic [XW-1:0]        start_debt;
    // The lateness decode reads its own copy of the low bits of to_start,
    // so that it can sit beside the pacer rather than beside the compare
    (* keep *) logic [5:0] debt_index;
    // allow is low in a start cycle and the cycle after it. It is
    // registered from the start decision, so the pacing's choice waits on no
    // gate of start_next. In those two cycles the choice is plain, which is
    // also the state and adjustment that a start sets, so only the debt
    // needs start_next.
    logic                 allow;
    logic                 start_due;

    // lateness of -10 to 9 tu as bits, 0.1 bit per tu, for to_start[5:0]
    function automatic logic [XW-1:0] lateness_debt(input logic [5:0] index);
        lateness_debt = '0;
        for (int tu = -10; tu < 10; tu++)
            if (index == 6'(tu - 60)) lateness_debt |= XW'(64'(tu) * 64'sd429_496_730);
    endfunction

    (* keep *)
    always_ff @(posedge clk_ctx) local_time <= sample_time;

    assign start_due = pending && !command_valid && compare_age == START_AGE && $signed(to_start) >= -32'sd70;

    (* keep *)
    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            to_start     <= '0;
            compare_age  <= '0;
            start_next   <= 1'b0;
            start_window <= 1'b0;
            start_line   <= 1'b0;
            allow        <= 1'b1;
            debt_index   <= '0;
            start_debt   <= '0;
        end else begin
            to_start     <= local_time - start_time;
            start_next   <= start_due && !start_next;
            start_window <= start_due && !start_window;
            start_line   <= start_due && !start_next && !pattern_on;
            allow        <= !(start_due && !start_next) && !start_next;
            if (command_valid || !pending)
                compare_age <= '0;
            else if (compare_age != START_AGE)
                compare_age <= compare_age + 1'b1;

            debt_index   <= 6'(local_time - start_time);
            start_debt   <= lateness_debt(debt_index);
        end
    end

    // next cycle's state
    // For every pair we know which bit comes first next cycle and whether
    // the debt wants it short or long, so the choice is a two-level function
    // of registers.
    logic [3:0] want_short;
    logic [3:0] want_long;
    logic [3:0] is_short;
    logic [3:0] is_long;
    logic [5:0] state_next;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            logic isolated;
            isolated    = line[PAIR_N[q] + 1] != line[PAIR_N[q]] && line[PAIR_N[q] + 1] != line[PAIR_N[q] + 2];
            is_short[q] = allow && isolated && want_short[q];
            is_long[q]  = allow && isolated && want_long[q];
        end
        state_next[R0_PLAIN] = (pair[0] && !is_short[0] && !is_long[0]) || (pair[3] && !is_short[3] && !is_long[3]);
        state_next[R0_SHORT] = (pair[0] && is_short[0]) || (pair[3] && is_short[3]);
        state_next[R0_LONG]  = (pair[0] && is_long[0])  || (pair[3] && is_long[3]);
        state_next[R1_PLAIN] = (pair[1] && !is_short[1] && !is_long[1]) || (pair[2] && !is_short[2] && !is_long[2]);
        state_next[R1_SHORT] = (pair[1] && is_short[1]) || (pair[2] && is_short[2]);
        state_next[R1_LONG]  = (pair[1] && is_long[1])  || (pair[2] && is_long[2]);
    end

    // debt comparisons for the cycle after next
    // For pair q, the first bit of the cycle after next starts with a debt of
    // debt + (r' + 10) F - n - n_q - 1 one plain bit later. The bounds hold
    // everything but n, the bits started now.
    logic [XW-1:0] debt;

    // Only the integer part of a sum is compared with n, so we spell the
    // comparison out as logic instead of letting it become a second carry
    // chain behind the adder.
    function automatic logic at_least(input logic [IW-1:0] whole, input logic [2:1] count);
        logic small_enough;
        small_enough = count[1] ? whole[1:0] != 2'd0 : count[2] ? whole[1] : whole[1] & whole[0];
        return !whole[IW-1] && (whole[IW-2:2] != '0 || small_enough);
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    logic [TW-1:0] over [4];
    logic [TW-1:0] under [4];
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            over[q]  = top(debt) + bound_short[q];
            under[q] = top(debt) + bound_long[q];
        end
    end

    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            want_short <= '0;
            want_long  <= '0;
        end else begin
            for (int q = 0; q < 4; q++) begin
                want_short[q] <= at_least(over[q][TW-1:8], started[2:1]);
                want_long[q]  <= !at_least(under[q][TW-1:8], started[2:1]);
            end
        end
    end

    // The first bit's adjustment, as {3 bits started, 1 bit started}: a copy
    // for the line bits, a copy that feeds the data window's, and a cycle
    // later the data window's copy and the line's copy for its data taps.
    // The data window sits towards the buffer's block RAM, often across the
    // die from the pacing, so it takes the adjustment a cycle late from a
    // register of its own rather than from the pacing state. A start counts
    // as two bits started, which the window's two leading fill bits absorb.
    // Keep stops synthesis from merging the copies.
    (* keep *) logic [1:0] line_adjust;
    (* keep *) logic [1:0] window_adjust;
    (* keep *) logic [1:0] count_adjust;
    (* keep *) logic [1:0] window_lag;
    logic [3:1]            window_started;

    (* keep *)
    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            line_adjust    <= '0;
            pattern_adjust <= '0;
            count_adjust   <= '0;
            window_adjust  <= '0;
            window_lag    <= '0;
            line_lag      <= '0;
        end else begin
            line_adjust   <= {state_next[R0_SHORT], state_next[R1_LONG]};
            pattern_adjust <= PATTERN ? {state_next[R0_SHORT], state_next[R1_LONG]} : 2'b00;
            count_adjust  <= {state_next[R0_SHORT], state_next[R1_LONG]};
            window_adjust <= {state_next[R0_SHORT], state_next[R1_LONG]};
            window_lag    <= start_window ? 2'b00 : window_adjust;
            line_lag      <= start_next ? 2'b00 : window_adjust;
        end
    end

    assign window_started = {window_lag[1], window_lag == 2'b00, window_lag[0]};

    // bits started this cycle, for the position count, from a copy of the
    // adjustment beside the counter rather than from the pacing state
    // (count_adjust is this cycle's {R0_SHORT, R1_LONG})
    assign bit_count = {!count_adjust[0], count_adjust[0] | count_adjust[1]};

    // pacing state
    logic [XW-1:0]       debt_step;
    logic [AHEAD:OLDEST] shifted;

    always_comb begin
        for (int i = OLDEST; i <= AHEAD; i++)
            shifted[i] = line_adjust[0] ? line_ext[i + 1] : line_adjust[1] ? line_ext[i + 3] : line_ext[i + 2];
    end

    always_comb begin
        debt_step = freq_times4;
        debt_step[XW-1:32] = started[1] ? step_whole[1] : started[3] ? step_whole[3] : step_whole[2];
    end

    (* keep *)
    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            state      <= 6'b000001;
            debt       <= '0;
            line       <= '1;
            tx_samples <= 4'b1111;
        end else begin
            state <= state_next;
            debt  <= start_next ? start_debt : debt + debt_step;

            for (int i = OLDEST; i <= AHEAD; i++) line[i] <= shifted[i];

            // the start word is scrambled onto the line bits after the one on the line
            if (start_line)
                for (int k = 1; k <= AHEAD; k++) line[k] <= next_word[64 - k] ^ shifted[k - 39] ^ shifted[k - 58];

            case (1'b1)
                state[R0_PLAIN]: tx_samples <= {line[1], line[1], line[2], line[2]};
                state[R0_SHORT]: tx_samples <= {line[1], line[2], line[2], line[3]};
                state[R0_LONG]:  tx_samples <= {line[1], line[1], line[1], line[2]};
                state[R1_PLAIN]: tx_samples <= {line[0], line[1], line[1], line[2]};
                state[R1_SHORT]: tx_samples <= {line[0], line[1], line[2], line[2]};
                default:         tx_samples <= {line[0], line[1], line[1], line[1]};
            endcase
        end
    end

    // pattern control
    // The sequence is taken while the generator is off, a cycle behind the
    // enable, so a write of both together never starts with the old one.
    // Error requests count only while the pattern runs, which also drops
    // the toggle's first sample after reset.
    logic playing_next;

    assign playing_next = !command_drop && (start_window || playing);

    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            pattern_settled  <= 1'b0;
            pattern_on       <= 1'b0;
            pattern_active   <= 1'b0;
            pattern_seven_on <= 1'b0;
            insert_last      <= 1'b0;
            insert_pending   <= 1'b0;
            data_on          <= 1'b0;
            line_taps        <= '0;
        end else begin
            pattern_settled <= pattern_wanted;
            pattern_on      <= pattern_settled;
            pattern_active  <= pattern_on;
            if (!pattern_on) pattern_seven_on <= seven_wanted;

            insert_last    <= insert_seen;
            insert_pending <= pattern_active && insert_seen != insert_last;

            data_on <= playing_next && !pattern_on;

            for (int j = 1; j <= 3; j++)
                line_taps[j] <= shifted[AHEAD+j-39] ^ shifted[AHEAD+j-58]
                                ^ (pattern_on && !pattern_seven_on)
                                ^ (j == 1 && pattern_on && insert_pending);
        end
    end

    // pattern register
    logic [2:0]  pattern_take;
    logic [2:0]  pattern_ahead;
    logic [34:4] window_ext;

    assign pattern_take  = pattern_adjust[0] ? 3'd1 : pattern_adjust[1] ? 3'd3 : 3'd2;
    assign pattern_ahead = {1'b0, pattern_lag} + pattern_take;

    always_comb begin
        window_ext[30:4] = pattern_window[30:4];
        for (int q = 0; q < 4; q++)
            window_ext[31+q] = pattern_seven_on ? pattern_window[24+q] ^ pattern_window[25+q]
                                                : pattern_window[q] ^ pattern_window[q+3];
    end

    always_ff @(posedge clk_ctx) begin
        if (!pattern_on || !pattern_active) begin
            pattern <= '0;
        end else begin
            for (int j = 0; j < 3; j++) pattern[j] <= pattern_window[5'(pattern_ahead) + 5'(j)];
        end

        if (!pattern_active) begin
            pattern_window <= 31'h4000_0000;
            pattern_lag    <= '0;
        end else begin
            pattern_lag <= pattern_ahead[1:0];
            if (pattern_ahead[2]) pattern_window <= window_ext[34:4];
        end
    end

    // data window
    // The window shifts by last cycle's adjustment (window_lag), so
    // data_bits[0] is the data bit of the first line bit scrambled last
    // cycle, and the line's next bits are read past the ones it took. The
    // window never runs below 12 bits while playing, because the next word
    // is ready FETCH_CYCLES + 3 cycles (13) after a merge or a start, and
    // the window takes at least 16 cycles to run from 59 bits down to 12 at
    // three bits a cycle, so a merge always lands at bit 9, 10 or 11. at_k
    // says that the window holds k bits while playing and the next word is
    // ready.
    logic [6:0]           data_count;
    logic                 at_12;
    logic                 at_13;
    logic                 at_14;
    logic                 merge_9;
    logic                 merge_10;
    logic                 merge_11;
    logic                 merge;
    logic [DATA_W-1:0]    data_shifted;
    logic [6:0]           count_less [1:3];
    logic [6:0]           count_shifted;
    logic [17:13]         count_is;

    assign merge_9  = window_started[3] && at_12;
    assign merge_10 = (window_started[2] && at_12) || (window_started[3] && at_13);
    assign merge_11 = (window_started[1] && at_12) || (window_started[2] && at_13) || (window_started[3] && at_14);
    assign merge    = merge_9 || merge_10 || merge_11;

    always_comb begin
        for (int i = 0; i < DATA_W; i++) begin
            data_shifted[i] = (window_started[1] && i + 1 < DATA_W && data_bits[(i + 1) % DATA_W])
                              || (window_started[2] && i + 2 < DATA_W && data_bits[(i + 2) % DATA_W])
                              || (window_started[3] && i + 3 < DATA_W && data_bits[(i + 3) % DATA_W])
                              || (merge_9  && i >= 9  && i < 73 && next_word[(72 - i) % 64])
                              || (merge_10 && i >= 10 && i < 74 && next_word[(73 - i) % 64])
                              || (merge_11 && i >= 11 && i < 75 && next_word[(74 - i) % 64]);
        end
    end

    // The count after this cycle is picked from three differences worked out
    // from the count alone, so the pacing state only drives a multiplexer. A
    // merge lands at 9 to 11, below 64, so adding the word sets bit 6.
    always_comb begin
        for (int n = 1; n <= 3; n++) count_less[n] = data_count - 7'(n);
        for (int k = 13; k <= 17; k++) count_is[k] = data_count == 7'(k);
        count_shifted    = window_started[1] ? count_less[1] : window_started[3] ? count_less[3] : count_less[2];
        count_shifted[6] = count_shifted[6] | merge;
    end

    // word fetch
    // The read request leaves and the demapper's answer enters through
    // registers, with plain stages between them in fh_top, because the
    // buffer's block RAMs sit away from this unit. The fetch is decided a
    // cycle ahead from registers, so that fetch is a register beside
    // fetch_seq. The decision excludes the cycle after its own fetch, which
    // in_flight does not show yet.
    logic                     fetch;
    logic [SEQ_BITS-1:0]      fetch_seq;
    logic [FETCH_CYCLES-1:0]  in_flight;
    logic                     take;
    logic                     ready_after;
    logic [POS_BITS-1:0]      position;
    logic [3:0]               data_starts;
    logic                     rd_valid_q;
    logic                     rd_hit_q;
    logic [63:0]              rd_data_q;
    // A copy of take, registered from its inputs a cycle early, loads the
    // next word, so the 64 enables come straight from a flop
    (* keep *) logic          take_word;

    // copies of playing for the fetch decision, the position count and the
    // data window, each beside its loads (keep stops synthesis merging them)
    (* keep *) logic playing_fetch;
    (* keep *) logic playing_count;
    (* keep *) logic playing_window;

    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            rd_en      <= 1'b0;
            rd_valid_q <= 1'b0;
            take_word  <= 1'b0;
        end else begin
            rd_en      <= fetch;
            rd_valid_q <= rd_valid;
            take_word  <= rd_valid && in_flight[FETCH_CYCLES-2] && !command_drop;
        end
    end

    always_ff @(posedge clk_ctx) begin
        rd_hit_q  <= rd_hit;
        rd_data_q <= rd_data;
        rd_seq    <= fetch_seq;
    end

    (* keep *)
    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            playing_fetch  <= 1'b0;
            playing_count  <= 1'b0;
            playing_window <= 1'b0;
        end else begin
            playing_fetch  <= playing_next;
            playing_count  <= playing_next;
            playing_window <= playing_next;
        end
    end

    assign take        = rd_valid_q && in_flight[FETCH_CYCLES-1];
    assign ready_after = !merge && (take || next_ready);
    assign data_starts = playing_window ? starts : 4'b0000;

    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            pending    <= 1'b0;
            playing    <= 1'b0;
            fetch      <= 1'b0;
            start_time <= '0;
            fetch_seq  <= '0;
            in_flight  <= '0;
            next_ready <= 1'b0;
            data_count <= '0;
            at_12      <= 1'b0;
            at_13      <= 1'b0;
            at_14      <= 1'b0;
            position   <= '0;
            underrun   <= 1'b0;
        end else begin
            underrun <= take && !rd_hit_q;

            if (take)
                next_ready <= 1'b1;
            else if (merge || start_window)
                next_ready <= 1'b0;

            fetch     <= (pending || playing_fetch) && !command_valid && !next_ready && in_flight == '0 && !fetch;
            in_flight <= {in_flight[FETCH_CYCLES-2:0], fetch};
            if (fetch) fetch_seq <= fetch_seq + 1'b1;

            // two fill bits lead the word, standing for the two bits that the
            // line starts in the cycle after the start
            if (start_window) begin
                data_count <= 7'(66 - AHEAD);
                at_12      <= 1'b0;
                at_13      <= 1'b0;
                at_14      <= 1'b0;
            end else if (playing_window) begin
                data_count <= count_shifted;
                at_12      <= ready_after && (window_started[1] ? count_is[13] : window_started[2] ? count_is[14] : count_is[15]);
                at_13      <= ready_after && (window_started[1] ? count_is[14] : window_started[2] ? count_is[15] : count_is[16]);
                at_14      <= ready_after && (window_started[1] ? count_is[15] : window_started[2] ? count_is[16] : count_is[17]);
            end

            // playing gates the step ahead of the adder, so that only the
            // command's load follows the carry chain
            position <= position + POS_BITS'(playing_count ? bit_count : 2'd0);

            if (start_window) begin
                pending <= 1'b0;
                playing <= 1'b1;
            end

            // a command drops the words in flight
            if (command_drop) begin
                in_flight  <= '0;
                next_ready <= 1'b0;
                at_12      <= 1'b0;
                at_13      <= 1'b0;
                at_14      <= 1'b0;
                data_count <= '0;
                playing    <= 1'b0;
                fetch      <= 1'b0;
                pending    <= command_start;
                if (command_start) begin
                    start_time <= command.start_time - TIME_BITS'(UNITS_PER_CYCLE);
                    fetch_seq  <= command.start_seq;
                    position   <= {command.start_seq, 6'd0};
                end
            end
        end
    end

    // The next word is read only after a fetch has returned it, and the data
    // window only from the start, which loads it, so neither needs a reset.
    // A missed read is zeroed by a gate on the data rather than a clear, so
    // that synthesis puts no data path on the LSR pins of next_word.
    always_ff @(posedge clk_ctx) begin
        if (take_word) next_word <= rd_data_q & {64{rd_hit_q}};

        if (command_drop) begin
            data_bits <= '0;
        end else if (start_window) begin
            for (int i = 0; i < DATA_W; i++)
                data_bits[i] <= i >= 2 && i <= 65 - AHEAD && next_word[(65 - AHEAD - i) % 64];
        end else if (playing_window) begin
            data_bits <= data_shifted;
        end
    end

    // measurement of a stamped bit
    // The search runs two cycles behind the pacing. The distance to the
    // target is registered first, with copies of this cycle's data starts and
    // sample time, and the near and passed tests are registered from it.
    logic                 armed;
    logic [SEQ_BITS-1:0]  target_seq;
    logic [POS_BITS-1:0]  target;
    logic [POS_BITS-1:0]  ahead;
    logic                 early_look;
    logic                 early_idle;
    logic [3:0]           early_starts;
    logic [TIME_BITS-1:0] early_time;
    logic                 look;
    logic                 look_idle;
    logic                 look_passed;
    logic                 look_near;
    logic [1:0]           look_index;
    logic [3:0]           look_starts;
    logic [TIME_BITS-1:0] look_time;
    logic                 found;
    logic [1:0]           found_at;
    logic                 hit_look;
    logic                 hit_idle;
    logic                 hit_passed;
    logic                 hit_found;
    logic [1:0]           hit_at;
    logic [TIME_BITS-1:0] hit_time;
    logic                 answer;
    logic                 answer_last;
    logic                 found_last;
    logic [1:0]           found_sample;
    logic [TIME_BITS-1:0] found_time;

    always_comb begin
        logic [1:0] index;
        found    = 1'b0;
        found_at = '0;
        index    = '0;
        for (int j = 0; j < 4; j++) begin
            if (look_starts[j]) begin
                if (!found && look_near && look_index == index) begin
                    found    = 1'b1;
                    found_at = 2'(j);
                end
                index = index + 1'b1;
            end
        end
    end

    // The search result is registered before it is answered. The two search
    // cycles behind an answer are stale: the answer clears the one in the
    // first stage, and answer_last keeps the other from answering twice.
    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            early_look <= 1'b0;
            look       <= 1'b0;
            hit_look   <= 1'b0;
        end else begin
            early_look <= armed && !meas_req_valid && !answer;
            look       <= early_look && !meas_req_valid && !answer;
            hit_look   <= look;
        end
    end

    always_ff @(posedge clk_ctx) begin
        ahead        <= target - position;
        early_idle   <= !pending && !playing;
        early_starts <= data_starts;
        early_time   <= sample_time;

        look_idle   <= early_idle;
        look_passed <= ahead[POS_BITS-1];
        look_near   <= ahead[POS_BITS-1:2] == '0;
        look_index  <= ahead[1:0];
        look_starts <= early_starts;
        look_time   <= early_time;

        hit_idle   <= look_idle;
        hit_passed <= look_passed;
        hit_found  <= found;
        hit_at     <= found_at;
        hit_time   <= look_time;
    end

    assign answer = hit_look && !answer_last && (hit_idle || hit_passed || hit_found);

    always_ff @(posedge clk_ctx or negedge rst_tx_n) begin
        if (!rst_tx_n) begin
            armed       <= 1'b0;
            answer_last <= 1'b0;
            found_last  <= 1'b0;
            meas_valid  <= 1'b0;
        end else begin
            if (meas_req_valid)
                armed <= 1'b1;
            else if (answer)
                armed <= 1'b0;

            answer_last <= answer;
            if (answer) found_last <= hit_found;
            meas_valid <= answer_last;
        end
    end

    // The target is only compared while armed, and the answer only leaves
    // with meas_valid.
    always_ff @(posedge clk_ctx) begin
        if (meas_req_valid) begin
            target_seq <= meas_req.seq;
            target     <= {meas_req.seq, meas_req.offset, 1'b0};
        end

        if (answer) begin
            found_sample <= hit_at;
            found_time   <= hit_time;
        end

        // the sample's time is added a cycle later, off the search path
        if (answer_last) begin
            meas.late     <= !found_last;
            meas.seq      <= target_seq;
            meas.time_out <= found_last ? found_time + TIME_BITS'(SAMPLE_TU[found_sample]) : '0;
        end
    end

endmodule
