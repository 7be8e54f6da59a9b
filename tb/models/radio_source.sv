`timescale 1ns/1fs
// Radio unit transmitter: forwarded 120 MHz clock and DDR data at 240 Mb/s
// on the unit's own oscillator. Data is centred on the clock: each bit
// starts a quarter clock period (half a bit) before the clock edge that
// captures it, and the bit on the rising edge goes first. A radio with
// +src_edge_aligned<link>=1 launches each bit on a clock edge instead.
// +src_pattern<link>=prbs31 or prbs7 sends the card's test sequences, and
// the test sequence can invert bits of any pattern, each one recorded.
module radio_source #(
    parameter int LINK = 0
) (
    output logic clk_out,
    output logic data_out
);
    import tb_pkg::*;

    real     ppm;
    real     step_ppm;
    realtime step_at;
    realtime start_at;
    realtime stop_at;
    realtime phase_ns;
    string   pattern;
    bit      edge_aligned;
    bit      running = 1'b0;
    bit      stop_request = 1'b0;
    bit      start_request = 1'b0;
    logic [30:0] prbs;
    logic [30:0] sequence_state;
    longint  bits_sent = 0;

    // Injected bit errors: error_count evenly spread in every error_span
    // bits, each bit with probability error_rate, and bursts of burst_left
    // bits in a row. Every inverted bit is recorded with its
    // index and the time it reaches the pin.
    longint  error_count = 0;
    longint  error_span = 0;
    longint  error_credit = 0;
    real     error_rate = 0.0;
    longint  burst_left = 0;
    longint  error_index[$];
    realtime error_time[$];

    function automatic bit next_bit();
        bit b;
        case (pattern)
            "zeros": b = 1'b0;
            "ones":  b = 1'b1;
            "alt":   b = bits_sent[0];
            // PRBS-31 of O.150, sent inverted
            "prbs31": begin
                b = sequence_state[30] ^ sequence_state[27];
                sequence_state = {sequence_state[29:0], b};
                b = ~b;
            end
            // PRBS-7, x^7 + x^6 + 1, not inverted
            "prbs7": begin
                b = sequence_state[6] ^ sequence_state[5];
                sequence_state = {sequence_state[29:0], b};
            end
            default: begin
                // PRBS-31, x^31 + x^28 + 1
                b = prbs[30] ^ prbs[27];
                prbs = {prbs[29:0], b};
            end
        endcase
        return b;
    endfunction

    // tb control
    task automatic stop();
        stop_request = 1'b1;
    endtask

    task automatic start();
        start_request = 1'b1;
    endtask

    task automatic set_ppm(real value);
        ppm = value;
    endtask

    function automatic void set_errors(longint count, longint span, real rate);
        error_count = count;
        error_span = span;
        error_credit = 0;
        error_rate = rate;
    endfunction

    function automatic void burst(longint bits);
        burst_left = bits;
    endfunction

    // from the next bit on, as a data pair that sticks
    function automatic void set_pattern(string name);
        pattern = name;
    endfunction

    function automatic bit error_due();
        bit due = 1'b0;
        if (burst_left > 0) begin
            burst_left--;
            due = 1'b1;
        end
        if (error_span > 0) begin
            error_credit += error_count;
            if (error_credit >= error_span) begin
                error_credit -= error_span;
                due = 1'b1;
            end
        end
        if (error_rate > 0.0 && real'($urandom) < error_rate * 4294967296.0) due = 1'b1;
        return due;
    endfunction

    // errors that reached the pin in [from, to)
    function automatic longint errors_between(realtime from, realtime to);
        longint count = 0;
        for (int i = error_time.size() - 1; i >= 0 && error_time[i] >= from; i--)
            if (error_time[i] < to) count++;
        return count;
    endfunction

    initial begin
        realtime half;
        realtime edge_time;
        bit      b;

        clk_out = 1'b0;
        data_out = 1'b0;
        ppm = plus_link_real("src_ppm", LINK, 0.0);
        step_ppm = plus_link_real("src_step_ppm", LINK, 0.0);
        step_at = plus_link_real("src_step_us", LINK, -1.0) * 1000.0;
        start_at = plus_link_real("src_start_us", LINK, 0.5) * 1000.0;
        stop_at = plus_link_real("src_stop_us", LINK, -1.0) * 1000.0;
        phase_ns = plus_link_real("src_phase_ns", LINK, 0.0);
        edge_aligned = plus_link_int("src_edge_aligned", LINK, 0) != 0;
        pattern = plus_string($sformatf("src_pattern%0d", LINK), plus_string("src_pattern", "prbs"));
        prbs = 31'h5A5A_0000 ^ (31'(LINK + 1) * 31'h0123_4567);
        if (prbs == 31'd0) prbs = 31'd1;
        sequence_state = prbs | 31'd1;
        make_logs();

        wait_until(start_at + phase_ns);
        running = 1'b1;
        edge_time = $realtime + BIT_NS;
        forever begin
            if (stop_request || (stop_at >= 0.0 && $realtime >= stop_at && stop_at > start_at)) begin
                stop_request = 1'b0;
                stop_at = -1.0;
                running = 1'b0;
                clk_out = 1'b0;
                tb_note($sformatf("source %0d stopped", LINK));
                wait (start_request);
                start_request = 1'b0;
                running = 1'b1;
                tb_note($sformatf("source %0d started", LINK));
                edge_time = $realtime + BIT_NS;
            end
            if (step_at >= 0.0 && $realtime >= step_at) begin
                ppm = ppm + step_ppm;
                step_at = -1.0;
                tb_note($sformatf("source %0d steps to %.3f ppm", LINK, ppm));
            end
            half = BIT_NS / (1.0 + ppm * 1.0e-6);

            // data half a bit ahead of its capturing edge, or on the edge
            b = next_bit();
            wait_until(edge_aligned ? edge_time : edge_time - half / 2.0);
            if (error_due()) begin
                b = ~b;
                error_index.push_back(bits_sent);
                error_time.push_back($realtime);
            end
            data_out = b;
            radio_log[LINK].push(b, $realtime);
            bits_sent++;
            wait_until(edge_time);
            clk_out = ~clk_out;
            edge_time += half;
        end
    end

endmodule
