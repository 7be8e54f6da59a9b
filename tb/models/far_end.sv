`timescale 1ns/1fs
// Far-end card built on the frame model.
// Eight radio sources of its own feed mappers that follow the justification
// rule and stamp every 32nd word against the far end's own time counter.
// Frames are built at each frame start of the far end's lane clock and sent
// on five lanes with a forwarded clock. Every source bit goes into
// tb_pkg::far_log with its time at the far end's input.
module far_end (
    output logic       arx_clk,
    output logic [4:0] arx_data
);
    import tb_pkg::*;
    import frame_model::*;

    localparam int      FIFO_WORDS  = 512;
    localparam realtime STAMP_READY = 50.0;

    // far-end reference: lane clock and time counter
    real       reference_ppm;
    realtime   unit_interval;
    realtime   tick;
    bit [31:0] epoch;
    realtime   start_time;

    // sources
    bit        link_on[LINKS];
    realtime   bit_period[LINKS];
    realtime   reference_time[LINKS];
    longint    reference_index[LINKS];
    longint    next_index[LINKS];
    bit [22:0] payload_state[LINKS];

    // receive side of each mapper: words, sequence numbers and stamps
    bit [63:0] word[LINKS];
    int        word_bits[LINKS];
    bit [15:0] next_seq[LINKS];
    bit [14:0] offset_lfsr[LINKS];
    bit        stamping[LINKS];
    bit [4:0]  stamp_offset[LINKS];
    record_s   latest_stamp[LINKS];

    // A queue reached through an array is copied by Verilator, so each link's
    // queues sit in an object that is used through a plain handle.
    class link_queues;
        bit [63:0] fifo_word[$];
        bit [15:0] fifo_seq[$];
        record_s   stamps[$];
        realtime   stamp_ready[$];
    endclass

    link_queues queues[LINKS];
    longint    overflows[LINKS];

    // faults for the checker's own test
    bit        spoil_pending[LINKS];
    bit [31:0] stamp_bias = '0;

    // Leg toward the card. Every edge leaves a common delay after its
    // nominal time. The delay follows its target at a limited slew, so no
    // edge overtakes another, and wanders by +fe_wander_ns around its base.
    realtime delay_now = 0.0;
    realtime delay_target = 0.0;
    realtime delay_updated = 0.0;
    realtime delay_base = 0.0;
    real     slew = 1.0e-5;
    real     wander_sign = 0.0;
    real     wander_ns = 0.0;

    frame_builder builder;
    frame_data    frame;
    bit [15:0]    fn;
    longint       frames_sent = 0;

    function automatic realtime bit_time(int link, longint index);
        return reference_time[link] + real'(index - reference_index[link]) * bit_period[link];
    endfunction

    function automatic bit [31:0] time_count(realtime when);
        longint ticks;
        ticks = longint'($floor(when / tick));
        return epoch + 32'(ticks * 32) + stamp_bias;
    endfunction

    // The delay is worked out at nominal edge times, which only the
    // sending loop passes in, so the ramp never runs backwards.
    function automatic realtime leg_delay(realtime when);
        realtime step;
        if (when < delay_updated) return delay_now;
        step = slew * (when - delay_updated);
        if (delay_now < delay_target) begin
            delay_now += step;
            if (delay_now > delay_target) delay_now = delay_target;
        end else begin
            delay_now -= step;
            if (delay_now < delay_target) delay_now = delay_target;
        end
        delay_updated = when;
        return delay_now;
    endfunction

    function automatic void set_slew_ppm(real ppm);
        slew = ppm * 1.0e-6;
    endfunction

    // moves the base of the leg delay, wander kept
    function automatic void move_delay(realtime by_ns);
        delay_base += by_ns;
        if (delay_base < 0.0) delay_base = 0.0;
        delay_target = delay_base + wander_sign * wander_ns;
        if (delay_target < 0.0) delay_target = 0.0;
        tb_note($sformatf("far end: leg toward the card moves by %.3f us to %.3f us at %.0f ppm", by_ns / 1000.0,
                          delay_base / 1000.0, slew * 1.0e6));
    endfunction

    function automatic realtime delay_ps();
        return delay_now * 1000.0;
    endfunction

    // receive reset of one link: words, sequence numbers and stamps restart
    function automatic void restart_link(int link);
        link_queues q;
        q = queues[link];
        word[link] = '0;
        word_bits[link] = 0;
        next_seq[link] = '0;
        offset_lfsr[link] = '1;
        stamping[link] = 1'b0;
        stamp_offset[link] = '0;
        q.fifo_word.delete();
        q.fifo_seq.delete();
        q.stamps.delete();
        q.stamp_ready.delete();
        latest_stamp[link] = '0;
    endfunction

    function automatic void set_link_enable(int link, bit on);
        if (!on) restart_link(link);
        link_on[link] = on;
    endfunction

    function automatic void spoil_word(int link);
        spoil_pending[link] = 1'b1;
    endfunction

    // the source's rate changes from its next bit on
    function automatic void set_link_ppm(int link, real ppm);
        reference_time[link] = bit_time(link, next_index[link]);
        reference_index[link] = next_index[link];
        bit_period[link] = BIT_NS / (1.0 + ppm * 1.0e-6);
    endfunction

    function automatic void source_bit(int link);
        bit         value;
        realtime    when;
        link_queues q;
        q = queues[link];

        // PRBS23 payload
        value = payload_state[link][22] ^ payload_state[link][17];
        payload_state[link] = {payload_state[link][21:0], value};
        when = bit_time(link, next_index[link]);
        far_log[link].push(value, when);
        next_index[link]++;
        if (!link_on[link]) return;

        // every 32nd word is stamped at bit 2r
        if (word_bits[link] == 0 && next_seq[link][4:0] == '0) begin
            stamping[link] = 1'b1;
            stamp_offset[link] = offset_lfsr[link][4:0];
            offset_lfsr[link] = {offset_lfsr[link][13:0], offset_lfsr[link][14] ^ offset_lfsr[link][13]};
        end
        if (stamping[link] && word_bits[link] == 2 * int'(stamp_offset[link])) begin
            q.stamps.push_back('{valid: 1'b1, client: 3'(link), seq: next_seq[link],
                                     offset: stamp_offset[link], time_in: time_count(when),
                                     first_seq: '0});
            q.stamp_ready.push_back(when + STAMP_READY);
            stamping[link] = 1'b0;
        end

        word[link] = {word[link][62:0], value};
        word_bits[link]++;
        if (word_bits[link] == 64) begin
            if (q.fifo_word.size() < FIFO_WORDS) begin
                q.fifo_word.push_back(word[link] ^ 64'(spoil_pending[link]));
                spoil_pending[link] = 1'b0;
                q.fifo_seq.push_back(next_seq[link]);
            end else begin
                overflows[link]++;
            end
            next_seq[link]++;
            word_bits[link] = 0;
        end
    endfunction

    function automatic void advance_sources(realtime limit);
        link_queues q;
        for (int c = 0; c < LINKS; c++) begin
            q = queues[c];
            while (bit_time(c, next_index[c]) < limit) source_bit(c);
            while (q.stamp_ready.size() != 0 && q.stamp_ready[0] <= limit) begin
                latest_stamp[c] = q.stamps.pop_front();
                void'(q.stamp_ready.pop_front());
            end
        end
    endfunction

    // justification rule and record, at the frame start
    function automatic void plan_frame(realtime when);
        int         fill;
        int         record_client;
        link_queues q;

        advance_sources(when);
        frame.fn = fn;
        for (int c = 0; c < LINKS; c++) begin
            q = queues[c];
            fill = q.fifo_word.size();
            if (!link_on[c]) frame.cn[c] = 4'd0;
            else if (fill >= 12) frame.cn[c] = 4'd11;
            else frame.cn[c] = 4'(fill < 10 ? fill : 10);
        end

        record_client = int'(fn[2:0]);
        frame.rec = '0;
        q = queues[record_client];
        if (link_on[record_client] && latest_stamp[record_client].valid) begin
            frame.rec = latest_stamp[record_client];
            frame.rec.first_seq = q.fifo_seq.size() != 0 ? q.fifo_seq[0] : next_seq[record_client];
        end

        for (int c = 0; c < LINKS; c++) begin
            q = queues[c];
            for (int j = 0; j < int'(frame.cn[c]); j++) begin
                frame.words[c][j] = q.fifo_word.pop_front();
                void'(q.fifo_seq.pop_front());
            end
        end
        builder.build(frame);
        fn++;
        frames_sent++;
    endfunction

    task automatic run();
        int        seed;
        real       phase;
        bit [LANE_FRAME_BITS-1:0] stream[LANES];
        longint    frame_index;
        realtime   edge_at;

        make_logs();
        builder = new();
        frame = new();
        // +fe_ppm is the offset from our clk_core, which is itself +core_ppm off
        reference_ppm = ((1.0 + plus_real("core_ppm", 0.0) * 1.0e-6) *
                         (1.0 + plus_real("fe_ppm", 0.0) * 1.0e-6) - 1.0) * 1.0e6;
        unit_interval = SAMPLE_NS / (1.0 + reference_ppm * 1.0e-6);
        tick = CORE_NS / (1.0 + reference_ppm * 1.0e-6);
        epoch = 32'(plus_int("fe_epoch", 0));
        start_time = plus_real("fe_start_ns", 0.0);
        delay_base = plus_real("fe_delay_ns", 0.0);
        delay_now = delay_base;
        delay_target = delay_base;
        slew = plus_real("fe_slew_ppm", 10.0) * 1.0e-6;
        wander_ns = plus_real("fe_wander_ns", 0.0);
        fn = 16'(plus_int("fe_fn", 0));
        seed = int'(plus_int("fe_seed", 1));
        void'($urandom(seed));
        for (int c = 0; c < LINKS; c++) begin
            link_on[c] = 1'((plus_int("fe_links", 255) >> c) & 1);
            phase = real'($urandom % 1000) / 1000.0;
            reference_time[c] = phase * BIT_NS;
            reference_index[c] = 0;
            next_index[c] = 0;
            bit_period[c] = BIT_NS / (1.0 + plus_link_real("fe_link_ppm", c, 0.0) * 1.0e-6);
            payload_state[c] = 23'($urandom) | 23'd1;
            overflows[c] = 0;
            spoil_pending[c] = 1'b0;
            queues[c] = new();
            restart_link(c);
        end
        tb_note($sformatf("far end: reference %.3f ppm, epoch 0x%08h, links 0x%02h",
                          reference_ppm, epoch, plus_int("fe_links", 255)));

        frame_index = 0;
        forever begin
            edge_at = start_time + real'(frame_index * LANE_FRAME_BITS) * unit_interval;
            wait_until(edge_at + leg_delay(edge_at));
            plan_frame(edge_at);
            for (int l = 0; l < LANES; l++) stream[l] = lane_stream(frame, l);

            // Forwarded clock sends 1010, edge-aligned with the data. The
            // first edge of a frame is not waited for again. The wait above
            // can stop up to 1 fs short of it, a second wait then rounds to
            // #0, and under Verilator an edge made after that #0 reached
            // arx_pll only at some later time slot, up to hundreds of ps on.
            for (int i = 0; i < LANE_FRAME_BITS; i++) begin
                edge_at = start_time + real'(frame_index * LANE_FRAME_BITS + longint'(i)) * unit_interval;
                if (i != 0) wait_until(edge_at + leg_delay(edge_at));
                arx_clk = (i % 2) == 0;
                for (int l = 0; l < LANES; l++) arx_data[l] = stream[l][LANE_FRAME_BITS - 1 - i];
            end
            frame_index++;
        end
    endtask

    // wander of the leg delay around its base
    initial begin : wander
        realtime half_period;
        half_period = plus_real("fe_wander_us", 100.0) * 500.0;
        #(1.0);
        if (wander_ns > 0.0) begin
            if (delay_base < wander_ns) begin
                delay_base = wander_ns;
                delay_now = delay_base;
            end
            forever begin
                wander_sign = 1.0;
                delay_target = delay_base + wander_ns;
                #(half_period);
                wander_sign = -1.0;
                delay_target = delay_base - wander_ns;
                #(half_period);
            end
        end
    end

    // idle unless the card faces the far end, which then owns the source logs
    initial begin
        arx_clk = 1'b0;
        arx_data = '0;
        if (plus_string("mode", "loopback") != "farend" && !plus_flag("fe_on")) tb_note("far end idle");
        else run();
    end

endmodule
