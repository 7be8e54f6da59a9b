// Network loopback unit against a word-level model of its FIFO
`timescale 1ns/1ps

module network_loop_tb #(
    parameter int LINK = 3
);
    import fh_pkg::*;

    localparam int FRAME_CYCLES = 206;
    localparam int DEPTH        = 512;
    localparam int READY_DELAY  = 2;    // processing cycle to first possible pop
    localparam int RECORD_FRAMES = 8;

    // phases, in clk_core cycles
    localparam longint ON_AT         = 40;
    localparam longint STEADY_END    = 40_000;
    localparam longint SLOW_END      = 55_000;    // source 4 % slow
    localparam longint FAST_END      = 75_000;    // source 5 % fast
    localparam longint PAUSE_AT      = 80_000;    // 30 us with no words, then 113 at once
    localparam longint PAUSE_CYCLES  = 2_250;
    localparam longint JUMP_AT       = 110_000;
    localparam longint OVERLOAD_AT   = 120_000;
    localparam longint OVERLOAD_END  = 140_000;
    localparam longint LOSS_END      = 152_000;   // no words, as on aggregate loss
    localparam longint OFF_AT        = 170_000;
    localparam longint OFF_CYCLES    = 1_500;
    localparam longint RESUME_AT     = OFF_AT + OFF_CYCLES + 400;   // a record comes 200 cycles before the words
    localparam longint BLIP_AT       = 180_000;   // off for 12 cycles, inside a frame
    localparam longint TIGHT_AT      = 190_000;   // frame starts 1 or 2 cycles after a pop
    localparam longint TIGHT_END     = 200_000;
    localparam longint END_AT        = 215_000;

    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;
    always #6.667 clk_core = ~clk_core;

    logic                on = 1'b0;
    logic                word_valid = 1'b0;
    logic [SEQ_BITS-1:0] word_seq = '0;
    logic [63:0]         word_data = '0;
    logic                rec_valid = 1'b0;
    record_t             rec = '0;
    logic                frame_start = 1'b0;
    logic [3:0]          plan_cn;
    record_t             plan_record;
    logic                blk_pop = 1'b0;
    logic [63:0]         blk_data;
    logic [9:0]          fill;
    logic                drop_valid;
    logic [9:0]          drop_words;

    network_loop #(.LINK(LINK)) dut (.*);

    int passed = 0;
    int failed = 0;
    int errors [string];

    task automatic fail(string what, string detail);
        if (!errors.exists(what)) begin
            errors[what] = 0;
            $display("FAIL  %s at cycle %0d: %s", what, cycle, detail);
        end
        errors[what]++;
    endtask

    task automatic check(bit ok, string what);
        if (ok) passed++;
        else failed++;
        $display("%s  %s", ok ? "PASS" : "FAIL", what);
    endtask

    // model FIFO
    typedef struct {
        logic [SEQ_BITS-1:0] seq;
        logic [63:0]         data;
        longint              ready;
    } entry_t;

    entry_t              queue [$];
    logic [SEQ_BITS-1:0] tail_seq;
    bit                  started;
    bit                  have_record;
    bit                  pop_last;         // a word taken in the previous cycle
    bit                  request_last;
    int                  outstanding;
    int                  promised;
    bit                  in_pending;
    logic [SEQ_BITS-1:0] in_seq;
    logic [63:0]         in_data;
    bit                  expect_drop;
    int                  expect_drop_words;
    int                  expect_fill;
    bit                  on_last;
    bit                  have_record_last;
    int                  available;
    int                  expect_cn;

    // first_seq of the latest frame, checked at the next word taken
    bit                  first_pending;
    logic [SEQ_BITS-1:0] first_expected;

    // framer
    longint              cycle = 0;
    longint              next_frame = ON_AT + 20;
    longint              pop_at [$];
    longint              frame_end;
    longint              blip_start = END_AT;
    longint              jump_at = END_AT;
    bit                  frame_intact;
    longint              last_flush = -100;
    longint              last_jump = -100;
    longint              last_on_change = -100;
    int                  frames = 0;

    // source
    logic [SEQ_BITS-1:0] source_seq = 16'd40000;
    int                  credit = 0;
    longint              next_word = 0;
    real                 rx_phase = 0.0;
    real                 rx_words = 0.0;

    // tallies
    longint written = 0;
    longint presented = 0;
    longint taken = 0;
    longint dropped = 0;
    longint dropped_reported = 0;
    longint discarded = 0;
    longint lost_at_off = 0;
    longint full_drops = 0;
    longint flushes = 0;
    longint unasked = 0;
    longint first_checked = 0;
    longint first_from_record = 0;
    longint empty_pops = 0;
    bit     first_before_words;
    int     fill_max_steady = 0;
    int     fill_max_step = 0;
    int     fill_max = 0;
    int     fill_after_overload = 999;
    int     fill_min_loss = 999;
    int     cn_max_loss = 0;
    longint drops_outside = 0;

    function automatic bit drops_allowed(longint at);
        return (at >= JUMP_AT && at < JUMP_AT + 3_000) || (at >= OVERLOAD_AT && at < OVERLOAD_END + 100);
    endfunction

    // received word rate against nominal
    function automatic real source_rate(longint at);
        if (at < STEADY_END) return 1.0;
        if (at < SLOW_END)   return 0.96;
        if (at < FAST_END)   return 1.05;
        return 1.0;
    endfunction

    // one cycle of stimulus, model and checks, run at the falling edge
    // between the DUT's register updates
    task automatic step();
        bit                  take;
        bit                  request;
        bit                  jump;
        bit                  full;
        int                  emptied;
        int                  count;

        // outputs of this cycle, against the model's last prediction
        if (drop_valid !== expect_drop || (expect_drop && drop_words !== 10'(expect_drop_words)))
            fail("drop report", $sformatf("drop_valid %b words %0d, expected %b %0d",
                                          drop_valid, drop_words, expect_drop, expect_drop_words));
        if (drop_valid === 1'b1) begin
            dropped_reported += longint'(drop_words);
            if (!drops_allowed(cycle)) drops_outside += longint'(drop_words);
        end
        if (fill !== 10'(expect_fill))
            fail("fill", $sformatf("fill %0d, expected %0d", fill, expect_fill));
        if (fill > 10'(DEPTH)) fail("fill limit", $sformatf("fill %0d", fill));
        if (int'(fill) > fill_max) fill_max = int'(fill);
        if (plan_cn !== 4'(expect_cn)) fail("Cn rule", $sformatf("plan_cn %0d, expected %0d", plan_cn, expect_cn));
        if (!on_last && plan_record !== '0) fail("off: record", "record not all zeros");

        // stimulus for this cycle
        on          = !(cycle < ON_AT || (cycle >= OFF_AT && cycle < OFF_AT + OFF_CYCLES)
                        || (cycle >= blip_start && cycle < blip_start + 12));
        frame_start = 1'b0;
        blk_pop     = 1'b0;
        rec_valid   = 1'b0;
        word_valid  = 1'b0;

        // framer
        if (cycle == next_frame) begin
            frame_start  = 1'b1;
            if (cycle >= BLIP_AT && blip_start == END_AT) blip_start = cycle + 20;
            // the jump comes once Cn is promised and before its pops
            if (cycle >= JUMP_AT && jump_at == END_AT) jump_at = cycle + 12;
            frames++;
            frame_intact = on && on_last && cycle - last_flush > 3 && cycle - last_on_change > 3;
            pop_at.delete();
            begin
                longint at = cycle + 5;
                for (int k = 0; k < FRAME_BLOCKS; k++) begin
                    if ($urandom_range(19) == 0) at += longint'($urandom_range(3, 1));
                    if (k >= 5 && (k - 5) % 8 == LINK && (k - 5) / 8 < int'(plan_cn)) pop_at.push_back(at);
                    at++;
                end
                frame_end = at;
            end
            if (cycle >= TIGHT_AT && cycle < TIGHT_END && pop_at.size() != 0)
                next_frame = pop_at[$] + (frames[0] ? 2 : 1);
            else
                next_frame = frame_end > cycle + longint'(FRAME_CYCLES) ? frame_end : cycle + longint'(FRAME_CYCLES);

            // record check
            if (have_record_last && on_last) begin
                if (!plan_record.valid || plan_record.client !== 3'(LINK) || plan_record.seq !== rec.seq
                    || plan_record.offset !== rec.offset || plan_record.time_in !== rec.time_in)
                    fail("record fields", "plan_record differs from the adopted record");
            end else if (plan_record !== '0) begin
                fail("record not valid", "plan_record not all zeros before a record");
            end

            // first_seq, checked at the next word taken
            if (plan_record.valid) begin
                if (first_pending && plan_record.first_seq !== first_expected)
                    fail("first_seq", $sformatf("first_seq %0d changed from %0d with no word taken",
                                                plan_record.first_seq, first_expected));
                if (cycle - last_jump > 1) begin
                    if (!first_pending) first_before_words = !started;
                    first_pending  = 1'b1;
                    first_expected = plan_record.first_seq;
                end else begin
                    first_pending = 1'b0;
                end
            end
        end

        if (pop_at.size() != 0 && pop_at[0] == cycle) begin
            blk_pop = 1'b1;
            void'(pop_at.pop_front());
        end

        // records every 8 frames, and one before the words resume after off
        if (cycle % (RECORD_FRAMES * FRAME_CYCLES) == 700 || cycle == RESUME_AT - 200) begin
            rec_valid      = 1'b1;
            rec.valid      = 1'b1;
            rec.client     = 3'(LINK);
            rec.seq        = source_seq + 16'($urandom_range(31));
            rec.offset     = 5'($urandom_range(31));
            rec.time_in    = $urandom;
            rec.first_seq  = source_seq;
        end

        // Source: received frames of 10 or 11 words. The words of the 30 us
        // pause wait and then arrive at once (113 of them), the overload
        // writes every 8 cycles, and the loss sends nothing and resumes at
        // a later number.
        rx_phase += 1.0;
        if (rx_phase >= 206.25 / source_rate(cycle)) begin
            int n;
            rx_phase -= 206.25 / source_rate(cycle);
            rx_words += 10.3125;
            n = rx_words >= 11.0 ? 11 : 10;
            rx_words -= n;
            credit += n;
        end
        if (cycle >= OVERLOAD_AT && cycle < OVERLOAD_END) credit = 1;
        if ((cycle >= OVERLOAD_END && cycle < LOSS_END) || (cycle >= OFF_AT && cycle < RESUME_AT - 200)) begin
            source_seq += 16'(credit);
            credit = 0;
        end
        if (cycle == jump_at) begin
            source_seq += 16'd37;
            next_word = cycle;
            if (credit == 0) credit = 1;
        end
        if (credit > 0 && cycle >= next_word && !(cycle >= PAUSE_AT && cycle < PAUSE_AT + PAUSE_CYCLES)
            && !(cycle >= OFF_AT && cycle < RESUME_AT)) begin
            word_valid = 1'b1;
            word_seq   = source_seq;
            word_data  = {$urandom, $urandom};
            source_seq++;
            credit--;
            next_word = cycle + 8 + ((cycle >= OVERLOAD_AT && cycle < OVERLOAD_END) ? 0 : longint'($urandom_range(3)));
            // the words after the jump wait, so the frame's later pops find none
            if (cycle == jump_at) next_word = cycle + 120;
        end

        // model, in the order the unit works: take, then the word from the
        // input register, then the next cycle's outputs
        request = on && blk_pop && outstanding != 0 && !request_last;
        take    = request && queue.size() != 0 && queue[0].ready <= cycle;

        if (blk_pop && on && frame_intact && !take)
            fail("pop of an empty FIFO", "a promised block found no word");
        if (blk_pop && !request) unasked++;
        if (request && !take) begin
            empty_pops++;
            if (blk_data !== '0) fail("empty pop", $sformatf("a pop with no word sent %h", blk_data));
        end

        if (take) begin
            if (blk_data !== queue[0].data)
                fail("word data", $sformatf("seq %0d: %h, expected %h", queue[0].seq, blk_data, queue[0].data));
            if (first_pending) begin
                first_checked++;
                if (first_before_words) first_from_record++;
                if (queue[0].seq !== first_expected)
                    fail("first_seq", $sformatf("first_seq %0d, first word taken %0d", first_expected, queue[0].seq));
                first_pending = 1'b0;
            end
            taken++;
            void'(queue.pop_front());
        end

        // The FIFO still counts the word taken in this cycle and the one
        // before. Cn comes from this count, less the blocks promised and
        // not yet asked for, two cycles later.
        count       = queue.size() + int'(take) + int'(pop_last);
        expect_fill = on ? count : 0;
        expect_cn   = !on ? 0 : available < 0 ? 0 : available >= 12 ? 11 : available >= 10 ? 10 : available;
        available   = on ? count - outstanding : 0;

        expect_drop       = 1'b0;
        expect_drop_words = 0;
        jump              = 1'b0;
        if (!on && in_pending) lost_at_off++;
        if (on && in_pending) begin
            presented++;
            jump = !started || in_seq != tail_seq + 1'b1;
            if (jump) last_jump = cycle;
            full = !pop_last && queue.size() + int'(take) == DEPTH;
            if (jump) begin
                emptied = queue.size();
                if (emptied != 0) begin
                    expect_drop       = 1'b1;
                    expect_drop_words = emptied;
                    dropped += longint'(emptied);
                    last_flush    = cycle;
                    first_pending = 1'b0;
                    frame_intact  = 1'b0;
                end else if (first_pending && in_seq !== first_expected) begin
                    first_pending = 1'b0;
                end
                flushes++;
                queue.delete();
            end
            if (jump || !full) begin
                queue.push_back('{seq: in_seq, data: in_data, ready: cycle + longint'(READY_DELAY)});
                tail_seq = in_seq;
                started  = 1'b1;
                written++;
            end else begin
                expect_drop       = 1'b1;
                expect_drop_words = 1;
                dropped++;
                full_drops++;
            end
        end

        if (!on) begin
            discarded += longint'(queue.size());
            queue.delete();
            started       = 1'b0;
            first_pending = 1'b0;
            frame_intact  = 1'b0;
        end
        if (on != on_last) last_on_change = cycle;

        pop_last     = on && take && !jump;
        outstanding  = on ? outstanding + promised - int'(request_last) : 0;
        promised     = (on && frame_start) ? int'(plan_cn) : 0;
        request_last = request;
        have_record_last = have_record;
        have_record  = on && (have_record || rec_valid);
        in_pending   = on && word_valid;
        in_seq       = word_seq;
        in_data      = word_data;
        on_last      = on;

        // phase figures
        if (cycle > ON_AT + 4_000 && cycle < STEADY_END && int'(fill) > fill_max_steady) fill_max_steady = int'(fill);
        if (cycle > PAUSE_AT && cycle < JUMP_AT && int'(fill) > fill_max_step) fill_max_step = int'(fill);
        if (cycle == OFF_AT - 1) fill_after_overload = int'(fill);
        if (cycle > OVERLOAD_END + 10_000 && cycle < LOSS_END) begin
            if (int'(fill) < fill_min_loss) fill_min_loss = int'(fill);
            if (int'(plan_cn) > cn_max_loss) cn_max_loss = int'(plan_cn);
        end
    endtask

    initial begin
        repeat (4) @(posedge clk_core);
        rst_core_n = 1'b1;

        while (cycle < END_AT) begin
            @(negedge clk_core);
            step();
            cycle++;
        end

        $display("words in %0d, written %0d, taken %0d, dropped %0d (%0d on a full FIFO, %0d jumps), %0d emptied and %0d lost at off, %0d left",
                 presented, written, taken, dropped, full_drops, flushes, discarded, lost_at_off, queue.size());
        $display("fill max %0d, steady %0d, after the step %0d, before off %0d; %0d pops not asked for, %0d found no word",
                 fill_max, fill_max_steady, fill_max_step, fill_after_overload, unasked, empty_pops);
        $display("%0d first_seq checks, %0d of them from a record before any word", first_checked, first_from_record);
        foreach (errors[what]) $display("  %s: %0d", what, errors[what]);

        check(errors.size() == 0, "cycle checks (word data, first_seq, drops, fill, records, Cn rule, off state)");
        check(dropped_reported == dropped, $sformatf("drops reported %0d, model %0d", dropped_reported, dropped));
        check(drops_outside == 0, $sformatf("no drops outside the jump and overload (%0d)", drops_outside));
        check(fill_max_steady > 0 && fill_max_steady < 30, $sformatf("steady fill under 30 words (%0d)", fill_max_steady));
        check(fill_max_step >= 100 && fill_max_step < DEPTH, $sformatf("30 us step held (peak %0d)", fill_max_step));
        check(fill_max == DEPTH && full_drops > 0, $sformatf("overload fills the FIFO (%0d full drops)", full_drops));
        check(fill_min_loss == 0 && cn_max_loss == 0, $sformatf("FIFO drained on loss (fill %0d, Cn up to %0d)", fill_min_loss, cn_max_loss));
        check(fill_after_overload < 30, $sformatf("steady again after the loss (%0d)", fill_after_overload));
        check(first_checked > 500 && first_from_record > 0,
              $sformatf("first_seq checked %0d times, %0d from a record", first_checked, first_from_record));
        check(empty_pops > 0 && unasked > 0,
              $sformatf("pops after a jump found no word (%0d) and stray pops were ignored (%0d)", empty_pops, unasked));
        check(taken > 9_000, $sformatf("%0d words taken", taken));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "network loop checks failed");
        $finish;
    end

    initial begin
        #(real'(END_AT + 1_000) * 13.334);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end
endmodule
