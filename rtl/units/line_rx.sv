// Client receive: word assembly and ingress stamps.
// Two bits arrive per clk_rx cycle and are packed into 64-bit words, the
// first-arrived bit in bit 63, with a 16-bit sequence number from 0 after
// reset. Every word whose sequence number is a multiple of 32 is stamped: an
// LFSR picks r, and the synchronized core time is read in the cycle of the
// word that brings bit 2r. The stamp follows its word by two cycles.
module line_rx
    import fh_pkg::*;
#(
    /* verilator lint_off UNUSEDPARAM */
    parameter int LINK = 0,
    /* verilator lint_on UNUSEDPARAM */
    // 0 leaves the test pattern logic out, to size it
    parameter bit PATTERN = 1'b1
) (
    input  logic                 clk_rx,
    input  logic                 rst_rx_n,
    input  logic                 rst_time_n,
    input  logic [1:0]           rx_bits,
    input  logic [TICK_BITS-1:0] time_gray,

    output logic                 word_valid,
    output logic [63:0]          word_data,
    output logic [SEQ_BITS-1:0]  word_seq,
    output logic                 stamp_toggle,
    output stamp_t               stamp,

    input  logic                 check_arst_n,
    input  logic                 check_seven,
    output logic                 check_locked,
    output logic                 check_toggle,
    // The report keeps its name through synthesis, so that the crossing
    // check can place it in its link and match it to that link's toggle.
    (* keep *)
    output logic [7:0]           check_report
);

    // Core time in this domain, Gray coded. The synchronizer sits on fixed
    // sites beside the pins, far from the rest of the unit, so it takes its
    // reset from a release flop of its own.
    logic [TICK_BITS-1:0] time_gray_rx;

    sync_bit #(.WIDTH(TICK_BITS)) time_sync (
        .clk(clk_rx), .rst_n(rst_time_n), .d(time_gray), .q(time_gray_rx)
    );

    // word assembly
    logic [4:0]  pair_index;
    logic [61:0] shift;
    logic        word_end;

    assign word_end = (pair_index == 5'd31);

    always_ff @(posedge clk_rx) begin
        shift <= {shift[59:0], rx_bits};
        if (word_end) word_data <= {shift, rx_bits};
    end

    // Gray decode in three parts of nine bits, each decoded alone and joined
    // a cycle later by the parity of the parts above it. Synthesis turns a
    // part's XOR reductions into a chain through its bits, so a part must be
    // short: the two halves of 14 and 13 bits made an eight-LUT chain that
    // missed clk_rx on a routed seed.
    localparam int PART_BITS = 9;

    function automatic logic [PART_BITS-1:0] decode_part(input logic [PART_BITS-1:0] g);
        logic [PART_BITS-1:0] b;
        for (int i = 0; i < PART_BITS; i++) b[i] = ^(g >> i);
        return b;
    endfunction

    // sequence numbers and stamps
    logic [SEQ_BITS-1:0]   seq;
    logic [14:0]           lfsr;
    logic [4:0]            offset;
    logic [TICK_BITS-1:0]  held_gray;
    logic [1:0]            stamp_step;
    logic [SEQ_BITS-1:0]   pending_seq;
    logic [4:0]            pending_offset;
    logic [PART_BITS-1:0]  top_bin;
    logic [PART_BITS-1:0]  middle_part;
    logic [PART_BITS-1:0]  low_part;

    assign offset = lfsr[4:0];

    // The time read at bit 2r is decoded over the two cycles after the word
    // ends, because a single 27-bit Gray decode is too slow for clk_rx. The
    // stamp therefore toggles two cycles after its word is written.
    always_ff @(posedge clk_rx or negedge rst_rx_n) begin
        if (!rst_rx_n) begin
            pair_index   <= '0;
            seq          <= '0;
            lfsr         <= '1;
            stamp_step   <= '0;
            word_valid   <= 1'b0;
            word_seq     <= '0;
            stamp_toggle <= 1'b0;
        end else begin
            pair_index <= pair_index + 1'b1;
            word_valid <= word_end;
            stamp_step <= {stamp_step[0], 1'b0};

            if (word_end) begin
                word_seq <= seq;
                seq      <= seq + 1'b1;

                if (seq[STAMP_EVERY_LOG2-1:0] == '0) begin
                    stamp_step[0] <= 1'b1;
                    lfsr          <= {lfsr[13:0], lfsr[14] ^ lfsr[13]};
                end
            end

            if (stamp_step[1]) stamp_toggle <= ~stamp_toggle;
        end
    end

    // The time is held at bit 2r of every word, so it is fresh when a stamp
    // takes it, and the stamp bus is read only after its toggle. None of
    // these need a reset.
    always_ff @(posedge clk_rx) begin
        if (pair_index == offset) held_gray <= time_gray_rx;

        if (word_end && seq[STAMP_EVERY_LOG2-1:0] == '0) begin
            pending_seq    <= seq;
            pending_offset <= offset;
        end

        if (stamp_step[0]) begin
            top_bin     <= decode_part(held_gray[3*PART_BITS-1:2*PART_BITS]);
            middle_part <= decode_part(held_gray[2*PART_BITS-1:PART_BITS]);
            low_part    <= decode_part(held_gray[PART_BITS-1:0]);
        end

        if (stamp_step[1]) begin
            stamp.seq     <= pending_seq;
            stamp.offset  <= pending_offset;
            stamp.time_in <= {top_bin, middle_part ^ {PART_BITS{top_bin[0]}},
                              low_part ^ {PART_BITS{top_bin[0] ^ middle_part[0]}}, 5'b0};
        end
    end

    // pattern checker
    // In hunt the reference loads the received bits, so it is in step after
    // 31 good bits. In lock it runs on from its own predictions, so that one
    // wrong bit on the line counts once rather than at each tap. Lock needs
    // both values among the 64 good bits, because a constant line is a fixed
    // point of both recurrences. The checker reads the first stage of the
    // word shift register and its lock, toggle and report leave through a
    // register of their own, so they change at the same edges as when the
    // bits were registered ahead of it. That register is what pattern_count
    // draws across the die, and its route carries no logic.
    logic        check_rst_n;
    logic        seven;
    logic [30:0] reference;
    logic [1:0]  expected;
    logic [1:0]  wrong;
    logic [5:0]  run;
    logic        seen_one;
    logic        seen_zero;
    logic        block_end;
    logic [7:0]  block_sum;
    logic [7:0]  block_errors;
    logic [1:0]  check_bits;
    logic        locked;
    logic        report_toggle;
    logic [7:0]  report;

    assign check_bits = PATTERN ? shift[1:0] : 2'b00;

    reset_sync check_reset (.clk(clk_rx), .arst_n(PATTERN ? check_arst_n : 1'b0), .rst_n(check_rst_n));

    sync_bit seven_sync (.clk(clk_rx), .rst_n(check_rst_n), .d(check_seven), .q(seven));

    assign expected[1] = seven ? reference[5] ^ reference[6] : !(reference[27] ^ reference[30]);
    assign expected[0] = seven ? reference[4] ^ reference[5] : !(reference[26] ^ reference[29]);
    assign wrong       = check_bits ^ expected;
    assign block_end   = run == 6'd63;
    assign block_sum   = block_errors + 8'(wrong[1]) + 8'(wrong[0]);

    always_ff @(posedge clk_rx or negedge check_rst_n) begin
        if (!check_rst_n) begin
            reference    <= '0;
            run          <= '0;
            seen_one     <= 1'b0;
            seen_zero    <= 1'b0;
            block_errors  <= '0;
            locked        <= 1'b0;
            report_toggle <= 1'b0;
            report        <= '0;
        end else begin
            reference <= {reference[28:0], locked ? expected : check_bits};

            if (!locked) begin
                seen_one  <= 1'b0;
                seen_zero <= 1'b0;
                if (wrong != 2'b00) begin
                    run <= '0;
                end else if (run == 6'd31) begin
                    run          <= '0;
                    block_errors <= '0;
                    locked       <= (seen_one || check_bits != 2'b00) && (seen_zero || check_bits != 2'b11);
                end else begin
                    run       <= run + 1'b1;
                    seen_one  <= seen_one || check_bits != 2'b00;
                    seen_zero <= seen_zero || check_bits != 2'b11;
                end
            end else begin
                seen_one     <= 1'b0;
                seen_zero    <= 1'b0;
                run          <= run + 1'b1;
                block_errors <= block_end ? 8'd0 : block_sum;

                // block report, held until the next block ends
                if (block_end) begin
                    report        <= block_sum;
                    report_toggle <= ~report_toggle;
                    if (block_sum >= 8'd32) begin
                        run    <= '0;
                        locked <= 1'b0;
                    end
                end
            end
        end
    end

    // checker outputs
    always_ff @(posedge clk_rx or negedge check_rst_n) begin
        if (!check_rst_n) begin
            check_locked <= 1'b0;
            check_toggle <= 1'b0;
            check_report <= '0;
        end else begin
            check_locked <= locked;
            check_toggle <= report_toggle;
            check_report <= report;
        end
    end

endmodule
