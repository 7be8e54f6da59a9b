// Reset, phase search, receive delay and image pointer cases, included in tb_top

// Capture windows. The IDDRX1F and IDDRX2F models report every sample taken
// with a data transition inside their window, by link (slots 0 to 7) and by
// aggregate lane (slots 8 to 12).
localparam int CAPTURE_SLOTS = LINKS + LANES;

int unsigned capture_violations[CAPTURE_SLOTS];
int unsigned capture_unplaced = 0;

function automatic int index_following(string path, string name);
    for (int i = 0; i + name.len() < path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name) begin
            int value = 0;
            int k = i + name.len();
            if (path[k] < "0" || path[k] > "9") return -1;
            while (k < path.len() && path[k] >= "0" && path[k] <= "9") begin
                value = value * 10 + int'(path[k]) - 48;
                k++;
            end
            return value;
        end
    return -1;
endfunction

function automatic int capture_slot(string path);
    int index = index_following(path, "link[");
    if (index >= 0 && index < LINKS) return index;
    index = index_following(path, "arx_lane[");
    if (index >= 0 && index < LANES) return LINKS + index;
    return -1;
endfunction

function automatic string capture_name(int slot);
    return slot < LINKS ? $sformatf("link %0d", slot) : $sformatf("lane %0d", slot - LINKS);
endfunction

function automatic void capture_violated(int slot);
    if (slot < 0 || slot >= CAPTURE_SLOTS) begin
        capture_unplaced++;
        return;
    end
    if (capture_violations[slot] == 0)
        tb_note($sformatf("%s: first sample inside the capture window", capture_name(slot)));
    capture_violations[slot]++;
endfunction

function automatic int unsigned capture_total(int first, int count);
    int unsigned total = 0;
    for (int s = first; s < first + count; s++) total += capture_violations[s];
    return total;
endfunction

// Every case must sample clear of its windows unless it moves the sampling
// point on purpose (+capture_moved)
function automatic void capture_final();
    if (plus_flag("capture_moved")) return;
    tb_check(capture_total(0, CAPTURE_SLOTS) == 0 && capture_unplaced == 0, "capture.clean",
             $sformatf("%0d client and %0d lane samples inside their windows, %0d from unknown cells",
                       capture_total(0, LINKS), capture_total(LINKS, LANES), capture_unplaced));
endfunction

// Boot pointer targets. Each WRITE_BOOT_POINTER is checked against the
// interface's outcome table: the result, and either sector 0 erased and the
// jump page to the target programmed at address 0, or the flash left alone.
// An accepted command finds a page of other data in the buffer, which must
// not reach the flash. Refused ones skip the fill, which takes 64 register
// writes.
task automatic boot_pointer(string label, logic [23:0] target, int seed, logic [3:0] expected);
    logic [3:0]  result;
    int unsigned erases_before = flash.erase_log.size();
    int unsigned programs_before = flash.program_log.size();
    bit          written;
    bit          untouched;

    write_reg(IMG_ADDRESS, {8'd0, target});
    if (expected == 4'd0) fill_page(seed);
    image_command(4'd5, result);
    written = flash.erase_log.size() == erases_before + 1 && flash.erase_log[erases_before] == 0 &&
              flash.program_log.size() == programs_before + 1 && flash.program_log[programs_before] == 0 &&
              sector_zero_jumps_to(target);
    untouched = flash.erase_log.size() == erases_before && flash.program_log.size() == programs_before;
    tb_check(result == expected && (expected == 4'd0 ? written : untouched), {"image_pointer.", label},
             $sformatf("target 0x%06h: result %0d, expected %0d, %0d erases and %0d programs", target, result,
                       expected, flash.erase_log.size() - erases_before, flash.program_log.size() - programs_before));
endtask

// A CRC that checks a slot needs only start at it and stay inside it, so 16
// bytes do
localparam int SLOT_CHECK_BYTES = 16;

task automatic slot_crc(logic [23:0] start, logic [31:0] expected_crc, output logic [3:0] result);
    write_reg(IMG_ADDRESS, {8'd0, start});
    write_reg(IMG_LENGTH, SLOT_CHECK_BYTES);
    write_reg(IMG_EXPECTED_CRC, expected_crc);
    image_command(4'd4, result);
endtask

task automatic image_pointer_tests();
    logic [3:0]  result;
    logic [31:0] value;
    logic [7:0]  blank[$];
    logic [31:0] blank_crc;

    // both slots are blank in the flash model
    repeat (SLOT_CHECK_BYTES) blank.push_back(8'hFF);
    blank_crc = crc32(blank);

    // nothing checked since the reset
    boot_pointer("golden_unchecked", 24'h01_0000, 11, 4'd3);
    boot_pointer("update_unchecked", 24'h40_0000, 12, 4'd3);

    // golden slot, a failed check and then a good one
    slot_crc(24'h01_0000, ~blank_crc, result);
    read_reg(IMG_STATUS, value);
    tb_check(result == 4'd4 && !value[3], "image_pointer.golden_crc_mismatch",
             $sformatf("result %0d, IMG_STATUS 0x%08h", result, value));
    boot_pointer("golden_after_mismatch", 24'h01_0000, 13, 4'd3);
    slot_crc(24'h01_0000, blank_crc, result);
    read_reg(IMG_STATUS, value);
    tb_check(result == 4'd0 && value[3] && !value[1], "image_pointer.golden_verified",
             $sformatf("result %0d, IMG_STATUS 0x%08h", result, value));
    boot_pointer("golden", 24'h01_0000, 14, 4'd0);

    // a CRC that does not start at a slot leaves the flags alone
    slot_crc(24'h01_0100, 32'h0, result);
    read_reg(IMG_STATUS, value);
    tb_check(value[3] && !value[1], "image_pointer.off_slot_crc_keeps_flags",
             $sformatf("result %0d, IMG_STATUS 0x%08h", result, value));

    // update slot, unverified while the golden one is verified, then verified
    boot_pointer("update_unverified", 24'h40_0000, 15, 4'd3);
    slot_crc(24'h40_0000, blank_crc, result);
    read_reg(IMG_STATUS, value);
    tb_check(result == 4'd0 && value[1] && value[3], "image_pointer.update_verified",
             $sformatf("result %0d, IMG_STATUS 0x%08h", result, value));

    // addresses that start no slot, with both flags set
    boot_pointer("update_mid_slot", 24'h40_0100, 16, 4'd6);
    boot_pointer("golden_mid_slot", 24'h01_0100, 17, 4'd6);
    boot_pointer("sector_zero", 24'h00_0000, 18, 4'd6);
    boot_pointer("unused_region", 24'h80_0000, 19, 4'd6);
    boot_pointer("update", 24'h40_0000, 20, 4'd0);

    // an erase of the update slot clears its flag but not the golden one
    write_reg(IMG_ADDRESS, 32'h0040_0000);
    image_command(4'd2, result);
    read_reg(IMG_STATUS, value);
    tb_check(result == 4'd0 && !value[1] && value[3], "image_pointer.erase_clears_update",
             $sformatf("result %0d, IMG_STATUS 0x%08h", result, value));
    boot_pointer("update_after_erase", 24'h40_0000, 21, 4'd3);
    boot_pointer("golden_after_erase", 24'h01_0000, 22, 4'd0);

    // the engine never wrote outside sector 0 and the update slot
    for (int i = 0; i < flash.erase_log.size(); i++)
        if (flash.erase_log[i] != 0 && (flash.erase_log[i] < 32'h40_0000 || flash.erase_log[i] > 32'h7F_0000))
            tb_error($sformatf("sector erased at 0x%06h", flash.erase_log[i]));
    for (int i = 0; i < flash.program_log.size(); i++)
        if (flash.program_log[i] != 0 && (flash.program_log[i] < 32'h40_0000 || flash.program_log[i] > 32'h7F_FF00))
            tb_error($sformatf("page programmed at 0x%06h", flash.program_log[i]));
endtask

// Registers of the aggregate receive phase, the commanded resets and the
// receive delay
localparam logic [15:0] REG_PHASE_CONTROL = 16'h0030;
localparam logic [15:0] REG_PHASE_STATUS  = 16'h0034;
localparam logic [15:0] REG_PHASE_TIMING  = 16'h0038;
localparam logic [15:0] REG_DOMAIN_RESET  = 16'h003C;
localparam logic [15:0] LINK_RX_DELAY     = 16'h34;

localparam logic [31:0] RESET_ARX = 32'h1;
localparam logic [31:0] RESET_ATX = 32'h2;
localparam logic [31:0] RESET_CTX = 32'h4;

task automatic write_domain_reset(string domain, int link);
    case (domain)
        "arx":   write_reg(REG_DOMAIN_RESET, RESET_ARX);
        "atx":   write_reg(REG_DOMAIN_RESET, RESET_ATX);
        "ctx":   write_reg(REG_DOMAIN_RESET, RESET_CTX);
        default: write_reg(REG_DOMAIN_RESET, 32'h100 << link);
    endcase
endtask

// Aggregate receive phase. The PLL model puts CLKOS 6 steps of 1/8 VCO
// cycle (90 degrees of 240 MHz) after the forwarded clock, each position
// adds one step later, +agg_clock_phase_ps delays the clock against the
// lanes, and the IDDRX2F model needs every lane transition 0.344 ns away
// from the sample. The cases delay the clock by 6 steps, for which the pass
// map would be the same if a position moved the sample the other way.
localparam real STEP_PS        = 1.0e6 / 720.0 / 8.0;
localparam real LANE_BIT_PS    = 1.0e6 / 480.0;
localparam real LANE_WINDOW_PS = 344.0;

typedef struct {
    logic [11:0] pass_map;
    bit          found;
    int          centre;
    int          runs;
    int          run_first;
    int          run_length;
    int          reported_centre;
} search_result_t;

// +phase_expect_shift moves every expected position, for a check to be
// seen failing
function automatic int expect_shift();
    return int'(plus_int("phase_expect_shift", 0));
endfunction

function automatic bit phase_passes(int position);
    real sample = real'(6 + position + expect_shift()) * STEP_PS + plus_real("agg_clock_phase_ps", 0.0);
    sample -= LANE_BIT_PS * $floor(sample / LANE_BIT_PS);
    return sample > LANE_WINDOW_PS && sample < LANE_BIT_PS - LANE_WINDOW_PS;
endfunction

// The search tries 12 positions from its start and moves to the centre of
// the longest run of passes on that circle. It finds a window only when the
// passes form one run.
function automatic search_result_t search_from_map(int start, logic [11:0] pass_map);
    search_result_t result;
    int runs = 0;
    int best_first = 0;
    int best_length = 0;
    result.pass_map = pass_map;
    if (result.pass_map == '1) begin
        runs = 1;
        best_length = 12;
    end else begin
        for (int k = 0; k < 12; k++)
            if (result.pass_map[k] && !result.pass_map[(k + 11) % 12]) begin
                int length = 0;
                while (result.pass_map[(k + length) % 12]) length++;
                runs++;
                if (length > best_length) begin
                    best_first = k;
                    best_length = length;
                end
            end
    end
    result.found = runs == 1;
    result.runs = runs;
    result.run_first = best_first;
    result.run_length = best_length;
    result.reported_centre = runs == 0 ? start % 24 : (start + (best_first + (best_length - 1) / 2) % 12) % 24;
    result.centre = result.found ? result.reported_centre : start;
    return result;
endfunction

function automatic search_result_t expected_search(int start);
    logic [11:0] pass_map;
    for (int k = 0; k < 12; k++) pass_map[k] = phase_passes(start + k);
    return search_from_map(start, pass_map);
endfunction

int          phase_position = 0;
int unsigned lane_violations_settled = 0;

// Receive phase settings, applied after every configure(). A case holds the
// phase at +phase_fixed (0, the configured 90 degrees, unless it names
// another) by the host override, unless it lets the searches run
// (+phase_search), and +phase_dwell_us shortens the dwell. A search that
// configure() began only takes new settings at its next start, so it is
// abandoned with an aggregate receive reset. A case with both flags starts
// at the fixed position and then clears the override, so that only later
// triggers search.
task automatic phase_setup();
    logic [31:0] value;
    int          dwell_us = int'(plus_int("phase_dwell_us", 0));
    int          retry_us = int'(plus_int("phase_retry_us", 1000));
    bit          search = plus_flag("phase_search");
    int          fixed = int'(plus_int("phase_fixed", search ? -1 : 0));
    if (dwell_us > 0) write_reg(REG_PHASE_TIMING, (32'(retry_us) << 16) | 32'(dwell_us));
    if (fixed >= 0) begin
        write_reg(REG_PHASE_CONTROL, 32'h2 | (32'(fixed) << 8));
        phase_position = fixed;
    end
    read_reg(REG_PHASE_STATUS, value);
    if (value[5]) commanded_reset("arx", 0);
    if (search && fixed >= 0) begin
        wait_aggregate_up("phase.fixed_start", 300000.0);
        write_reg(REG_PHASE_CONTROL, 32'h0);
    end
endtask

// A search after a clk_arx reset, as the first transfer table has it, only
// starts without the host override
task automatic phase_override_clear();
    write_reg(REG_PHASE_CONTROL, 32'h0);
endtask

function automatic realtime search_limit_ns();
    return 2.0 * 15.0 * 2.0 * real'(plus_int("phase_dwell_us", 256)) * 1000.0 + 500000.0;
endfunction

// Waits for the search that is due to start and then for its end
task automatic wait_search(string label);
    logic [31:0] value;
    realtime     deadline = $realtime + 200000.0;
    do begin
        read_reg(REG_PHASE_STATUS, value);
        if (!value[5]) #(5000.0);
    end while (!value[5] && $realtime < deadline);
    tb_check(value[5] == 1'b1, {label, ".search_started"}, $sformatf("PHASE_STATUS 0x%08h", value));
    deadline = $realtime + search_limit_ns();
    while (value[5] && $realtime < deadline) begin
        #(20000.0);
        read_reg(REG_PHASE_STATUS, value);
    end
    tb_check(value[5] == 1'b0 && value[7] == 1'b1, {label, ".search_ended"}, $sformatf("PHASE_STATUS 0x%08h", value));
endtask

// PHASE_STATUS against the search expected from the given start
task automatic check_search(string label, int start);
    logic [31:0]    value;
    search_result_t expected = expected_search(start);
    string          window = expected.found ? "a window" : "no window";
    read_reg(REG_PHASE_STATUS, value);
    tb_note($sformatf("%s: search from %0d, PHASE_STATUS 0x%08h, expected map 0x%03h, centre %0d and %s", label,
                      start, value, expected.pass_map, expected.centre, window));
    tb_check(value[19:8] == expected.pass_map, {label, ".pass_map"},
             $sformatf("0x%03h, expected 0x%03h", value[19:8], expected.pass_map));
    tb_check(value[6] == expected.found && value[7] && !value[5], {label, ".found"},
             $sformatf("PHASE_STATUS 0x%08h, %s expected", value, window));
    if (expected.found)
        tb_check(int'(value[28:24]) == expected.centre, {label, ".centre"},
                 $sformatf("%0d, expected %0d", value[28:24], expected.centre));
    tb_check(int'(value[4:0]) == expected.centre, {label, ".position"},
             $sformatf("%0d, expected %0d", value[4:0], expected.centre));
    phase_position = expected.centre;
endtask

// STATUS bit 3 within the limit
task automatic wait_aggregate_up(string label, realtime limit_ns);
    logic [31:0] value;
    realtime     started = $realtime;
    do begin
        read_reg(REG_STATUS, value);
        if (!value[3]) #(5000.0);
    end while (!value[3] && $realtime - started < limit_ns);
    tb_check(value[3] == 1'b1, {label, ".aggregate_up"},
             $sformatf("STATUS 0x%08h %.1f us after the start", value, ($realtime - started) / 1000.0));
endtask

// The phase cases. +phase_fixed=0 first shows that the lanes never lock at
// the start position, then the override is cleared and a search started.
// +phase_override_after moves the phase by the host override once the
// search has settled.
task automatic phase_tests();
    logic [31:0] value;
    int          override = int'(plus_int("phase_override_after", -1));

    if (plus_int("phase_fixed", -1) >= 0) begin
        int unsigned lane_before = capture_total(LINKS, LANES);
        bit          locked = 1'b0;
        realtime     watch_end = $realtime + plus_real("phase_watch_us", 300.0) * 1000.0;
        while ($realtime < watch_end) begin
            read_reg(REG_STATUS, value);
            if (value[3] || value[8:4] != '0) locked = 1'b1;
            #(10000.0);
        end
        read_reg(REG_PHASE_STATUS, value);
        tb_check(!locked && int'(value[4:0]) == phase_position && !value[5], "phase.fixed_position_fails",
                 $sformatf("lanes %s at position %0d, %0d lane samples inside the window",
                           string'(locked ? "locked" : "never locked"), value[4:0], capture_total(LINKS, LANES) - lane_before));
        write_reg(REG_PHASE_CONTROL, 32'h0);
        write_reg(REG_PHASE_CONTROL, 32'h4);
    end

    wait_search("phase.first");
    check_search("phase.first", 0);
    wait_aggregate_up("phase.first", 300000.0);
    lane_violations_settled = capture_total(LINKS, LANES);

    // a host override inside the window, then an aggregate receive reset
    // that must not start a search while the override is set
    if (override >= 0) begin
        sink_break = links;
        write_reg(REG_PHASE_CONTROL, 32'h2 | (32'(override) << 8));
        #(20000.0);
        read_reg(REG_PHASE_STATUS, value);
        tb_check(int'(value[4:0]) == override && !value[5], "phase.override.position",
                 $sformatf("PHASE_STATUS 0x%08h, override %0d", value, override));
        commanded_reset("arx", 0);
        #(100000.0);
        read_reg(REG_PHASE_STATUS, value);
        tb_check(int'(value[4:0]) == override && !value[5] && value[19:8] == expected_search(0).pass_map,
                 "phase.override.no_search", $sformatf("PHASE_STATUS 0x%08h after the reset", value));
        wait_aggregate_up("phase.override", 300000.0);
        phase_position = override;
        lane_violations_settled = capture_total(LINKS, LANES);
        #(recover_ns);
        sink_break = ~links;
    end
endtask

// After the last search no lane sample may fall inside its window, and a
// case may name the start of the search it expects to have run last
// (+phase_final_start).
task automatic phase_final();
    int start = int'(plus_int("phase_final_start", -1));
    if (start >= 0) begin
        check_search("phase.final", start);
        lane_violations_settled = capture_total(LINKS, LANES);
        #(50000.0);
    end
    tb_check(capture_total(LINKS, LANES) == lane_violations_settled, "phase.clean_after_search",
             $sformatf("%0d lane samples inside the window since the search settled",
                       capture_total(LINKS, LANES) - lane_violations_settled));
endtask

// Receive PLL steps, from the log of the arx_pll model. The position is the
// net count of CLKOS steps since configuration, modulo 24.
function automatic int wrap_position(int steps);
    return ((steps % 24) + 24) % 24;
endfunction

function automatic int pll_steps();
    return dut.arx_pll.steps_taken;
endfunction

function automatic int pll_position();
    return wrap_position(dut.arx_pll.phase_step[0] / 2);
endfunction

function automatic int step_position(int index);
    return wrap_position(dut.arx_pll.step_clkos_log[index]);
endfunction

// PHASE_TIMING dwell as the register map says it acts
function automatic int dwell_acting(int written);
    if (written < 64) return 64;
    if (written > 1024) return 1024;
    return written;
endfunction

// +phase_expect_dwell_us replaces the expected dwell, for a check to be
// seen failing
function automatic int phase_dwell();
    return int'(plus_int("phase_expect_dwell_us", longint'(dwell_acting(int'(plus_int("phase_dwell_us", 256))))));
endfunction

// one settle and one watch
function automatic realtime pair_ns(int dwell_us);
    return 150.0 * real'(dwell_us) * core_tick_ns();
endfunction

task automatic wait_steps(string label, int count, realtime limit_ns);
    realtime deadline = $realtime + limit_ns;
    while (pll_steps() < count && $realtime < deadline) #(500.0);
    if (pll_steps() < count)
        tb_error($sformatf("%s: %0d receive PLL steps after %.0f us, waited for %0d", label, pll_steps(),
                           limit_ns / 1000.0, count));
endtask

// PHASE_STATUS read every 5 us until the search stops running
task automatic wait_search_end(string label, realtime limit_ns, output logic [31:0] value, output realtime ended_at);
    realtime deadline = $realtime + limit_ns;
    do begin
        #(5000.0);
        read_reg(REG_PHASE_STATUS, value);
    end while (value[5] && $realtime < deadline);
    ended_at = $realtime;
    tb_check(!value[5] && value[7], {label, ".search_ended"}, $sformatf("PHASE_STATUS 0x%08h", value));
endtask

// Expected result of the last completed search in PHASE_STATUS bits 31:6,
// which an abandoned or repeated search must leave alone
logic [31:0] phase_kept = '0;

// PHASE_STATUS against a search from start that saw the given map, and
// whose centre held unless centre_held is clear
task automatic check_result(string label, int start, logic [11:0] pass_map, bit centre_held = 1'b1);
    logic [31:0]    value;
    search_result_t expected = search_from_map(start, pass_map);
    expected.found &= centre_held;
    if (!expected.found) expected.centre = start % 24;
    read_reg(REG_PHASE_STATUS, value);
    phase_kept = {3'd0, 5'(expected.reported_centre), 4'd0, pass_map, 1'b1, expected.found, 6'd0};
    tb_check((value & 32'hFFFF_FFC0) == phase_kept && !value[5] && int'(value[4:0]) == expected.centre &&
             pll_position() == expected.centre, {label, ".result"},
             $sformatf("PHASE_STATUS 0x%08h, PLL at %0d; expected map 0x%03h, %s, centre %0d, position %0d", value,
                       pll_position(), pass_map, string'(expected.found ? "a window" : "no window"),
                       expected.reported_centre, expected.centre));
    phase_position = expected.centre;
endtask

// Where a search stayed, in settle and watch pairs. Each stay runs from
// the end of a step to the start of the next, stays shorter than half a
// pair are the steps of one move, and stays at one position in a row merge.
function automatic void add_visit(ref int positions[$], ref int pairs[$], input int position, input int count);
    if (positions.size() > 0 && positions[positions.size() - 1] == position)
        pairs[pairs.size() - 1] = pairs[pairs.size() - 1] + count;
    else begin
        positions.push_back(position);
        pairs.push_back(count);
    end
endfunction

function automatic void actual_visits(int first_step, realtime from, realtime to, int start_position,
                                      realtime pair, ref int positions[$], ref int pairs[$]);
    int      position = start_position;
    realtime stay_from = from;
    int      i = first_step;
    forever begin
        bit      more = i < pll_steps() && dut.arx_pll.step_rise_log[i] < to;
        realtime stay_to = more ? dut.arx_pll.step_rise_log[i] : to;
        int      count = int'($floor((stay_to - stay_from) / pair + 0.5));
        if (count > 0) add_visit(positions, pairs, position, count);
        if (!more) break;
        position = step_position(i);
        stay_from = dut.arx_pll.step_fall_log[i];
        i++;
    end
endfunction

// One pass of a search: the 12 positions of the map, then the centre of
// the longest run and the failing positions before and after it (none
// when all 12 pass, one position twice for a run of 11)
function automatic search_result_t expected_pass(int start, logic [11:0] pass_map, ref int positions[$],
                                                 ref int pairs[$]);
    search_result_t result = search_from_map(start, pass_map);
    for (int k = 0; k < 12; k++) add_visit(positions, pairs, (start + k) % 24, 1);
    if (result.runs > 0) begin
        add_visit(positions, pairs, result.reported_centre, 1);
        if (result.run_length < 12) begin
            add_visit(positions, pairs, (start + (result.run_first + 11) % 12) % 24, 1);
            add_visit(positions, pairs, (start + (result.run_first + result.run_length) % 12) % 24, 1);
        end
    end
    return result;
endfunction

function automatic string visits_text(int positions[$], int pairs[$]);
    string text = "";
    foreach (positions[i]) text = {text, $sformatf(" %0d", positions[i]), pairs[i] > 1 ? $sformatf("x%0d", pairs[i]) : ""};
    return text;
endfunction

task automatic check_visits(string label, int first_step, realtime from, realtime to, int start, int dwell_us,
                            int expected_positions[$], int expected_pairs[$]);
    int positions[$];
    int pairs[$];
    bit same;
    actual_visits(first_step, from, to, start, pair_ns(dwell_us), positions, pairs);
    same = positions.size() == expected_positions.size();
    if (same) foreach (positions[i]) same &= positions[i] == expected_positions[i] && pairs[i] == expected_pairs[i];
    tb_check(same, {label, ".visits"}, $sformatf("positions with their settle and watch pairs:%s; expected%s",
                                                  visits_text(positions, pairs),
                                                  visits_text(expected_positions, expected_pairs)));
endtask

// Fall to fall, a map step takes a settle and a watch of 75 x dwell cycles
// within three each, and the step's PHASEDIR setup of two cycles and four
// high cycles. The documents bound no other delay between a watch's end and
// the next step, so 8 cycles are allowed for it.
task automatic check_map_steps(string label, int first_step, int dwell_us);
    real T = core_tick_ns();
    real nominal = pair_ns(dwell_us);
    real shortest = 1.0e18;
    real longest = 0.0;
    bit  complete = pll_steps() >= first_step + 11;
    for (int i = first_step + 1; complete && i < first_step + 11; i++) begin
        real gap = dut.arx_pll.step_fall_log[i] - dut.arx_pll.step_fall_log[i - 1];
        if (gap < shortest) shortest = gap;
        if (gap > longest) longest = gap;
        complete &= !dut.arx_pll.step_back_log[i] && step_position(i) == wrap_position(step_position(i - 1) + 1);
    end
    tb_check(complete && shortest >= nominal - 2.5 * T && longest <= nominal + 20.5 * T, {label, ".map_steps"},
             $sformatf("step to step %.1f to %.1f cycles, %0d expected at a dwell of %0d us (+20, -2)",
                       (shortest - nominal) / T + 150.0 * dwell_us, (longest - nominal) / T + 150.0 * dwell_us,
                       150 * dwell_us, dwell_us));
endtask

// no step may start from two cycles after the reset asserted until it ends
task automatic check_no_steps(string label, realtime asserted_at, realtime released_at);
    int stepped = 0;
    for (int i = 0; i < pll_steps(); i++)
        if (dut.arx_pll.step_rise_log[i] > asserted_at + 3.0 * core_tick_ns() &&
            dut.arx_pll.step_rise_log[i] <= released_at)
            stepped++;
    tb_check(stepped == 0, {label, ".no_step_in_reset"},
             $sformatf("%0d steps while clk_arx was in reset for %.2f us", stepped, (released_at - asserted_at) / 1000.0));
endtask

// A search that starts when clk_arx leaves reset makes its first step, to
// the next position, one pair after the release
task automatic check_first_step(string label, int index, int from_position, realtime started_at, int dwell_us,
                                realtime slack_ns);
    real     T = core_tick_ns();
    realtime delay;
    wait_steps(label, index + 1, pair_ns(dwell_us) + 100000.0);
    delay = dut.arx_pll.step_fall_log[index] - started_at;
    tb_check(pll_steps() > index && !dut.arx_pll.step_back_log[index] &&
             step_position(index) == wrap_position(from_position + 1) &&
             delay >= pair_ns(dwell_us) - 2.5 * T && delay <= pair_ns(dwell_us) + 20.5 * T + slack_ns,
             {label, ".first_step"},
             $sformatf("to %0d, %.1f cycles after the start, %0d expected", step_position(index), delay / T,
                       150 * dwell_us));
endtask

// Output phase of CLKOS against the forwarded clock at the PLL's input
task automatic clkos_phase(output real phase_ps, output real period_ps);
    realtime clki_at;
    @(posedge dut.arx_pll.CLKI);
    clki_at = $realtime;
    @(posedge dut.arx_pll.CLKI);
    period_ps = ($realtime - clki_at) * 1000.0;
    clki_at = $realtime;
    @(posedge dut.arx_pll.CLKOS);
    phase_ps = ($realtime - clki_at) * 1000.0;
    phase_ps -= period_ps * $floor(phase_ps / period_ps);
endtask

// Host override to a written position, which must move the PLL the shorter
// way round to the position it acts as and put CLKOS (6 + p) steps after
// the forwarded clock
task automatic phase_override_check(string label, int written);
    logic [31:0] value;
    int          target = written % 24;
    int          from = pll_position();
    int          first = pll_steps();
    int          ahead = (target - from + 24) % 24;
    int          expected_steps = ahead <= 12 ? ahead : 24 - ahead;
    bit          expected_back = ahead > 12;
    bit          moves_right = 1'b1;
    real         phase;
    real         period;
    real         expected_phase;
    real         error;

    write_reg(REG_PHASE_CONTROL, 32'h2 | (32'(written) << 8));
    #(10000.0);
    for (int i = first; i < pll_steps(); i++) moves_right &= dut.arx_pll.step_back_log[i] == expected_back;
    tb_check(pll_position() == target && pll_steps() - first == expected_steps && moves_right, {label, ".move"},
             $sformatf("override %0d from %0d: PLL at %0d after %0d steps %s, expected %0d steps %s", written, from,
                       pll_position(), pll_steps() - first, string'(moves_right ? "the expected way" : "the wrong way"),
                       expected_steps, string'(expected_back ? "back" : "forward")));
    read_reg(REG_PHASE_STATUS, value);
    tb_check(int'(value[4:0]) == target && !value[5], {label, ".position"}, $sformatf("PHASE_STATUS 0x%08h", value));
    clkos_phase(phase, period);
    expected_phase = real'((6 + target + expect_shift()) % 24) * STEP_PS;
    expected_phase -= period * $floor(expected_phase / period);
    error = phase - expected_phase;
    if (error > period / 2.0) error -= period;
    if (error < -period / 2.0) error += period;
    tb_check(error < 2.0 && error > -2.0, {label, ".output_phase"},
             $sformatf("CLKOS %.1f ps after CLKI, expected %.1f ps", phase, expected_phase));
    phase_position = target;
endtask

int          phase_search_step = 0;
int          phase_search_start = 0;
realtime     phase_search_at = 0.0;

task automatic check_kept(string label, logic [31:0] value);
    tb_check((value & 32'hFFFF_FFC0) == phase_kept, {label, ".result_kept"},
             $sformatf("PHASE_STATUS 0x%08h, last completed result 0x%08h", value, phase_kept));
endtask

// Clears the override and starts a search by the host
task automatic host_search_start(string label);
    logic [31:0] value;
    write_reg(REG_PHASE_CONTROL, 32'h0);
    #(10000.0);
    read_reg(REG_PHASE_STATUS, value);
    tb_check(!value[5] && int'(value[4:0]) == pll_position(), {label, ".override_cleared"},
             $sformatf("PHASE_STATUS 0x%08h, PLL at %0d", value, pll_position()));
    phase_search_start = pll_position();
    phase_search_step = pll_steps();
    write_reg(REG_PHASE_CONTROL, 32'h4);
    phase_search_at = $realtime;
endtask

// A host search from the position the last event left, with all lanes
// clean. +phase_second_start writes another start at the third position.
task automatic phase_host_event(string label);
    logic [31:0]    value;
    int             dwell = phase_dwell();
    int             want_positions[$];
    int             want_pairs[$];
    search_result_t expected;
    realtime        ended_at;
    realtime        length;
    int             pairs = 0;
    int             written = int'(plus_int("phase_dwell_us", 256));

    tb_note($sformatf("event: host search from %0d at a dwell written as %0d us", pll_position(), written));
    read_reg(REG_PHASE_TIMING, value);
    tb_check(value[15:0] == 16'(written), "phase_timing.read_back", $sformatf("PHASE_TIMING 0x%08h", value));
    host_search_start(label);
    if (plus_flag("phase_second_start")) begin
        wait_steps(label, phase_search_step + 2, 3.0 * pair_ns(dwell));
        #(30000.0);
        tb_note($sformatf("%s: host start written again at k = 2", label));
        write_reg(REG_PHASE_CONTROL, 32'h4);
    end
    wait_search_end(label, 40.0 * real'(dwell) * 1000.0 + 500000.0, value, ended_at);
    expected = expected_search(phase_search_start);
    tb_note($sformatf("%s: run of %0d from k = %0d%s", label, expected.run_length, expected.run_first,
                      string'(expected.run_first + expected.run_length > 12 ? ", wrapping" : "")));
    check_result(label, phase_search_start, expected.pass_map);
    void'(expected_pass(phase_search_start, expected.pass_map, want_positions, want_pairs));
    check_visits(label, phase_search_step, phase_search_at, ended_at, phase_search_start, dwell, want_positions,
                 want_pairs);
    check_map_steps(label, phase_search_step, dwell);

    // the polls add up to 8 us and the steps a few more
    foreach (want_pairs[i]) pairs += want_pairs[i];
    length = ended_at - phase_search_at;
    tb_check(length >= real'(2 * pairs * dwell) * 1000.0 - 5000.0 && length <= real'(30 * dwell) * 1000.0 + 40000.0,
             {label, ".length"}, $sformatf("%.1f us for %0d pairs, at most 15 pairs of %0d us (%0d us)",
                                           length / 1000.0, pairs, dwell, 30 * dwell));
endtask

// A search abandoned at its k-th position, by a commanded clk_arx reset or
// a receive PLL unlock. The search that follows the release must start
// where the PLL stands. +phase_abort_host starts the abandoned search
// itself, otherwise it is the one running.
task automatic phase_abort_event(string label, bit by_pll, int k);
    logic [31:0] value;
    int          dwell = phase_dwell();
    realtime     asserted_at;
    realtime     released_at;
    int          position;

    if (!by_pll) host_search_start(label);
    tb_note($sformatf("event: search from %0d abandoned at k = %0d by %s", phase_search_start, k,
                      string'(by_pll ? "a receive PLL unlock" : "DOMAIN_RESET")));
    wait_steps(label, phase_search_step + k, real'(k + 1) * pair_ns(dwell));
    #(20000.0);
    read_reg(REG_PHASE_STATUS, value);
    tb_check(value[5] == 1'b1, {label, ".running"}, $sformatf("PHASE_STATUS 0x%08h", value));
    check_kept({label, ".during_search"}, value);
    position = pll_position();

    if (by_pll) begin
        realtime deadline = $realtime + 20000.0;
        pll_unlock_match = "arx_pll";
        pll_unlock = 1'b1;
        while (dut.rst_arx_n !== 1'b0 && $realtime < deadline) #(10.0);
        asserted_at = $realtime;
        #(2000.0);
        read_reg(REG_PHASE_STATUS, value);
        tb_check(!value[5] && int'(value[4:0]) == position, {label, ".stopped_in_reset"},
                 $sformatf("PHASE_STATUS 0x%08h, PLL at %0d", value, position));
        check_kept({label, ".in_reset"}, value);
        pll_unlock = 1'b0;
        deadline = $realtime + 100000.0;
        while (dut.rst_arx_n !== 1'b1 && $realtime < deadline) #(10.0);
        released_at = $realtime;
        tb_check(released_at > asserted_at && dut.rst_arx_n === 1'b1, {label, ".reset_seen"},
                 $sformatf("clk_arx in reset for %.2f us", (released_at - asserted_at) / 1000.0));
    end else begin
        commanded_reset("arx", 0);
        asserted_at = reset_asserted_at;
        released_at = reset_released_at;
    end
    #(2000.0);
    check_no_steps(label, asserted_at, released_at);
    read_reg(REG_PHASE_STATUS, value);
    tb_check(value[5] && int'(value[4:0]) == position && pll_position() == position, {label, ".new_search"},
             $sformatf("PHASE_STATUS 0x%08h, PLL at %0d, expected a search from %0d", value, pll_position(), position));
    check_kept({label, ".after_release"}, value);
    read_reg(REG_AGG_ALARMS, value);
    tb_check(value[5] == 1'b0, {label, ".no_alarm"}, $sformatf("AGG_ALARMS 0x%08h", value));

    phase_search_start = position;
    phase_search_step = pll_steps();
    phase_search_at = released_at;
    check_first_step(label, phase_search_step, position, released_at, dwell, 4.0 * core_tick_ns());
endtask

// Holds a lane low from the step to position from_k of a map until one pair
// after the step to to_k
task automatic lane_fault(int lane, int first_step, int from_k, int to_k, int dwell_us);
    if (from_k > 0) wait_steps("lane fault", first_step + from_k, real'(from_k + 1) * pair_ns(dwell_us));
    ch.set_stuck(lane, 1'b1);
    if (to_k > 0) wait_steps("lane fault", first_step + to_k, real'(to_k - from_k + 1) * pair_ns(dwell_us));
    wait_until(dut.arx_pll.step_fall_log[first_step + to_k - 1] + pair_ns(dwell_us) + 1000.0);
    ch.set_stuck(lane, 1'b0);
endtask

// A lane that never locks: the search finds nothing, steps back to its
// start, raises the alarm and tries again after the retry wait, by which
// time the lane is back
task automatic phase_lane_dead_event(string label);
    logic [31:0] value;
    int          dwell = phase_dwell();
    int          lane = int'(plus_int("phase_fault_lane", 3));
    int          retry = int'(plus_int("phase_retry_us", 1000));
    int          want_positions[$];
    int          want_pairs[$];
    realtime     ended_at;
    int          last;

    tb_note($sformatf("event: lane %0d held low through a search from %0d", lane, pll_position()));
    read_reg(REG_AGG_ALARMS, value);
    tb_check(value[5] == 1'b0, {label, ".no_alarm_before"}, $sformatf("AGG_ALARMS 0x%08h", value));
    ch.set_stuck(lane, 1'b1);
    host_search_start(label);
    wait_search_end(label, 40.0 * real'(dwell) * 1000.0 + 500000.0, value, ended_at);
    ch.set_stuck(lane, 1'b0);
    check_result(label, phase_search_start, 12'h000);
    void'(expected_pass(phase_search_start, 12'h000, want_positions, want_pairs));
    check_visits(label, phase_search_step, phase_search_at, ended_at, phase_search_start, dwell, want_positions,
                 want_pairs);
    read_reg(REG_AGG_ALARMS, value);
    tb_check(value[5] == 1'b1, {label, ".alarm"}, $sformatf("AGG_ALARMS 0x%08h", value));

    // the retry, counted in us from the last step of the failed search
    last = pll_steps() - 1;
    phase_search_step = pll_steps();
    phase_search_at = dut.arx_pll.step_fall_log[last] + real'(retry) * 1000.0;
    check_first_step({label, ".retry"}, phase_search_step, phase_search_start, phase_search_at, dwell, 2000.0);
endtask

// Board reset while the seventh step of the running search is high. The
// step completes, the position register keeps it, and the search after the
// reset starts from there.
task automatic phase_board_event(string label);
    logic [31:0] value;
    int          step = phase_search_step + 6;
    int          expected = wrap_position(phase_search_start + 7 + expect_shift());
    bit          in_step;
    realtime     deadline = $realtime + 8.0 * pair_ns(phase_dwell());
    real         T = core_tick_ns();

    tb_note($sformatf("event: board reset at the seventh step of the search from %0d", phase_search_start));
    wait_steps(label, step, 7.0 * pair_ns(phase_dwell()));
    while (pll_steps() <= step && $realtime < deadline) begin
        @(posedge dut.arx_pll.PHASESTEP);
        #(1.0);
    end
    sink_break = links;
    sink_runs = '0;
    checker_outage(1'b1);
    in_step = dut.arx_pll.PHASESTEP === 1'b1;
    board_rst_n = 1'b0;
    #(plus_real("reset_hold_us", 5.0) * 1000.0);
    board_rst_n = 1'b1;
    wait_reset_release("board", 0);
    #(2.0);
    read_reg(REG_PHASE_STATUS, value);
    tb_check(in_step && dut.arx_pll.step_fall_log[step] - dut.arx_pll.step_rise_log[step] > 3.5 * T &&
             dut.arx_pll.step_fall_log[step] - dut.arx_pll.step_rise_log[step] < 4.5 * T, {label, ".step_completed"},
             $sformatf("reset %s the step, which was high for %.1f cycles", string'(in_step ? "inside" : "outside"),
                       (dut.arx_pll.step_fall_log[step] - dut.arx_pll.step_rise_log[step]) / T));
    tb_check(int'(value[4:0]) == expected && pll_position() == expected && value[31:6] == '0, {label, ".position_kept"},
             $sformatf("PHASE_STATUS 0x%08h, PLL at %0d, expected %0d with bits 31:6 at reset", value, pll_position(),
                       expected));

    write_reg(REG_PHASE_TIMING, (32'(plus_int("phase_retry_us", 1000)) << 16) | 32'(plus_int("phase_dwell_us", 256)));
    configure();
    checker_outage(1'b0);
    deadline = $realtime + 300000.0;
    do begin
        read_reg(REG_PHASE_STATUS, value);
        if (!value[5]) #(5000.0);
    end while (!value[5] && $realtime < deadline);
    tb_check(value[5] && int'(value[4:0]) == expected && pll_position() == expected, {label, ".search_after_reset"},
             $sformatf("PHASE_STATUS 0x%08h, PLL at %0d, expected a search from %0d", value, pll_position(), expected));

    // the override, with the running search abandoned by a clk_arx reset
    write_reg(REG_PHASE_CONTROL, 32'h2 | (32'(pll_position()) << 8));
    commanded_reset("arx", 0);
    #(10000.0);
    read_reg(REG_PHASE_STATUS, value);
    tb_check(!value[5] && int'(value[4:0]) == expected && pll_position() == expected, {label, ".override_holds"},
             $sformatf("PHASE_STATUS 0x%08h, PLL at %0d", value, pll_position()));
    phase_override_check({label, ".override_30"}, 30);
    phase_override_check({label, ".override_18"}, 18);
    phase_override_check({label, ".override_5"}, 5);
    phase_kept = '0;
    sink_runs = links;
endtask

// A lane lost at positions from_k to to_k of the map. When the failing end
// after the shortened run passes on its check, the search returns to the
// centre and runs once more from there.
task automatic phase_lane_lost_event(string label, int start, int from_k, int to_k);
    logic [31:0]    value;
    int             dwell = phase_dwell();
    int             lane = int'(plus_int("phase_fault_lane", 3));
    int             want_positions[$];
    int             want_pairs[$];
    logic [11:0]    seen;
    search_result_t first;
    search_result_t second;
    realtime        ended_at;
    bit             repeats;

    phase_override_check({label, ".to_start"}, start);
    tb_note($sformatf("event: lane %0d lost at k = %0d to %0d of a search from %0d", lane, from_k, to_k, start));
    host_search_start(label);
    fork
        lane_fault(lane, phase_search_step, from_k, to_k, dwell);
    join_none
    seen = expected_search(start).pass_map;
    for (int k = from_k; k <= to_k; k++) seen[k] = 1'b0;
    first = expected_pass(start, seen, want_positions, want_pairs);
    repeats = first.runs > 0 && first.run_length < 12 &&
              (phase_passes(start + (first.run_first + 11) % 12) ||
               phase_passes(start + (first.run_first + first.run_length) % 12));
    if (repeats) second = expected_pass(first.reported_centre, expected_search(first.reported_centre).pass_map,
                                        want_positions, want_pairs);

    // the result of the first map must not show while the repeat runs
    if (repeats) begin
        wait_until(phase_search_at + 17.0 * pair_ns(dwell));
        read_reg(REG_PHASE_STATUS, value);
        tb_check(value[5] == 1'b1, {label, ".repeat_running"}, $sformatf("PHASE_STATUS 0x%08h", value));
        check_kept({label, ".repeat"}, value);
    end
    wait_search_end(label, 80.0 * real'(dwell) * 1000.0 + 500000.0, value, ended_at);
    if (repeats) check_result(label, first.reported_centre, second.pass_map);
    else check_result(label, start, seen);
    check_visits(label, phase_search_step, phase_search_at, ended_at, start, dwell, want_positions, want_pairs);
    tb_check(ended_at - phase_search_at <= real'(60 * dwell) * 1000.0 + 80000.0, {label, ".length"},
             $sformatf("%.1f us with its repeat, two searches of 15 pairs make %0d us", (ended_at - phase_search_at) / 1000.0,
                       60 * dwell));
endtask

// A lane lost while the search watches the centre: no window, the alarm,
// the phase back at the start, and a clean search after the retry wait
task automatic phase_centre_fault_event(string label, int start);
    logic [31:0]    value;
    int             dwell = phase_dwell();
    int             lane = int'(plus_int("phase_fault_lane", 3));
    int             retry = int'(plus_int("phase_retry_us", 1000));
    int             want_positions[$];
    int             want_pairs[$];
    search_result_t expected = expected_search(start);
    realtime        ended_at;

    phase_override_check({label, ".to_start"}, start);
    write_reg(REG_AGG_ALARMS, 32'h20);
    tb_note($sformatf("event: lane %0d lost while the search from %0d watches its centre %0d", lane, start,
                      expected.centre));
    host_search_start(label);
    wait_steps(label, phase_search_step + 12, 13.0 * pair_ns(dwell));
    while (pll_position() != expected.centre && $realtime < phase_search_at + 14.0 * pair_ns(dwell)) #(500.0);
    ch.set_stuck(lane, 1'b1);
    #(pair_ns(dwell) + 1000.0);
    ch.set_stuck(lane, 1'b0);
    wait_search_end(label, 40.0 * real'(dwell) * 1000.0 + 500000.0, value, ended_at);
    check_result(label, start, expected.pass_map, 1'b0);
    tb_check(value[6] == 1'b0 && int'(value[28:24]) == expected.reported_centre, {label, ".no_window"},
             $sformatf("PHASE_STATUS 0x%08h", value));
    void'(expected_pass(start, expected.pass_map, want_positions, want_pairs));
    check_visits(label, phase_search_step, phase_search_at, ended_at, start, dwell, want_positions, want_pairs);
    read_reg(REG_AGG_ALARMS, value);
    tb_check(value[5] == 1'b1, {label, ".alarm"}, $sformatf("AGG_ALARMS 0x%08h", value));

    phase_search_step = pll_steps();
    phase_search_at = dut.arx_pll.step_fall_log[phase_search_step - 1] + real'(retry) * 1000.0;
    check_first_step({label, ".retry"}, phase_search_step, start, phase_search_at, dwell, 2000.0);
    wait_search_end({label, ".retry"}, 40.0 * real'(dwell) * 1000.0 + 500000.0, value, ended_at);
    check_result({label, ".retry"}, start, expected.pass_map);
    want_positions.delete();
    want_pairs.delete();
    void'(expected_pass(start, expected.pass_map, want_positions, want_pairs));
    check_visits({label, ".retry"}, phase_search_step, phase_search_at, ended_at, start, dwell, want_positions,
                 want_pairs);
endtask

// Links whose sink matches its source bit for bit
function automatic bit [LINKS-1:0] outputs_valid();
    bit [LINKS-1:0] valid = '0;
    for (int i = 0; i < LINKS; i++) valid[i] = sink_d_valid(i);
    return valid & links;
endfunction

// Aggregate up with every lane in block and frame lock, no failed frame,
// no loss and no step over 50 us (18 frames), and every output playing
task automatic aggregate_steady(string label);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    logic [31:0] bip_before;
    logic [31:0] bip_after;
    logic [31:0] alarms;
    logic [31:0] phase;
    int          steps = pll_steps();

    write_reg(REG_AGG_ALARMS, 32'h21);
    read_reg(REG_CRC_ERRORS, crc_before);
    read_reg(REG_BIP_ERRORS, bip_before);
    read_reg(REG_STATUS, status_before);
    #(50000.0);
    read_reg(REG_STATUS, status_after);
    read_reg(REG_CRC_ERRORS, crc_after);
    read_reg(REG_BIP_ERRORS, bip_after);
    read_reg(REG_AGG_ALARMS, alarms);
    read_reg(REG_PHASE_STATUS, phase);
    tb_check(status_before[13:3] == '1 && status_after[13:3] == '1 && crc_after == crc_before &&
             bip_after == bip_before && !alarms[0] && !alarms[5] && !phase[5] && pll_steps() == steps &&
             outputs_valid() == links, {label, ".steady"},
             {$sformatf("STATUS 0x%08h then 0x%08h, %0d CRC and %0d BIP errors, ", status_before, status_after,
                        crc_after - crc_before, bip_after - bip_before),
              $sformatf("AGG_ALARMS 0x%08h, PHASE_STATUS 0x%08h, %0d steps, outputs playing 0x%02h of 0x%02h", alarms,
                        phase, pll_steps() - steps, outputs_valid(), links)});
endtask

// A search started with the aggregate up, by the host or by a commanded
// clk_arx reset. Its own hold drops the aggregate, and that loss must not
// start a second search once it ends. PHASE_STATUS is read back to back from
// the trigger, so a second search shows as a second rise of bit 5 or, when
// it starts at once, as a search twice as long, and as steps after the end.
task automatic phase_single_event(string label, bit by_reset);
    logic [31:0]    value;
    int             dwell = phase_dwell();
    realtime        pair = pair_ns(dwell);
    int             start;
    search_result_t expected;
    int             want_positions[$];
    int             want_pairs[$];
    int             pairs = 0;
    int             rises = 0;
    int             falls = 0;
    bit             running = 1'b0;
    int             first_step;
    int             end_steps = 0;
    realtime        trigger_at;
    realtime        ended_at = -1.0;
    realtime        up_at = -1.0;
    realtime        back_at = -1.0;
    realtime        deadline;
    realtime        length;
    bit [LINKS-1:0] idle_in_search = '0;
    string          idle_text = "";

    // a search left running by an earlier event ends first
    sink_break = links;
    read_reg(REG_PHASE_STATUS, value);
    if (value[5]) begin
        tb_note($sformatf("%s: waits for the running search to end", label));
        deadline = $realtime + 2.0 * 15.0 * pair + 1.0e6;
        while (value[5] && $realtime < deadline) begin
            #(5000.0);
            read_reg(REG_PHASE_STATUS, value);
        end
        wait_aggregate_up({label, ".before"}, 300000.0);
        deadline = $realtime + 7.0 * pair;
        while (outputs_valid() != links && $realtime < deadline) #(5000.0);
    end

    start = pll_position();
    expected = expected_search(start);
    tb_note($sformatf("event: search from %0d started by %s with the aggregate up", start,
                      string'(by_reset ? "DOMAIN_RESET" : "the host")));
    aggregate_steady(label);
    void'(expected_pass(start, expected.pass_map, want_positions, want_pairs));
    foreach (want_pairs[i]) pairs += want_pairs[i];

    // trigger
    first_step = pll_steps();
    trigger_at = $realtime;
    if (by_reset) begin
        commanded_reset("arx", 0);
        trigger_at = reset_asserted_at;
    end else begin
        write_reg(REG_PHASE_CONTROL, 32'h4);
    end

    // watch until two pairs after the end, with the aggregate and the outputs back
    deadline = trigger_at + 2.0 * real'(pairs) * pair + 1.0e6;
    forever begin
        read_reg(REG_PHASE_STATUS, value);
        if (value[5] && !running) rises++;
        if (!value[5] && running) begin
            falls++;
            if (ended_at < 0.0) begin
                ended_at = $realtime;
                end_steps = pll_steps();
                for (int i = 0; i < LINKS; i++)
                    if (link_on(i) && !sink_d_valid(i) && sink_idle_since(i) > trigger_at &&
                        sink_idle_since(i) < trigger_at + 1.0e6)
                        idle_in_search[i] = 1'b1;
            end
        end
        running = value[5];
        if (ended_at >= 0.0) begin
            logic [31:0] status;
            if (up_at < 0.0) begin
                read_reg(REG_STATUS, status);
                if (status[3]) up_at = $realtime;
            end
            if (back_at < 0.0 && outputs_valid() == links) back_at = $realtime;
            if ($realtime >= ended_at + 2.0 * pair && up_at >= 0.0 && back_at >= 0.0) break;
            if ($realtime >= ended_at + 7.0 * pair) break;
        end
        if ($realtime > deadline) break;
    end

    // one search, and nothing after it
    tb_check(rises == 1 && falls == 1 && !running && ended_at >= 0.0 && pll_steps() == end_steps,
             {label, ".one_search"},
             $sformatf("PHASE_STATUS bit 5 rose %0d and fell %0d times, %s at the last read, %0d steps in the %.1f us after the end",
                       rises, falls, string'(running ? "high" : "low"), pll_steps() - end_steps,
                       ended_at >= 0.0 ? ($realtime - ended_at) / 1000.0 : 0.0));
    check_result(label, start, expected.pass_map);
    check_visits(label, first_step, trigger_at, ended_at >= 0.0 ? ended_at : $realtime, start, dwell, want_positions,
                 want_pairs);
    read_reg(REG_AGG_ALARMS, value);
    tb_check(value[5] == 1'b0, {label, ".no_alarm"}, $sformatf("AGG_ALARMS 0x%08h", value));

    // One search is 15 pairs of 150 x dwell clk_core cycles, two are 30, and
    // the steps, the write and the polls add less than 40 us.
    length = (ended_at >= 0.0 ? ended_at : $realtime) - trigger_at;
    tb_check(ended_at >= 0.0 && length >= real'(2 * pairs * dwell) * 1000.0 - 5000.0 &&
             length <= real'(2 * pairs * dwell) * 1000.0 + 40000.0, {label, ".length"},
             $sformatf("%.1f us from the trigger to the end, one search of %0d pairs at %0d us takes %0d us and two %0d us",
                       length / 1000.0, pairs, dwell, 2 * pairs * dwell, 4 * pairs * dwell));

    // outputs idle through the search and playing again within half a search
    for (int i = 0; i < LINKS; i++)
        if (link_on(i)) idle_text = {idle_text, $sformatf(" link %0d idle %.1f us after the trigger;", i,
                                                           (sink_idle_since(i) - trigger_at) / 1000.0)};
    tb_check(idle_in_search == links, {label, ".outputs_idle"},
             $sformatf("links 0x%02h idle and not playing at the end of the search, expected 0x%02h;%s",
                       idle_in_search, links, idle_text));
    tb_check(up_at >= 0.0, {label, ".aggregate_up"},
             up_at >= 0.0 ? $sformatf("%.1f us after the end", (up_at - ended_at) / 1000.0) : "not up");
    tb_check(back_at >= 0.0 && back_at - ended_at <= 7.0 * pair, {label, ".outputs_back"},
             back_at >= 0.0 ? $sformatf("%.1f us after the end, limit %.1f us", (back_at - ended_at) / 1000.0,
                                        7.0 * pair / 1000.0)
                            : $sformatf("outputs playing 0x%02h of 0x%02h", outputs_valid(), links));
endtask

// Every step on CLKOS with the port timing of the specification, and the
// position register on the PLL
task automatic phase_port_final();
    logic [31:0] value;
    real         T = core_tick_ns();
    int          count = pll_steps() < 4096 ? pll_steps() : 4096;
    int          other = 0;
    real         setup_min = 1.0e9;
    real         high_min = 1.0e9;
    real         high_max = 0.0;
    real         low_min = 1.0e9;
    for (int i = 0; i < count; i++) begin
        real high = dut.arx_pll.step_fall_log[i] - dut.arx_pll.step_rise_log[i];
        if (dut.arx_pll.step_select_log[i] != 2'b00) other++;
        if (dut.arx_pll.step_setup_log[i] < setup_min) setup_min = dut.arx_pll.step_setup_log[i];
        if (high < high_min) high_min = high;
        if (high > high_max) high_max = high;
        if (i > 0 && dut.arx_pll.step_rise_log[i] - dut.arx_pll.step_fall_log[i - 1] < low_min)
            low_min = dut.arx_pll.step_rise_log[i] - dut.arx_pll.step_fall_log[i - 1];
    end
    tb_check(count > 0 && other == 0, "phase.port.clkos_only",
             $sformatf("%0d steps, %0d with PHASESEL other than 00", count, other));
    tb_check(count > 0 && setup_min > 1.5 * T && high_min > 3.5 * T && high_max < 4.5 * T && low_min > 5.5 * T &&
             dut.arx_pll.select_hold_min > 3.5 * T, "phase.port.timing",
             $sformatf("in clk_core cycles: PHASEDIR setup %.1f, high %.1f to %.1f, low %.1f, hold %.1f", setup_min / T,
                       high_min / T, high_max / T, low_min / T, dut.arx_pll.select_hold_min / T));
    read_reg(REG_PHASE_STATUS, value);
    tb_check(int'(value[4:0]) == pll_position(), "phase.port.position_follows_pll",
             $sformatf("PHASE_STATUS 0x%08h, PLL at %0d", value, pll_position()));
endtask

// Client receive delay. The case's radio on +rx_delay_link launches its
// data on its clock edge, so at the preset, which centres a radio that
// centres its data, every sample falls near a transition. Its words must not
// reach the aggregate until RX_DELAY is set to +rx_delay_taps, which must
// then make the link bit-exact.
int          delay_link;
int unsigned delay_violations_settled;

task automatic read_rx_delay(output logic [31:0] value);
    read_reg(link_reg(delay_link, LINK_RX_DELAY), value);
endtask

// The link carries garbage from the moment configure() enables it
initial if (plus_flag("rx_delay_tests")) begin
    #(1.0);
    sink_break[int'(plus_int("rx_delay_link", 0))] = 1'b1;
    checker_outage(1'b1);
end

task automatic rx_delay_tests();
    logic [31:0] value;
    int          taps = int'(plus_int("rx_delay_taps", 83));
    int unsigned violations_before;
    longint      failures_before;
    realtime     written_at;

    delay_link = int'(plus_int("rx_delay_link", 0));

    // the preset alone, and the disabled links held in reset
    read_rx_delay(value);
    tb_check(value == 32'h0, "rx_delay.reset_value", $sformatf("RX_DELAY 0x%08h", value));
    read_reg(REG_DOMAIN_RESET, value);
    tb_check(value == {16'd0, ~links, 8'd0}, "rx_delay.disabled_links_in_reset",
             $sformatf("DOMAIN_RESET 0x%08h with links 0x%02h enabled", value, links));
    violations_before = capture_violations[delay_link];
    failures_before = longint'(chk.search_failures[delay_link]) + chk.realignments[delay_link];
    #(plus_real("rx_delay_watch_us", 40.0) * 1000.0);
    tb_check(capture_violations[delay_link] - violations_before > 1000 &&
             longint'(chk.search_failures[delay_link]) + chk.realignments[delay_link] > failures_before,
             "rx_delay.preset_fails",
             $sformatf("link %0d: %0d samples inside the window, %0d failed word searches on the aggregate",
                       delay_link, capture_violations[delay_link] - violations_before,
                       longint'(chk.search_failures[delay_link]) + chk.realignments[delay_link] - failures_before));

    // one tap every 8 clk_core cycles toward the value written
    write_reg(link_reg(delay_link, LINK_RX_DELAY), 32'(taps));
    written_at = $realtime;
    read_rx_delay(value);
    tb_check(value[15] && value[6:0] == 7'(taps), "rx_delay.moving", $sformatf("RX_DELAY 0x%08h", value));
    while (value[15] && $realtime - written_at < 100000.0) read_rx_delay(value);
    tb_check(value == {16'd0, 1'b0, 7'(taps), 1'b0, 7'(taps)}, "rx_delay.applied",
             $sformatf("RX_DELAY 0x%08h %.2f us after the write, %0d taps take %.2f us", value,
                       ($realtime - written_at) / 1000.0, taps, real'(taps) * 8.0 * CORE_NS / 1000.0));
    delay_violations_settled = capture_violations[delay_link];

    checker_restart(delay_link);
    checker_outage(1'b0);
    #(recover_ns);
    sink_break[delay_link] = 1'b0;
endtask

task automatic rx_delay_final();
    tb_check(capture_violations[delay_link] == delay_violations_settled, "rx_delay.clean",
             $sformatf("link %0d: %0d samples inside the window after RX_DELAY settled", delay_link,
                       capture_violations[delay_link] - delay_violations_settled));
endtask

// First transfer after each release, against the specification's table. E
// is the edge of the domain's own clock on which its reset signal rises.

// Rising edges of each forwarded clock, so that E - 1 is known when a
// receive reset is released
realtime rx_rise_last[LINKS];
realtime rx_rise_before[LINKS];

for (genvar i = 0; i < LINKS; i++) begin : rx_edges
    always @(posedge rx_clk[i]) begin
        rx_rise_before[i] = rx_rise_last[i];
        rx_rise_last[i] = $realtime;
    end
end

// the last bit the radio launched before an edge, which a centred radio's
// IDDRX1F takes at that edge
function automatic longint source_bit_at(int link, realtime edge_at);
    longint i = source_log[link].size() - 1;
    while (i > source_log[link].first_index && source_log[link].time_of(i) > edge_at) i--;
    return i;
endfunction

longint  rx_expected_first[LINKS];
longint  rx_records_at_release[LINKS];

function automatic void rx_released(int link);
    rx_expected_first[link] = source_bit_at(link, rx_rise_before[link]);
    rx_records_at_release[link] = chk.records_checked[link];
    chk.rx_reset_released(link, rx_expected_first[link]);
endfunction

// Word 0 after a receive reset is the 64 bits taken from E - 1 on. The
// aggregate transmit checker gives the source bit of every word it has
// aligned and, from the link's records, their sequence numbers.
task automatic rx_first_word(int link);
    realtime deadline = $realtime + 300000.0;
    longint  first;
    bit      known;
    do begin
        known = chk.aligned[link] && chk.seq_known[link] &&
                chk.records_checked[link] >= rx_records_at_release[link] + 2;
        if (!known) #(5000.0);
    end while (!known && $realtime < deadline);
    first = chk.base_bit[link] - 64 * longint'($signed(chk.seq_offset[link]));
    tb_check(known && first == rx_expected_first[link], $sformatf("reset.rx%0d.first_word", link),
             $sformatf("word 0 starts at source bit %0d, the bit taken at E - 1 is %0d", first, rx_expected_first[link]));
endtask

// After a clk_arx reset no lane passes a block before 64 good headers
// (8.8 us), a phase search starts, and the aggregate stays down until it
// has ended.
task automatic arx_first_blocks(realtime released_at);
    logic [31:0] value;
    logic [31:0] phase;
    bit          up_in_search = 1'b0;
    realtime     read_at;

    read_at = $realtime;
    read_reg(REG_STATUS, value);
    tb_check(value[8:4] == '0 && read_at - released_at < 64.0 * 66.0 * SAMPLE_NS - 3000.0, "reset.arx.no_early_lock",
             $sformatf("STATUS 0x%08h, read from %.2f us after the release", value, (read_at - released_at) / 1000.0));
    read_reg(REG_PHASE_STATUS, phase);
    tb_check(phase[5] == 1'b1, "reset.arx.search_starts", $sformatf("PHASE_STATUS 0x%08h", phase));

    // STATUS counts only when the search ran both before and after it
    while (phase[5] && $realtime - released_at < search_limit_ns()) begin
        #(40000.0);
        read_reg(REG_STATUS, value);
        read_reg(REG_PHASE_STATUS, phase);
        if (value[3] && phase[5]) up_in_search = 1'b1;
    end
    tb_check(!up_in_search && !phase[5], "reset.arx.down_while_searching",
             $sformatf("aggregate %s during the search, PHASE_STATUS 0x%08h", string'(up_in_search ? "up" : "down"), phase));
    check_search("reset.arx", phase_position);
    wait_aggregate_up("reset.arx", 300000.0);
    lane_violations_settled = capture_total(LINKS, LANES);
endtask

// Aggregate transmit lanes after a clk_atx reset, sampled half a bit after
// every edge of the forwarded clock. While the reset is held the lanes send
// zeros and the clock keeps 1010. The first bit of each lane after the
// release is header bit 1 of the first frame's overhead block, which carries
// the frame number after the last one begun before the reset and zero BIP-8.
// The last frame begun is the one cut short or the one after it, so the
// frame number is 2 or 3 after the last frame the checker saw complete.
bit [15:0]   atx_last_fn;
bit [65:0]   atx_block[LANES];
int          atx_bits[LANES];
realtime     atx_first_at[LANES];
int unsigned atx_busy_in_reset;
int unsigned atx_clock_gaps;
bit          atx_monitor_done;

task automatic atx_first_frame(realtime asserted_at);
    int      complete = 0;
    bit      released = 1'b0;
    realtime edge_at;
    realtime last_edge_at;

    atx_monitor_done = 1'b0;
    atx_busy_in_reset = 0;
    atx_clock_gaps = 0;
    foreach (atx_bits[l]) atx_bits[l] = 0;
    #(100.0);
    atx_last_fn = chk.last_fn;
    last_edge_at = $realtime;
    while (complete < LANES && $realtime < asserted_at + 40000.0) begin
        @(atx_clk);
        edge_at = $realtime;
        if (edge_at - last_edge_at > 1.5 * SAMPLE_NS) atx_clock_gaps++;
        last_edge_at = edge_at;
        #(SAMPLE_NS / 2.0);
        if (dut.rst_atx_n === 1'b1) released = 1'b1;
        for (int l = 0; l < LANES; l++) begin
            if (!released) begin
                if (atx_data[l] !== 1'b0) atx_busy_in_reset++;
            end else if (atx_bits[l] == 0) begin
                if (atx_data[l] === 1'b1) begin
                    atx_block[l] = 66'd1;
                    atx_bits[l] = 1;
                    atx_first_at[l] = $realtime;
                end
            end else if (atx_bits[l] < 66) begin
                atx_block[l] = {atx_block[l][64:0], atx_data[l]};
                atx_bits[l]++;
                if (atx_bits[l] == 66) complete++;
            end
        end
    end
    atx_monitor_done = 1'b1;
endtask

// called 40 us after the reset asserted, whether or not the lanes came back
task automatic atx_first_frame_report();
    bit    good = atx_monitor_done;
    string detail = string'(atx_monitor_done ? "" : " atx_clk stopped;");
    for (int l = 0; l < LANES; l++) begin
        bit [15:0] fn = atx_block[l][52:37];
        good &= atx_bits[l] == 66 && atx_block[l][65:64] == 2'b10 && atx_block[l][63:56] == 8'hB5 &&
                atx_block[l][55:53] == 3'(l) && atx_block[l][36:29] == 8'h00 && fn == atx_block[0][52:37] &&
                (fn == atx_last_fn + 16'd2 || fn == atx_last_fn + 16'd3) &&
                atx_first_at[l] - atx_first_at[0] < 0.5 * SAMPLE_NS && atx_first_at[0] - atx_first_at[l] < 0.5 * SAMPLE_NS;
        detail = {detail, $sformatf(" lane %0d: %0d bits 0x%017h at %.1f ns;", l, atx_bits[l], atx_block[l],
                                    atx_first_at[l])};
    end
    tb_check(atx_monitor_done && atx_busy_in_reset == 0 && atx_clock_gaps == 0, "reset.atx.idle_in_reset",
             $sformatf("%0d lane samples not zero before the release, %0d gaps in atx_clk",
                       atx_busy_in_reset, atx_clock_gaps));
    tb_check(good, "reset.atx.first_frame", $sformatf("last frame seen before the reset %0d;%s", atx_last_fn, detail));
endtask

// Client transmit outputs while a clk_ctx reset is held: high
int unsigned ctx_low_in_reset;

task automatic ctx_outputs_in_reset(realtime asserted_at);
    ctx_low_in_reset = 0;
    #(50.0);
    while (dut.rst_ctx_n !== 1'b1) begin
        if ((tx_data & links) != links) ctx_low_in_reset++;
        #(10.0);
    end
endtask

// and idle from the release until the loops start again: no buffer word
// leaves within 20 us (the idle command 256 clk_core cycles after the
// release, then a start at least 64 words ahead)
task automatic ctx_first_samples(realtime released_at);
    bit [LINKS-1:0] busy = '0;
    wait_until(released_at + 1500.0);
    while ($realtime < released_at + 20000.0) begin
        for (int i = 0; i < LINKS; i++) if (link_on(i) && sink_window(i) != 64'd0) busy[i] = 1'b1;
        #(250.0);
    end
    tb_check(ctx_low_in_reset == 0, "reset.ctx.high_in_reset",
             $sformatf("%0d samples with an output low while the reset was held", ctx_low_in_reset));
    tb_check(busy == '0, "reset.ctx.idle_after_release",
             $sformatf("links 0x%02h sent something other than idle within 20 us of the release", busy));
endtask

// Board reset: no output may carry a word from before it. Every 2 us the
// latest bit each sink has matched must, if it left after the release, have
// entered after the reset.
realtime     board_reset_at = -1.0;
realtime     board_released_at = 0.0;
int unsigned old_bits_seen[LINKS];

always begin
    #(2000.0);
    if (board_reset_at >= 0.0)
        for (int i = 0; i < LINKS; i++) begin
            longint  index;
            realtime sent_at;
            index = sink_newest(i);
            if (link_on(i) && sink_output_time(i, index, sent_at) && sent_at > board_released_at &&
                source_log[i].time_of(index) < board_reset_at) begin
                if (old_bits_seen[i] == 0)
                    tb_note($sformatf("link %0d played source bit %0d at %.1f us, from before the board reset", i,
                                      index, sent_at / 1000.0));
                old_bits_seen[i]++;
            end
        end
end

// Board reset. A transaction under way when it asserts is abandoned
// without a status. One whose select falls in the first clk_host cycle
// after rst_host_n rises is served, and a clk_core register then reads
// its reset value. +board_cut_us holds the aggregate cut from the reset
// to that long after the release.
task automatic board_reset(realtime hold_ns);
    realtime     cut_ns = plus_real("board_cut_us", 0.0) * 1000.0;
    int          abandoned = 0;
    int          status;
    logic [31:0] value;
    realtime     selected_at;

    sink_break = links;
    sink_runs = '0;
    checker_outage(1'b1);
    fork
        begin
            logic [31:0] ignored;
            host.reg_read(REG_ID, ignored, abandoned);
        end
    join_none
    #(1500.0);
    board_reset_at = $realtime;
    board_released_at = 1.0e15;
    if (cut_ns > 0.0) aggregate_cut(1'b1);
    board_rst_n = 1'b0;
    #(hold_ns);
    wait (!host.busy);
    tb_check(abandoned == -1, "reset.board.abandoned", $sformatf("status %0d", abandoned));
    board_rst_n = 1'b1;

    wait (dut.rst_host_n === 1'b1);
    board_released_at = $realtime;
    #(2.0);
    selected_at = $realtime;
    host.reg_read(link_reg(0, LINK_SETPOINT), value, status);
    tb_check(status == STATUS_DONE && value == 32'h0000_0400, "reset.board.first_access",
             $sformatf("select %.1f ns after rst_host_n rose, status %0d, SETPOINT 0x%08h",
                       selected_at - board_released_at, status, value));

    wait_reset_release("board", 0);
    loop_board_released();
    configure();
    if (cut_ns > 0.0) begin
        wait_until(board_released_at + cut_ns);
        aggregate_cut(1'b0);
    end
    phase_setup();
    checker_outage(1'b0);
    #(2000.0);
    sink_runs = links;
endtask

task automatic board_final();
    int unsigned total = 0;
    foreach (old_bits_seen[i]) total += old_bits_seen[i];
    tb_check(total == 0, "reset.board.no_old_words",
             $sformatf("outputs seen playing bits from before the board reset at %0d of the 2 us checks", total));
endtask

// Every link's receive reset in turn, each alone
task automatic rx_each();
    for (int i = 0; i < LINKS; i++) if (link_on(i)) domain_reset("rx", i);
endtask

`ifndef NO_INCLUDES
// Receive resets of one link spread over the frame. Hold n's write starts
// n/N of a frame after a frame start, so the resets fall in every part of
// the frame, and those early in it end while the frame is still being sent.
// The aggregate transmit checker holds each reset to the rule for a reset
// during a frame. The link leaves the measured set afterwards, because its
// loop re-centres after every hold.
realtime frame_starts[$];

always @(posedge dut.frame_start) begin
    frame_starts.push_back($realtime);
    if (frame_starts.size() > 16) void'(frame_starts.pop_front());
end

task automatic rx_reset_frame(int link);
    int      holds = int'(plus_int("rx_reset_holds", 10));
    realtime frame_ns = 100.0 * 66.0 / 2.4;
    int      in_frame = 0;

    tb_note($sformatf("event: %0d receive resets of link %0d across the frame", holds, link));
    sink_break[link] = 1'b1;
    for (int n = 0; n < holds; n++) begin
        realtime frame_at = 0.0;
        realtime next_at = 0.0;
        realtime deadline;
        bit      ended_inside;

        @(posedge dut.frame_start);
        #(frame_ns * real'(n) / real'(holds));
        checker_restart(link);
        checker_watch_reset(link);
        commanded_reset("rx", link);

        // the frame that the reset fell in
        while (frame_starts[frame_starts.size() - 1] < reset_asserted_at) #(100.0);
        foreach (frame_starts[k])
            if (frame_starts[k] <= reset_asserted_at) frame_at = frame_starts[k];
            else if (next_at == 0.0) next_at = frame_starts[k];
        ended_inside = reset_released_at < next_at;
        if (ended_inside) in_frame++;

        deadline = reset_asserted_at + 60000.0;
        while (!chk.watch_restarted(link, 32) && $realtime < deadline) #(1000.0);
        tb_check(chk.watch_faults[link] == 0 && chk.watch_restarted(link, 32),
                 $sformatf("rx_reset_frame.hold%0d", n),
                 $sformatf("reset %.0f cycles into the frame, released %s; FN %0d: %0d old words, %0d zeros, %0d restarted words; word 0 in FN %0d, %0d words since, %0d faults",
                           (reset_asserted_at - frame_at) / CORE_NS, string'(ended_inside ? "inside it" : "after it"),
                           chk.watch_cut_fn[link], chk.watch_old_words[link], chk.watch_zeros[link],
                           chk.watch_early_words[link], chk.watch_new_fn[link], chk.watch_new_words[link],
                           chk.watch_faults[link]));
    end
    tb_check(in_frame >= 3, "rx_reset_frame.released_inside",
             $sformatf("%0d of %0d holds ended inside the frame they began in", in_frame, holds));
    links[link] = 1'b0;
endtask
`else
task automatic rx_reset_frame(int link);
endtask
`endif

task automatic resets_start();
    phase_setup();
    if (plus_flag("image_pointer_tests")) image_pointer_tests();
    if (plus_flag("phase_tests")) phase_tests();
    if (plus_flag("rx_delay_tests")) rx_delay_tests();
endtask

task automatic resets_event(string name, string argument, inout bit handled);
    handled = 1'b1;
    case (name)
        "rx_each":            rx_each();
        "rx_reset_frame":     rx_reset_frame(argument.atoi());
        "phase_host":         phase_host_event("phase.host");
        "phase_abort_reset":  phase_abort_event("phase.abort_reset", 1'b0, argument.len() > 0 ? argument.atoi() : 2);
        "phase_abort_pll":    phase_abort_event("phase.abort_pll", 1'b1, argument.len() > 0 ? argument.atoi() : 5);
        "phase_lane_dead":    phase_lane_dead_event("phase.lane_dead");
        "phase_board":        phase_board_event("phase.board");
        "phase_lane_lost":    phase_lane_lost_event("phase.lane_lost", argument.atoi(), 5, 11);
        "phase_lane_blip":    phase_lane_lost_event("phase.lane_blip", argument.atoi(), 5, 6);
        "phase_centre_fault": phase_centre_fault_event("phase.centre_fault", argument.atoi());
        "phase_host_up":      phase_single_event("phase.host_up", 1'b0);
        "phase_reset_up":     phase_single_event("phase.reset_up", 1'b1);
        default:              handled = 1'b0;
    endcase
endtask

task automatic resets_final();
    if (plus_flag("phase_tests") || plus_int("phase_final_start", -1) >= 0) phase_final();
    if (plus_flag("rx_delay_tests")) rx_delay_final();
    if (board_reset_at >= 0.0) board_final();
    if (plus_flag("phase_port_checks")) phase_port_final();
    capture_final();
endtask
