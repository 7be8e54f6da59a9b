// Test pattern cases: the generator against the radio's own checker, the
// card's checker against the source's error record, and the receive delay
// trimmed with the card's checker

localparam logic [15:0] PATTERN_CTRL   = 16'h0;
localparam logic [15:0] PATTERN_STATUS = 16'h4;
localparam logic [15:0] PATTERN_ERRORS = 16'h8;
localparam logic [15:0] PATTERN_BITS   = 16'hC;

localparam int PATTERN_INSERT   = 8;
localparam int PATTERN_SNAPSHOT = 9;

function automatic logic [15:0] pattern_reg(int link, logic [15:0] offset);
    return 16'h0080 + 16'(link) * 16'h0010 + offset;
endfunction

// Source and sink hooks
function automatic void source_errors(int link, longint count, longint span, real rate);
    case (link)
        0: radio[0].source.set_errors(count, span, rate);
        1: radio[1].source.set_errors(count, span, rate);
        2: radio[2].source.set_errors(count, span, rate);
        3: radio[3].source.set_errors(count, span, rate);
        4: radio[4].source.set_errors(count, span, rate);
        5: radio[5].source.set_errors(count, span, rate);
        6: radio[6].source.set_errors(count, span, rate);
        default: radio[7].source.set_errors(count, span, rate);
    endcase
endfunction

function automatic void source_burst(int link, longint bits);
    case (link)
        0: radio[0].source.burst(bits);
        1: radio[1].source.burst(bits);
        2: radio[2].source.burst(bits);
        3: radio[3].source.burst(bits);
        4: radio[4].source.burst(bits);
        5: radio[5].source.burst(bits);
        6: radio[6].source.burst(bits);
        default: radio[7].source.burst(bits);
    endcase
endfunction

function automatic longint source_errors_between(int link, realtime from, realtime to);
    case (link)
        0: return radio[0].source.errors_between(from, to);
        1: return radio[1].source.errors_between(from, to);
        2: return radio[2].source.errors_between(from, to);
        3: return radio[3].source.errors_between(from, to);
        4: return radio[4].source.errors_between(from, to);
        5: return radio[5].source.errors_between(from, to);
        6: return radio[6].source.errors_between(from, to);
        default: return radio[7].source.errors_between(from, to);
    endcase
endfunction

function automatic real source_ppm(int link);
    case (link)
        0: return radio[0].source.ppm;
        1: return radio[1].source.ppm;
        2: return radio[2].source.ppm;
        3: return radio[3].source.ppm;
        4: return radio[4].source.ppm;
        5: return radio[5].source.ppm;
        6: return radio[6].source.ppm;
        default: return radio[7].source.ppm;
    endcase
endfunction

function automatic pattern_figures_t sink_pattern(int link);
    case (link)
        0: return radio[0].sink.pattern_figures();
        1: return radio[1].sink.pattern_figures();
        2: return radio[2].sink.pattern_figures();
        3: return radio[3].sink.pattern_figures();
        4: return radio[4].sink.pattern_figures();
        5: return radio[5].sink.pattern_figures();
        6: return radio[6].sink.pattern_figures();
        default: return radio[7].sink.pattern_figures();
    endcase
endfunction

function automatic void sink_pattern_arm(int link, int kind);
    case (link)
        0: radio[0].sink.pattern_arm(kind);
        1: radio[1].sink.pattern_arm(kind);
        2: radio[2].sink.pattern_arm(kind);
        3: radio[3].sink.pattern_arm(kind);
        4: radio[4].sink.pattern_arm(kind);
        5: radio[5].sink.pattern_arm(kind);
        6: radio[6].sink.pattern_arm(kind);
        default: radio[7].sink.pattern_arm(kind);
    endcase
endfunction

function automatic void sink_pattern_end(int link);
    case (link)
        0: radio[0].sink.pattern_end();
        1: radio[1].sink.pattern_end();
        2: radio[2].sink.pattern_end();
        3: radio[3].sink.pattern_end();
        4: radio[4].sink.pattern_end();
        5: radio[5].sink.pattern_end();
        6: radio[6].sink.pattern_end();
        default: radio[7].sink.pattern_end();
    endcase
endfunction

function automatic void sink_forget_offset(int link);
    case (link)
        0: radio[0].sink.forget_offset();
        1: radio[1].sink.forget_offset();
        2: radio[2].sink.forget_offset();
        3: radio[3].sink.forget_offset();
        4: radio[4].sink.forget_offset();
        5: radio[5].sink.forget_offset();
        6: radio[6].sink.forget_offset();
        default: radio[7].sink.forget_offset();
    endcase
endfunction

function automatic void source_pattern(int link, string name);
    case (link)
        0: radio[0].source.set_pattern(name);
        1: radio[1].source.set_pattern(name);
        2: radio[2].source.set_pattern(name);
        3: radio[3].source.set_pattern(name);
        4: radio[4].source.set_pattern(name);
        5: radio[5].source.set_pattern(name);
        6: radio[6].source.set_pattern(name);
        default: radio[7].source.set_pattern(name);
    endcase
endfunction

bit [LINKS-1:0] sink_held_ones = '0;

for (genvar i = 0; i < LINKS; i++) begin : held_hook
    always @(sink_held_ones[i]) radio[i].sink.held_high_ones = sink_held_ones[i];
end

// Register access. PATTERN_CTRL bits 0, 1 and 4 are kept here as last
// written, because every write of an action bit writes them too.
logic [31:0] pattern_ctrl[LINKS];
bit [LINKS-1:0] insert_toggle = '0;

function automatic int sequence_of(int link, string name);
    return plus_link_int(name, link, 31) == 7 ? 7 : 31;
endfunction

task automatic pattern_control(int link, logic [31:0] value);
    pattern_ctrl[link] = value & 32'h0000_0013;
    write_reg(pattern_reg(link, PATTERN_CTRL), pattern_ctrl[link]);
endtask

task automatic pattern_action(int link, int action);
    write_reg(pattern_reg(link, PATTERN_CTRL), pattern_ctrl[link] | (32'd1 << action));
    if (action == PATTERN_INSERT) insert_toggle[link] = ~insert_toggle[link];
endtask

typedef struct {
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] bits;
} pattern_counts_t;

task automatic pattern_read(int link, output pattern_counts_t counts);
    read_reg(pattern_reg(link, PATTERN_STATUS), counts.status);
    read_reg(pattern_reg(link, PATTERN_ERRORS), counts.errors);
    read_reg(pattern_reg(link, PATTERN_BITS), counts.bits);
endtask

// Checker record
// Every toggle of check_toggle while the checker is out of reset ends a
// block, whose errors are in check_report. The record is the checker's own
// and is read through internal names, as is the cycle in which a snapshot
// request reaches the count engine, so the netlist run has neither.
typedef struct {
    realtime at;
    int      errors;
    bit      before_hold;
} checker_block_t;

checker_block_t checker_blocks[LINKS][$];
int             blocks_counted[LINKS] = '{default: 0};
longint         checker_locks[LINKS] = '{default: 0};
longint         checker_losses[LINKS] = '{default: 0};
realtime        checker_block_start[LINKS] = '{default: 0.0};
int             rule_faults[LINKS] = '{default: 0};
realtime        snapshot_requested_at[LINKS] = '{default: -1.0};
int             snapshot_carried = 0;
int             snapshot_late = 0;

function automatic realtime rx_period(int link);
    return 2.0 * BIT_NS / (1.0 + source_ppm(link) * 1.0e-6);
endfunction

function automatic void rule_fault(int link, string what);
    rule_faults[link]++;
    if (rule_faults[link] <= 5) tb_note($sformatf("checker %0d: %s", link, what));
endfunction

// Blocks start in the cycle after lock and follow each other without a gap,
// and a block ends the lock exactly when it holds 32 errors or more
function automatic void checker_block_end(int link, int errors, bit locked);
    checker_block_t block;
    realtime        length = $realtime - checker_block_start[link];

    block.at = $realtime;
    block.errors = errors;
    block.before_hold = 1'b0;
    checker_blocks[link].push_back(block);
    if (length < 63.5 * rx_period(link) || length > 64.5 * rx_period(link))
        rule_fault(link, $sformatf("block of %.2f clk_rx cycles", length / rx_period(link)));
    if (locked != (errors < 32))
        rule_fault(link, $sformatf("a block of %0d errors %s the lock", errors, locked ? "kept" : "ended"));
    checker_block_start[link] = $realtime;
    if (!locked) checker_losses[link]++;
endfunction

function automatic void checker_lock(int link);
    checker_locks[link]++;
    checker_block_start[link] = $realtime;
endfunction

task automatic checker_unlock(int link);
    realtime at = $realtime;
    int      size;
    #(0.01);
    size = checker_blocks[link].size();
    if (size == 0 || checker_blocks[link][size - 1].at != at) rule_fault(link, "lock lost away from a block end");
endtask

function automatic void checker_hold_start(int link);
    for (int b = checker_blocks[link].size() - 1; b >= 0 && checker_blocks[link][b].at > $realtime - 14.0 * CORE_NS; b--)
        checker_blocks[link][b].before_hold = 1'b1;
endfunction

`ifndef NO_INCLUDES
// A flop that starts at a random value and has not yet seen its first
// clock edge under the board reset can move before the reset reaches it, so
// nothing is taken while the board reset is asserted.
for (genvar i = 0; i < LINKS; i++) begin : checker_watch
    always @(dut.link[i].line_rx.check_toggle)
        if (board_rst_n === 1'b1 && dut.link[i].line_rx.check_rst_n === 1'b1)
            checker_block_end(i, int'(dut.link[i].line_rx.check_report), dut.link[i].line_rx.check_locked);

    always @(posedge dut.link[i].line_rx.check_locked)
        if (board_rst_n === 1'b1) checker_lock(i);

    always @(negedge dut.link[i].line_rx.check_locked)
        if (board_rst_n === 1'b1 && dut.link[i].line_rx.check_rst_n === 1'b1) checker_unlock(i);

    always @(negedge dut.check_run[i]) checker_hold_start(i);

    // the engine takes the request on the next clk_core edge
    always @(posedge dut.pattern_snapshot[i]) begin
        @(posedge dut.clk_core);
        snapshot_requested_at[i] = $realtime;
    end
end

// Snapshot spacing
// The count engine's proof assumes at most one request at a time and
// requests LINKS + 1 clk_core cycles apart or more, counted as its edges
// take them. A clk_core reset starts the count again, as in the proof.
localparam int SNAPSHOT_SPACING = LINKS + 1;

longint  spacing_cycle = 0;
longint  spacing_last_cycle = -1;
realtime spacing_last_at = 0.0;
longint  spacing_requests = 0;
longint  spacing_closest = -1;
int      spacing_faults = 0;

always @(posedge dut.clk_core) begin
    if (dut.rst_core_n !== 1'b1) begin
        spacing_last_cycle = -1;
    end else begin
        spacing_cycle++;
        if (dut.pattern_snapshot != '0) begin
            spacing_requests++;
            if ($countones(dut.pattern_snapshot) > 1) begin
                spacing_faults++;
                tb_check(1'b0, "pattern.snapshot_spacing",
                         $sformatf("requests for links 0x%02h together at clk_core cycle %0d", dut.pattern_snapshot,
                                   spacing_cycle));
            end
            if (spacing_last_cycle >= 0) begin
                if (spacing_closest < 0 || spacing_cycle - spacing_last_cycle < spacing_closest)
                    spacing_closest = spacing_cycle - spacing_last_cycle;
                if (spacing_cycle - spacing_last_cycle < longint'(SNAPSHOT_SPACING)) begin
                    spacing_faults++;
                    tb_check(1'b0, "pattern.snapshot_spacing",
                             $sformatf("requests at clk_core cycles %0d and %0d (%.3f and %.3f ns), %0d cycles apart, %0d needed",
                                       spacing_last_cycle, spacing_cycle, spacing_last_at, $realtime,
                                       spacing_cycle - spacing_last_cycle, SNAPSHOT_SPACING));
                end
            end
            spacing_last_cycle = spacing_cycle;
            spacing_last_at = $realtime;
        end
    end
end

// Two requests forced onto the engine's input closer than the QSPI path can
// place them, so that the spacing check is seen to fail. Each is forced for
// one edge and then forced to zero before the release, because a released
// variable keeps its forced value until host_regs next writes it.
task automatic snapshot_close(string argument);
    int gap = argument.len() > 0 ? argument.atoi() : 4;
    tb_note($sformatf("event: snapshot requests of link 0 forced %0d clk_core cycles apart", gap));
    @(posedge dut.clk_core);
    for (int request = 0; request < 2; request++) begin
        #(1.0);
        force dut.pattern_snapshot = LINKS'(1);
        @(posedge dut.clk_core);
        #(1.0);
        force dut.pattern_snapshot = '0;
        release dut.pattern_snapshot;
        if (request == 0) repeat (gap - 1) @(posedge dut.clk_core);
    end
endtask
`endif

// A snapshot holds every block that ended 14 clk_core cycles or more before
// its request reached the count engine, and none that ended after it. A
// block that ended in between is in this snapshot or the next one, and one
// that ended in the last 14 cycles before a receive hold may be dropped.
function automatic bit snapshot_matches(int link, realtime requested, pattern_counts_t counts, output string detail);
`ifdef NO_INCLUDES
    detail = "no block record in the netlist run, whole blocks only";
    return counts.bits[6:0] == 7'd0 || counts.bits == 32'hFFFF_FFFF;
`else
    int     first = blocks_counted[link];
    int     last = first - 1;
    int     late = 0;
    int     optional[$];
    longint blocks;
    longint errors;
    bit     lost;
    bit     dropped;
    logic [31:0] bits;

    while (last + 1 < checker_blocks[link].size() && checker_blocks[link][last + 1].at <= requested) begin
        last++;
        if (checker_blocks[link][last].at > requested - 14.0 * CORE_NS) late++;
    end
    snapshot_late = late;
    for (int b = first; b <= last - late; b++)
        if (checker_blocks[link][b].before_hold && optional.size() < 6) optional.push_back(b);

    for (int carry = 0; carry <= late; carry++)
        for (int mask = 0; mask < (1 << optional.size()); mask++) begin
            blocks = 0;
            errors = 0;
            lost = 1'b0;
            for (int b = first; b <= last - carry; b++) begin
                dropped = 1'b0;
                foreach (optional[k]) if (optional[k] == b && mask[k]) dropped = 1'b1;
                if (dropped) continue;
                blocks++;
                errors += longint'(checker_blocks[link][b].errors);
                lost |= checker_blocks[link][b].errors >= 32;
            end
            if (errors > 65535) errors = 65535;
            bits = blocks >= (64'd1 << 25) - 1 ? 32'hFFFF_FFFF : 32'(blocks * 128);
            if (counts.bits == bits && counts.errors == 32'(errors) && counts.status[1] == lost) begin
                blocks_counted[link] = last + 1 - carry;
                snapshot_carried = carry;
                detail = $sformatf("%0d blocks of the checker's record, %0d errors", blocks, errors);
                if (carry > 0) detail = {detail, ", the last block left for the next snapshot"};
                return 1'b1;
            end
        end

    errors = 0;
    for (int b = first; b <= last; b++) errors += longint'(checker_blocks[link][b].errors);
    detail = $sformatf("checker's record: %0d blocks before the request (%0d of them in its last 14 cycles, %0d before a hold) with %0d errors",
                       last - first + 1, late, optional.size(), errors);
    blocks_counted[link] = last + 1 - late;
    snapshot_carried = 0;
    return 1'b0;
`endif
endfunction

// The snapshot's time is the clk_core edge on which the engine takes the
// request, about 200 ns after the write is issued and 1.2 us before it
// returns
task automatic pattern_snapshot(int link, output realtime at);
`ifdef NO_INCLUDES
    pattern_action(link, PATTERN_SNAPSHOT);
    at = $realtime - 1200.0;
`else
    snapshot_requested_at[link] = -1.0;
    pattern_action(link, PATTERN_SNAPSHOT);
    at = snapshot_requested_at[link];
    if (at < 0.0) begin
        tb_error($sformatf("pattern snapshot of link %0d: no request reached the count engine", link));
        at = $realtime - 1200.0;
    end
`endif
endtask

// A snapshot that starts a clean interval. Its counts are read as well, so
// that the record knows which side a block near it fell on.
task automatic interval_start(int link, output realtime at);
    pattern_counts_t counts;
    string           detail;
    pattern_snapshot(link, at);
    pattern_read(link, counts);
    void'(snapshot_matches(link, at, counts, detail));
endtask

// Bits a radio sends between two snapshot requests. The count is whole
// blocks of 128 bits, and a block within 14 clk_core cycles (45 bits) of
// either request may fall on either side, so the count is held to 176 bits
// either way of the elapsed time. The exact figure comes from the record.
localparam longint PATTERN_BITS_TOLERANCE = 176;

function automatic longint bits_expected(int link, realtime interval);
    return longint'(interval / BIT_NS * (1.0 + source_ppm(link) * 1.0e-6));
endfunction

function automatic bit bits_near(longint seen, longint expected);
    return seen % 128 == 0 && seen >= expected - PATTERN_BITS_TOLERANCE && seen <= expected + PATTERN_BITS_TOLERANCE;
endfunction

task automatic wait_checker_lock(string label, int link, realtime limit_ns);
    logic [31:0] value;
    realtime     start = $realtime;
    do begin
        read_reg(pattern_reg(link, PATTERN_STATUS), value);
        if (!value[0]) #(2000.0);
    end while (!value[0] && $realtime - start < limit_ns);
    tb_check(value[0], {label, ".lock"}, $sformatf("PATTERN_STATUS 0x%08h after %.1f us", value,
                                                   ($realtime - start) / 1000.0));
endtask

// One snapshot interval of dwell_ns from a snapshot at from, errors checked
// exactly against the source's record and bits against the checker's
task automatic checked_interval(string label, int link, realtime from, realtime dwell_ns, output realtime to);
    pattern_counts_t counts;
    longint          recorded;
    longint          expected_bits;
    string           detail;
    bit              exact;

    wait_until(from + dwell_ns);
    pattern_snapshot(link, to);
    pattern_read(link, counts);
    exact = snapshot_matches(link, to, counts, detail);
    recorded = source_errors_between(link, from, to);
    expected_bits = bits_expected(link, to - from);
    tb_check(counts.status[1:0] == 2'b01 && counts.errors == 32'(recorded) && exact &&
             bits_near(longint'(counts.bits), expected_bits), label,
             $sformatf("PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d, recorded %0d, PATTERN_BITS %0d, %0d sent (%s)",
                       counts.status, counts.errors, recorded, counts.bits, expected_bits, detail));
endtask

// Checker cases, each on a link of its own and all at once, while the
// enabled links settle

// Lock, the first snapshot since the board reset, a clean interval and
// errors evenly spaced
task automatic checker_every(int link);
    string           label = $sformatf("pattern.link%0d", link);
    pattern_counts_t counts;
    logic [31:0]     value;
    longint          span = plus_int("pattern_every_span", 1000);
    longint          expected_bits;
    realtime         from;
    realtime         to;
    string           detail;
    bit              exact;

    wait_checker_lock(label, link, 50000.0);
    pattern_read(link, counts);
    tb_check(counts.status[1] == 1'b0 && counts.errors == 0 && counts.bits == 0, {label, ".before_snapshot"},
             $sformatf("PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d, PATTERN_BITS %0d", counts.status, counts.errors,
                       counts.bits));

    // The checker leaves reset with the board and hunts for 48 cycles, so
    // the first interval holds the bits since the release less those
    pattern_snapshot(link, from);
    pattern_read(link, counts);
    exact = snapshot_matches(link, from, counts, detail);
    expected_bits = bits_expected(link, from - pattern_release_at) - 96;
    tb_check(counts.status[1:0] == 2'b01 && counts.errors == 0 && exact &&
             longint'(counts.bits) >= expected_bits - 2 * PATTERN_BITS_TOLERANCE &&
             longint'(counts.bits) <= expected_bits + 2 * PATTERN_BITS_TOLERANCE, {label, ".first_snapshot"},
             $sformatf("PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d, PATTERN_BITS %0d, %0d sent (%s)",
                       counts.status, counts.errors, counts.bits, expected_bits, detail));
    read_reg(pattern_reg(link, PATTERN_CTRL), value);
    tb_check(value == pattern_ctrl[link], {label, ".ctrl_readback"},
             $sformatf("PATTERN_CTRL 0x%08h, written 0x%08h with the snapshot bit", value, pattern_ctrl[link]));

    checked_interval({label, ".clean"}, link, from, 100000.0, to);

    from = to;
    #(1000.0);
    source_errors(link, 1, span, 0.0);
    #(200000.0);
    source_errors(link, 0, 0, 0.0);
    checked_interval($sformatf("%s.every_%0d", label, span), link, from, 2000.0 + $realtime - from, to);
endtask

// Random errors, then a burst that loses the pattern, and the relock
task automatic checker_random_burst(int link);
    string           label = $sformatf("pattern.link%0d", link);
    pattern_counts_t counts;
    real             rate = plus_real("pattern_random_rate", 0.002);
    longint          burst_bits = plus_int("pattern_burst_bits", 256);
    longint          most;
    longint          recorded;
    realtime         from;
    realtime         to;
    string           detail;
    bit              exact;

    wait_checker_lock(label, link, 50000.0);
    interval_start(link, from);
    checked_interval({label, ".clean"}, link, from, 50000.0, to);

    from = to;
    #(1000.0);
    source_errors(link, 0, 0, rate);
    #(150000.0);
    source_errors(link, 0, 0, 0.0);
    checked_interval($sformatf("%s.random_%g", label, rate), link, from, 2000.0 + $realtime - from, to);

    // Loss comes at the end of the first block with 32 errors or more, and
    // that block counts. A burst that leaves fewer than 32 bits in its first
    // block loses the lock with the next one, so 32 to 159 errors count.
    from = to;
    #(1000.0);
    source_burst(link, burst_bits);
    #(20000.0);
    pattern_snapshot(link, to);
    pattern_read(link, counts);
    exact = snapshot_matches(link, to, counts, detail);
    recorded = source_errors_between(link, from, to);
    most = 31 + (burst_bits - 31 < 128 ? burst_bits - 31 : 128);
    tb_check(counts.status[1:0] == 2'b11 && counts.errors >= 32 && longint'(counts.errors) <= most &&
             recorded == burst_bits && exact, {label, ".burst"},
             $sformatf("%0d bits inverted: PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d (%s)", recorded, counts.status,
                       counts.errors, detail));
    checked_interval({label, ".relocked"}, link, to, 30000.0, to);
    checker_hold(link, to);
endtask

// The host's hold of the receive domain resets the checker, whose toggle
// returns to zero. After the burst the snapshot's loss flag stands at one,
// and a block that ended just before the hold may be dropped. Only the bits
// of the hold and the hunt after it may be missing.
task automatic checker_hold(int link, realtime from);
    string           label = $sformatf("pattern.link%0d", link);
    pattern_counts_t counts;
    longint          expected_bits;
    longint          hold_bits = bits_expected(link, 66.0 * CORE_NS) + 96;
    realtime         to;
    string           detail;
    bit              exact;

    #(10000.0);
    write_reg(REG_DOMAIN_RESET, 32'h100 << link);
    wait_checker_lock(label, link, 20000.0);
    #(10000.0);
    pattern_snapshot(link, to);
    pattern_read(link, counts);
    exact = snapshot_matches(link, to, counts, detail);
    expected_bits = bits_expected(link, to - from);
    tb_check(counts.status[1:0] == 2'b01 && counts.errors == 0 && exact &&
             longint'(counts.bits) >= expected_bits - hold_bits - 2 * PATTERN_BITS_TOLERANCE &&
             longint'(counts.bits) <= expected_bits - hold_bits + 2 * PATTERN_BITS_TOLERANCE,
             {label, ".receive_hold"},
             $sformatf("PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d, PATTERN_BITS %0d, %0d less the hold's %0d (%s)",
                       counts.status, counts.errors, counts.bits, expected_bits, hold_bits, detail));
endtask

// Errors just under one in four keep the lock and run the count into
// saturation
task automatic checker_saturation(int link);
    string           label = $sformatf("pattern.link%0d", link);
    pattern_counts_t counts;
    longint          recorded;
    realtime         from;
    realtime         to;
    string           detail;
    bit              exact;

    wait_checker_lock(label, link, 50000.0);
    interval_start(link, from);
    #(1000.0);

    // 31 errors in every 128 bits, so every block of the checker holds 31
    source_errors(link, 31, 128, 0.0);
    while (source_errors_between(link, from, $realtime) < 66000) #(10000.0);
    source_errors(link, 0, 0, 0.0);
    #(2000.0);
    pattern_snapshot(link, to);
    pattern_read(link, counts);
    exact = snapshot_matches(link, to, counts, detail);
    recorded = source_errors_between(link, from, to);
    tb_check(counts.status[1:0] == 2'b01 && counts.errors == 32'h0000_FFFF && exact &&
             bits_near(longint'(counts.bits), bits_expected(link, to - from)), {label, ".saturated"},
             $sformatf("%0d errors sent: PATTERN_STATUS 0x%08h, PATTERN_ERRORS 0x%08h, PATTERN_BITS %0d, %0d sent (%s)",
                       recorded, counts.status, counts.errors, counts.bits, bits_expected(link, to - from), detail));
    checked_interval({label, ".after_saturation"}, link, to, 20000.0, to);
endtask

// Back-to-back snapshots while errors arrive about every 10 bits, so that
// nearly every snapshot meets a block on its way to the engine. Each must
// hold the blocks of the checker's record, and no error or block may be
// lost or counted twice across them.
task automatic checker_crossing(int link);
    string           label = $sformatf("pattern.link%0d", link);
    pattern_counts_t counts;
    int              snapshots = int'(plus_int("pattern_snapshots", 24));
    int              first_block;
    int              inexact = 0;
    int              carried = 0;
    int              met = 0;
    longint          error_sum = 0;
    longint          bit_sum = 0;
    longint          record_errors = 0;
    longint          recorded;
    realtime         from;
    realtime         to;
    string           detail;
    string           first_miss = "";

    wait_checker_lock(label, link, 50000.0);
    pattern_snapshot(link, from);
    pattern_read(link, counts);
    void'(snapshot_matches(link, from, counts, detail));
    first_block = blocks_counted[link];
    #(1000.0);
    source_errors(link, 0, 0, plus_real("pattern_crossing_rate", 0.1));
    for (int s = 0; s <= snapshots; s++) begin
        if (s == snapshots) begin
            source_errors(link, 0, 0, 0.0);
            #(2000.0);
        end
        pattern_snapshot(link, to);
        pattern_read(link, counts);
        if (!snapshot_matches(link, to, counts, detail)) begin
            inexact++;
            if (first_miss == "")
                first_miss = $sformatf(", first at snapshot %0d: PATTERN_ERRORS %0d, PATTERN_BITS %0d, %s", s + 1,
                                       counts.errors, counts.bits, detail);
        end
        carried += snapshot_carried;
        met += snapshot_late > 0;
        error_sum += longint'(counts.errors);
        bit_sum += longint'(counts.bits);
    end
    for (int b = first_block; b < blocks_counted[link]; b++) record_errors += longint'(checker_blocks[link][b].errors);
    recorded = source_errors_between(link, from, to);
    tb_check(inexact == 0, {label, ".snapshot_record"},
             $sformatf("%0d of %0d snapshots differ from the checker's record, %0d met a block in their last 14 cycles and %0d left it for the next%s",
                       inexact, snapshots + 1, met, carried, first_miss));
    tb_check(counts.status[1:0] == 2'b01 && error_sum == recorded && error_sum == record_errors &&
             bit_sum == 128 * (longint'(blocks_counted[link]) - longint'(first_block)) &&
             bits_near(bit_sum, bits_expected(link, to - from)), {label, ".snapshot_sums"},
             $sformatf("%0d snapshots: PATTERN_ERRORS sum %0d, recorded %0d, PATTERN_BITS sum %0d, %0d blocks in the record, %0d sent",
                       snapshots + 1, error_sum, recorded, bit_sum, blocks_counted[link] - first_block,
                       bits_expected(link, to - from)));
endtask

// A stream that is not the selected sequence, or a line that never
// changes, never locks and nothing is counted (+pattern_no_lock=14 for
// links 1 and 4). The checker's lock is read every few microseconds and
// its record shows every lock since the board reset.
task automatic checker_no_lock(bit [LINKS-1:0] mask);
    pattern_counts_t counts;
    logic [31:0]     value;
    realtime         from;
    realtime         to;
    realtime         dwell = plus_real("pattern_no_lock_us", 100.0) * 1000.0;
    bit [LINKS-1:0]  locked = '0;
    int              reads[LINKS] = '{default: 0};
    string           detail;
    bit              exact;

    realtime         started = $realtime;
    int              fewest_reads = 0;
    string           kind;

    for (int i = 0; i < LINKS; i++) if (mask[i]) interval_start(i, from);
    // The host port can be busy with back-to-back accesses of other cases,
    // so the reads go on past the dwell until every link has five.
    while (($realtime - started < dwell || fewest_reads < 5) && $realtime - started < 10.0 * dwell) begin
        fewest_reads = 1 << 30;
        for (int i = 0; i < LINKS; i++) if (mask[i]) begin
            read_reg(pattern_reg(i, PATTERN_STATUS), value);
            locked[i] |= value[0];
            reads[i]++;
            if (reads[i] < fewest_reads) fewest_reads = reads[i];
        end
        #(2000.0);
    end
    for (int i = 0; i < LINKS; i++) if (mask[i]) begin
        kind = "never locked";
        if (locked[i]) kind = "locked";
        pattern_snapshot(i, to);
        pattern_read(i, counts);
        exact = snapshot_matches(i, to, counts, detail);
        tb_check(!locked[i] && reads[i] >= 5 && checker_locks[i] == 0 && counts.status[1:0] == 2'b00 && counts.errors == 0 &&
                 counts.bits == 0 && exact, $sformatf("pattern.link%0d.no_lock", i),
                 $sformatf("%s line, PRBS-%0d checker: %s in %0d reads over %.0f us, %0d locks since reset, PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d, PATTERN_BITS %0d",
                           plus_string($sformatf("src_pattern%0d", i), "client"), sequence_of(i, "pattern_check_sequence"),
                           kind, reads[i], ($realtime - started) / 1000.0, checker_locks[i],
                           counts.status, counts.errors, counts.bits));
    end
endtask

// A data pair that sticks part way through a locked pattern. It stops 10
// clk_rx cycles into a block, so that block holds about 54 errors and ends
// the lock, and the checker must then hunt without locking.
task automatic checker_stop(int link);
    string           label = $sformatf("pattern.link%0d", link);
    string           level = plus_string($sformatf("pattern_stop_level%0d", link), "zeros");
    pattern_counts_t counts;
    logic [31:0]     value;
    realtime         from;
    realtime         to;
    realtime         stopped_at;
    realtime         lost_at = -1.0;
    int              blocks_before;
    int              loss_errors = -1;
    longint          losses_before;
    longint          locks_before;
    bit              relocked = 1'b0;
    int              reads = 0;
    string           detail;
    bit              exact;

    wait_checker_lock(label, link, 50000.0);
    interval_start(link, from);
    checked_interval({label, ".before_stop"}, link, from, 20000.0, to);
    from = to;

    blocks_before = checker_blocks[link].size();
    while (checker_blocks[link].size() == blocks_before) #(2.0);
    #(10.0 * rx_period(link));
    blocks_before = checker_blocks[link].size();
    losses_before = checker_losses[link];
    locks_before = checker_locks[link];
    source_pattern(link, level);
    stopped_at = $realtime;

    #(5000.0);
    if (checker_blocks[link].size() > blocks_before) begin
        lost_at = checker_blocks[link][blocks_before].at;
        loss_errors = checker_blocks[link][blocks_before].errors;
    end
    tb_check(loss_errors >= 32 && loss_errors <= 108 && checker_losses[link] == losses_before + 1 &&
             checker_blocks[link].size() == blocks_before + 1 && checker_locks[link] == locks_before,
             {label, ".stop_loss"},
             $sformatf("%s from %.3f us: the block it stopped in ended %.1f ns later with %0d errors, %0d losses and %0d blocks since",
                       level, stopped_at / 1000.0, lost_at - stopped_at, loss_errors,
                       checker_losses[link] - losses_before, checker_blocks[link].size() - blocks_before));

    // no lock while the line stays constant
    while ($realtime - stopped_at < 100000.0) begin
        read_reg(pattern_reg(link, PATTERN_STATUS), value);
        relocked |= value[0];
        reads++;
        #(10000.0);
    end
    pattern_snapshot(link, to);
    pattern_read(link, counts);
    exact = snapshot_matches(link, to, counts, detail);
    relocked |= checker_locks[link] != locks_before;
    tb_check(!relocked && counts.status[1:0] == 2'b10 &&
             counts.errors == 32'(source_errors_between(link, from, to) + loss_errors) && exact,
             {label, ".stop_snapshot"},
             $sformatf("%s: %0d lock reads and %0d locks in the record over 100 us, PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d, PATTERN_BITS %0d (%s)",
                       level, reads, checker_locks[link] - locks_before, counts.status, counts.errors, counts.bits, detail));

    from = to;
    #(20000.0);
    pattern_snapshot(link, to);
    pattern_read(link, counts);
    exact = snapshot_matches(link, to, counts, detail);
    tb_check(checker_locks[link] == locks_before && counts.status[1:0] == 2'b00 && counts.errors == 0 &&
             counts.bits == 0 && exact, {label, ".stopped_quiet"},
             $sformatf("PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d, PATTERN_BITS %0d (%s)", counts.status, counts.errors,
                       counts.bits, detail));
endtask

function automatic bit [LINKS-1:0] link_mask(string name);
    string          text = plus_string(name, "");
    bit [LINKS-1:0] mask = '0;
    for (int k = 0; k < text.len(); k++)
        if (text[k] >= "0" && text[k] <= "7") mask[int'(text[k]) - 48] = 1'b1;
    return mask;
endfunction

// +pattern_every=0 and the like name the link of each checker case
task automatic checker_cases();
    int every = int'(plus_int("pattern_every", -1));
    int random_burst = int'(plus_int("pattern_random_burst", -1));
    int saturation = int'(plus_int("pattern_saturation", -1));
    int crossing = int'(plus_int("pattern_crossing", -1));
    bit [LINKS-1:0] stops = link_mask("pattern_stop");
    fork
        if (every >= 0) checker_every(every);
        if (random_burst >= 0) checker_random_burst(random_burst);
        if (saturation >= 0) checker_saturation(saturation);
        if (crossing >= 0) checker_crossing(crossing);
        // the stops follow, so that the lock reads are not starved of the host port
        begin
            if (link_mask("pattern_no_lock") != '0) checker_no_lock(link_mask("pattern_no_lock"));
            fork
                if (stops[0]) checker_stop(0);
                if (stops[1]) checker_stop(1);
                if (stops[2]) checker_stop(2);
                if (stops[3]) checker_stop(3);
                if (stops[4]) checker_stop(4);
                if (stops[5]) checker_stop(5);
                if (stops[6]) checker_stop(6);
                if (stops[7]) checker_stop(7);
            join
        end
    join
endtask

// Generator events. Each sink's checker is armed before its generator is
// switched on, so that it sees the sequence start. The sequence written to
// PATTERN_CTRL bit 1 is kept per link, and the sink is armed with it.
int             pattern_inserts[LINKS];
int             generator_sequence[LINKS];
int             generator_starts[LINKS] = '{default: 0};
bit [LINKS-1:0] generating = '0;

function automatic bit [LINKS-1:0] digits_mask(string argument);
    bit [LINKS-1:0] mask = '0;
    for (int k = 0; k < argument.len(); k++)
        if (argument[k] >= "0" && argument[k] <= "7") mask[int'(argument[k]) - 48] = 1'b1;
    return argument.len() > 0 ? mask : '1;
endfunction

// +events=pattern_on, or pattern_on:01 for links 0 and 1
task automatic generator_on(string argument);
    bit [LINKS-1:0] on = digits_mask(argument);
    bit [LINKS-1:0] locked = '0;
    realtime        start;
    realtime        written_at[LINKS];
    longint         errors_before[LINKS];
    string          suffix[LINKS];

    tb_note($sformatf("event: pattern generator on, links 0x%02h", on));

    // an insert request while the generator is off is dropped
    if (on[LINKS - 1] && !generating[LINKS - 1]) pattern_action(LINKS - 1, PATTERN_INSERT);

    for (int i = 0; i < LINKS; i++) if (on[i]) begin
        generator_starts[i]++;
        suffix[i] = generator_starts[i] > 1 ? $sformatf("%0d", generator_starts[i]) : "";
        sink_pattern_arm(i, generator_sequence[i]);
        pattern_inserts[i] = 0;
        pattern_control(i, pattern_ctrl[i] & ~32'h2 | 32'h1 | (generator_sequence[i] == 7 ? 32'h2 : 32'h0));
        written_at[i] = $realtime;
        generating[i] = 1'b1;
    end
    start = $realtime;
    while ((locked & on) != on && $realtime - start < 20000.0) begin
        #(500.0);
        for (int i = 0; i < LINKS; i++) locked[i] = sink_pattern(i).locked;
    end
    for (int i = 0; i < LINKS; i++) if (on[i])
        tb_check(locked[i] && sink_pattern(i).boundary_faults == 0 && sink_pattern(i).errors == 0,
                 $sformatf("pattern.link%0d.generator_start%s", i, suffix[i]),
                 $sformatf("PRBS-%0d %s, %0d boundary faults, %0d errors", generator_sequence[i],
                           locked[i] ? $sformatf("locked %.2f us after the write", (sink_pattern(i).lock_at - written_at[i]) / 1000.0)
                                     : "not locked", sink_pattern(i).boundary_faults, sink_pattern(i).errors));

    // one inserted error on each link
    for (int i = 0; i < LINKS; i++) errors_before[i] = sink_pattern(i).errors;
    for (int i = 0; i < LINKS; i++) if (on[i]) begin
        pattern_action(i, PATTERN_INSERT);
        pattern_inserts[i]++;
    end
    #(5000.0);
    for (int i = 0; i < LINKS; i++) if (on[i])
        tb_check(sink_pattern(i).errors - errors_before[i] == 1 && sink_pattern(i).locked,
                 $sformatf("pattern.link%0d.insert%s", i, suffix[i]),
                 $sformatf("%0d errors seen by the radio", sink_pattern(i).errors - errors_before[i]));
endtask

// +events=pattern_switch:01 writes the other sequence while the generators
// of links 0 and 1 run. The radio must go on seeing the old one unbroken.
task automatic generator_switch(string argument);
    bit [LINKS-1:0]   switched = digits_mask(argument) & generating;
    realtime          dwell = plus_real("pattern_switch_us", 20.0) * 1000.0;
    pattern_figures_t earlier[LINKS];
    pattern_figures_t after;
    int               old_sequence[LINKS];
    string            seen;

    tb_note($sformatf("event: pattern sequence changed while running, links 0x%02h", switched));
    for (int i = 0; i < LINKS; i++) if (switched[i]) begin
        earlier[i] = sink_pattern(i);
        old_sequence[i] = generator_sequence[i];
        generator_sequence[i] = old_sequence[i] == 7 ? 31 : 7;
        pattern_control(i, pattern_ctrl[i] ^ 32'h2);
    end
    #(dwell);
    for (int i = 0; i < LINKS; i++) if (switched[i]) begin
        after = sink_pattern(i);
        seen = "lost";
        if (after.locked) seen = "still locked to";
        tb_check(after.locked && after.locks == earlier[i].locks && after.losses == 0 &&
                 after.errors == earlier[i].errors && after.bits - earlier[i].bits > bits_expected(i, dwell) / 2,
                 $sformatf("pattern.link%0d.switch_kept", i),
                 $sformatf("PRBS-%0d written with PRBS-%0d running: the radio %s PRBS-%0d, %0d bits and %0d errors since the write",
                           generator_sequence[i], old_sequence[i], seen,
                           old_sequence[i], after.bits - earlier[i].bits, after.errors - earlier[i].errors));
    end
endtask

// clk_ctx reset with the generators on. Each host insert toggle is left at
// one, while line_tx's synchronizer restarts at zero. The generator must
// come back by itself from its first bit, with no error of its own.
task automatic generator_ctx_reset();
    bit [LINKS-1:0] restarting = generating;
    bit [LINKS-1:0] locked = '0;
    bit             released = 1'b0;
    realtime        released_at;
    realtime        start;
    int             faults_before[LINKS];
    pattern_figures_t figures;

    tb_note("event: clk_ctx reset with pattern generators on");
    for (int i = 0; i < LINKS; i++) if (restarting[i] && !insert_toggle[i]) begin
        pattern_action(i, PATTERN_INSERT);
        pattern_inserts[i]++;
    end
    #(2000.0);
    for (int i = 0; i < LINKS; i++) if (restarting[i])
        tb_check(insert_toggle[i] && sink_pattern(i).errors == longint'(pattern_inserts[i]) && sink_pattern(i).locked,
                 $sformatf("pattern.link%0d.before_ctx_reset", i),
                 $sformatf("insert toggle at %0d, %0d errors with %0d inserted", insert_toggle[i],
                           sink_pattern(i).errors, pattern_inserts[i]));

    sink_break = '1;
    sink_runs = '0;
    sink_held_ones = restarting;
    fork
        begin
            // The outputs go high a few samples after the reset asserts, and
            // the last bits before it are still decoded then, so the sinks
            // are armed once every line is high.
            wait (dut.rst_ctx_n === 1'b0);
            #(200.0);
            for (int i = 0; i < LINKS; i++) if (restarting[i]) begin
                faults_before[i] = sink_pattern(i).boundary_faults;
                sink_pattern_arm(i, generator_sequence[i]);
                pattern_inserts[i] = 0;
            end
            wait (dut.rst_ctx_n === 1'b1);
            released_at = $realtime;
            released = 1'b1;
        end
    join_none
    write_reg(REG_DOMAIN_RESET, 32'h4);
    start = $realtime;
    while (!released && $realtime - start < 10000.0) #(100.0);
    tb_check(released, "pattern.ctx_reset", released ? $sformatf("released %.2f us after the write", (released_at - start) / 1000.0)
                                                       : "clk_ctx reset never completed");

    while ((locked & restarting) != restarting && $realtime - released_at < 20000.0) begin
        #(500.0);
        for (int i = 0; i < LINKS; i++) locked[i] = sink_pattern(i).locked;
    end
    for (int i = 0; i < LINKS; i++) if (restarting[i]) begin
        figures = sink_pattern(i);
        tb_check(locked[i] && figures.boundary_faults == faults_before[i] && figures.errors == 0,
                 $sformatf("pattern.link%0d.ctx_restart", i),
                 $sformatf("PRBS-%0d %s, %0d boundary faults, %0d errors", generator_sequence[i],
                           locked[i] ? $sformatf("from its first bit, locked %.2f us after the release", (figures.lock_at - released_at) / 1000.0)
                                     : "not locked", figures.boundary_faults - faults_before[i], figures.errors));
    end

    #(plus_real("pattern_clean_us", 20.0) * 1000.0);
    for (int i = 0; i < LINKS; i++) if (restarting[i]) begin
        figures = sink_pattern(i);
        tb_check(figures.locked && figures.locks == 1 && figures.losses == 0 && figures.errors == 0,
                 $sformatf("pattern.link%0d.ctx_clean", i),
                 $sformatf("%0d bits, %0d errors, %0d locks, %0d losses since the release", figures.bits, figures.errors,
                           figures.locks, figures.losses));
        pattern_action(i, PATTERN_INSERT);
        pattern_inserts[i]++;
    end
    #(5000.0);
    for (int i = 0; i < LINKS; i++) if (restarting[i])
        tb_check(sink_pattern(i).errors == 1 && sink_pattern(i).locked, $sformatf("pattern.link%0d.ctx_insert", i),
                 $sformatf("%0d errors seen by the radio for one insert after the reset", sink_pattern(i).errors));
    sink_held_ones = '0;
    sink_runs = links;
endtask

// +events=pattern_off:0123 switches the generator of links 0 to 3 off. The
// client must come back where it would have been without the pattern.
task automatic generator_off(string argument);
    bit [LINKS-1:0] off = '0;
    bit [LINKS-1:0] back = '0;
    longint         returns[LINKS];
    realtime        start;

    for (int k = 0; k < argument.len(); k++)
        if (argument[k] >= "0" && argument[k] <= "7") off[int'(argument[k]) - 48] = 1'b1;
    tb_note($sformatf("event: pattern generator off on links 0x%02h", off));
    for (int i = 0; i < LINKS; i++) if (off[i]) begin
        returns[i] = sink_pattern(i).client_returns;
        sink_pattern_end(i);
        pattern_control(i, pattern_ctrl[i] & ~32'h1);
        generating[i] = 1'b0;
    end
    start = $realtime;
    while ((back & off & links) != (off & links) && $realtime - start < 20000.0) begin
        #(500.0);
        for (int i = 0; i < LINKS; i++) back[i] = sink_pattern(i).client_returns > returns[i];
    end
    for (int i = 0; i < LINKS; i++) if (off[i] && link_on(i))
        tb_check(back[i] && sink_pattern(i).boundary_faults == 0, $sformatf("pattern.link%0d.client_back", i),
                 back[i] ? "client bits at the old offset right after the last pattern bit"
                         : "client not back at the old offset");
endtask

// Aggregate cut with generators running: every loop goes to holdover and
// restarts after the restore, and the radios must see one unbroken sequence.
// The client links go idle. Once the loops track again the remaining
// generators on enabled links are switched off, and their clients are found
// by the sink's search, since the cut moved the client against the line.
task automatic generator_cut();
    realtime     cut_ns = plus_real("cut_us", 100.0) * 1000.0;
    realtime     cut_at;
    realtime     restored_at;
    realtime     limit = plus_real("relock_limit_us", 300.0) * 1000.0;
    logic [31:0] value;
    bit          tracking;

    tb_note("event: aggregate cut with pattern generators on");
    sink_break = links;
    for (int i = 0; i < LINKS; i++) if (link_on(i)) sink_forget_offset(i);
    aggregate_cut(1'b1);
    cut_at = $realtime;
    #(cut_ns / 2.0);
    for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
        read_reg(link_reg(i, LINK_STATUS), value);
        tb_check(value[6:4] == 3'd5, $sformatf("pattern.link%0d.holdover", i),
                 $sformatf("loop mode %0d, generator %s", value[6:4], generating[i] ? "on" : "off"));
    end
    wait_until(cut_at + cut_ns);
    for (int i = 0; i < LINKS; i++) if (link_on(i) && !generating[i])
        tb_check(sink_idle_since(i) > cut_at && sink_idle_since(i) - cut_at < 1.0e6,
                 $sformatf("pattern.link%0d.idle", i),
                 $sformatf("idle %.1f us after the cut", (sink_idle_since(i) - cut_at) / 1000.0));
    write_reg(REG_AGG_ALARMS, 32'h1);
    aggregate_cut(1'b0);
    restored_at = $realtime;

    for (int i = 0; i < LINKS; i++) if (link_on(i)) begin
        do begin
            read_reg(link_reg(i, LINK_STATUS), value);
            tracking = value[6:4] == 3'd4;
            if (!tracking) #(5000.0);
        end while (!tracking && $realtime - restored_at < limit);
        tb_check(tracking, $sformatf("pattern.link%0d.restored", i),
                 $sformatf("loop mode %0d %.1f us after the restore", value[6:4], ($realtime - restored_at) / 1000.0));
    end
    for (int i = 0; i < LINKS; i++) if (generating[i])
        tb_check(sink_pattern(i).locks == 1 && sink_pattern(i).losses == 0 &&
                 sink_pattern(i).errors == longint'(pattern_inserts[i]), $sformatf("pattern.link%0d.through_cut", i),
                 $sformatf("%0d locks, %0d losses, %0d errors with %0d inserted", sink_pattern(i).locks,
                           sink_pattern(i).losses, sink_pattern(i).errors, pattern_inserts[i]));

    for (int i = 0; i < LINKS; i++) if (generating[i] && link_on(i)) begin
        sink_pattern_end(i);
        pattern_control(i, pattern_ctrl[i] & ~32'h1);
        generating[i] = 1'b0;
    end
endtask

// Receive delay found with the card's checker. The host steps RX_DELAY over
// the whole line, counts errors at each step, and sets the middle of the
// error-free window. +bringup_expect_taps=-1 is a dead pair, on which no
// step may pass, and the host then sets no centre.
localparam int HALF_BIT_TAPS = 83;

task automatic bringup_sweep();
    int              link = int'(plus_int("bringup_link", 3));
    int              preset = int'(plus_int("rx_delay_preset", 100));
    int              step = int'(plus_int("bringup_step_taps", 4));
    realtime         dwell_ns = plus_real("bringup_dwell_us", 10.0) * 1000.0;
    int              expected_taps = int'(plus_int("bringup_expect_taps", 17));
    int              steps = (127 / step) + 1;
    bit              pass[$];
    int              first_pass;
    int              best_first = -1;
    int              best_last = -1;
    int              fail_first = -1;
    int              fail_last = -1;
    int              centre;
    int              inexact = 0;
    int              locked_steps = 0;
    longint          locks_before;
    longint          whole_blocks;
    string           map = "";
    string           detail;
    string           first_miss = "";
    pattern_counts_t counts;
    logic [31:0]     value;
    logic [31:0]     before_sweep;
    logic [6:0]      wanted;
    realtime         from;
    realtime         to;
    realtime         written_at;

    delay_link = link;
    tb_note($sformatf("receive delay sweep of link %0d: %0d steps of %0d taps, %.1f us dwell",
                      link, steps, step, dwell_ns / 1000.0));
    read_reg(link_reg(link, LINK_RX_DELAY), before_sweep);
    locks_before = checker_locks[link];
    for (int s = 0; s < steps; s++) begin
        wanted = 7'((s * step - preset) % 128 + 128);
        write_reg(link_reg(link, LINK_RX_DELAY), 32'(wanted));
        written_at = $realtime;
        do read_reg(link_reg(link, LINK_RX_DELAY), value);
        while (value[15] && $realtime - written_at < 50000.0);
        if (value[15] || value[14:8] != wanted) tb_error($sformatf("RX_DELAY 0x%08h for %0d taps", value, s * step));
        interval_start(link, from);
        #(dwell_ns);
        pattern_snapshot(link, to);
        pattern_read(link, counts);
        if (!snapshot_matches(link, to, counts, detail)) begin
            inexact++;
            if (first_miss == "") first_miss = $sformatf(", first at %0d taps: %s", s * step, detail);
        end
        locked_steps += counts.status[0];

        // the dwell's worth of bits in whole blocks, less the one that can
        // fall either side of each snapshot
        whole_blocks = (bits_expected(link, to - from) - 45) / 128;
        pass.push_back(counts.status[1:0] == 2'b01 && counts.errors == 0 && longint'(counts.bits) >= 128 * whole_blocks);
        map = {map, pass[s] ? "+" : "."};
        if (!pass[s])
            tb_note($sformatf("%0d taps: PATTERN_STATUS 0x%08h, PATTERN_ERRORS %0d, PATTERN_BITS %0d", s * step,
                              counts.status, counts.errors, counts.bits));
    end
    tb_check(inexact == 0, "pattern.bringup.step_counts",
             $sformatf("%0d of %0d steps differ from the checker's record%s", inexact, steps, first_miss));

    // longest error-free run, and the failing run next to it
    first_pass = -1;
    for (int s = 0; s <= steps; s++) begin
        if (s < steps && pass[s]) begin
            if (first_pass < 0) first_pass = s;
        end else if (first_pass >= 0) begin
            if (s - first_pass > best_last - best_first + 1) begin
                best_first = first_pass;
                best_last = s - 1;
            end
            first_pass = -1;
        end
    end
    if (best_first > 0) begin
        fail_last = best_first - 1;
        fail_first = fail_last;
        while (fail_first > 0 && !pass[fail_first - 1]) fail_first--;
    end else if (best_last >= 0 && best_last < steps - 1) begin
        fail_first = best_last + 1;
        fail_last = fail_first;
        while (fail_last < steps - 1 && !pass[fail_last + 1]) fail_last++;
    end
    tb_note($sformatf("pass map in steps of %0d taps from 0: %s", step, map));

    // A window that ends at the end of the line is cut short there, so the
    // sample goes half a bit from the middle of the failing taps instead
    if (best_first < 0 || fail_first < 0) centre = -1;
    else if (best_first > 0 && best_last < steps - 1) centre = (best_first + best_last) * step / 2;
    else if (best_first == 0) centre = (fail_first + fail_last) * step / 2 - HALF_BIT_TAPS;
    else centre = (fail_first + fail_last) * step / 2 + HALF_BIT_TAPS;

    // A dead pair leaves no window, so the delay goes back to where it was
    if (best_first < 0) begin
        tb_note($sformatf("link %0d: no error-free window at any tap, no centre set, RX_DELAY back to 0x%02h", link,
                          before_sweep[6:0]));
        write_reg(link_reg(link, LINK_RX_DELAY), {25'd0, before_sweep[6:0]});
        written_at = $realtime;
        do read_reg(link_reg(link, LINK_RX_DELAY), value);
        while (value[15] && $realtime - written_at < 50000.0);
    end else begin
        tb_note($sformatf("error-free window %0d to %0d taps, failing taps %0d to %0d", best_first * step,
                          best_last * step, fail_first * step, fail_last * step));
    end
    if (expected_taps < 0) begin
        tb_check(best_first < 0 && centre < 0 && locked_steps == 0 && checker_locks[link] == locks_before &&
                 value[15] == 1'b0 && value[14:0] == {before_sweep[6:0], 1'b0, before_sweep[6:0]},
                 "pattern.bringup.no_window",
                 $sformatf("pass map %s, %0d steps in lock, %0d locks in the record, centre %0d, RX_DELAY 0x%08h after the sweep",
                           map, locked_steps, checker_locks[link] - locks_before, centre, value));
        checker_outage(1'b0);
        sink_break[link] = 1'b0;
        return;
    end
    tb_check(centre >= 0 && centre <= 127 && centre >= expected_taps - step / 2 && centre <= expected_taps + step / 2,
             "pattern.bringup.centre", $sformatf("centre %0d taps, RX_DELAY %0d, expected %0d taps", centre,
                                                  (centre - preset + 128) % 128, expected_taps));
    if (centre < 0) centre = expected_taps;

    wanted = 7'((centre - preset + 128) % 128);
    write_reg(link_reg(link, LINK_RX_DELAY), 32'(wanted));
    written_at = $realtime;
    do read_reg(link_reg(link, LINK_RX_DELAY), value);
    while (value[15] && $realtime - written_at < 50000.0);
    delay_violations_settled = capture_violations[link];
    interval_start(link, from);
    checked_interval("pattern.bringup.centre_clean", link, from, 50000.0, to);

    checker_restart(link);
    checker_outage(1'b0);
    #(recover_ns);
    sink_break[link] = 1'b0;
endtask

initial if (plus_flag("pattern_bringup")) begin
    #(1.0);
    sink_break[int'(plus_int("bringup_link", 3))] = 1'b1;
    checker_outage(1'b1);
end

// Board release, for the first snapshot
realtime pattern_release_at = 0.0;

always @(posedge board_rst_n) pattern_release_at = $realtime;

// Each case runs from an initial block of its own, as the event families do
bit pattern_checks_go = 1'b0;
bit pattern_checks_done = 1'b0;
bit pattern_sweep_go = 1'b0;

initial forever begin
    wait (pattern_checks_go);
    checker_cases();
    pattern_checks_done = 1'b1;
    pattern_checks_go = 1'b0;
end

initial forever begin
    wait (pattern_sweep_go);
    bringup_sweep();
    pattern_sweep_go = 1'b0;
end

task automatic pattern_start();
    for (int i = 0; i < LINKS; i++) begin
        pattern_ctrl[i] = '0;
        pattern_inserts[i] = 0;
        generator_sequence[i] = sequence_of(i, "pattern_generator_sequence");
        if (sequence_of(i, "pattern_check_sequence") == 7) pattern_control(i, 32'h10);
    end
    if (plus_flag("pattern_checker")) pattern_checks_go = 1'b1;
    if (plus_flag("pattern_bringup")) begin
        pattern_sweep_go = 1'b1;
        wait (!pattern_sweep_go);
    end
endtask

task automatic pattern_event(string name, string argument, inout bit handled);
    handled = 1'b1;
    case (name)
        "pattern_on":     generator_on(argument);
        "pattern_off":    generator_off(argument);
        "pattern_cut":    generator_cut();
        "pattern_switch": generator_switch(argument);
        "pattern_ctx":    generator_ctx_reset();
`ifndef NO_INCLUDES
        "snapshot_close": snapshot_close(argument);
`endif
        default:       handled = 1'b0;
    endcase
endtask

// The radio's checker must have seen one unbroken sequence on every link
// whose generator ran, with only the inserted errors, and the disabled
// link's at nominal F
task automatic pattern_final();
    pattern_figures_t figures;
    real              ppm;
    int               nominal = int'(plus_int("pattern_nominal_link", -1));

    if (plus_flag("pattern_checker")) begin
        wait (pattern_checks_done);
        tb_note("all checker cases ended");
    end
`ifndef NO_INCLUDES
    if (plus_flag("pattern_checker") || plus_flag("pattern_bringup"))
        for (int i = 0; i < LINKS; i++) if (checker_locks[i] > 0)
            tb_check(rule_faults[i] == 0, $sformatf("pattern.link%0d.block_rules", i),
                     $sformatf("%0d blocks, %0d locks, %0d losses, %0d blocks of the wrong length or with the wrong outcome",
                               checker_blocks[i].size(), checker_locks[i], checker_losses[i], rule_faults[i]));
`endif
    if (plus_flag("pattern_bringup") && plus_int("bringup_expect_taps", 17) >= 0) begin
        int link = int'(plus_int("bringup_link", 3));
        tb_check(capture_violations[link] == delay_violations_settled, "pattern.bringup.capture_clean",
                 $sformatf("link %0d: %0d samples inside the window after the centre was set", link,
                           capture_violations[link] - delay_violations_settled));
    end
`ifndef NO_INCLUDES
    tb_check(spacing_faults == 0, "pattern.snapshot_spacing",
             spacing_closest < 0 ? $sformatf("%0d requests, none after another", spacing_requests) :
             $sformatf("%0d requests, the closest two %0d clk_core cycles apart, %0d needed", spacing_requests,
                       spacing_closest, SNAPSHOT_SPACING));
`endif
    for (int i = 0; i < LINKS; i++) if (pattern_inserts[i] > 0) begin
        figures = sink_pattern(i);
        tb_check(figures.locks == 1 && figures.losses == 0 && figures.errors == longint'(pattern_inserts[i]) &&
                 figures.boundary_faults == 0, $sformatf("pattern.link%0d.radio_check", i),
                 $sformatf("%0d bits checked, %0d errors with %0d inserted, %0d locks, %0d losses, %0d boundary faults",
                           figures.bits, figures.errors, pattern_inserts[i], figures.locks, figures.losses,
                           figures.boundary_faults));
    end
    if (nominal >= 0) begin
        figures = sink_pattern(nominal);
        ppm = figures.bits > 0 ? ((figures.last_at - figures.lock_at) / real'(figures.bits) / BIT_NS - 1.0) * -1.0e6 : 1.0e6;
        tb_check(ppm > -2.0 && ppm < 2.0, $sformatf("pattern.link%0d.nominal_rate", nominal),
                 $sformatf("%.3f ppm over %0d bits", ppm, figures.bits));
    end
endtask
