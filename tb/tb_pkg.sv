`timescale 1ns/1fs
// Shared testbench state: source bit logs, plusargs and error counting
package tb_pkg;

    localparam int LINKS = 8;
    localparam int LANES = 5;

    // nominal rates
    localparam realtime BIT_NS     = 1000.0 / 240.0;   // client bit, 4.1667 ns
    localparam realtime SAMPLE_NS  = 1000.0 / 480.0;   // output sample, 2.0833 ns
    localparam realtime TU_NS      = 1.0 / 2.4;        // time unit, 0.4167 ns
    localparam realtime CORE_NS    = 1000.0 / 75.0;
    localparam realtime HOST_NS    = 1000.0 / 50.0;

    // Source bits and the time of each bit's leading edge at the source pin.
    // Indices are absolute: the log holds [first_index, size()), and the
    // oldest entries are overwritten once the ring is full (2^20 bits is
    // 4.37 ms at 240 Mb/s).
    class stream_log;
        localparam int RING_LOG2 = 20;
        localparam longint RING  = 64'd1 << RING_LOG2;

        longint    first_index;
        longint    count;
        bit        bits[];
        realtime   times[];

        function new();
            bits = new[int'(RING)];
            times = new[int'(RING)];
            first_index = 0;
            count = 0;
        endfunction

        function void push(bit b, realtime t);
            bits[count & (RING - 1)] = b;
            times[count & (RING - 1)] = t;
            count++;
            if (count - first_index > RING) first_index = count - RING;
        endfunction

        function longint size();
            return count;
        endfunction

        function bit holds(longint i);
            return i >= first_index && i < count;
        endfunction

        function bit value(longint i);
            if (!holds(i)) return 1'b0;
            return bits[i & (RING - 1)];
        endfunction

        function realtime time_of(longint i);
            if (!holds(i)) return 0.0;
            return times[i & (RING - 1)];
        endfunction

        // drop entries older than the given time, keeping 4 ms at least
        function void drop_before(realtime t);
            realtime limit = t;
            if ($realtime - limit < 4.0e6) limit = $realtime - 4.0e6;
            while (first_index < count && times[first_index & (RING - 1)] < limit)
                first_index++;
        endfunction
    endclass

    // Each radio and each far-end source logs into a ring of its own, and
    // source_log[i] names the one that link i's output must carry: the far
    // end's in far-end mode, except while the link is in card loopback.
    stream_log source_log[LINKS];
    stream_log radio_log[LINKS];
    stream_log far_log[LINKS];

    // what a radio sink's own test sequence checker has seen
    typedef struct {
        longint  locks;
        longint  losses;
        longint  bits;
        longint  errors;
        bit      locked;
        int      boundary_faults;
        longint  client_returns;
        realtime lock_at;
        realtime last_at;
    } pattern_figures_t;

    function automatic void make_logs();
        string mode = "loopback";
        void'($value$plusargs("mode=%s", mode));
        foreach (source_log[i])
            if (source_log[i] == null) begin
                radio_log[i] = new();
                far_log[i] = new();
                source_log[i] = mode == "farend" ? far_log[i] : radio_log[i];
            end
    endfunction

    // errors and notes
    int unsigned tb_errors = 0;
    int unsigned tb_checks_passed = 0;
    int unsigned tb_checks_failed = 0;

    function automatic void tb_error(string msg);
        tb_errors++;
        $display("%t ERROR %s", $realtime, msg);
    endfunction

    function automatic void tb_note(string msg);
        $display("%t NOTE  %s", $realtime, msg);
    endfunction

    // one named pass or fail line per check
    function automatic void tb_check(bit ok, string name, string detail = "");
        if (ok) begin
            tb_checks_passed++;
            $display("%t PASS  %s %s", $realtime, name, detail);
        end else begin
            tb_checks_failed++;
            tb_errors++;
            $display("%t FAIL  %s %s", $realtime, name, detail);
        end
    endfunction

    // Delays computed from absolute times. A negative delay stalls the
    // simulator's scheduler, so a time already passed returns at once.
    task automatic wait_until(realtime t);
        if (t > $realtime) #(t - $realtime);
    endtask

    // plusargs
    function automatic longint plus_int(string name, longint default_value);
        longint value;
        if ($value$plusargs({name, "=%d"}, value)) return value;
        return default_value;
    endfunction

    function automatic real plus_real(string name, real default_value);
        real value;
        if ($value$plusargs({name, "=%f"}, value)) return value;
        return default_value;
    endfunction

    function automatic string plus_string(string name, string default_value);
        string value;
        if ($value$plusargs({name, "=%s"}, value)) return value;
        return default_value;
    endfunction

    function automatic bit plus_flag(string name);
        return $test$plusargs(name) != 0;
    endfunction

    // per-link plusarg: +name<link>=value overrides +name=value
    function automatic real plus_link_real(string name, int link, real default_value);
        return plus_real($sformatf("%s%0d", name, link), plus_real(name, default_value));
    endfunction

    function automatic longint plus_link_int(string name, int link, longint default_value);
        return plus_int($sformatf("%s%0d", name, link), plus_int(name, default_value));
    endfunction

    // Clock control shared with the primitive models. A PLL model whose
    // instance path contains pll_unlock_match drops LOCK and stops its
    // outputs while pll_unlock is set, which puts its domain in reset.
    string pll_unlock_match = "";
    bit    pll_unlock = 1'b0;

    // configuration flash clock, driven by the USRMCLK model
    logic flash_mclk = 1'b0;
    logic flash_mclk_ts = 1'b1;

endpackage
